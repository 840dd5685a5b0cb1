set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
                if {![string match *_2504* [file tail $file]]} { read_liberty -corner $corner $file }
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_DIR)/flow/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "the released layout has no instance $name" }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# pins and places of every net, to find the nets that the change touches
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set released_insts {}
foreach inst [$block getInsts] { dict set released_insts [$inst getName] [$inst getPlacementStatus] }
set released_nets [lmap net [$block getNets] { $net getName }]
set before [net_signatures]
remove_fillers

# cells of the new registers' fan-in cones, from the patched synthesis
source $::env(ECO_CONE)
set added {}
foreach entry $eco_cells {
    lassign $entry name cell
    # flip-flops become scan flip-flops, as in the released floorplan stage
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> size vt]} { set cell SDFHx${size}_ASAP7_75t_$vt }
    # every clock gate of the released layout is an ICGx4, which holds the 60 ps clock-pin slew at SS
    if {[string match ICG* $cell]} { set cell ICGx4_ASAP7_75t_L }
    # register names keep their bus brackets escaped, as synthesis wrote them into the released layout
    dict set added $name [odb::dbInst_create $block [master $cell] [string map {[ \\[ ] \\]} $name]]
}

# the input ports are taken after their input buffers
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}

set clock_pins {}
set scan_enable_pins {}
foreach entry $eco_pins {
    lassign $entry name pin kind reference register_pin
    set iterm [[dict get $added $name] findITerm $pin]
    switch $kind {
        net {
            set net [$block findNet $reference]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
        }
        register { set net [pin_net [instance $reference] $register_pin] }
        port {
            if {$reference eq "scan_en"} { lappend scan_enable_pins $iterm; continue }
            set net [port_net $reference]
        }
        clock {
            if {$reference ne "clk"} { error "$name/$pin is clocked by $reference" }
            lappend clock_pins $iterm
            continue
        }
        default { error "unknown reference $kind" }
    }
    $iterm connect $net
}
set flops [lmap name [lsearch -all -inline -not -glob $eco_registers *_gate*] { dict get $added $name }]
set gate [dict get $added [lsearch -inline -glob $eco_registers *_gate*]]
if {[llength $flops] != 16 || [llength $eco_registers] != 17} { error "expected 16 flip-flops and one clock gate, found $eco_registers" }

# read data, response and address decode of the AXI slave, extended by added gates
proc add_gate {cell name inputs output} {
    set inst [odb::dbInst_create $::block [master $cell] eco1_$name]
    dict set ::added eco1_$name $inst
    foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
    set net [odb::dbNet_create $::block eco1_${name}_y]
    [$inst findITerm Y] connect $net
    return $net
}

proc decode_word {register word name} {
    set inputs {}
    for {set bit 0} {$bit < 10} {incr bit} {
        # QN of each address bit, so a set bit of the word is a low QN
        lappend inputs [expr {($word >> $bit) & 1}] [pin_net [instance "u_axi_regs.${register}\[$bit\]\$_DFF_P_"] QN]
    }
    set high {}
    set low {}
    foreach {one net} $inputs { if {$one} { lappend high $net } else { lappend low $net } }
    if {[llength $low] != 8 || [llength $high] != 2} { error "decode of word $word expects eight low and two high bits" }
    set first [add_gate AND4x1_ASAP7_75t_R ${name}_low0 [list A [lindex $low 0] B [lindex $low 1] C [lindex $low 2] D [lindex $low 3]] {}]
    set second [add_gate AND4x1_ASAP7_75t_R ${name}_low1 [list A [lindex $low 4] B [lindex $low 5] C [lindex $low 6] D [lindex $low 7]] {}]
    set ones [add_gate NOR2x1_ASAP7_75t_R ${name}_high [list A [lindex $high 0] B [lindex $high 1]] {}]
    set selected [add_gate AND3x1_ASAP7_75t_R ${name} [list A $first B $second C $ones] {}]
    set deselected [add_gate INVx1_ASAP7_75t_R ${name}_n [list A $selected] {}]
    list $selected $deselected
}

