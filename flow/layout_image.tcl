set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells, SRAMs and placement regions; no wires, supply grid or fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

# both through-bus stages, in their bands
foreach inst [$block getInsts] {
    if {[string match u_through_bus.* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
}

# SRAM field: columns A to D from west to east, rows from south to north
set sram_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getName] [$inst getOrient]]
}
set column_edges [lsort -real -unique [lmap box $sram_boxes {lindex $box 0}]]
set row_edges [lsort -real -unique [lmap box $sram_boxes {lindex $box 1}]]
set field_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set field_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set field_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set size 13
set strip_color #ffd040
foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1 name orient
    set column [string index ABCD [lsearch -exact -real $column_edges $x0]]
    set row [expr {[lsearch -exact -real $row_edges $y0] == 0 ? "bottom" : "top"}]
    regsub {^.*(u_bank[0-9]+).*$} $name {\1} bank
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    add_label -position [list $x [expr {$y + 3}]] -anchor "center" -color white -size $size $bank
    add_label -position [list $x [expr {$y - 3}]] -anchor "center" -color white -size $size $orient
    if {$row eq "top"} {
        add_label -position [list $x [expr {$y1 + 3}]] -anchor "center" -color $strip_color -size $size $column
    }
}

# strips and channels around and between the SRAMs
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle_y [expr {($field_y0 + $field_y1) / 2}]
add_label -position [list [expr {($core_x0 + $field_x0) / 2}] [expr {$field_y1 + 6}]] -anchor "center" -color $strip_color -size $size "west strip"
add_label -position [list [expr {($field_x1 + $core_x1) / 2}] [expr {$field_y1 + 6}]] -anchor "center" -color $strip_color -size $size "east strip"
add_label -position [list [expr {($field_x0 + $field_x1) / 2}] [expr {($core_y0 + $field_y0) / 2}]] -anchor "center" -color $strip_color -size $size "south strip"
add_label -position [list [expr {($field_x0 + $field_x1) / 2}] [expr {($field_y1 + $core_y1) / 2}]] -anchor "center" -color $strip_color -size $size "north strip"
set column_ends [lsort -real -unique [lmap box $sram_boxes {lindex $box 2}]]
foreach x1 [lrange $column_ends 0 end-1] x0 [lrange $column_edges 1 end] left {A B C} right {B C D} {
    if {$x0 - $x1 < 1.0} continue
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$field_y0 + 20}]] -anchor "center" -color $strip_color -size $size "$left-$right"
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$field_y1 - 20}]] -anchor "center" -color $strip_color -size $size "$left-$right"
}
add_label -position [list [expr {($field_x0 + $field_x1) / 2}] $middle_y] -anchor "center" -color $strip_color -size $size "mid-channel"

# Port pins are far below a pixel at this scale, so each group of them is drawn as a ruler along its edge, from
# its first pin to its last.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
foreach {group pattern offset} {
    thru_in thru_in_* 3
    thru_out thru_out_* 3
    dr_ dr_* 3
    eq_ eq_* 3
    s_axi_ s_axi_* 3
    "clocks, resets" {clk axi_clk rst_n axi_rst_n scan_en} 15
    scan {scan_in* scan_out*} 9
} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        foreach match $pattern {
            if {[string match $match [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
                break
            }
        }
    }
    if {[llength $xs] == 0} { error "no port matches $pattern" }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set label "$group, [llength $xs] pins"
    set edges [list [expr {$y0 - $die_y0}] [expr {$die_y1 - $y1}] [expr {$x0 - $die_x0}] [expr {$die_x1 - $x1}]]
    switch [lsearch -exact -real $edges [tcl::mathfunc::min {*}$edges]] {
        0 { gui::add_ruler $x0 [expr {$die_y0 - $offset}] $x1 [expr {$die_y0 - $offset}] $label "" 0 }
        1 { gui::add_ruler $x0 [expr {$die_y1 + $offset}] $x1 [expr {$die_y1 + $offset}] $label "" 0 }
        2 { gui::add_ruler [expr {$die_x0 - $offset}] $y0 [expr {$die_x0 - $offset}] $y1 $label "" 0 }
        3 { gui::add_ruler [expr {$die_x1 + $offset}] $y0 [expr {$die_x1 + $offset}] $y1 $label "" 0 }
    }
}

set margin 20
add_label -position [list $die_x0 [expr {$die_y0 - 10}]] -anchor "left center" -color #30e030 -size 11 "through-bus stages in their bands"
add_label -position [list $die_x1 [expr {$die_y0 - 10}]] -anchor "right center" -color #00d0d0 -size 11 "port pins by group, first to last pin (um)"
save_image -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
