# The router ends each M4 wire on an SRAM pin at the pin's inner edge, 24 nm from the macro's own M4, where the
# deck wants 40 nm between line ends (M4.S.2). The end point of each such wire is moved towards the macro's edge,
# so that the wire still overlaps the 24 nm pin by 6 nm and stands 42 nm off the macro's metal. Wires are rebuilt
# point by point, and a pin whose end point also carries a via, a patch or a branch is left as it is and counted.
set block [ord::get_db_block]
set pin_overlap 6
set m4 [[[ord::get_db] getTech] findLayer M4]
set half_width [expr {[$m4 getWidth] / 2}]

proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        switch $op \
            $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[$decoder getRect]] } \
            default { return {} }
    }
    return $ops
}

proc encode_wire {net ops} {
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
        switch [lindex $op 0] {
            path { $encoder newPath [lindex $op 1] [lindex $op 2] }
            point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
            tech_via { $encoder addTechVia [lindex $op 1] }
            rect { $encoder addRect {*}[lrange $op 1 4] }
        }
    }
    $encoder end
}

set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$macro xMin]} {
            set end_x [expr {[$macro xMin] + $pin_overlap - $half_width}]
        } elseif {[$pin xMax] == [$macro xMax]} {
            set end_x [expr {[$macro xMax] - $pin_overlap + $half_width}]
        } else {
            continue
        }
        set ops [decode_wire [$net getWire]]
        if {![llength $ops]} { incr kept; continue }

        # the M4 points inside the pin, and how often each place is used on M4
        set uses {}
        set inside {}
        set layer ""
        for {set index 0} {$index < [llength $ops]} {incr index} {
            set op [lindex $ops $index]
            if {[lindex $op 0] eq "path"} { set layer [lindex $op 1] }
            if {[lindex $op 0] ne "point" || $layer ne $m4} continue
            lassign $op - x y
            dict incr uses $x,$y
            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} { lappend inside $index }
        }
        set changed 0
        foreach index $inside {
            lassign [lindex $ops $index] - x y
            set next [lindex $ops [expr {$index + 1}] 0]
            set previous [lindex $ops [expr {$index - 1}] 0]
            if {[dict get $uses $x,$y] > 1 || $next in {tech_via rect}} { incr kept; continue }
            set neighbour [expr {$previous eq "point" ? $index - 1 : $next eq "point" ? $index + 1 : -1}]
            if {$neighbour < 0} { incr kept; continue }
            lassign [lindex $ops $neighbour] - other_x other_y
            if {$other_y != $y || ($other_x - $end_x) * ($other_x - $x) <= 0} { incr kept; continue }
            lset ops $index [list point $end_x $y]
            set changed 1
            incr moved
        }
        if {$changed} { encode_wire $net $ops }
    }
}
puts "sram pin ends: $moved wire ends moved to the macro edge, $kept left as routed"
