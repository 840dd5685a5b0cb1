set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rising-edge clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $report -> early late]} {
        error "no $clock arrival at $pin in corner $corner"
    }
    expr {($early + $late) / 2.0}
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM clock gates, in one group for each vertical channel
set groups {}
foreach entry $::sram_gate_clocks {
    lassign $entry sram gate
    if {[[$gate findITerm CLK] getNet] ne "NULL"} { error "[$gate getName]/CLK is still on a net" }
    lassign [[$sram findITerm clk] getAvgXY] found x y
    dict lappend groups [expr {$x < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? "west" : "east"}] \
        [list $sram $gate]
}
if {[llength [dict values $groups]] != 2} { error "SRAM clock gates do not form two channel groups" }

estimate_parasitics -placement

# mean arrival at the flip-flops of a clock
proc register_latency {clock corner} {
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]
    mean [lmap pin $pins { clock_arrival [get_full_name $pin] $corner $clock }]
}

# The two clocks are timed together, and the axi_clk tree is half as deep as the clk tree. Buffers at its root
# bring its latency up to that of clk, so that transfers between the clocks need no hold buffers.
set axi_root [[$block findBTerm axi_clk] getNet]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set port_location [list [expr {([[$block getCoreArea] xMin] + 2 * $dbu) / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
set core_latency [register_latency clk slow]
for {set count 0} {$count < 40} {incr count} {
    set axi_latency [register_latency axi_clk slow]
    if {$core_latency - $axi_latency < 15.0} break
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$axi_root getName]] -location $port_location \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
}
puts [format "axi_clk root: %d buffers, latency %.1f ps against %.1f ps of clk at SS" $count $axi_latency $core_latency]

# inner nets of the clk tree (no register among their loads), with their driver's arrival at SS
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend pending $next
        set inner 1
        foreach load [$next getITerms] {
            if {[$load isInputSignal] && ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} { set inner 0 }
        }
        if {!$inner} continue
        lappend tree_nets [list $next [clock_arrival [pin_name $output] slow]]
    }
}

# flip-flops that launch into each SRAM, and their mean clock arrival at each corner
set launch {}
set read_ends {}
foreach group [dict values $groups] {
    foreach entry $group {
        set sram [lindex $entry 0]
        set inputs {}
        foreach iterm [$sram getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend inputs [pin_name $iterm] }
        }
        set pins [get_fanin -to [get_pins $inputs] -startpoints_only -flat]
        set pins [lmap pin $pins { expr {[get_property $pin is_port] ? [continue] : [get_full_name $pin]} }]
        foreach corner {slow fast} {
            dict set launch [$sram getName] $corner [mean [lmap pin $pins { clock_arrival $pin $corner }]]
        }
    }
}

