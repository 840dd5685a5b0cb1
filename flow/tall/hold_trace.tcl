# Hold of the through-bus inputs at FF as the tree stage, the global-route stage and the extracted layout read it.
# From a tree database it times the placement estimate, then routes globally as the flow does and times the
# global-route estimate; from a routed database with its SPEF it times the extraction. The clock arrivals at the
# budgets' reference register and at the capturing flip-flops are split from the data path.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
                if {![string match *_2504* [file tail $file]]} { read_liberty -corner $corner $file }
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
read_db $::env(TRACE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TRACE_SPEF)]} { read_spef $::env(TRACE_SPEF) }
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

proc clock_edge {pin side} {
    with_output_to_variable report [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} { error "no clk arrival at $pin" }
    expr {$side eq "early" ? $early : $late}
}

# reference register of the input budgets, from the SDC as written by the flow
set reference ""
foreach line [split [read [open $::env(TRACE_SDC)]] "\n"] {
    if {[regexp {thru_in_} $line] && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} break
}
if {$reference eq ""} { error "no reference pin for the through-bus inputs in $::env(TRACE_SDC)" }

proc trace {label reference} {
    set holds {}
    set captures {}
    set paths {}
    set buffers {}
    foreach port [get_ports {thru_in_data[*] thru_in_ctrl[*]}] {
        set path [lindex [find_timing_paths -from $port -path_delay min -scene fast] 0]
        set end [get_property $path endpoint]
        set flop [get_full_name [get_cells -of_objects $end]]
        set slack [sta::time_sta_ui [$path slack]]
        lappend holds $slack
        lappend captures [clock_edge [get_pins $flop/CLK] late]
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        lappend paths [expr {$last - $first}]
        set count 0
        foreach point $points {
            if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} { incr count }
        }
        lappend buffers $count
    }
    set mean {values {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}}
    puts [format "hold trace %-14s hold at FF mean %6.1f min %6.1f ps, reference clock %6.1f ps, capture clock mean %6.1f ps, data path mean %6.1f ps, hold buffers on the path mean %.2f" \
        $label [apply $mean $holds] [tcl::mathfunc::min {*}$holds] [clock_edge [get_pins $reference] early] \
        [apply $mean $captures] [apply $mean $paths] [apply $mean $buffers]]
}

if {[info exists ::env(TRACE_SPEF)]} {
    trace extracted $reference
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    trace placement $reference
    source $::env(PROJECT_DIR)/flow/route_layers.tcl
    pin_access
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    trace global_route $reference
}
