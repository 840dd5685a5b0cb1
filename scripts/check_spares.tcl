source [file join [file dirname [info script]] check_common.tcl]

set reach_limit 20.0

# cells of a group by function, all LVT, and the one tie cell that holds their inputs
set group_mix {NAND2 2 NOR2 2 INV 2 BUF 2 AOI21 1 OAI21 1 XOR2 1 SDFHx1 2 TIE 1}

proc cell_function {master} {
  set name [$master getName]
  if {[regexp {^SDFHx1_} $name]} {
    return SDFHx1
  }
  if {[regexp {^TIE(HI|LO)x} $name]} {
    return TIE
  }
  if {[regexp {^([A-Z]+[0-9]*)x} $name -> function]} {
    return $function
  }
  return $name
}

proc microns {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# a net held by a tie cell's output
proc tied_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set driver [net_driver $net]
  if {[lindex $driver 0] ne "pin"} {
    return 0
  }
  return [regexp {^TIE(HI|LO)x} [[[[lindex $driver 1] getInst] getMaster] getName]]
}

# filler, decap, tap and tie cells, which need no spare nearby
proc physical_cell {master} {
  return [expr {[master_physical $master] || [regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} [$master getName]]}]
}

check_main spares "" {
  set design [check_input DESIGN build/flow/results/asap7/shawville_cpe/tall/3_place.odb]
  if {[regexp {\.odb$} $design]} {
    read_db $design
    set block [ord::get_db_block]
    set dont_touch_known 1
  } else {
    read_kit_lefs
    set block [read_design $design]
    set dont_touch_known 0
    check_note "$design carries no dont_touch marks, so they are not checked"
  }

  # groups by name
  set groups {}
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare* $name]} {
      if {![regexp {^spare_g(\d+)_([a-z0-9_]+)$} $name -> number kind]} {
        check_fail "names: $name cannot be read as spare_gNN_<kind>_<k> or spare_gNN_tie"
        continue
      }
      dict lappend groups [format spare_g%02d [scan $number %d]] $inst
    } elseif {![master_macro $master] && ![physical_cell $master]} {
      lappend logic $inst
    }
  }
  if {[dict size $groups] == 0} {
    error "$design holds no spare group (instances named spare_gNN_*)"
  }

  # mix, thresholds, ties, clocks and dont_touch of each group
  set centres {}
  set cells 0
  set area 0.0
  set mix {}
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set functions {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set name [$inst getName]
      set master [$inst getMaster]
      set function [cell_function $master]
      dict incr functions $function
      dict incr mix [$master getName]
      incr cells
      set area [expr {$area + [master_area $master]}]
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        check_fail "placement: $name is not placed"
      }
      if {[master_vt $master] ne "L"} {
        check_fail "mix: $name is [$master getName], not LVT"
      }
      if {$function eq "SDFHx1"} {
        if {![tied_net [[pin_of $inst D] getNet]]} {
          check_fail "ties: D of $name is not held by a tie cell"
        }
        lassign [clock_source [pin_of $inst CLK]] source inversions gates
        if {$source ne "clk" || $gates > 0 || $inversions % 2} {
          check_fail "clock: $name is clocked from '$source' through $gates clock gates and $inversions inverters, clk ungated expected"
        }
        if {$dont_touch_known && [$inst isDoNotTouch]} {
          check_fail "dont_touch: $name is marked, which stops the clock tree at it"
        }
        continue
      }
      if {$dont_touch_known && ![$inst isDoNotTouch]} {
        check_fail "dont_touch: $name is not marked"
      }
      if {$function eq "TIE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied_net [$iterm getNet]]} {
          check_fail "ties: [[$iterm getMTerm] getName] of $name is not held by a tie cell"
        }
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            check_fail "outputs: $name drives [$net getName], so it is no longer spare"
          }
        }
      }
    }
    foreach {function count} $group_mix {
      set found [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]
      if {$found != $count} {
        check_fail "mix: $group holds $found $function, $count expected"
      }
    }
    dict for {function count} $functions {
      if {![dict exists $group_mix $function]} {
        check_fail "mix: $group holds $count $function, which is not in the mix"
      }
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  puts [format "spares: %d groups, %d cells, %.2f um2" [dict size $groups] $cells $area]
  puts "spare mix: [join [lmap {cell count} [lsort -stride 2 $mix] {string cat "$count $cell"}] {, }]"

  # nearest group of every logic cell
  set worst 0.0
  set worst_cell ""
  set worst_group ""
  set far {}
  set served {}
  set reach {}
  foreach inst $logic {
    lassign [inst_centre $inst] x y
    set nearest ""
    set best 0.0
    dict for {group centre} $centres {
      lassign $centre gx gy
      set distance [expr {hypot($x - $gx, $y - $gy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $group
        set best $distance
      }
    }
    dict incr served $nearest
    if {![dict exists $reach $nearest] || [dict get $reach $nearest] < $best} {
      dict set reach $nearest $best
    }
    if {$best > $reach_limit} {
      lappend far [list $best [$inst getName] $x $y $nearest]
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $inst
      set worst_group $nearest
    }
  }
  if {[llength $logic] == 0} {
    error "$design holds no logic cell"
  }
  set far [lsort -real -decreasing -index 0 $far]
  foreach entry [lrange $far 0 9] {
    lassign $entry distance name x y group
    check_fail [format "spread: %s at %.2f %.2f is %.2f um from the nearest group, %s" $name $x $y $distance $group]
  }
  if {[llength $far] > 10} {
    check_fail "spread: [expr {[llength $far] - 10}] more cells are over $reach_limit um from the nearest group"
  }

  # the map
  dict for {group centre} $centres {
    set count [expr {[dict exists $served $group] ? [dict get $served $group] : 0}]
    set farthest [expr {[dict exists $reach $group] ? [dict get $reach $group] : 0.0}]
    puts [format "group %s at %.2f %.2f um: %d cells, nearest group of %d logic cells, the farthest %.2f um away" \
      $group {*}$centre [llength [dict get $groups $group]] $count $farthest]
  }
  lassign [inst_centre $worst_cell] x y
  set where [format "%s at %.2f %.2f, %.2f um from %s" [$worst_cell getName] $x $y $worst $worst_group]
  puts "worst distance: $where"

  check_end [format "%d groups, %d cells, %.2f um2; %d logic cells, the farthest %s (limit %.0f um)" \
    [dict size $groups] $cells $area [llength $logic] $where $reach_limit]
}
