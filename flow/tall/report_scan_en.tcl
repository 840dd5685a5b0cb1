# scan_en on clk with its 380 ps budget, as the layout's constraints time it: the worst setup and hold to every end
# and to the SRAM clock gates' test enables, with cell and wire delay
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(REPORT_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            if {![string match *_2504* [file tail $file]]} { read_liberty $file }
        }
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Constraints after the parasitics, since the budgets refer to the register whose clock arrives nearest the mean
# when the SDC is read. REPORT_SDC_FIRST reads them before, as the ECO stage and the integration figures do, which
# can pick another reference register.
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} { set ::clock_tree_built 1 }
set sdc_first [info exists ::env(REPORT_SDC_FIRST)]
if {$sdc_first} { read_sdc $::env(REPORT_SDC) }
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
if {!$sdc_first} { read_sdc $::env(REPORT_SDC) }
if {$built} { set_propagated_clock [all_clocks] }
puts "scan_en $::env(REPORT_CORNER) budget reference [expr {$built ? [get_full_name [lindex $core end]] : {none before the tree}}]"

proc report_ends {label ends} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -to $ends -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { error "no $delay path from scan_en to $label" }
        set path [lindex $paths 0]
        foreach other $paths {
            if {[$other slack] < [$path slack]} { set path $other }
        }
        set points [get_property $path points]
        set cell 0.0
        set wire 0.0
        set previous [get_property [lindex $points 0] arrival]
        foreach point [lrange $points 1 end] {
            set arrival [get_property $point arrival]
            if {[get_property [get_property $point pin] direction] eq "output"} {
                set cell [expr {$cell + $arrival - $previous}]
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
            set previous $arrival
        }
        puts [format "scan_en %s %s %s slack %.1f ps, cells %.1f ps, wires %.1f ps, at %s" $::env(REPORT_CORNER) $label \
            [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] $cell $wire \
            [get_full_name [get_property $path endpoint]]]
    }
}

report_ends "every end" [all_registers -data_pins]
report_ends "SRAM clock gates" [get_pins -hierarchical *u_sram_gate.u_icg/SE]
