# release 1.0's SRAM field, placed from the core's south-west corner by the derivative's strip settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} { error "expected 8 SRAMs, found [llength $srams]" }

# field of two rows and four columns A B C D
set master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set channel 20.0
set mid_channel 10.0
set field_width [expr {4 * $sram_width + 2 * $channel}]
set field_height [expr {2 * $sram_height + $mid_channel}]

set field_x [expr {double([$core xMin]) / $dbu + $::env(TALL_WEST_STRIP)}]
set field_y [expr {double([$core yMin]) / $dbu + $::env(TALL_SOUTH_STRIP)}]
if {$field_x + $field_width > double([$core xMax]) / $dbu || $field_y + $field_height > double([$core yMax]) / $dbu} {
    error "the SRAM field does not fit the core at $field_x $field_y"
}
puts [format "sram field: %.3f x %.3f um at %.3f %.3f; east strip %.3f um, north strip %.3f um" \
    $field_width $field_height $field_x $field_y \
    [expr {double([$core xMax]) / $dbu - $field_x - $field_width}] \
    [expr {double([$core yMax]) / $dbu - $field_y - $field_height}]]

set column_x [list $field_x \
    [expr {$field_x + $sram_width + $channel}] \
    [expr {$field_x + 2 * $sram_width + $channel}] \
    [expr {$field_x + 3 * $sram_width + 2 * $channel}]]
set row_y [list $field_y [expr {$field_y + $sram_height + $mid_channel}]]

# pins face the A-B and C-D channels, and clock and address pins face the mid-channel
set orientations {{MY R0 MY R0} {R180 MX R180 MX}}

foreach name $srams index {0 1 2 3 4 5 6 7} {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    place_macro -macro_name $name \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation [lindex $orientations $row $column]
}
