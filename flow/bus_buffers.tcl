# The repairs repeat the long wires between the two through-bus stages with pairs of inverters, and the bus must
# hold buffers only. After the last repair each inverter there becomes the buffer of the nearest drive, which
# keeps every bit's function because the inverters come in pairs.
set block [ord::get_db_block]
set db [ord::get_db]
set sizes {xp33 2 xp5 2 xp67 2 x1 2 x2 2 x3 3 x4 4 x5 5 x6 6f x8 8 x11 12 x12 12 x13 12}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# first-stage flip-flops, found from their ports through the input buffers
set first {}
foreach bterm [$block getBTerms] {
    if {![string match thru_in_* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend first $inst
            } elseif {[is_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}
if {[llength $first] != 520} { error "[llength $first] first-stage flip-flops found, not 520" }

set swapped 0
foreach flop $first {
    set inverters {}
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            if {[string match INV* [[$inst getMaster] getName]]} { lappend inverters $inst }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $inverters] % 2} { error "odd count of inverters behind [$flop getName]" }
    foreach inst $inverters {
        if {![regexp {^INV(x[p\d]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
            error "inverter [$inst getName] of unknown size"
        }
        set master [$db findMaster BUFx[dict get $sizes $size]_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "no buffer for [[$inst getMaster] getName]" }
        $inst swapMaster $master
        incr swapped
    }
}
puts "through bus: $swapped inverters turned into buffers"

if {$swapped} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
