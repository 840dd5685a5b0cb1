source constraints/flow.sdc
set_output_delay -clock clk -max 380 [get_ports dr_subcarier*]