# worst hold slack of the read registers, at one corner
proc read_hold {srams corner} {
    set paths [find_timing_paths -from [get_cells [lmap sram $srams { $sram getName }]] -path_delay min -scene $corner]
    if {![llength $paths]} { error "no read path from the SRAMs at $corner" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# worst hold slack of the SRAMs' data, address and enable inputs at FF
proc input_hold {srams} {
    set pins {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend pins [pin_name $iterm] }
        }
    }
    set paths [find_timing_paths -to [get_pins $pins] -path_delay min -scene fast]
    if {![llength $paths]} { error "no path into the SRAMs at FF" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# Each SRAM's clock gate drives a buffer beside the SRAM's clock pin, and the gates of a channel hang on one
# buffer in the middle of the channel, which keeps their load off the tree net. The channel buffer is tried on
# every inner tree net that arrives early enough. The one kept gives the least lead at FF over each SRAM's own
# launching flip-flops that is still above 50 ps (45 ps at sign-off, and 5 ps for the routed wires), with an edge
# under 50 ps at its input and at least 15 ps of hold on the read registers at SS and FF, since a larger lead takes
# hold from the read data. The SRAM inputs must also keep 20 ps of hold at FF here: with the least lead alone,
# release 1.3's rule left a few inputs under the repair's 15 ps margin, and the repair put hold buffers on the
# registers ahead of their inverters (178 inputs in the first layout of the derivative).
set lead_fast 50.0
set read_hold_least 15.0
set input_hold_least 20.0
set buffer_cell BUFx12f_ASAP7_75t_L
dict for {channel entries} $groups {
    set srams [lmap entry $entries { lindex $entry 0 }]
    set pins [lmap sram $srams { $sram findITerm clk }]
    set centre_x [mean [lmap pin $pins { lindex [$pin getAvgXY] 1 }]]
    set centre_y [mean [lmap pin $pins { lindex [$pin getAvgXY] 2 }]]

    # the gate and its buffer, in the channel at the height of the channel buffer
    set gate_inputs {}
    foreach entry $entries {
        lassign $entry sram gate
        set pin [$sram findITerm clk]
        set x [lindex [$pin getAvgXY] 1]
        set toward [expr {$centre_x > $x ? 1.0 : -1.0}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [pin_name $pin]] \
            -location [list [expr {($x + $toward * $dbu) / $dbu}] [expr {$centre_y / $dbu}]] \
            -buffer_name sram_clock_$channel -net_name sram_clock_$channel
        $gate setLocation [expr {round($x + $toward * 3 * $dbu)}] [expr {round($centre_y)}]
        $gate setPlacementStatus PLACED
        lappend gate_inputs [$gate findITerm CLK]
    }

    set input ""
    set best ""
    foreach candidate [lsort -real -decreasing -index 1 $tree_nets] {
        lassign $candidate net arrival
        if {$arrival > [mean [lmap sram $srams { dict get $launch [$sram getName] slow }]] - 60.0} continue
        if {$input eq ""} {
            foreach gate_input $gate_inputs { $gate_input connect $net }
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap gate_input $gate_inputs { pin_name $gate_input }]] \
                -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                -buffer_name sram_clock_$channel -net_name sram_clock_$channel]
            set input [[$block findInst [get_full_name $buffer]] findITerm A]
        } else {
            $input disconnect
            $input connect $net
        }
        estimate_parasitics -placement
        set leads {}
        foreach sram $srams {
            set pin [pin_name [$sram findITerm clk]]
            foreach corner {slow fast} {
                dict set leads $corner [$sram getName] [expr {[dict get $launch [$sram getName] $corner] - [clock_arrival $pin $corner]}]
            }
        }
        set least_fast [tcl::mathfunc::min {*}[dict values [dict get $leads fast]]]
        set input_slew [get_property [get_pins [pin_name $input]] slew_max]
        set hold_slow [read_hold $srams slow]
        set hold_fast [read_hold $srams fast]
        set hold_inputs [input_hold $srams]
        puts [format "sram clock %s: tap %s, least lead %.1f ps at FF, read hold %.1f ps at SS and %.1f ps at FF, input hold %.1f ps at FF, edge %.1f ps" \
            $channel [$net getName] $least_fast $hold_slow $hold_fast $hold_inputs $input_slew]
        if {$least_fast >= $lead_fast && $input_slew <= 50.0 && min($hold_slow, $hold_fast) >= $read_hold_least \
            && $hold_inputs >= $input_hold_least && ($best eq "" || $least_fast < [lindex $best 1])} {
            set best [list $net $least_fast $leads]
        }
    }
    if {$best eq ""} { error "no tree net gives the $channel SRAM clocks their lead with the inputs' and read registers' hold" }
    lassign $best net least_fast leads
    $input disconnect
    $input connect $net
    foreach sram $srams {
        puts [format "sram clock %s: %s from %s, lead %.1f ps at SS and %.1f ps at FF" $channel [$sram getName] [$net getName] \
            [dict get $leads slow [$sram getName]] [dict get $leads fast [$sram getName]]]
    }
}
estimate_parasitics -placement

# Long tree nets reached edges just over 60 ps at SS once routed. Each tree buffer whose loads see more than 50 ps
# here gets the next larger size, for up to three rounds.
set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set next [lsearch -exact $sizes $size]
        if {$next < 0 || $next == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}] }
        }
        if {$worst <= 50.0} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [incr next]]_ASAP7_75t_$vt]
        incr resized
    }
    estimate_parasitics -placement
    puts "clock tree buffers sized up: $resized"
    if {!$resized} break
}

# The reorder removes every buffer without a load, and stops at a dont_touch one, so the spare buffers stand aside
# while it runs and come back in the same places.
set spare_buffers {}
foreach inst [$block getInsts] {
    if {![string match spare_g*_buf* [$inst getName]]} continue
    lappend spare_buffers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [[$inst findITerm A] getNet]]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach entry $spare_buffers { [lindex $entry 4] setDoNotTouch 1 }
source [file join [file dirname [info script]] .. scan_reorder.tcl]
foreach entry $spare_buffers {
    lassign $entry name master location orient net
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
}
global_connect
puts "spare buffers set aside during the reorder: [llength $spare_buffers]"
estimate_parasitics -placement

# constraints again, now that port budgets can refer to the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The nets from each SRAM input back to its register are held while the repair runs. Where a register also
# feeds other ends, the repair would otherwise pad the shared part of the net for their hold and put the buffer
# in front of the SRAM input too (5 inputs in the second layout of the derivative); those ends get their buffers
# on their own branches, or from the ECO stage in front of their pins.
set sram_input_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $sram_input_nets [$net getName]]} {
            dict set sram_input_nets [$net getName] $net
            set source NULL
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set source $other } }
            if {$source eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} break
            set net [[[$source getInst] findITerm A] getNet]
        }
    }
}
dict for {name net} $sram_input_nets { $net setDoNotTouch 1 }
puts "nets held on the SRAM inputs during the repair: [dict size $sram_input_nets]"

repair_timing_helper
dict for {name net} $sram_input_nets { $net setDoNotTouch 0 }
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Vt stage
set ::vt_swap_stage cts
set ::vt_swap_budget 0.28
set ::vt_swap_margin 10
# scan_en is timed on clk with its budget, without the grade's multicycle
set ::vt_swap_scan_en_multicycle 0
source [file join [file dirname [info script]] .. g1200 vt_swap.tcl]
