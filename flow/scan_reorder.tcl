# Scan chains are stitched by place before the clock tree exists, so neighbours in a chain often sit on different
# leaves of the tree, and each such shift path took hold buffers into SI. Once the tree is built each chain keeps
# its members and its two ends, and its body is ordered again leaf by leaf: the flip-flops of one leaf net follow
# each other, and the leaves follow the chain's loop through its band (east along the lower half, west along the
# upper half), taken at each leaf's centre.
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# chains as stitched
set chains {}
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $order_file line] >= 0} {
    lassign $line chain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan chain $chain: no instance $name" }
    dict lappend chains $chain $inst
}
close $order_file
if {[dict size $chains] != 16} { error "[dict size $chains] scan chains read, not 16" }

proc leaf_order {flops} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set split [median [lmap inst $flops { lindex [centre $inst] 1 }]]
    set lower {}
    set upper {}
    dict for {leaf members} $leaves {
        set xs [lmap inst $members { lindex [centre $inst] 0 }]
        set ys [lmap inst $members { lindex [centre $inst] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$y < $split} { lappend lower [list $x $members] } else { lappend upper [list $x $members] }
    }
    set ordered {}
    foreach entry [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
        lappend ordered {*}[lindex $entry 1]
    }
    return $ordered
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set order [open $::env(RESULTS_DIR)/scan_order.txt w]
set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
dict for {chain flops} $chains {
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set body [leaf_order [lrange $flops 1 end-1]]
    set net [output_net $head]
    set boundaries 0
    set previous $head
    foreach inst [concat $body [list $tail]] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr boundaries }
        set previous $inst
    }
    foreach inst [concat [list $head] $body [list $tail]] {
        puts $order "$chain [$inst getName]"
    }
    puts $report [format "chain %2d  %4d flops  %4d changes of leaf" $chain [llength $flops] $boundaries]
}
close $order
close $report

# repeaters that fed only the old shift connections
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        if {[string match clkbuf* [$inst getName]] || [string match sram_clock* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}
