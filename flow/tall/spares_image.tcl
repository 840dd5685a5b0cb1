set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells dimmed, SRAMs, and the spare groups highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# each group labelled by its number at the mean of its cells
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
    gui::highlight_inst [$inst getName] 3
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
}
if {![dict size $groups]} { error "no spare groups in $::env(IMAGE_DEF)" }
set cells 0
dict for {group centres} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
    add_label -position [list $x [expr {$y + 3}]] -anchor "center" -color #ffd040 -size 10 [scan $group %d]
    incr cells [llength $centres]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regsub {^.*(u_bank[0-9]+).*$} [$inst getName] {\1} bank
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]] \
        -anchor "center" -color white -size 13 $bank
}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
add_label -position [list $die_x0 [expr {$die_y0 - 8}]] -anchor "left center" -color #ffd040 -size 11 \
    "[dict size $groups] spare groups of [expr {$cells / [dict size $groups]}] cells each, numbered at their centres"
puts "spares picture: [dict size $groups] groups, $cells cells"
set margin 15
save_image -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
