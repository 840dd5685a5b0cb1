source [file join [file dirname [info script]] budgets.sdc]

# Layout only: scan_en may change only while the clocks run at the shift period or are stopped, and sign-off
# holds it by case analysis in both modes. Its setup is therefore timed over 9,996 ps (12 clk or 6 axi_clk
# cycles, the 10 ns shift period less 4 ps), while hold stays at the launching edge, so that the layout neither
# sizes the scan_en tree for 833 ps nor drops its hold repair.
set_multicycle_path -setup 12 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
