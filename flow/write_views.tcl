read_db $::env(VIEW_ODB)
# the written files sit beside the database unless VIEW_STEM names another place, so that a netlist written for a
# check never replaces the one of the stage
if {[info exists ::env(VIEW_STEM)] && $::env(VIEW_STEM) ne ""} {
    set stem $::env(VIEW_STEM)
} else {
    set stem [file rootname $::env(VIEW_ODB)]
}
if {![info exists ::env(VIEW_KEEP_DEF)]} { write_def $stem.def }

# the netlist, and a copy without the scan outputs for the functional equivalence check
if {[info exists ::env(VIEW_NETLIST)]} {
    set physical {TAPCELL* FILLER* DECAP*}
    write_verilog -remove_cells $physical $stem.v
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
    write_verilog -remove_cells $physical ${stem}_functional.v
}