# each extended register input gets a new net from its added gate, and the old net feeds that gate
proc extend_input {register pin cell name inputs} {
    set iterm [[instance $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [add_gate $cell $name [concat $inputs [list B $old]] {}]
    $iterm connect $net
}

set stalls_address 6
lassign [decode_word read_address $stalls_address read_stalls] read_selected read_deselected
for {set bit 0} {$bit < 16} {incr bit} {
    set count [pin_net [dict get $added "u_core_status.input_stall_count\[$bit\]\$_DFF_P_"] QN]
    set term [add_gate NOR2x1_ASAP7_75t_R read_stalls_bit$bit [list A $read_deselected B $count] {}]
    extend_input "u_axi_regs.s_axi_rdata\[$bit\]\$_DFF_P_" D OR2x2_ASAP7_75t_R read_data$bit [list A $term]
}

# the response: 0x018 is now mapped, so a read or a write of it answers OKAY
set held [pin_net [instance {u_axi_regs.read_address_held$_SDFF_PP0_}] QN]
extend_input {u_axi_regs.read_error$_DFFE_PP_} D OA21x2_ASAP7_75t_R read_error [list A1 $held A2 $read_deselected]
lassign [decode_word write_address $stalls_address write_stalls] write_selected write_deselected
set perform_inputs {}
foreach {register} {{u_axi_regs.write_address_held$_DFFE_PP_} {u_axi_regs.write_data_held$_DFFE_PP_}} {
    lappend perform_inputs [pin_net [instance $register] QN]
}
set response_pending [add_gate INVx1_ASAP7_75t_R write_response_n [list A [pin_net [instance {u_axi_regs.write_response$_DFFE_PP_}] QN]] {}]
set not_performed [add_gate OR4x1_ASAP7_75t_R write_stalls_idle \
    [list A [lindex $perform_inputs 0] B [lindex $perform_inputs 1] C $response_pending D $write_deselected] {}]
extend_input {u_axi_regs.write_error$_DFFE_PP_} D AND2x2_ASAP7_75t_R write_error [list A $not_performed]
puts "eco1: [dict size $added] cells added"

# places: each new cell at the mean of the cells it connects to, from the centre of the core status counters
set anchor_insts [lmap name [lsort [dict keys $released_insts]] {
    if {![string match {u_core_status.symbol_count*} $name]} continue
    instance $name
}]
set xs [lmap inst $anchor_insts { lindex [centre $inst] 0 }]
set ys [lmap inst $anchor_insts { lindex [centre $inst] 1 }]
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set places {}
dict for {name inst} $added { dict set places [$inst getName] $anchor }
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name inst} $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places [$neighbour getName]]} {
                    set point [dict get $places [$neighbour getName]]
                } else {
                    set point [centre $neighbour]
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

proc legalize {movable} {
    foreach inst [$::block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        if {[dict exists $::released_insts $name]} {
            $inst setPlacementStatus [dict get $::released_insts $name]
        } else {
            $inst setPlacementStatus PLACED
        }
    }
}

set movable {}
dict for {name inst} $added {
    if {$inst eq $gate} continue
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set movable [$inst getName] $inst
}
$gate setPlacementStatus UNPLACED
legalize $movable

# the clock gate at the centre of its flip-flops
set xs [lmap inst $flops { lindex [centre $inst] 0 }]
set ys [lmap inst $flops { lindex [centre $inst] 1 }]
set gate_place [list [expr {[tcl::mathop::+ {*}$xs] / 16}] [expr {[tcl::mathop::+ {*}$ys] / 16}]]
$gate setLocation {*}$gate_place
$gate setPlacementStatus PLACED
legalize [dict create [$gate getName] $gate]
puts [format "eco1: clock gate at %.3f %.3f um, the flip-flops' centre at %.3f %.3f um" \
    {*}[lmap value [centre $gate] { expr {$value / double($dbu)} }] {*}[lmap value $gate_place { expr {$value / double($dbu)} }]]

# The gate joins the nearest clk leaf whose path from the clk pin passes buffers and inverters only, because a
# leaf behind another gate would run only while that gate's unit is enabled.
proc clock_path {net} {
    set path {}
    while 1 {
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { return {} }
            return $path
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $cell]} { return {} }
        lappend path "[$inst getName] ($cell)"
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} { return {} }
        set net $input
    }
}

proc path_to_clock_pin {net} {
    set path {}
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "[$net getName] has no driver on its way to the clk pin" }
        set inst [$driver getInst]
        lappend path "[$inst getName] ([[$inst getMaster] getName])"
        set input [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
        if {$input eq "NULL"} { error "[$inst getName] has no clock input" }
        set net $input
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { error "[$net getName] is not reached from the clk pin" }
    return $path
}

