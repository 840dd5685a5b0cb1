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
read_def $::env(ECO2_DEF)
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
set round $::env(ECO2_ROUND)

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

# extracted wires, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco2_$round.spef
read_spef $::env(RESULTS_DIR)/eco2_$round.spef

# The gates' enables and test enables are the change's own ends, and the only ones that may get hold buffers. The
# SRAM inputs are judged without repair, since the lead alone must hold them. The re-tapped tree nets move the
# clock of released flip-flops too, so hold and setup are judged at every end as well.
set eco_ends [read_list $::env(RESULTS_DIR)/eco2_ends.txt]
set sram_inputs [read_list $::env(RESULTS_DIR)/eco2_sram_inputs.txt]
foreach end [concat $eco_ends $sram_inputs] {
    if {![llength [get_pins -quiet $end]]} { error "the timer finds no pin $end" }
}
set hold_target 15.0

proc eco_misses {} {
    set hold {}
    foreach end $::eco_ends {
        foreach path [find_timing_paths -to [get_pins $end] -path_delay min -group_path_count 1 -slack_max $::hold_target] {
            dict set hold $end [sta::time_sta_ui [$path slack]]
        }
    }
    return $hold
}

proc worst {paths} {
    if {![llength $paths]} { return none }
    format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set hold [eco_misses]
set worst_change [expr {[dict size $hold] ? [format %.1f [tcl::mathfunc::min {*}[dict values $hold]]] : "none"}]
set sram_hold [find_timing_paths -to [get_pins $sram_inputs] -path_delay min -group_path_count 1]
set setup_all [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]
set hold_all [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]
puts "eco2 route $round: [dict size $hold] of [llength $eco_ends] change ends under the hold target (worst $worst_change ps),\
    SRAM inputs hold [worst $sram_hold] ps, [llength $setup_all] ends missing setup, [llength $hold_all] ends missing hold,\
    worst setup [worst [find_timing_paths -path_delay max]] ps, worst hold [worst [find_timing_paths -path_delay min]] ps"
foreach path [lrange [concat $setup_all $hold_all] 0 19] {
    puts [format "eco2 route %d: %s misses by %.1f ps from %s (%s)" $round [get_full_name [$path pin]] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [$path path_group_name]]
}
if {[llength $setup_all] || [llength $hold_all]} { error "timing misses after route $round" }

# Lead of each SRAM clock, at both corners, over the mean of all flip-flops that launch into the SRAMs (the rule of
# release 1.0, held to 45 ps at FF) and over the flip-flops that launch into that SRAM alone.
proc clock_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
        error "no clk arrival at $pin in corner $corner"
    }
    expr {($early + $late) / 2.0}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set lead_fast 45.0
set srams [get_cells -filter "ref_name == fakeram7_256x256" *]
set all_launch {}
foreach sram $srams {
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set launch [get_fanin -to $inputs -startpoints_only -flat]
    set launch [lmap pin $launch { expr {[get_property $pin is_port] ? [continue] : [get_full_name $pin]} }]
    foreach corner {slow fast} {
        set arrivals [lmap pin $launch { clock_arrival $pin $corner }]
        dict set own [get_full_name $sram] $corner [mean $arrivals]
        dict lappend all_launch $corner {*}$arrivals
    }
}
foreach sram $srams {
    set name [get_full_name $sram]
    set leads {}
    foreach corner {slow fast} {
        set clock [clock_arrival $name/clk $corner]
        dict set leads $corner [expr {[mean [dict get $all_launch $corner]] - $clock}]
        dict set leads own_$corner [expr {[dict get $own $name $corner] - $clock}]
    }
    set input_hold [find_timing_paths -to [get_pins -of_objects $sram -filter "direction == input && name != clk"] -path_delay min -group_path_count 1]
    set read [find_timing_paths -from [get_pins $name/rd_out*] -path_delay min -group_path_count 1]
    puts [format "eco2 route %d: %s clock lead %.1f ps at SS and %.1f ps at FF (over its own launching flip-flops %.1f and %.1f ps),\
        input hold %s ps, read register hold %s ps" $round $name [dict get $leads slow] [dict get $leads fast] \
        [dict get $leads own_slow] [dict get $leads own_fast] [worst $input_hold] [worst $read]]
    if {[dict get $leads fast] < $lead_fast} { error "$name leads the launching flip-flops by less than $lead_fast ps at FF" }
}

# Each change end under the target gets one buffer in front of its pin, in rounds on estimated wires, and the
# buffers' nets are routed in a held session again.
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
                -buffer_name eco2_hold_$round -net_name eco2_hold_$round
            incr added
        }
        estimate_parasitics -placement
        set hold [eco_misses]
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
    write_def $::env(RESULTS_DIR)/eco2_$next.def
    write_list $::env(RESULTS_DIR)/eco2_$next.nets $touched
    puts "eco2 route $round: $added hold buffers, [llength $touched] nets to route again"
    exit 0
}

set rerouted {}
for {set done 1} {$done <= $round} {incr done} {
    lappend rerouted {*}[read_list $::env(RESULTS_DIR)/eco2_${done}_routed.nets]
}
set rerouted [lsort -unique $rerouted]

# The router ends the new wires on the SRAM ce_in pins at the pins' inner edge, as it did in release 1.0, so the
# released stage's wire-end step runs again. Every net on an SRAM pin that was not routed again must keep its wire
# shape for shape.
proc wire_shapes {net} {
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        lappend shapes [list [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[lsearch -exact -sorted $rerouted [$net getName]] >= 0} continue
        dict set sram_nets [$net getName] [wire_shapes $net]
    }
}
source $::env(PROJECT_DIR)/flow/sram_pin_ends.tcl
dict for {name shapes} $sram_nets {
    if {[wire_shapes [$block findNet $name]] ne $shapes} { error "the wire-end step changed $name, which was not routed again" }
}
puts "eco2: [dict size $sram_nets] released nets on SRAM pins keep their wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# record of the change
set added_names [read_list $::env(RESULTS_DIR)/eco2_added.txt]
foreach inst [$block getInsts] {
    if {[string match eco2_hold_* [$inst getName]]} { lappend added_names [$inst getName] }
}
set record [open $::env(REPORTS_DIR)/eco2_change.txt w]
puts $record "cells added [llength $added_names]"
foreach name [lsort $added_names] { puts $record "  $name [[[$block findInst $name] getMaster] getName]" }
puts $record "nets routed again [llength $rerouted]"
foreach name $rerouted { puts $record "  $name" }
close $record
puts "eco2: [llength $added_names] cells added, [llength $rerouted] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
