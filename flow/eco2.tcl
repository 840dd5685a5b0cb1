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
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_DIR)/flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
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

set released_insts {}
foreach inst [$block getInsts] { dict set released_insts [$inst getName] [$inst getPlacementStatus] }
set before [net_signatures]
remove_fillers

# The SRAM clock branch of release 1.0: each macro's clk pin is driven by a buffer of its own, and the four
# buffers of a channel by one channel buffer on a clk tree net. Anything else stops the stage.
set banks {}
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^(.*)\.u_sram$} $name -> bank]} { error "macro $name is not an SRAM bank's" }
    set pin_net [pin_net $inst clk]
    set buffer [[$pin_net getFirstOutput] getInst]
    if {[llength [loads $pin_net]] != 1 || ![string match BUFx12f* [[$buffer getMaster] getName]]} {
        error "$name/clk is not driven by a buffer of its own"
    }
    set feed [pin_net $buffer A]
    set channel [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$channel getMaster] getName]]} { error "[$buffer getName] is not fed by a channel buffer" }
    dict set banks $bank [dict create sram $inst buffer $buffer feed $feed channel $channel access [pin_net $inst ce_in]]
    dict lappend channels [$channel getName] $bank
}
if {[dict size $banks] != 8 || [dict size $channels] != 2} { error "expected eight SRAMs on two channel buffers" }
dict for {channel members} $channels {
    set feed [dict get $banks [lindex $members 0] feed]
    if {[llength $members] != 4 || [llength [loads $feed]] != 4} { error "$channel does not feed exactly four SRAM buffers" }
    puts "eco2: $channel on [[pin_net [$block findInst $channel] A] getName] feeds [join $members {, }]"
}

# Lead of the SRAM clocks over the flip-flops that launch into the SRAMs, by the rule of release 1.0: the mean
# clock arrival of all 2,128 launching flip-flops against the mean of a channel's SRAM clock pins. The launching
# flip-flops and the tree nets are released and keep their wires, so their arrivals are taken on the released
# extracted wires, and only the branch from a tree net to an SRAM pin is estimated. Estimated wires put the
# launching flip-flops of one SRAM 13 ps late at FF, which overstated the lead by as much.
proc clock_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
        error "no clk arrival at $pin in corner $corner"
    }
    expr {($early + $late) / 2.0}
}
read_spef $::env(ECO_SPEF)

set sram_inputs {}
set all_launch {}
dict for {bank parts} $banks {
    set inputs {}
    foreach iterm [[dict get $parts sram] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend inputs [pin_name $iterm] }
    }
    lappend sram_inputs {*}$inputs
    set pins [get_fanin -to [get_pins $inputs] -startpoints_only -flat]
    set pins [lmap pin $pins { expr {[get_property $pin is_port] ? [continue] : [get_full_name $pin]} }]
    foreach corner {slow fast} {
        set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
        dict set banks $bank launch_$corner [mean $arrivals]
        dict lappend all_launch $corner {*}$arrivals
    }
}
foreach corner {slow fast} { dict set launch $corner [mean [dict get $all_launch $corner]] }
puts [format "eco2: %d launching flip-flops, mean clock arrival %.1f ps at SS and %.1f ps at FF" \
    [llength [dict get $all_launch slow]] [dict get $launch slow] [dict get $launch fast]]
dict for {bank parts} $banks {
    set clock_pin [pin_name [[dict get $parts sram] findITerm clk]]
    puts [format "eco2: %s before the change, lead %.1f ps at SS and %.1f ps at FF (over its own launching flip-flops %.1f and %.1f ps)" \
        [[dict get $parts sram] getName] \
        [expr {[dict get $launch slow] - [clock_arrival $clock_pin slow]}] [expr {[dict get $launch fast] - [clock_arrival $clock_pin fast]}] \
        [expr {[dict get $parts launch_slow] - [clock_arrival $clock_pin slow]}] [expr {[dict get $parts launch_fast] - [clock_arrival $clock_pin fast]}]]
}

# inner nets of the clk tree (buffers only among their loads) above the SRAM branch, with their drivers' arrivals
set branch_cells {}
dict for {bank parts} $banks {
    dict set branch_cells [[dict get $parts buffer] getName] 1
    dict set branch_cells [[dict get $parts channel] getName] 1
}
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $branch_cells [$inst getName]]} continue
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend pending $next
        set inner 1
        foreach load [loads $next] {
            if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} { set inner 0 }
        }
        if {$inner} {
            lappend tree_nets [list $next [clock_arrival [pin_name $output] slow]]
            dict set tree_arrival [$next getName] [list [clock_arrival [pin_name $output] slow] [clock_arrival [pin_name $output] fast]]
        }
    }
}

