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

# SRAM clock pins, in one group for each vertical channel
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} { error "[$inst getName]/clk is still on [[$pin getNet] getName]" }
    lassign [$pin getAvgXY] found x y
    dict lappend groups [expr {$x < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? "west" : "east"}] $pin
}
if {[llength [dict values $groups]] != 2} { error "SRAM clock pins do not form two channel groups" }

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

# flip-flops that launch into the SRAMs, and their mean clock arrival at each corner
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend sram_inputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set launch_pins [get_fanin -to [get_pins $sram_inputs] -startpoints_only -flat]
set launch_pins [lmap pin $launch_pins { expr {[get_property $pin is_port] ? [continue] : [get_full_name $pin]} }]
foreach corner {slow fast} {
    dict set launch $corner [mean [lmap pin $launch_pins { clock_arrival $pin $corner }]]
}
puts [format "sram launch flip-flops: %d, mean clock arrival %.1f ps at SS and %.1f ps at FF" \
    [llength $launch_pins] [dict get $launch slow] [dict get $launch fast]]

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

# The SRAM branch leads the launching flip-flops by at least 45 ps at FF (about 90 ps at SS), so that the SRAMs'
# 50 ps hold needs few buffers on their 2,128 inputs. Each SRAM gets a buffer beside its clock pin, fed by one in
# the middle of its channel, which keeps the load off the tree net. The channel buffer is tried on every inner
# tree net that arrives early enough, and the one that gives the least lead at FF above 45 ps, with an edge under
# 50 ps at its input, is kept. A larger lead costs hold on the read data.
set lead_fast 45.0
set buffer_cell BUFx12f_ASAP7_75t_L
dict for {channel pins} $groups {
    set centre_x [mean [lmap pin $pins { lindex [$pin getAvgXY] 1 }]]
    set centre_y [mean [lmap pin $pins { lindex [$pin getAvgXY] 2 }]]
    set inputs {}
    set best ""
    foreach candidate [lsort -real -decreasing -index 1 $tree_nets] {
        lassign $candidate net arrival
        if {$arrival > [dict get $launch slow] - 60.0} continue
        if {![llength $inputs]} {
            set drivers {}
            foreach pin $pins {
                $pin connect $net
                set x [lindex [$pin getAvgXY] 1]
                set x [expr {($x + ($centre_x > $x ? 1.0 : -1.0) * $dbu) / $dbu}]
                set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [pin_name $pin]] \
                    -location [list $x [expr {$centre_y / $dbu}]] -buffer_name sram_clock_$channel -net_name sram_clock_$channel]
                lappend drivers [get_full_name $buffer]/A
            }
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $drivers] \
                -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                -buffer_name sram_clock_$channel -net_name sram_clock_$channel]
            lappend inputs [[$block findInst [get_full_name $buffer]] findITerm A]
        } else {
            foreach input $inputs {
                $input disconnect
                $input connect $net
            }
        }
        estimate_parasitics -placement
        set got_slow [expr {[dict get $launch slow] - [mean [lmap pin $pins { clock_arrival [pin_name $pin] slow }]]}]
        set got_fast [expr {[dict get $launch fast] - [mean [lmap pin $pins { clock_arrival [pin_name $pin] fast }]]}]
        set input_slew [get_property [get_pins [pin_name [lindex $inputs 0]]] slew_max]
        if {$got_fast >= $lead_fast && $input_slew <= 50.0 && ($best eq "" || $got_fast < [lindex $best 2])} {
            set best [list $net $got_slow $got_fast]
        }
    }
    if {$best eq ""} { error "no tree net gives the $channel SRAM clock its lead" }
    lassign $best net got_slow got_fast
    foreach input $inputs {
        $input disconnect
        $input connect $net
    }
    puts [format "sram clock %s: from %s, lead %.1f ps at SS and %.1f ps at FF" $channel [$net getName] $got_slow $got_fast]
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

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# constraints again, now that port budgets can refer to the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
