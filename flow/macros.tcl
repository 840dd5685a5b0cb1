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

# the east strip is fixed, the crowded west strip takes the rest, and the south and north strips are equal
set east_strip 30.0
set field_x [expr {double([$core xMax]) / $dbu - $east_strip - $field_width}]
set field_y [expr {(double([$core yMin]) + [$core yMax]) / 2 / $dbu - $field_height / 2}]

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
