set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock port of a flip-flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq "NULL"} break
        set gate [$source getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    error "no clock port found for [$inst getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain runs east along the lower half of its band and back west along the upper half
proc loop_order {insts} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap entry [concat $lower $upper] { lindex $entry 0 }
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
        clk { lappend core_flops $inst }
        axi_clk { lappend axi_flops $inst }
        default { error "[$inst getName] is on neither clock" }
    }
}

# chain ends: the flip-flops of the west strip nearest each scan pin
set field_west 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set field_west [expr {min($field_west, [[$inst getBBox] xMin])}] }
}
proc nearest {pool_name port} {
    upvar $pool_name pool
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set best -1
    set best_distance 1e30
    set index 0
    foreach inst $pool {
        lassign [centre $inst] x y
        set distance [expr {hypot($x - [$box xMin], $y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} { error "no flip-flop left in the west strip for $port" }
    set inst [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    return $inst
}
proc west_strip {insts field_west} {
    lmap inst $insts { expr {[[$inst getBBox] xMax] < $field_west ? $inst : [continue]} }
}

set heads {}
set tails {}
set core_pool [west_strip $core_flops $field_west]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend heads [nearest core_pool "scan_in\[$chain\]"]
    lappend tails [nearest core_pool "scan_out\[$chain\]"]
}
set axi_pool [west_strip $axi_flops $field_west]
lappend heads [nearest axi_pool "scan_in\[15\]"]
lappend tails [nearest axi_pool "scan_out\[15\]"]

# between its ends, chain k takes the k-th band of clk flip-flops from south to north, chain 15 the axi_clk ones
set ends [concat $heads $tails]
set body {}
foreach inst $core_flops {
    if {$inst ni $ends} { lappend body [list $inst {*}[centre $inst]] }
}
set body [lmap entry [lsort -integer -index 2 $body] { lindex $entry 0 }]
set chains {}
set total [llength $body]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $total / 15}]
    set last [expr {($chain + 1) * $total / 15 - 1}]
    lappend chains [concat [lindex $heads $chain] [loop_order [lrange $body $first $last]] [lindex $tails $chain]]
}
set axi_body [lmap inst $axi_flops { expr {$inst in $ends ? [continue] : $inst} }]
lappend chains [concat [lindex $heads 15] [loop_order $axi_body] [lindex $tails 15]]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $order "$chain [$inst getName]"
    }

    # the port buffer of scan_out takes the last QN in place of its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_driver [driver [$scan_out getNet]]
    if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set input [[$port_driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        # a buffer of its own keeps the port apart from the last flip-flop's functional loads
        if {$port_driver ne "NULL"} { $port_driver disconnect }
        set port_net [$scan_out getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $scan_out connect $port_net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
        set core [$block getCoreArea]
        $buffer setLocation [$core xMin] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
        $buffer setPlacementStatus PLACED
    }
    puts $report [format "chain %2d  %-7s  %5d flops  first %s  last %s" $chain \
        [clock_port [lindex $flops 0]] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $order
close $report

# buffers and tie cells that lost their last load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}

# supplies of the new port buffers
global_connect
