set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# nearest track of a layer, in um
proc on_track {layer coordinate axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set dbu [$block getDbUnitsPerMicron]
    set target [expr {round($coordinate * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    expr {double($best) / $dbu}
}

# pins spread evenly from first to last along one edge
proc spread {names edge layer first last} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
        die_x0 die_y0 die_x1 die_y1
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west  { set location [list $die_x0 [on_track $layer $along y]] }
            east  { set location [list $die_x1 [on_track $layer $along y]] }
            south { set location [list [on_track $layer $along x] $die_y0] }
            north { set location [list [on_track $layer $along x] $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# SRAM field
set field_x0 1e9
set field_x1 -1e9
set field_y0 1e9
set field_y1 -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_x0 [expr {min($field_x0, double([$box xMin]) / $dbu)}]
    set field_x1 [expr {max($field_x1, double([$box xMax]) / $dbu)}]
    set field_y0 [expr {min($field_y0, double([$box yMin]) / $dbu)}]
    set field_y1 [expr {max($field_y1, double([$box yMax]) / $dbu)}]
}

# through bus, bit i of the north edge straight above bit i of the south edge
set pitch [expr {7 * 0.048}]
set span [expr {519 * $pitch}]
set first [expr {($field_x0 + $field_x1 - $span) / 2}]
spread [ports thru_in_data* thru_in_ctrl*] south M5 $first [expr {$first + $span}]
spread [ports thru_out_data* thru_out_ctrl*] north M5 $first [expr {$first + $span}]

# derotated stream, east, over the field's height
spread [ports dr_data* dr_symbol* dr_slot_start dr_last dr_ptrs dr_subcarrier* dr_valid dr_ready] \
    east M4 $field_y0 $field_y1

# west edge: equalizer stream below, clocks and resets in the middle, configuration above
set west [concat \
    [ports eq_data* eq_symbol* eq_slot_start eq_last eq_valid eq_ready] \
    [ports rst_n clk scan_en axi_clk axi_rst_n] \
    [ports s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]]

# chain k ends at the height of the k-th sixteenth of the edge
set total [expr {[llength $west] + 32}]
for {set chain 15} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) / 16.0 * $total) - 2 * $chain - 1}]
    set west [linsert $west [expr {max(0, $at)}] scan_in\[$chain\] scan_out\[$chain\]]
}
set die [$block getDieArea]
spread $west west M4 [expr {double([$die yMin]) / $dbu + 4.0}] [expr {double([$die yMax]) / $dbu - 4.0}]
