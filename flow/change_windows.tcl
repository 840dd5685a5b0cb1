# windows of sign-off's 25 by 25 DRC grid that an ECO's added cells and routed nets touch
read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid 25

proc window {x y} {
    set column [expr {min($::grid - 1, int(double($x - [$::die xMin]) / [$::die dx] * $::grid))}]
    set row [expr {min($::grid - 1, int(double($y - [$::die yMin]) / [$::die dy] * $::grid))}]
    list $column $row
}

proc mark {box} {
    lassign [window [$box xMin] [$box yMin]] low_column low_row
    lassign [window [$box xMax] [$box yMax]] high_column high_row
    for {set column $low_column} {$column <= $high_column} {incr column} {
        for {set row $low_row} {$row <= $high_row} {incr row} { dict set ::touched "$column $row" 1 }
    }
}

set record [open $::env(CHANGE_RECORD)]
set section ""
set cells 0
set nets 0
set touched {}
while {[gets $record line] >= 0} {
    if {[regexp {^cells added} $line]} { set section cells; continue }
    if {[regexp {^nets routed again} $line]} { set section nets; continue }
    set name [lindex [string trim $line] 0]
    if {$section eq "cells"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no cell $name in the layout" }
        mark [$inst getBBox]
        incr cells
    } elseif {$section eq "nets"} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no routed net $name in the layout" }
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} { mark [$shape getBox] }
        incr nets
    } else {
        error "unread line in $::env(CHANGE_RECORD): $line"
    }
}
close $record
if {!$cells && !$nets} { error "$::env(CHANGE_RECORD) lists no change" }
set out [open $::env(CHANGE_WINDOWS) w]
foreach window [lsort -dictionary [dict keys $touched]] { puts $out $window }
close $out
puts "change windows: $cells cells and $nets nets touch [dict size $touched] of [expr {$grid * $grid}] windows"
