# the grade holds SLVT cells, whose Liberty the release's report session does not read
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_SLVT_$::env(REPORT_CORNER)_nldm_*.lib*] { read_liberty $file }
}

source [file join [file dirname [info script]] .. report_integration.tcl]
