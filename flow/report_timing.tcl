set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(REPORT_ODB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# setup and hold by capturing clock
foreach clock {clk axi_clk} {
    foreach {side kind} {max setup min hold} {
        set worst [find_timing_paths -path_group $clock -path_delay $side]
        set worst [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
        set total 0.0
        set failing [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1000000 -slack_max 0]
        foreach end $failing { set total [expr {$total + [sta::time_sta_ui [$end slack]]}] }
        puts [format "%-8s %-5s worst %8s ps  total %10.1f ps  failing %d" $clock $kind $worst $total [llength $failing]]
    }
}

# accumulator loop, found by its registers
set accumulators [get_cells -filter "ref_name =~ SDFH*" u_estimator.acc_*]
puts "accumulator registers: [llength $accumulators]"
set loop_ends [get_pins -of_objects $accumulators -filter "name == D"]
report_checks -from $accumulators -to $loop_ends -format full_clock_expanded -digits 1
report_checks -from $accumulators -to $loop_ends -path_delay min -format end -digits 1

report_checks -path_group clk -group_path_count 20 -format end -digits 1
report_checks -path_group clk -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_group axi_clk -format full_clock_expanded -digits 1
