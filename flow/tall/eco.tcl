set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
                if {![string match *_2504* [file tail $file]]} { read_liberty -corner $corner $file }
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_DIR)/flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)

# Hold is repaired here to 14 ps. Flat timing of the block inside its top reads hold some 4 to 6 ps worse than the
# block alone, and on the derivative's first layout sign-off read +10.6 ps at FF where this stage, aiming at 12 ps,
# had left none below, which kept only 0.6 ps above the top's +10 ps.
set hold_target 14.0

# Ends that miss hold, by name. Sign-off's timer gives an output port no reconvergence credit between its reference
# register and the launching register, which the flow's timer gives (75 ps on the AXI read data, over the 60 ps
# window of the axi_clk source latency), so output ports are judged with that credit off.
proc hold_ends {} {
    set ends {}
    if {[info exists ::env(ECO_FROM)]} {
        foreach path [find_timing_paths -from [get_ports $::env(ECO_FROM)] -path_delay min -group_path_count 100000 \
            -slack_max $::hold_target] {
            dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
        }
        return $ends
    }
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $::hold_target] {
        dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    set ::sta_crpr_enabled 0
    foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -slack_max $::hold_target] {
        dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    set ::sta_crpr_enabled 1
    return $ends
}

proc misses {} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]
    set setup_worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
    set ends [hold_ends]
    set hold_worst [expr {[dict size $ends] ? [tcl::mathfunc::min {*}[dict values $ends]] : 0.0}]
    list [llength $paths] $setup_worst [dict size $ends] $hold_worst
}

# pins and places of every net, to find the nets that the repair touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

lassign [misses] setup_count setup_worst hold_count hold_worst
puts [format "eco before: %d setup misses (worst %.1f ps), %d ends under the hold target (worst %.1f ps)" \
    $setup_count $setup_worst $hold_count $hold_worst]

if {$setup_count || $hold_count} {
    set before [net_signatures]
    remove_fillers
    global_route -start_incremental

    # A general hold repair padded thousands of ends that met. Each end that misses gets one buffer in front of
    # its pin instead, and the rounds go on while any misses. A buffer costs up to 28 ps at SS: on the first try at
    # 14 ps, an adder end of the estimator fell from about 36 to 7.7 ps of setup. Where the end's setup slack can't
    # pay for it, the buffer goes in front of the nearest input on the short path that the long paths don't cross,
    # and without one the end keeps its hold while that is 10 ps or more.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set setup_reserve 45.0
    set hold_floor 10.0
    set added 0
    set kept {}
    set branched 0
    for {set round 0} {$round < 8} {incr round} {
        set ends [hold_ends]
        foreach name [dict keys $kept] { dict unset ends $name }
        if {![dict size $ends]} break
        foreach name [dict keys $ends] {
            set port [get_ports -quiet $name]
            if {![llength $port]} {
                set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scene slow] 0]
                if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $setup_reserve} {
                    set hold [lindex [find_timing_paths -to [get_pins $name] -path_delay min -scene fast] 0]
                    set branch ""
                    foreach point [lreverse [lrange [get_property $hold points] 0 end-1]] {
                        set pin [get_property $point pin]
                        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
                        if {[get_property [get_cells -of_objects $pin] is_sequential]} break
                        set through [lindex [find_timing_paths -through $pin -path_delay max -scene slow] 0]
                        if {$through eq "" || [sta::time_sta_ui [$through slack]] >= $setup_reserve} {
                            set branch $pin
                            break
                        }
                    }
                    if {$branch ne ""} {
                        set inst [$block findInst [get_full_name [get_cells -of_objects $branch]]]
                        set location [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]
                        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $branch -location $location \
                            -buffer_name eco_hold -net_name eco_hold
                        incr added
                        incr branched
                        continue
                    }
                    if {[dict get $ends $name] >= $hold_floor} {
                        dict set kept $name [dict get $ends $name]
                        continue
                    }
                }
            }
            if {[llength $port]} {
                set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
                set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] -location $location \
                    -buffer_name eco_hold -net_name eco_hold
            } else {
                set pin [get_pins $name]
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                set location [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
                    -buffer_name eco_hold -net_name eco_hold
            }
            incr added
        }
    }
    puts "eco: $added hold buffers, $branched of them on a short path's branch"
    dict for {name slack} $kept { puts [format "eco: kept without a buffer for its setup: %s, hold %.1f ps" $name $slack] }
    if {$setup_count} { repair_timing -setup -verbose }
    detailed_placement
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    lassign [misses] setup_count setup_worst hold_count hold_worst
    puts [format "eco after, new wires unextracted: %d setup misses (worst %.1f ps), %d ends under the hold target (worst %.1f ps)" \
        $setup_count $setup_worst $hold_count $hold_worst]
    dict for {name slack} [hold_ends] { puts [format "eco after: %s %.1f ps" $name $slack] }
} else {
    puts "eco: nothing to repair"
}

source [file join [file dirname [info script]] .. sram_pin_ends.tcl]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
