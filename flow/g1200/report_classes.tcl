# worst paths of each class, with their cell and wire delay, and the port groups' slack
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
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
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# The port budgets refer to the mean clock arrival once a tree is built, so the constraints are read after the
# parasitics, as sign-off reads them.
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
if {$built} { set_propagated_clock [all_clocks] }

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set sram_inputs {}
foreach name $srams {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend sram_inputs $name/[[$iterm getMTerm] getName] }
    }
}

# cell and wire delay of a path's data part: the step into an input pin is wire, into an output pin is cell
proc split_delay {path_end} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous $arrival
    }
    list $cell $wire
}

# $side is max or min; from and to are lists of arguments for report_checks
proc class_line {name side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $paths]} {
        puts [format "class %-22s %-5s none" $name $side]
        return
    }
    # the paths come grouped by clock, so the worst is looked for among them
    set worst [lindex $paths 0]
    foreach path $paths { if {[$path slack] < [$worst slack]} { set worst $path } }
    set slack [sta::time_sta_ui [$worst slack]]
    set failing 0
    foreach path $paths { if {[sta::time_sta_ui [$path slack]] < 0} { incr failing } }
    lassign [split_delay $worst] cell wire
    puts [format "class %-22s %-5s slack %7.1f ps  cells %6.1f ps  wires %6.1f ps  failing %5d of %5d  %s -> %s" \
        $name $side $slack $cell $wire $failing [llength $paths] \
        [get_full_name [lindex [[$worst path] pins] end]] [get_full_name [lindex [[$worst path] pins] 0]]]
}

set accumulators [get_cells -filter "ref_name =~ SDFH*" u_estimator.acc_*]
set loop_ends [get_pins -of_objects $accumulators -filter "name == D"]
set clk_outputs [get_ports {eq_ready dr_valid dr_data[*] dr_symbol[*] dr_slot_start dr_last dr_ptrs dr_subcarrier[*]}]

foreach side {max min} {
    class_line all $side
    class_line accumulator_loop $side -from $accumulators -to $loop_ends
    class_line derotator $side -to [get_pins -hierarchical u_derotator.* -filter "direction == input"]
    class_line cordic_vector $side -to [get_pins -hierarchical u_phase_unit.u_vector.* -filter "direction == input"]
    class_line cordic_rotate $side -to [get_pins -hierarchical u_phase_unit.u_rotate.* -filter "direction == input"]
    class_line configuration_copy $side -to [get_pins -hierarchical {u_extractor.slot_config* u_extractor.next_config*} -filter "direction == input"]
    class_line through_bus_inner $side -from [get_cells u_through_bus.first*] -to [get_cells u_through_bus.second*]
    class_line sram_inputs $side -to [get_pins $sram_inputs]
    class_line sram_reads $side -from [get_cells $srams]
    class_line port_eq_in $side -from [get_ports {eq_valid eq_data[*] eq_symbol[*] eq_slot_start eq_last}]
    class_line port_dr_ready $side -from [get_ports dr_ready]
    class_line port_eq_ready $side -to [get_ports eq_ready]
    class_line port_dr_out $side -to [get_ports {dr_valid dr_data[*] dr_symbol[*] dr_slot_start dr_last dr_ptrs dr_subcarrier[*]}]
    class_line port_thru_in $side -from [get_ports {thru_in_data[*] thru_in_ctrl[*]}]
    class_line port_thru_out $side -to [get_ports {thru_out_data[*] thru_out_ctrl[*]}]
    class_line port_axi_in $side -from [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
    class_line port_axi_out $side -to [get_ports s_axi_* -filter "direction == output"]
    class_line port_rst_n $side -from [get_ports rst_n]
    class_line port_scan_en $side -from [get_ports scan_en]
    class_line port_scan $side -from [get_ports scan_in*]
}

# failing setup endpoints, by how far they miss
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set bins {0 0 0 0 0}
foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set bin [expr {$slack > -10 ? 0 : $slack > -25 ? 1 : $slack > -50 ? 2 : $slack > -100 ? 3 : 4}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
puts "setup misses: [llength $ends] endpoints; by slack 0 to -10: [lindex $bins 0], -10 to -25: [lindex $bins 1], -25 to -50: [lindex $bins 2], -50 to -100: [lindex $bins 3], below -100: [lindex $bins 4]"

# the worst setup paths, by endpoint
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
