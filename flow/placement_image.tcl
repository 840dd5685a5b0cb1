set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# unit, instance prefix, highlight group and a legend colour near that of the group
set units {
    through_bus    u_through_bus.   5 #008000
    axi_regs       u_axi_regs.      1 #ffff00
    core_status    u_core_status.   2 #00ffff
    ptrs_extractor u_extractor.     3 #ff00ff
    ptrs_estimator u_estimator.     4 #ff0000
    phase_unit     u_phase_unit.    0 #00ff00
    symbol_buffer  u_symbol_buffer. 6 #b040b0
    derotator      u_derotator.     7 #4060ff
}

# Registers, clock gates and SRAMs keep their hierarchical names after synthesis. Every other cell takes the unit
# that most of its already assigned neighbours have, in waves outward from the named cells, where neighbours are
# the cells that share a net of at most 24 pins with it. Wider nets (clock roots, resets, scan enable) would pull
# cells towards whichever unit is largest, so they are left out of the walk. Ties go to the unit listed first.
set net_limit 24
set cells {}
array set unit_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} continue
    lappend cells $inst
    foreach {unit prefix group color} $units {
        if {[string match $prefix* [$inst getName]]} {
            set unit_of($inst) $unit
            break
        }
    }
}
set named [array size unit_of]

array set nets_of {}
array set insts_on {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set insts {}
    foreach iterm [$net getITerms] { lappend insts [$iterm getInst] }
    set insts [lsort -unique $insts]
    if {[llength $insts] < 2 || [llength $insts] > $net_limit} continue
    set insts_on($net) $insts
    foreach inst $insts { lappend nets_of($inst) $net }
}

set frontier [array names unit_of]
set waves 0
while {[llength $frontier] > 0} {
    set candidates {}
    foreach inst $frontier {
        if {![info exists nets_of($inst)]} continue
        foreach net $nets_of($inst) {
            foreach other $insts_on($net) {
                if {![info exists unit_of($other)]} { dict set candidates $other 1 }
            }
        }
    }
    set taken {}
    foreach inst [dict keys $candidates] {
        set votes {}
        foreach net $nets_of($inst) {
            foreach other $insts_on($net) {
                if {[info exists unit_of($other)]} { dict incr votes $unit_of($other) }
            }
        }
        set best ""
        set most 0
        foreach {unit prefix group color} $units {
            if {[dict exists $votes $unit] && [dict get $votes $unit] > $most} {
                set best $unit
                set most [dict get $votes $unit]
            }
        }
        dict set taken $inst $best
    }
    dict for {inst unit} $taken { set unit_of($inst) $unit }
    set frontier [dict keys $taken]
    incr waves
}

# cells of each unit in its colour, the rest grey
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
set group_of {}
foreach {unit prefix group color} $units { dict set group_of $unit $group }
array set count {}
foreach inst $cells {
    if {![info exists unit_of($inst)]} continue
    gui::highlight_inst [$inst getName] [dict get $group_of $unit_of($inst)]
    incr count($unit_of($inst))
}
set total [llength $cells]
set assigned [array size unit_of]
set grey [expr {$total - $assigned}]
puts "placement picture: $total cells, $named named, [expr {$assigned - $named}] assigned by their nets in $waves waves,\
    $grey not assigned ([format %.2f [expr {100.0 * $grey / $total}]]%)"

# legend right of the die
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set x [expr {[$die xMax] / $dbu + 8}]
set y [expr {[$die yMax] / $dbu - 6}]
set size 14
foreach {unit prefix group color} $units {
    add_label -position [list $x $y] -anchor "left center" -color $color -size $size "$unit  $count($unit)"
    set y [expr {$y - 9}]
}
add_label -position [list $x $y] -anchor "left center" -color #a0a0a0 -size $size "not assigned  $grey"
set y [expr {$y - 18}]
add_label -position [list $x $y] -anchor "left center" -color white -size 11 "named after synthesis  $named"
set y [expr {$y - 7}]
add_label -position [list $x $y] -anchor "left center" -color white -size 11 "assigned by their nets  [expr {$assigned - $named}]"
set area [list [expr {[$die xMin] / $dbu - 4}] [expr {[$die yMin] / $dbu - 4}] \
    [expr {[$die xMax] / $dbu + 82}] [expr {[$die yMax] / $dbu + 4}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
