set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(CHECK_ODB)

# a query that matches nothing stops the file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        if {![llength $found]} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
source $::env(CHECK_SDC)

if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    error "$::env(CHECK_SDC) leaves endpoints unconstrained or clocks unset"
}
puts "constraints clean: $::env(CHECK_SDC)"