# Each gate goes ahead of its SRAM's buffer and drives that buffer alone, so that the buffer keeps the edge at the
# macro's 25 fF pin under the 60 ps limit. The gate's enable is the access net on ce_in. Every clock gate of the
# released layout is an ICGx4, and the smaller and larger sizes change the lead by under 1 ps.
set gate_cell ICGx4_ASAP7_75t_L
set added {}
dict for {bank parts} $banks {
    set buffer [dict get $parts buffer]
    set gate [odb::dbInst_create $block [master $gate_cell] $bank.u_sram_gate.u_icg]
    dict set added [$gate getName] $gate
    dict set banks $bank gate $gate
    set clock [odb::dbNet_create $block $bank.sram_clk]
    $clock setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $clock
    [$gate findITerm GCLK] connect $clock
    [$gate findITerm CLK] connect [dict get $parts feed]
    [$gate findITerm ENA] connect [dict get $parts access]
    $gate setLocation {*}[[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
    $gate setPlacementStatus PLACED
}

# only the gates move in legalization, with two free sites on each side for the router to reach their pins
set_placement_padding -instances [lmap name [dict keys $added] { get_cells $name }] -left 2 -right 2
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    $inst setPlacementStatus [dict get $released_insts $name]
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
dict for {bank parts} $banks {
    set gate [dict get $parts gate]
    dict for {other other_parts} $banks {
        set sram [dict get $other_parts sram]
        set box [$sram getBBox]
        set halo [$sram getHalo]
        set reach [odb::Rect]
        $reach init [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}] [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}] \
            [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}] [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
        if {[overlaps [$gate getBBox] $reach]} { error "[$gate getName] lies in the halo of [$sram getName]" }
    }
    puts [format "eco2: %s at %.3f %.3f um, %.1f um from %s" [$gate getName] \
        {*}[lmap value [centre $gate] { expr {$value / double($dbu)} }] \
        [expr {[distance [centre $gate] [centre [dict get $parts buffer]]] / double($dbu)}] [[dict get $parts buffer] getName]]
}
global_connect

# a channel's lead, with the branch from its tree net down on estimated wires
proc channel_lead {members net corner} {
    set index [expr {$corner eq "slow" ? 0 : 1}]
    set tap [pin_name [$net getFirstOutput]]
    set tap_arrival [lindex [dict get $::tree_arrival [$net getName]] $index]
    set branches [lmap bank $members {
        expr {[clock_arrival [pin_name [[dict get $::banks $bank sram] findITerm clk]] $corner] - [clock_arrival $tap $corner]}
    }]
    expr {[dict get $::launch $corner] - $tap_arrival - [mean $branches]}
}

