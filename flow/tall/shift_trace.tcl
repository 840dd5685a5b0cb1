# Hold of the scan shift paths at FF on an extracted layout: for each flip-flop's SI, the capturing clock's late
# arrival less the launching clock's early one (with the derates and no common-path credit, so about 28 ps even on
# one leaf net), the data path from the launching output, the hold buffers on it, and whether both flip-flops hang
# on the same leaf net of the tree; and the scan flip-flops by Vt, since an LVT flip-flop's clock to QN is some
# 7 ps shorter at FF than an RVT one's.
# FF alone, one corner a session
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] {
            if {![string match *_2504* [file tail $file]]} { read_liberty $file }
        }
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(TRACE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TRACE_SPEF)
# The SDC's driving cells name the SS library, which this session does not read; shift paths start at no port.
set sdc [open $::env(TRACE_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell}]
close $sdc
set copy [file tempfile copy_name shift_trace.sdc]
puts $copy [join $kept "\n"]
close $copy
read_sdc $copy_name
file delete $copy_name
set_propagated_clock [all_clocks]

proc clock_edge {pin side} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp {\((?:clk|axi_clk) \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} { error "no clock arrival at $pin" }
    expr {$side eq "early" ? $early : $late}
}

# the leaf net of a flip-flop: the net on its clock pin
proc leaf {flop} {
    set net [[[ord::get_db_block] findInst $flop] findITerm CLK]
    [$net getNet] getName
}

set block [ord::get_db_block]
set ends {}
set flavours {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    dict incr flavours $flavour
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ends [$inst getName]/SI
}

set rows {}
set untimed 0
set from_ports 0
foreach end $ends {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min] 0]
    if {$path eq ""} { incr untimed; continue }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { incr from_ports; continue }
    set launch_flop [get_full_name [get_cells -of_objects $start]]
    set capture_flop [file dirname $end]
    set launch [clock_edge [get_pins $launch_flop/CLK] early]
    set capture [clock_edge [get_pins $capture_flop/CLK] late]
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set buffers 0
    foreach point $points {
        if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} { incr buffers }
    }
    set same [expr {[leaf $launch_flop] eq [leaf $capture_flop]}]
    lappend rows [list [sta::time_sta_ui [$path slack]] [expr {$capture - $launch}] $data $buffers $same]
}

puts "shift trace: scan flip-flops by Vt: [join [lmap {flavour count} $flavours { list $flavour $count }] {, }] (L LVT, R RVT, SL SLVT)"

proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }
proc quantile {values q} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($q * ([llength $sorted] - 1))}]
}
set skews [lmap row $rows { lindex $row 1 }]
set buffered [lmap row $rows { expr {[lindex $row 3] > 0 ? $row : [continue]} }]
set same_leaf [lmap row $rows { expr {[lindex $row 4] ? $row : [continue]} }]
set other_leaf [lmap row $rows { expr {[lindex $row 4] ? [continue] : $row} }]
puts "shift trace: [llength $ends] connected SI pins, $from_ports fed from scan_in ports and $untimed untimed, left out"
if {$untimed} { error "$untimed SI pins have no timed path" }
puts [format "shift trace: %d SI ends, hold at FF mean %.1f min %.1f ps; capture late less launch early mean %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
    [llength $rows] [mean [lmap row $rows { lindex $row 0 }]] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] \
    [mean $skews] [quantile $skews 0.5] [quantile $skews 0.9] [tcl::mathfunc::max {*}$skews]]
puts [format "shift trace: %d ends with hold buffers, %d buffers; data path mean %.1f ps" \
    [llength $buffered] [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]] [mean [lmap row $rows { lindex $row 2 }]]]
foreach {label group} [list "same leaf net" $same_leaf "other leaf nets" $other_leaf] {
    puts [format "shift trace: %-15s %5d ends, capture less launch mean %6.1f ps, 90%% %6.1f ps, %5d with buffers, %5d buffers" \
        $label [llength $group] [mean [lmap row $group { lindex $row 1 }]] \
        [expr {[llength $group] ? [quantile [lmap row $group { lindex $row 1 }] 0.9] : 0.0}] \
        [llength [lmap row $group { expr {[lindex $row 3] > 0 ? $row : [continue]} }]] \
        [tcl::mathop::+ 0 {*}[lmap row $group { lindex $row 3 }]]]
}
# ends and buffers by capture less launch, in 10 ps bins
set bins_ends {}
set bins_buffers {}
foreach row $rows {
    set bin [expr {int(floor([lindex $row 1] / 10.0)) * 10}]
    dict incr bins_ends $bin
    dict incr bins_buffers $bin [lindex $row 3]
}
foreach bin [lsort -integer [dict keys $bins_ends]] {
    puts [format "shift trace: capture less launch %4d to %4d ps: %5d ends, %5d buffers" $bin [expr {$bin + 10}] \
        [dict get $bins_ends $bin] [dict get $bins_buffers $bin]]
}
