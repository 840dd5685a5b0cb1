set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
                if {![string match *_2504* [file tail $file]]} { read_liberty -corner $corner $file }
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(ECO1_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_DIR)/flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# a design read from DEF has no supply rules, which the released grid script gave
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO1_ROUND)

proc read_list {file} {
    set in [open $file]
    set names [split [string trim [read $in]] \n]
    close $in
    return $names
}

proc write_list {file names} {
    set out [open $file w]
    puts $out [join $names \n]
    close $out
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Hold is judged on extracted wires at the change's own ends only, since every released end already meets the
# released stage's 12 ps. The target is 15 ps, because sign-off read the change's shift path into a new
# flip-flop 1.7 ps below this session (11.9 against 13.6 ps, all of it in the capture clock's wires), and the
# change should not lower release 1.0's 12.7 ps at FF.
set eco_ends [read_list $::env(RESULTS_DIR)/eco1_ends.txt]
foreach end $eco_ends {
    if {![llength [get_pins -quiet $end]]} { error "the timer finds no pin $end" }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_$round.spef
read_spef $::env(RESULTS_DIR)/eco1_$round.spef
set hold_target 15.0

proc eco_misses {} {
    set hold {}
    set setup {}
    foreach end $::eco_ends {
        set pin [get_pins $end]
        foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -slack_max $::hold_target] {
            dict set hold $end [sta::time_sta_ui [$path slack]]
        }
        foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -slack_max 0] {
            dict set setup $end [sta::time_sta_ui [$path slack]]
        }
    }
    list $hold $setup
}

lassign [eco_misses] hold setup
set setup_all [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]
set worst_hold [expr {[dict size $hold] ? [format %.1f [tcl::mathfunc::min {*}[dict values $hold]]] : "none"}]
puts "eco1 route $round: [dict size $hold] of [llength $eco_ends] change ends under the hold target (worst $worst_hold ps),\
    [dict size $setup] change ends and [llength $setup_all] ends in all missing setup"
if {[llength $setup_all]} { error "setup misses after route $round" }

# Each end under the target gets one buffer in front of its pin, in rounds on estimated wires, and the buffers'
# nets are routed in a held session again.
if {[dict size $hold]} {
    if {$round >= 3} { error "hold still misses after route $round" }
    set before [net_signatures]
    set statuses {}
    foreach inst [$block getInsts] { dict set statuses [$inst getName] [$inst getPlacementStatus] }
    set added 0
    for {set pass 0} {$pass < 6 && [dict size $hold]} {incr pass} {
        foreach end [dict keys $hold] {
            set pin [get_pins $end]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -location [lmap value [centre $inst] { expr {$value / double($dbu)} }] \
                -buffer_name eco1_hold_$round -net_name eco1_hold_$round
            incr added
        }
        estimate_parasitics -placement
        lassign [eco_misses] hold setup
    }
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
    }
    global_connect
    set touched {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $name
    }
    set next [expr {$round + 1}]
    write_def $::env(RESULTS_DIR)/eco1_$next.def
    write_list $::env(RESULTS_DIR)/eco1_$next.nets $touched
    puts "eco1 route $round: $added hold buffers, [llength $touched] nets to route again"
    exit 0
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# record of the change
set added_names [read_list $::env(RESULTS_DIR)/eco1_added.txt]
foreach inst [$block getInsts] {
    if {[string match eco1_hold_* [$inst getName]]} { lappend added_names [$inst getName] }
}
set rerouted {}
for {set done 1} {$done <= $round} {incr done} {
    lappend rerouted {*}[read_list $::env(RESULTS_DIR)/eco1_${done}_routed.nets]
}
set rerouted [lsort -unique $rerouted]
set record [open $::env(REPORTS_DIR)/eco1_change.txt w]
puts $record "cells added [llength $added_names]"
foreach name [lsort $added_names] { puts $record "  $name [[[$block findInst $name] getMaster] getName]" }
puts $record "nets routed again [llength $rerouted]"
foreach name $rerouted { puts $record "  $name" }
close $record
puts "eco1: [llength $added_names] cells added, [llength $rerouted] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
