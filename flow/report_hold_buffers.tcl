read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp {^(hold|eco_hold)\d*$} [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# class of a load pin at the end of a chain of repeaters
proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[string match SDF* $master]} { return [expr {$pin eq "SI" ? "scan" : "flop"}] }
    if {[string match ICG* $master]} { return gate }
    return logic
}

# the cell or port that drives a chain of repeaters
proc source_class {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return port }
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            if {[[$inst getMaster] isBlock]} { return sram }
            if {[string match SDF* [[$inst getMaster] getName]]} { return flop }
            return logic
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    error "no source within 200 repeaters of [$net getName]"
}

# every end that a hold buffer feeds through repeaters
proc sink_classes {inst} {
    set classes {}
    set pending [list [output_net $inst]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set classes port 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend pending [output_net $load]
            } else {
                dict set classes [sink_class $iterm] 1
            }
        }
    }
    return [lsort [dict keys $classes]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set sinks [sink_classes $inst]
    set source [source_class [$input getNet]]
    if {"scan" in $sinks && [llength $sinks] == 1} {
        set class "scan shift into SI"
    } elseif {"port" in $sinks} {
        set class "output port"
    } elseif {$source eq "port"} {
        set class "input port"
    } elseif {"sram" in $sinks} {
        set class "into an SRAM"
    } elseif {$source eq "sram"} {
        set class "from an SRAM"
    } elseif {"gate" in $sinks && [llength $sinks] == 1} {
        set class "clock gate enable"
    } elseif {"scan" in $sinks} {
        set class "shared by scan and function"
    } else {
        set class "functional, flop to flop"
    }
    dict incr counts $class
    incr total
}

puts [format "hold buffers: %d of %d instances" $total [llength [$block getInsts]]]
foreach class [lsort [dict keys $counts]] {
    puts [format "  %-28s %6d  %5.1f%%" $class [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / max($total, 1)}]]
}