estimate_parasitics -placement
# Each channel buffer is tried on every inner tree net that arrives early enough, and the one that gives the least
# lead at FF above 45 ps, now counting the gate, with an edge under 50 ps at its input, is kept. The new load must
# also leave the net's other branches within 6 ps at either corner on these estimated wires. A tap on a net 96 um
# away moved its other branch by 10.7 ps here and by 22.8 ps once routed, which broke hold on shift paths into that
# branch, while one that moved its branch by 4.4 ps here broke none.
set lead_fast 45.0
set branch_shift 6.0
dict for {channel members} $channels {
    set input [[$block findInst $channel] findITerm A]
    set released_net [$input getNet]
    dict set before_leads $channel [list [channel_lead $members $released_net slow] [channel_lead $members $released_net fast]]
    puts [format "eco2: %s from %s with the gates, lead %.1f ps at SS and %.1f ps at FF" $channel \
        [$released_net getName] {*}[dict get $before_leads $channel]]
    set best ""
    foreach candidate [lsort -real -decreasing -index 1 $tree_nets] {
        lassign $candidate net arrival
        if {$arrival > [dict get $launch slow] - 60.0} continue
        if {$net eq [[[$block findInst $channel] findITerm Y] getNet]} continue
        set others [lmap iterm [loads $net] { pin_name [[$iterm getInst] findITerm Y] }]
        set others_before [lmap pin $others { list [clock_arrival $pin slow] [clock_arrival $pin fast] }]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set shift [tcl::mathfunc::max {*}[lmap pin $others earlier $others_before {
            expr {max([clock_arrival $pin slow] - [lindex $earlier 0], [clock_arrival $pin fast] - [lindex $earlier 1])}
        }]]
        set got_slow [channel_lead $members $net slow]
        set got_fast [channel_lead $members $net fast]
        set input_slew [get_property [get_pins [pin_name $input]] slew_max]
        set driver [[$net getFirstOutput] getInst]
        puts [format "eco2:   on %s (%s, %.1f um away): lead %.1f ps at SS and %.1f ps at FF, input edge %.1f ps, other branches later by %.1f ps" \
            [$net getName] [[$driver getMaster] getName] [expr {[distance [centre $driver] [centre [$input getInst]]] / double($dbu)}] \
            $got_slow $got_fast $input_slew $shift]
        if {$got_fast >= $lead_fast && $input_slew <= 50.0 && $shift <= $branch_shift
                && ($best eq "" || $got_fast < [lindex $best 2])} {
            set best [list $net $got_slow $got_fast $input_slew]
        }
    }
    if {$best eq ""} { error "no tree net gives the $channel SRAM clocks their lead" }
    lassign $best net got_slow got_fast input_slew
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    puts [format "eco2: %s moved from %s to %s, lead %.1f ps at SS and %.1f ps at FF, %.1f ps edge at its input" \
        $channel [$released_net getName] [$net getName] $got_slow $got_fast $input_slew]
}

# The gates' test enables are taken from the scan enable tree by timing, because each gate's early clock leaves
# less setup time at SE than the released gates and flip-flops have: the nets of the nearest flip-flop and of the
# bank's own gates left 57 and 22 ps misses at SS. Each gate takes the nearest net of true polarity that gives its
# SE 15 ps of setup slack at SS on estimated wires, and that keeps the other ends behind that net out of setup
# misses.
set scan_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {!$inverted} { lappend scan_nets $net }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $added [$inst getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        lappend pending [list $next [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
    }
}

proc setup_slack {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

set scan_reach [expr {80 * $dbu}]
dict for {bank parts} $banks {
    set gate [dict get $parts gate]
    set enable [$gate findITerm SE]
    set choices {}
    foreach net $scan_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set far [distance [centre [$driver getInst]] [centre $gate]]
        if {$far <= $scan_reach} { lappend choices [list $far $net] }
    }
    set chosen ""
    foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice far net
        set others [get_fanout -from [get_pins [pin_name [$net getFirstOutput]]] -endpoints_only -flat]
        $enable connect $net
        estimate_parasitics -placement
        set slack [setup_slack [get_pins [pin_name $enable]]]
        set others_slack [setup_slack $others]
        if {$slack >= 15.0 && $others_slack >= 0.0} {
            set chosen $net
            break
        }
        $enable disconnect
    }
    if {$chosen eq ""} { error "no scan enable net within reach gives [$gate getName]/SE its setup" }
    puts [format "eco2: %s/SE on %s, %.1f um away, setup %.1f ps at SS, the other ends behind it %.1f ps" [$gate getName] \
        [$chosen getName] [expr {$far / double($dbu)}] $slack $others_slack]
}
estimate_parasitics -placement

# the change's own ends, at which its timing is judged, and the SRAM inputs, whose hold the lead sets
set eco_ends {}
dict for {name gate} $added {
    foreach pin {ENA SE} { lappend eco_ends $name/$pin }
}
foreach end [concat $eco_ends $sram_inputs] {
    if {![llength [get_pins -quiet $end]]} { error "the timer finds no pin $end" }
}

# The change's nets are routed in a session of their own, in which every other net is held.
set touched {}
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
if {[llength $touched] > 100} { error "[llength $touched] nets changed, more than the change can touch" }
write_def $::env(RESULTS_DIR)/eco2_1.def
proc write_list {file names} {
    set out [open $file w]
    puts $out [join $names \n]
    close $out
}
write_list $::env(RESULTS_DIR)/eco2_1.nets $touched
write_list $::env(RESULTS_DIR)/eco2_added.txt [dict keys $added]
write_list $::env(RESULTS_DIR)/eco2_ends.txt $eco_ends
write_list $::env(RESULTS_DIR)/eco2_sram_inputs.txt $sram_inputs
puts "eco2: [dict size $added] cells added, [llength $touched] nets to route: [join $touched {, }]"
