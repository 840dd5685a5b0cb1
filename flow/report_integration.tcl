set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            if {![string match *_2501* [file tail $file]] && ![string match *_2504* [file tail $file]]} { read_liberty $file }
        }
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics $::env(REPORT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# a missing figure ends the session with an error, so that no report is written without it
proc stats {values} {
    if {![llength $values]} { error "no values to summarize" }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args]
    if {![llength $paths]} { return "none" }
    format %.1f [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
}

set report [open $::env(REPORT_OUT).part w]
puts $report "session $corner $mode"
puts $report "run $::env(REPORT_RUN)"
puts $report "database $::env(REPORT_ODB)"
puts $report "parasitics $parasitics"
puts $report "constraints $::env(REPORT_SDC)"

# clock insertion from each clock pin, with the pin's source latency taken off
puts $report "\nclocks"
set midway {}
foreach clock {clk axi_clk} {
    set port [get_ports $clock]
    set source_late [get_property $port arrival_max_rise]
    set source_early [get_property $port arrival_min_rise]
    puts $report [format "%s pin: source latency early %+.1f late %+.1f ps, slew %.1f ps" \
        $clock $source_early $source_late [get_property $port slew_max]]
    set groups {flip-flops {} SRAM {}}
    set others 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            set kind flip-flops
        } elseif {[string match fakeram* $master]} {
            set kind SRAM
        } else {
            incr others
            continue
        }
        dict lappend groups $kind [list [expr {[get_property $pin arrival_max_rise] - $source_late}] \
            [expr {[get_property $pin arrival_min_rise] - $source_early}]]
    }
    dict for {kind entries} $groups {
        if {![llength $entries]} {
            puts $report "$clock $kind: none"
            continue
        }
        set late [lmap entry $entries { lindex $entry 0 }]
        set early [lmap entry $entries { lindex $entry 1 }]
        set middle [lmap entry $entries { expr {([lindex $entry 0] + [lindex $entry 1]) / 2} }]
        puts $report "$clock $kind: [llength $entries] clock pins"
        puts $report "  insertion late  [stats $late] ps"
        puts $report "  insertion early [stats $early] ps"
        puts $report "  insertion midway [stats $middle] ps"
        dict set midway $clock $kind [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    }
    puts $report "$clock other clocked cells left out: $others"
    set reference [at_mean_arrival $clock]
    puts $report [format "%s port budget reference: %s, mean arrival %.1f ps" \
        $clock [get_full_name [lindex $reference 3]] [mean_clock_arrival $clock]]
}
puts $report [format "axi_clk tree minus clk tree, midway means over flip-flops: %+.1f ps" \
    [expr {[dict get $midway axi_clk flip-flops] - [dict get $midway clk flip-flops]}]]
puts $report [format "SRAM clock pins lead the clk flip-flops by %.1f ps" \
    [expr {[dict get $midway clk flip-flops] - [dict get $midway clk SRAM]}]]

# ports by interface
puts $report "\nports"
set interfaces {
    "equalizer in" {eq_valid eq_data[*] eq_symbol[*] eq_slot_start eq_last}
    "equalizer out" {eq_ready}
    "derotated out" {dr_valid dr_data[*] dr_symbol[*] dr_slot_start dr_last dr_ptrs dr_subcarrier[*]}
    "derotated in" {dr_ready}
    "through bus in" {thru_in_data[*] thru_in_ctrl[*]}
    "through bus out" {thru_out_data[*] thru_out_ctrl[*]}
    "axi in" {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid
        s_axi_araddr[*] s_axi_rready}
    "axi out" {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*]
        s_axi_rresp[*]}
    "core reset" {rst_n}
    "axi reset" {axi_rst_n}
    "scan enable" {scan_en}
    "scan in" {scan_in[*]}
    "scan out" {scan_out[*]}
}
foreach {name patterns} $interfaces {
    set ports [get_ports $patterns]
    set direction [lsort -unique [lmap port $ports { get_property $port direction }]]
    if {$direction eq "input"} {
        set slews [lmap port $ports { get_property $port slew_max }]
        set setup [worst_slack max -from $ports]
        set hold [worst_slack min -from $ports]
        set extra [format ", pin slew max %.1f ps" [tcl::mathfunc::max {*}$slews]]
    } elseif {$direction eq "output"} {
        set setup [worst_slack max -to $ports]
        set hold [worst_slack min -to $ports]
        set extra ""
    } else {
        error "$name mixes directions: $direction"
    }
    puts $report [format "%-16s %4d %-6s setup slack %8s ps, hold slack %8s ps%s" \
        $name [llength $ports] $direction $setup $hold $extra]
}

