read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$::env(GRID_ODB) holds no global route grid" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}

proc read_grid {grid tech layers columns rows} {
    set values {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        for {set i 0} {$i < [llength $columns]} {incr i} {
            for {set j 0} {$j < [llength $rows]} {incr j} {
                lappend values [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
            }
        }
    }
    return $values
}

# The stored usage counts the tracks that obstructions, the supply grid and the held-back share take as used.
# A second route of the same design that leaves every net out gives those tracks alone, so that the demand of the
# nets and the capacity left to them can be told apart.
set routed [read_grid $grid $tech $layers $columns $rows]
source $::env(PROJECT_DIR)/flow/route_layers.tcl
global_route -allow_congestion -skip_large_fanout_nets 0 -critical_nets_percentage 0
set blocked [read_grid [$block getGCellGrid] $tech $layers $columns $rows]

set out [open $::env(GRID_FILE) w]
puts $out "# written by flow/congestion_grid.tcl from $::env(GRID_ODB)"
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
puts $out "columns [lmap x $columns {expr {$x / $dbu}}]"
puts $out "rows [lmap y $rows {expr {$y / $dbu}}]"
puts $out "layers $layers"

# one line a gcell: capacity, routed usage and blocked usage on each layer
set cells [expr {[llength $columns] * [llength $rows]}]
set changed 0
for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
        set line "gcell $i $j"
        for {set k 0} {$k < [llength $layers]} {incr k} {
            set index [expr {2 * ($k * $cells + $i * [llength $rows] + $j)}]
            append line " [lindex $routed $index] [lindex $routed $index+1] [lindex $blocked $index+1]"
            if {[lindex $routed $index] != [lindex $blocked $index]} { incr changed }
        }
        puts $out $line
    }
}
close $out
puts "congestion grid: [llength $columns] x [llength $rows] gcells, $changed gcell capacities differ in the route without nets"
