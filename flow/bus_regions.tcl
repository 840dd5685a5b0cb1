# The placer puts both stages of the through bus midway between their pins, where every position costs the
# same wire. Bands along the south and north edges hold each stage under its own pins instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(4.0 * $dbu)}]

proc flops_at {ports direction} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $ports [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $direction} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# field width, by its SRAMs
set field_x0 [$core xMax]
set field_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set field_x0 [expr {min($field_x0, [[$inst getBBox] xMin])}]
        set field_x1 [expr {max($field_x1, [[$inst getBBox] xMax])}]
    }
}

foreach {name ports pin y0 y1} [list \
    through_bus_first thru_in_* D [$core yMin] [expr {[$core yMin] + $band}] \
    through_bus_second thru_out_* QN [expr {[$core yMax] - $band}] [$core yMax]] {
    set flops [flops_at $ports $pin]
    if {[llength $flops] != 520} { error "$name: [llength $flops] flip-flops at $ports, not 520" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $field_x0 $y0 $field_x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops { $group addInst $inst }
}