# margins by capturing clock, and the endpoints that flat timing at the top could take below zero
puts $report "\nmargins"
foreach clock {clk axi_clk} {
    foreach {side kind} {max setup min hold} {
        set worst [worst_slack $side -path_group $clock]
        set failing [llength [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1000000 -slack_max 0]]
        puts $report [format "%-8s %-5s worst %8s ps, failing %d" $clock $kind $worst $failing]
    }
    foreach margin {6 10} {
        set close [find_timing_paths -path_group $clock -path_delay min -group_path_count 1000000 -slack_max $margin]
        set kinds {}
        foreach path $close {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {[get_property $start is_port]} {
                dict incr kinds "from a port"
            } elseif {[get_property $end is_port]} {
                dict incr kinds "to a port"
            } else {
                dict incr kinds "at [get_property $end lib_pin_name] pins"
            }
        }
        set kinds [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]
        puts $report [format "%-8s hold endpoints under %d ps: %d%s" $clock $margin [llength $close] \
            [expr {$kinds eq "" ? "" : ", $kinds"}]]
    }
}

# scan chains, followed hop by hop in the order that the order file gives
if {$::env(REPORT_CHAINS) ne ""} {
    source [file join [file dirname [info script]] .. scripts check_common.tcl]
    set block [ord::get_db_block]
    set listed {}
    set file [open $::env(REPORT_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[scan $line "%d %s" chain name] != 2} { error "unparsed line in $::env(REPORT_CHAINS): $line" }
        dict lappend listed $chain $name
    }
    close $file
    if {[lsort -integer [dict keys $listed]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
        error "the order file holds chains [dict keys $listed]"
    }
    puts $report "\nscan chains"
    puts $report "order file $::env(REPORT_CHAINS), every hop found in the database"
    dict for {chain names} $listed {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set inverters 0
        set odd 0
        set clocks {}
        foreach target [concat $names [list "scan_out\[$chain\]"]] {
            set hop ""
            foreach sink [sinks_through_buffers $net] {
                lassign $sink kind object steps
                if {($kind eq "port" && $object eq $target) || ($kind eq "pin" &&
                        [[$object getInst] getName] eq $target && [[$object getMTerm] getName] eq "SI")} {
                    set hop $steps
                }
            }
            if {$hop eq ""} { error "chain $chain does not reach $target from net [$net getName]" }
            incr inverters $hop
            incr odd [expr {$hop % 2}]
            if {[string match scan_out* $target]} break
            set inst [$block findInst $target]
            dict incr clocks [lindex [clock_source [pin_of $inst CLK]] 0]
            set net [[pin_of $inst QN] getNet]
        }
        set inversions [expr {[llength $names] + $inverters}]
        set first [[$block findInst [lindex $names 0]] getLocation]
        set last [[$block findInst [lindex $names end]] getLocation]
        puts $report [format "chain %2d: %d flip-flops, clocks %s, %d inverters, %d hops with an odd number of them, %d inversions, %s" \
            $chain [llength $names] $clocks $inverters $odd $inversions [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
        puts $report [format "  first flip-flop at x %.1f um, last at x %.1f um" \
            [expr {[lindex $first 0] / 1000.0}] [expr {[lindex $last 0] / 1000.0}]]
    }
}

puts $report "\nend of session"
close $report
file rename -force $::env(REPORT_OUT).part $::env(REPORT_OUT)
