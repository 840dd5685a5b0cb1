set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# change list of the ECO stage: a count line, then one indented line per cell or net
set change_file [open $::env(IMAGE_CHANGE)]
set lines [split [string trimright [read $change_file] "\n"] "\n"]
close $change_file
set cells {}
set nets {}
set section ""
foreach line $lines {
    if {[regexp {^cells added (\d+)$} $line -> cells_expected]} {
        set section cells
    } elseif {[regexp {^nets routed again (\d+)$} $line -> nets_expected]} {
        set section nets
    } elseif {$section eq "cells" && [regexp {^  (\S+) (\S+)$} $line -> name master]} {
        dict set cells $name $master
    } elseif {$section eq "nets" && [regexp {^  (\S+)$} $line -> name]} {
        lappend nets $name
    } else {
        error "unexpected line in $::env(IMAGE_CHANGE): $line"
    }
}
if {![info exists cells_expected] || ![info exists nets_expected]} { error "$::env(IMAGE_CHANGE) lacks a count line" }
if {[dict size $cells] != $cells_expected || [llength $nets] != $nets_expected} {
    error "$::env(IMAGE_CHANGE) lists [dict size $cells] cells and [llength $nets] nets against its counts of $cells_expected and $nets_expected"
}

# the change list must match the layout it is drawn on; the window spans the gates and the cells of the routed nets
set xs {}
set ys {}
dict for {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the layout has no cell $name" }
    if {[[$inst getMaster] getName] ne $master} { error "$name is [[$inst getMaster] getName] in the layout and $master in the change list" }
    if {![$inst isPlaced]} { error "$name is not placed" }
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
    lappend ys [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "the layout has no net $name" }
    if {[$net getWire] eq "NULL"} { error "net $name has no route in the layout" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
        lappend ys [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
}
set margin 6.0
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# released cells as grey outlines, the gates filled, routes of the changed nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Misc/Background" color white
foreach name $nets { gui::highlight_net $name 2 }

# the gates are highlighted in the red and the magenta group together, since one group alone is too pale on white
dict for {name master} $cells {
    gui::highlight_inst $name 3
    gui::highlight_inst $name 4
}

# key and a 10 um scale below the die, spaced in pixels
# the picture reaches past the die edge to hold the key, so that no label lies over a cell or a route
set micron_per_pixel [expr {($x1 - $x0) / $::env(IMAGE_WIDTH)}]
set die_bottom [expr {[[$block getDieArea] yMin] / $dbu}]
set row [expr {38 * $micron_per_pixel}]
set column [expr {450 * $micron_per_pixel}]
set x [expr {$x0 + 16 * $micron_per_pixel}]
set y [expr {$die_bottom - 1.2 * $row}]
add_label -position [list $x $y] -anchor "left center" -color #d01050 -size 24 "SRAM clock gates  [dict size $cells]"
add_label -position [list [expr {$x + $column}] $y] -anchor "left center" -color #00a8b0 -size 24 "nets routed again  [llength $nets]"
set y [expr {$y - $row}]
add_label -position [list $x $y] -anchor "left center" -color #909090 -size 24 "released cells and SRAMs"

# the ruler is drawn dark, since its default cyan would read as a routed net
set scale_x [expr {$x + $column}]
gui::set_display_controls "Rulers" color #404040
gui::add_ruler $scale_x $y [expr {$scale_x + 10}] $y "" "" 0
add_label -position [list [expr {$scale_x + 12}] $y] -anchor "left center" -color #404040 -size 24 "10 um"

set y0 [expr {min($y0, $die_bottom - 3.2 * $row)}]
set area [lmap value [list $x0 $y0 $x1 $y1] { format %.1f $value }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "eco2 picture: [dict size $cells] gates added, [llength $nets] nets routed again, area [join $area " "] um"
