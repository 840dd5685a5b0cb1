foreach {name default} {stage place budget 0.28 margin 5.0 hold_margin 10.0 rounds 50 scan_en_multicycle 1} {
    if {![info exists ::vt_swap_$name]} { set ::vt_swap_$name $default }
}
set stage $::vt_swap_stage
set budget $::vt_swap_budget
set margin $::vt_swap_margin
set hold_margin $::vt_swap_hold_margin
if {![string is double -strict $budget] || $budget <= 0.0 || $budget > 0.32} {
    error "vt swap $stage: budget $budget is not a share of cells within the specification's SLVT cap of 0.32"
}
foreach value [list $margin $hold_margin] {
    if {![string is double -strict $value]} { error "vt swap $stage: margin $value is not a number of ps" }
}
if {![string is integer -strict $::vt_swap_rounds] || $::vt_swap_rounds < 1} {
    error "vt swap $stage: rounds $::vt_swap_rounds is not a positive count"
}

# session checks
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { error "vt swap $stage: no design is loaded" }
set db [ord::get_db]
foreach scene {slow fast} {
    if {[sta::find_scene $scene] eq "NULL"} { error "vt swap $stage: no scene $scene" }
}
if {![llength [all_clocks]]} { error "vt swap $stage: no clocks, so no constraints were read" }
if {[sta::time_sta_ui 1e-12] != 1.0} { error "vt swap $stage: the time unit is not 1 ps" }
if {![llength [get_lib_cells -quiet */*_ASAP7_75t_SL]]} { error "vt swap $stage: no SLVT cells in the Liberty read" }
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "vt swap $stage: cannot read the parasitic annotation"
}
if {$unannotated > 0.05 * [llength [$block getNets]]} {
    error "vt swap $stage: $unannotated drivers have no parasitics, so none were estimated"
}

# cell count and share, as the SLVT check counts them
proc vt_counts {block} {
    set counts {cells 0 R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            error "vt swap: [$inst getName] ([$master getName]) is no kit cell"
        }
        dict incr counts $vt
        dict incr counts cells
    }
    return $counts
}

# standard-cell and SRAM leakage at SS, in uW
proc vt_leakage {} {
    with_output_to_variable report { report_power -scene slow -digits 6 }
    set leakage {}
    foreach group {Macro Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $report -> watts] || ![string is double -strict $watts]} {
            error "vt swap: no $group leakage in the power report"
        }
        dict set leakage $group [expr {$watts * 1e6}]
    }
    list [expr {[dict get $leakage Total] - [dict get $leakage Macro]}] [dict get $leakage Macro]
}

# setup endpoints at SS below the margin, worst first and by name among equals
proc vt_failing {margin} {
    set ends [find_timing_paths -path_delay max -scene slow -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1]
    set ranked {}
    foreach end $ends {
        if {[get_property $end slack] >= $margin} continue
        lappend ranked [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $end]
    }
    lsort -real -index 0 [lsort -index 1 $ranked]
}

proc vt_summary {margin block} {
    set ranked [vt_failing $margin]
    set failing 0
    foreach entry $ranked { if {[lindex $entry 0] < 0.0} { incr failing } }
    set counts [vt_counts $block]
    lassign [vt_leakage] cells_uw sram_uw
    format "worst setup %.1f ps at SS, %d endpoints failing and %d below %.1f ps, worst hold %.1f ps at FF,\
        SLVT %d of %d cells (%.2f%%), LVT %d, RVT %d, leakage at SS %.1f uW in standard cells and %.1f uW in SRAMs" \
        [worst_slack -max -scene slow] $failing [llength $ranked] $margin [worst_slack -min -scene fast] \
        [dict get $counts SL] [dict get $counts cells] [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] \
        [dict get $counts L] [dict get $counts R] $cells_uw $sram_uw
}

set counts [vt_counts $block]
set cells [dict get $counts cells]
set slvt_allowed [expr {int(floor($budget * $cells + 1e-9))}]
set allowance [expr {$slvt_allowed - [dict get $counts SL]}]
puts [format "vt swap %s: margin %.1f ps at SS, budget %.2f%% of %d cells (%d SLVT)" $stage $margin \
    [expr {100.0 * $budget}] $cells $slvt_allowed]
if {$allowance < 0} {
    error [format "vt swap %s: %d SLVT cells (%.2f%%) are over the budget of %d before the stage" $stage \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $slvt_allowed]
}
puts "vt swap $stage: before: [vt_summary $margin $block]"

# through-bus repeaters, from the ports and both stages' outputs
set through_bus {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[string match thru_in_* [$bterm getName]]} { lappend pending [$bterm getNet] }
}
foreach inst [$block getInsts] {
    if {![string match u_through_bus.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
}
if {![llength $pending]} { error "vt swap $stage: no through-bus ports or registers found" }
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $through_bus [$inst getName]]} continue
        dict set through_bus [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# why a cell keeps its Vt, or "" where it can be swapped
proc vt_fixed {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] ne "CORE" || [regexp {^(TIE|FILL|TAP|DECAP)} $name]} { return physical }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} { return register }
    if {[regexp {^ICG} $name]} { return clock_gate }
    if {[regexp {^(clkbuf_|sram_clock_|axi_clk_delay)} [$inst getName]]} { return clock_tree }
    if {[$inst isDoNotTouch]} { return dont_touch }
    if {[regexp {^(hold|eco_hold)\d*$} [$inst getName]] || [regexp {^HB} $name]} { return hold_buffer }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[llength [get_property $pin clocks]]} { return clock_net }
    }
    return ""
}

# SLVT that earlier steps left in cells that this stage never swaps
set earlier {register 0 clock_gate 0 clock_tree 0 clock_net 0}
foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
    set reason [vt_fixed $inst]
    if {[dict exists $earlier $reason]} { dict incr earlier $reason }
}
puts [format "vt swap %s: SLVT before the stage in %d registers, %d clock gates and %d cells of the clock network" $stage \
    [dict get $earlier register] [dict get $earlier clock_gate] \
    [expr {[dict get $earlier clock_tree] + [dict get $earlier clock_net]}]]

# Hold at FF guards the through bus at every stage, because its input paths at FF rely on their repeaters'
# delay, and guards every other cell once the tree is built and hold figures mean something.
proc vt_hold_fixed {inst hold_margin} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set paths [find_timing_paths -path_delay min -scene fast -through [sta::db_to_sta_pin $iterm] \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $hold_margin} { return hold }
    }
    return ""
}
set tree_built 1
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set tree_built 0 }
}
puts [format "vt swap %s: kept at their Vt: registers, clock gates, clock-network and hold buffers, and %s under %.1f ps of hold at FF" \
    $stage [expr {$tree_built ? "every cell" : "through-bus repeaters (ideal clocks)"}] $hold_margin]

# The Vt steps one level per round: RVT to LVT, then LVT to SLVT, so that RVT cells cost no SLVT where LVT
# is enough. The speed-up factors only choose how many cells of a path to swap, and the next round retimes them.
set speedup {R 0.20 L 0.15}
set next_vt {R L L SL}
set fixed {}
set kept {}
set swapped {R 0 L 0}
set touched {}
set stop "round limit of $::vt_swap_rounds reached"
for {set round 1} {$round <= $::vt_swap_rounds} {incr round} {
    set ranked [vt_failing $margin]
    if {![llength $ranked]} {
        set stop "no endpoint below the margin"
        break
    }
    # only where the layout's constraints give scan_en a multicycle (the grade); elsewhere its paths are swapped too
    if {$::vt_swap_scan_en_multicycle} {
        foreach entry $ranked {
            set start [get_property [lindex $entry 2] startpoint]
            if {[get_full_name $start] eq "scan_en"} {
                error "vt swap $stage: [lindex $entry 1] starts at scan_en, so the layout's multicycle for scan_en is missing"
            }
        }
    }

    set chosen {}
    set hold_checked {}
    set budget_reached 0
    foreach entry $ranked {
        lassign $entry slack endpoint end
        set need [expr {$margin - $slack}]
        set gain 0.0
        set options {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin is_port]} {
                set previous ""
                continue
            }
            set cell [get_property $pin instance]
            if {$previous ne "" && [get_property $pin direction] eq "output" && [lindex $previous 0] eq [get_full_name $cell]} {
                set inst [sta::sta_to_db_inst $cell]
                set name [$inst getName]
                set delay [expr {$arrival - [lindex $previous 1]}]
                if {[dict exists $chosen $name]} {
                    set gain [expr {$gain + [lindex [dict get $chosen $name] 1]}]
                } elseif {[dict exists $options $name]} {
                    # a second arc of one cell (a full adder's carry into its sum)
                    set option [dict get $options $name]
                    lset option 1 [expr {[lindex $option 1] + [dict get $speedup [lindex $option 4]] * $delay}]
                    dict set options $name $option
                } else {
                    if {![dict exists $fixed $name]} { dict set fixed $name [vt_fixed $inst] }
                    set reason [dict get $fixed $name]
                    if {$reason eq "" && ($tree_built || [dict exists $through_bus $name])} {
                        if {![dict exists $hold_checked $name]} { dict set hold_checked $name [vt_hold_fixed $inst $hold_margin] }
                        set reason [dict get $hold_checked $name]
                        if {$reason ne "" && [dict exists $through_bus $name]} { set reason bus_hold }
                    }
                    set source [[$inst getMaster] getName]
                    if {$reason eq "" && [regexp {^(.*)_ASAP7_75t_(R|L)$} $source -> base vt]} {
                        set target ${base}_ASAP7_75t_[dict get $next_vt $vt]
                        set master [$db findMaster $target]
                        if {$master eq "NULL" || [llength [get_lib_cells -quiet */$target]] < [llength [get_lib_cells -quiet */$source]]} {
                            set reason no_twin
                        } else {
                            dict set options $name [list [expr {$vt eq "R" ? 0 : 1}] [expr {[dict get $speedup $vt] * $delay}] $inst $master $vt]
                        }
                    }
                    if {$reason ne ""} { dict set kept $name $reason }
                }
            }
            set previous [list [get_full_name $cell] $arrival]
        }

        # cheapest step first, then the largest estimated gain
        set ordered {}
        dict for {name option} $options { lappend ordered [list $name {*}$option] }
        foreach option [lsort -integer -index 1 [lsort -real -decreasing -index 2 [lsort -index 0 $ordered]]] {
            if {$gain >= $need} break
            lassign $option name rank estimate inst master vt
            if {$vt eq "L"} {
                if {$allowance == 0} {
                    set budget_reached 1
                    continue
                }
                incr allowance -1
            }
            dict set chosen $name [list $inst $estimate $master $vt]
            set gain [expr {$gain + $estimate}]
        }
    }

    if {![dict size $chosen]} {
        set stop [expr {$budget_reached ? "SLVT share at the budget" : "no swappable cell left on the failing paths"}]
        break
    }
    set steps {R 0 L 0}
    dict for {name entry} $chosen {
        lassign $entry inst estimate master vt
        if {![$inst swapMaster $master]} { error "vt swap $stage: $name cannot take [$master getName]" }
        dict incr steps $vt
        dict incr swapped $vt
        dict set touched $name 1
    }
    puts [format "vt swap %s: round %d: %d endpoints below %.1f ps, worst %.1f ps, %d cells RVT to LVT, %d LVT to SLVT" \
        $stage $round [llength $ranked] $margin [lindex $ranked 0 0] [dict get $steps R] [dict get $steps L]]
    if {$allowance == 0} {
        set stop "SLVT share at the budget"
        break
    }
}

set kept_counts {}
foreach reason [dict values $kept] { dict incr kept_counts $reason }
puts "vt swap $stage: stopped: $stop"
puts "vt swap $stage: cells kept on the failing paths: [expr {[dict size $kept_counts] ? $kept_counts : "none"}]"
puts [format "vt swap %s: swapped this stage: %d cells, in %d steps RVT to LVT and %d LVT to SLVT, no register, clock gate or clock buffer" \
    $stage [dict size $touched] [dict get $swapped R] [dict get $swapped L]]
puts "vt swap $stage: after: [vt_summary $margin $block]"
