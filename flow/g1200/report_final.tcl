set corner $::env(REPORT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            if {![string match *_2501* [file tail $file]] && ![string match *_2504* [file tail $file]]} { read_liberty $file }
        }
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(REPORT_ODB)

# The port budgets take their reference pin from the clock arrivals when the constraints are read, so the
# parasitics come first, as sign-off reads them.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
puts "corner $corner, constraints $::env(REPORT_SDC)"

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

# accumulator loop
set accumulators [get_cells -filter "ref_name =~ SDFH*" u_estimator.acc_*]
set loop_ends [get_pins -of_objects $accumulators -filter "name == D"]
foreach {side kind} {max setup min hold} {
    set path [lindex [find_timing_paths -from $accumulators -to $loop_ends -path_delay $side] 0]
    puts [format "accumulator loop %-5s %.1f ps" $kind [sta::time_sta_ui [$path slack]]]
}

# SRAM inputs: hold, and the clock's lead over the flip-flops that launch into them
set sram_cells [get_cells -filter "ref_name == fakeram7_256x256" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
set path [lindex [find_timing_paths -to $sram_inputs -path_delay min] 0]
puts [format "sram inputs hold %.1f ps at %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
set path [lindex [find_timing_paths -to $sram_inputs -path_delay max] 0]
puts [format "sram inputs setup %.1f ps" [sta::time_sta_ui [$path slack]]]
set launch [get_fanin -to $sram_inputs -startpoints_only -flat]
set launch [lmap pin $launch { expr {[get_property $pin is_port] ? [continue] : $pin} }]
set launch_mean [expr {[tcl::mathop::+ {*}[lmap pin $launch { get_property $pin arrival_max_rise }]] / [llength $launch]}]
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == clk"]
set sram_mean [expr {[tcl::mathop::+ {*}[lmap pin $sram_clocks { get_property $pin arrival_max_rise }]] / [llength $sram_clocks]}]
puts [format "sram clock lead %.1f ps (launching flip-flops %.1f ps, SRAM clock pins %.1f ps)" \
    [expr {$launch_mean - $sram_mean}] $launch_mean $sram_mean]

# each SRAM's lead over all launching flip-flops and over its own, and the hold of its inputs and read register
foreach sram $sram_cells {
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set own [get_fanin -to $inputs -startpoints_only -flat]
    set own [lmap pin $own { expr {[get_property $pin is_port] ? [continue] : $pin} }]
    set own_mean [expr {[tcl::mathop::+ {*}[lmap pin $own { get_property $pin arrival_max_rise }]] / [llength $own]}]
    set clock [get_property [get_pins [get_full_name $sram]/clk] arrival_max_rise]
    set input_hold [lindex [find_timing_paths -to $inputs -path_delay min] 0]
    set read_hold [lindex [find_timing_paths -from [get_pins [get_full_name $sram]/rd_out*] -path_delay min] 0]
    puts [format "sram clock lead %s %.1f ps, over its own launching flip-flops %.1f ps; input hold %.1f ps, read register hold %.1f ps" \
        [get_full_name $sram] [expr {$launch_mean - $clock}] [expr {$own_mean - $clock}] \
        [sta::time_sta_ui [$input_hold slack]] [sta::time_sta_ui [$read_hold slack]]]
}

# buffers between a flip-flop and an SRAM input that only delay it
set padding 0
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"] {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]] || [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} break
        incr padding
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}
puts "buffers in series on SRAM inputs: $padding"

# edges at the SRAM clock pins and at the pins of the SRAM clock gates, where there are any
foreach {what pattern} {{SRAM clock pins} *.u_sram/clk {SRAM clock gate pins} *.u_sram_gate.u_icg/*CLK} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} continue
    set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    puts [format "%s: %d, worst slew %.1f ps" $what [llength $pins] $worst]
}

# clock tree
foreach clock {clk axi_clk} {
    set worst 0.0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "%s worst register clock-pin slew %.1f ps" $clock $worst]
}
report_clock_skew -digits 1

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded -digits 1
