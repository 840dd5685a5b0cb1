# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axi_clk -period 1666 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock-pin slew of the plan, held on every pin of both trees
set_max_transition -clock_path 60 [get_clocks {clk axi_clk}]

# axi_clk is divided outside the block and may reach its pin up to 30 ps before or after clk at every corner.
set_clock_latency -source -early -30 [get_clocks axi_clk]
set_clock_latency -source -late 30 [get_clocks axi_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# resets
set_input_delay {*}$core -max 380 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 940 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# equalizer stream, west
set eq_inputs [get_ports {eq_valid eq_data[*] eq_symbol[*] eq_slot_start eq_last}]
set_input_delay {*}$core -max 380 $eq_inputs
set_input_delay {*}$core -min 0 $eq_inputs
set_output_delay {*}$core -max 380 [get_ports eq_ready]
set_output_delay {*}$core -min 0 [get_ports eq_ready]

# derotated stream, east
set dr_outputs [get_ports {dr_valid dr_data[*] dr_symbol[*] dr_slot_start dr_last dr_ptrs dr_subcarrier[*]}]
set_input_delay {*}$core -max 380 [get_ports dr_ready]
set_input_delay {*}$core -min 0 [get_ports dr_ready]
set_output_delay {*}$core -max 380 $dr_outputs
set_output_delay {*}$core -min 0 $dr_outputs

# through bus, south to north
set thru_inputs [get_ports {thru_in_data[*] thru_in_ctrl[*]}]
set thru_outputs [get_ports {thru_out_data[*] thru_out_ctrl[*]}]
set_input_delay {*}$core -max 510 $thru_inputs
set_input_delay {*}$core -min 0 $thru_inputs
set_output_delay {*}$core -max 470 $thru_outputs
set_output_delay {*}$core -min 0 $thru_outputs

# configuration slave, west
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan, west; chain 15 runs on axi_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 380 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 380 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 380 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 380 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]
