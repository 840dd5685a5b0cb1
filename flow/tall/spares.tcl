# Spare groups for a later metal-only fix: one group in each cell of a grid of at most TALL_SPARE_PITCH um over every
# strip and channel around the SRAM field, placed after global placement and legalized with the rest.
# The scan stitch removes every buffer without a load, so the spare buffers wait for spare_buffers, after the stitch,
# in places kept for them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu
set core [$block getCoreArea]
set pitch $::env(TALL_SPARE_PITCH)

# Kind, cell and count of a group. The gates and their ties are dont_touch; the flip-flops are not, since the
# tree builder stops at a dont_touch flip-flop.
set mix {
    nand2 NAND2x2_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 2
    buf BUFx4f_ASAP7_75t_L 1
    buf_small BUFx2_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 2
}

# a created cell, or the name and master of a spare buffer still to come
proc spare_master {entry} {
    expr {[llength $entry] == 2 ? [lindex $entry 1] : [$entry getMaster]}
}

proc microns {value} { expr {double($value) / $::spare_dbu} }

# SRAM columns and rows, from the placed macros
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set rows [lsort -integer -stride 2 -index 0 $rows]
if {[dict size $columns] != 4 || [dict size $rows] != 2} { error "spares: the SRAMs do not form two rows of four" }
lassign [dict keys $columns] a0 b0 c0 d0
lassign [dict values $columns] a1 b1 c1 d1
lassign [dict keys $rows] bottom0 top0
lassign [dict values $rows] bottom1 top1
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1

# strips, the two vertical channels and the mid-channel between the columns
set regions [list \
    south $x0 $y0 $x1 $bottom0 \
    north $x0 $top1 $x1 $y1 \
    west $x0 $bottom0 $a0 $top1 \
    east $d1 $bottom0 $x1 $top1 \
    channel_ab $a1 $bottom0 $b0 $top1 \
    channel_cd $c1 $bottom0 $d0 $top1 \
    mid_a $a0 $bottom1 $a1 $top0 \
    mid_bc $b0 $bottom1 $c1 $top0 \
    mid_d $d0 $bottom1 $d1 $top0]

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set ::spare_buffers {}
set group 0
set cells 0
set area 0.0
set report {}
foreach {region rx0 ry0 rx1 ry1} $regions {
    set width [microns [expr {$rx1 - $rx0}]]
    set height [microns [expr {$ry1 - $ry0}]]
    set nx [expr {max(1, int(ceil($width / $pitch)))}]
    set ny [expr {max(1, int(ceil($height / $pitch)))}]
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set cx [expr {$rx0 + round(($i + 0.5) * ($rx1 - $rx0) / $nx)}]
            set cy [expr {$ry0 + round(($j + 0.5) * ($ry1 - $ry0) / $ny)}]
            set name [format spare_g%02d $group]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_tie_lo]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
            }
            set insts [list $tie]
            foreach {kind cell count} $mix {
                set master [$db findMaster $cell]
                if {$master eq "NULL"} { error "spares: no cell $cell" }
                for {set k 0} {$k < $count} {incr k} {
                    if {[string match buf* $kind]} {
                        lappend insts [list ${name}_${kind}_$k $master]
                        continue
                    }
                    set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
                    if {$kind eq "flop"} {
                        [$inst findITerm D] connect $tie_net
                        [$inst findITerm SE] connect $scan_enable
                        [$inst findITerm CLK] connect $clock
                    } else {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                        }
                        $inst setDoNotTouch 1
                    }
                    lappend insts $inst
                }
            }
            $tie setDoNotTouch 1
            $tie_net setDoNotTouch 1

            # two rows of cells side by side about the group's centre; detailed placement legalizes them
            set half [expr {([llength $insts] + 1) / 2}]
            set width_row 0
            foreach inst [lrange $insts 0 [expr {$half - 1}]] { incr width_row [[spare_master $inst] getWidth] }
            set x [expr {$cx - $width_row / 2}]
            set y [expr {$cy - $row_height}]
            set index 0
            foreach inst $insts {
                if {$index == $half} {
                    set x [expr {$cx - $width_row / 2}]
                    set y $cy
                }
                set master [spare_master $inst]
                if {[llength $inst] == 2} {
                    lappend ::spare_buffers [lindex $inst 0] $master $x $y $tie_net
                } else {
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                }
                incr x [$master getWidth]
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                incr index
                incr cells
            }
            lappend report [format "spare group %s in %s at %.1f %.1f" $name $region [microns $cx] [microns $cy]]
            incr group
        }
    }
}
global_connect
puts [join $report "\n"]
puts [format "spares: %d groups, %d cells, %.2f um2" $group $cells $area]

# the spare buffers, once the stitch has run
proc spare_buffers {} {
    set block [ord::get_db_block]
    foreach {name master x y tie_net} $::spare_buffers {
        set inst [odb::dbInst_create $block $master $name]
        $tie_net setDoNotTouch 0
        [$inst findITerm A] connect $tie_net
        $tie_net setDoNotTouch 1
        $inst setDoNotTouch 1
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    global_connect
    puts "spares: [expr {[llength $::spare_buffers] / 5}] spare buffers placed after the stitch"
}
