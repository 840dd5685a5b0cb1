set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            if {![string match *_2504* [file tail $file]]} { read_liberty $file }
        }
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set out $::env(VIEW_OUT)
if {$::env(VIEW_KIND) eq "timing"} {
    write_timing_model -library_name shawville_cpe_[string tolower $corner] $out/shawville_cpe_[string tolower $corner].lib
} elseif {$::env(VIEW_KIND) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/shawville_cpe.lef
} else {
    write_sdc -no_timestamp $out/shawville_cpe_$::env(VIEW_KIND).sdc
}
