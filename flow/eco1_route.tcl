set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(ECO_ROUTE_DEF)
# the change that is routed, which names the reports and the log lines
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco1"}]

set block [ord::get_db_block]
set nets_file [open $::env(ECO_ROUTE_NETS)]
set routed {}
foreach name [split [string trim [read $nets_file]] \n] {
    if {[$block findNet $name] eq "NULL"} { error "no net $name in the layout" }
    dict set routed $name listed
}
close $nets_file
if {![dict size $routed]} { error "$::env(ECO_ROUTE_NETS) lists no nets" }

proc violations {report} {
    set found {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {![regexp {^\s+srcs:} $line]} continue
        set nets {}
        foreach source [lrange [split [string trim $line]] 1 end] {
            if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
        }
        lappend found [list $type $nets]
    }
    close $file
    return $found
}

# A released net whose wire a new cell's own metal now shorts or crowds stays a regular net, so that the router
# can move that wire. Opens and dead ends are left out here, because the listed nets have no wires yet and the
# checker also marks every released net on an SRAM pin, which design_is_routed finds joined.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/${tag}_route_before.rpt -verbose 0
foreach violation [violations $::env(REPORTS_DIR)/${tag}_route_before.rpt] {
    lassign $violation type nets
    if {$type in {Open DeadEnd}} continue
    foreach name $nets {
        if {[dict exists $routed $name]} continue
        dict set routed $name neighbour
        puts "$tag route: $name is in the way ($type)"
    }
}

# A pin that the router found no way into in an earlier try (ECO_ROUTE_CLEAR, instance names) frees the released
# nets whose M1 or M2 wires cross its cell.
if {[info exists ::env(ECO_ROUTE_CLEAR)]} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach name $::env(ECO_ROUTE_CLEAR) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name in the layout" }
        set box [$inst getBBox]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} continue
                if {[$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax] || [$shape yMax] < [$box yMin] \
                        || [$shape yMin] > [$box yMax]} continue
                dict set routed [$net getName] neighbour
                puts "$tag route: [$net getName] is in the way (crosses $name)"
                break
            }
        }
    }
}

# Every other net becomes special, with its wires as special wires, so that neither router can move it. The
# detailed router pushes aside regular wires that are already routed, even FIXED ones.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
set neighbours [llength [lsearch -all [dict values $routed] neighbour]]
puts "$tag route: [expr {[dict size $routed] - $neighbours}] nets listed, $neighbours in the way, $held held"

source [file join [file dirname [info script]] route_layers.tcl]
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/${tag}_route_drc.rpt -verbose 1
set left [llength [violations $::env(REPORTS_DIR)/${tag}_route_drc.rpt]]
if {$left} {
    # the cells of the routed nets at each violation, for a next try with the nets over them free
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::env(REPORTS_DIR)/${tag}_route_drc.rpt]
    set near {}
    while {[gets $file line] >= 0} {
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
        foreach name [dict keys $routed] {
            foreach iterm [[$block findNet $name] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                set box [[$iterm getInst] getBBox]
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    dict set near [[$iterm getInst] getName] 1
                }
            }
        }
    }
    close $file
    foreach name [dict keys $near] { puts "$tag route: violations left at a pin of $name" }
    error "$left router violations are left"
}
if {![design_is_routed -verbose]} { error "some of the routed nets are open" }
puts "$tag route: [dict size $routed] nets routed, none open and no router violation left"

# the new wiring into a copy of the input, whose other nets stay as they are byte for byte
set stem $::env(ECO_ROUTE_OUT)
write_def $stem.router.def
set nets_file [open $stem.nets w]
puts $nets_file [join [dict keys $routed] \n]
close $nets_file
exec python3 [file join [file dirname [info script]] eco1_splice.py] --unrouted $::env(ECO_ROUTE_DEF) \
    --routed $stem.router.def --nets $stem.nets --out $stem.def >@ stdout 2>@ stderr