set best {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set far [distance [centre [$driver getInst]] [centre $gate]]
    if {$best ne "" && $far >= [lindex $best 0]} continue
    if {![llength [clock_path $net]]} continue
    set best [list $far $net]
}
if {$best eq ""} { error "no clk leaf reaches the clk pin through buffers alone" }
lassign $best far leaf
# a named clock driver replaces the search, to show that the check below fails on a gated net
if {[info exists ::env(ECO1_CLOCK_DRIVER)]} {
    set driver [instance $::env(ECO1_CLOCK_DRIVER)]
    set leaf [pin_net $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
}
foreach iterm $clock_pins { $iterm connect $leaf }
set path [path_to_clock_pin $leaf]
if {[lsearch -glob $path *ICG*] >= 0} { error "the path of [$leaf getName] from the clk pin passes a clock gate: $path" }
puts [format "eco1: clock gate on %s, %.1f um from its driver; path from clk: %s" [$leaf getName] \
    [expr {$far / double($dbu)}] [join [lreverse $path] " > "]]

# scan enable from the nearest released scan flip-flop
proc nearest_scan_flop {point} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::released_insts [$inst getName]]} continue
        set far [distance [centre $inst] $point]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $inst] }
    }
    lindex $best 1
}
foreach flop $flops { lappend scan_enable_pins [$flop findITerm SE] }
foreach iterm $scan_enable_pins {
    set neighbour [nearest_scan_flop [centre [$iterm getInst]]]
    $iterm connect [pin_net $neighbour SE]
}

# scan: the new flip-flops are spliced in one run into the chain of 0 to 14 that passes nearest, ahead of its
# nearest member, in the order of a walk from the member before it
set chains {}
set order_file [open $::env(ECO_CHAINS)]
while {[gets $order_file line] >= 0} {
    lassign [split $line] chain name
    dict lappend chains $chain $name
}
close $order_file
set best {}
dict for {chain names} $chains {
    if {$chain > 14} continue
    for {set index 1} {$index < [llength $names]} {incr index} {
        set far [distance [centre [instance [lindex $names $index]]] $gate_place]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $chain $index] }
    }
}
lassign $best far splice_chain splice_index
set names [dict get $chains $splice_chain]
set previous [instance [lindex $names [expr {$splice_index - 1}]]]
set next [instance [lindex $names $splice_index]]
set walk {}
set left $flops
set point [centre $previous]
while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach flop $left {
        if {[distance [centre $flop] $point] < [distance [centre $nearest] $point]} { set nearest $flop }
    }
    lappend walk $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set point [centre $nearest]
}
set shift_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
foreach flop $walk {
    [$flop findITerm SI] connect $shift_net
    set shift_net [pin_net $flop QN]
}
[$next findITerm SI] connect $shift_net
set new_names [lmap flop $walk { $flop getName }]
dict set chains $splice_chain [concat [lrange $names 0 [expr {$splice_index - 1}]] $new_names [lrange $names $splice_index end]]
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
dict for {chain names} $chains {
    foreach name $names { puts $order "$chain $name" }
}
close $order
puts "eco1: 16 flip-flops spliced into chain $splice_chain between [$previous getName] and [$next getName]"

global_connect

# the change's own ends, at which its timing is judged
set eco_ends {}
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
            lappend eco_ends "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend eco_ends "[[instance "u_axi_regs.s_axi_rdata\[$bit\]\$_DFF_P_"] getName]/D"
}
foreach register {{u_axi_regs.read_error$_DFFE_PP_} {u_axi_regs.write_error$_DFFE_PP_}} {
    lappend eco_ends "[[instance $register] getName]/D"
}
lappend eco_ends "[$next getName]/SI"
foreach end $eco_ends {
    if {![llength [get_pins -quiet $end]]} { error "the timer finds no pin $end" }
}

# The change's nets are routed in a session of their own, in which every other net is held (flow/eco1_route.tcl),
# so this session ends with the design unrouted where it changed: the new nets and those whose pins changed.
set touched {}
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
write_def $::env(RESULTS_DIR)/eco1_1.def
proc write_list {file names} {
    set out [open $file w]
    puts $out [join $names \n]
    close $out
}
write_list $::env(RESULTS_DIR)/eco1_1.nets $touched
write_list $::env(RESULTS_DIR)/eco1_added.txt [lmap inst [dict values $added] { $inst getName }]
write_list $::env(RESULTS_DIR)/eco1_ends.txt $eco_ends
puts "eco1: [dict size $added] cells added, [llength $touched] nets to route"
