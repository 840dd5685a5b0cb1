source [file join [file dirname [info script]] check_common.tcl]

set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_range {1.0 1.25}
set chain_count 16
set chain_balance 0.05
set sram_master [check_arg SRAM_MASTER fakeram7_256x256]

# make assignments of a settings file and of the files it includes, in make's order, last one wins
proc read_make_settings {path {settings {}}} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    if {[regexp {^\s*(-?include|sinclude)\s+(.*?)\s*$} $line -> directive names]} {
      foreach name [make_include_paths $path $names] {
        if {[file readable $name]} {
          set settings [read_make_settings $name $settings]
        } elseif {$directive eq "include"} {
          error "$path includes $name, which cannot be read"
        } else {
          check_note "$path: $name, included if present, is not there"
        }
      }
      continue
    }
    if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      if {$operator eq "+=" && [dict exists $settings $name]} {
        set value "[dict get $settings $name] $value"
      } elseif {$operator eq "?=" && [dict exists $settings $name]} {
        continue
      }
      dict set settings $name $value
    }
  }
  return $settings
}

# An include may name PROJECT_DIR, which the flow's make is given as the folder that the check runs from. Any
# other variable would need make itself.
proc make_include_paths {path names} {
  set project [check_arg PROJECT_DIR [pwd]]
  set names [string map [list "\$(PROJECT_DIR)" $project "\${PROJECT_DIR}" $project] $names]
  if {[string first "\$" $names] >= 0} {
    error "$path: include $names cannot be read without make"
  }
  return $names
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    return ""
  }
  set value [dict get $settings $name]
  if {[string first "\$" $value] >= 0} {
    error "$name = $value cannot be read without make"
  }
  return $value
}

# standard-cell and macro area of a DEF and its core, from the text
proc def_utilization {path} {
  set db [ord::get_db]
  set units 1000.0
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set rows {}
  set in_components 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?} $line -> site_name x y count_x count_y step_x step_y]} {
      set site ""
      foreach lib [$db getLibs] {
        set found [$lib findSite $site_name]
        if {$found ne "NULL" && $found ne ""} {
          set site $found
        }
      }
      if {$site eq ""} {
        error "$path: unknown site $site_name"
      }
      if {$count_x eq ""} { set count_x 1 }
      if {$count_y eq ""} { set count_y 1 }
      set tech_units [[$db getTech] getDbUnitsPerMicron]
      set site_width [expr {[$site getWidth] * $units / $tech_units}]
      set site_height [expr {[$site getHeight] * $units / $tech_units}]
      if {$step_x eq ""} { set step_x 0 }
      if {$step_y eq ""} { set step_y 0 }
      set width [expr {($count_x - 1) * $step_x + $site_width}]
      set height [expr {($count_y - 1) * $step_y + $site_height}]
      lappend rows [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        error "$path: unknown master $master_name"
      }
      set area [expr {[$master getWidth] * [$master getHeight] / double([[$db getTech] getDbUnitsPerMicron]) ** 2}]
      if {[master_macro $master]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![master_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
        if {[spare_name $inst_name]} {
          set spare_area [expr {$spare_area + $area}]
        }
      }
    }
  }
  close $channel
  if {$rows eq ""} {
    error "$path has no rows"
  }
  lassign [lindex $rows 0] x0 y0 x1 y1
  foreach row $rows {
    lassign $row a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $units / $units}]
  return [list $cell_area $macro_area $core_area $spare_area]
}

# spare groups are named spare_gNN_<kind>_<k>, and their tie cell spare_gNN_tie
proc spare_name {name} {
  return [regexp {^spare_g\d+_} $name]
}

proc box_microns {box} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

check_main floorplan [check_arg PART] {
  set placed_def [check_input DEF build/flow/results/asap7/shawville_cpe/base/3_place.def]
  set floorplan_def [check_input FLOORPLAN_DEF build/flow/results/asap7/shawville_cpe/base/2_floorplan.def]
  set config [check_input CONFIG flow/config.mk]

  read_kit_lefs
  set block [read_design $placed_def]
  set settings [read_make_settings $config]

  # outline
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set die_aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
  set core_aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
  puts [format "die %.3f x %.3f um, aspect %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect]
  puts [format "core %.3f x %.3f um, aspect %.4f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_aspect]
  lassign $aspect_range aspect_low aspect_high
  foreach {name aspect} [list die $die_aspect core $core_aspect] {
    if {$aspect < $aspect_low || $aspect > $aspect_high} {
      check_fail [format "outline: %s aspect (height over width) %.4f is outside %s to %s" $name $aspect $aspect_low $aspect_high]
    }
  }
  if {$core_x0 < $die_x0 || $core_y0 < $die_y0 || $core_x1 > $die_x1 || $core_y1 > $die_y1} {
    check_fail "outline: the core is not inside the die"
  }

  # outline against the flow settings
  foreach name {DIE_AREA CORE_AREA} box [list [list $die_x0 $die_y0 $die_x1 $die_y1] [list $core_x0 $core_y0 $core_x1 $core_y1]] {
    set value [setting $settings $name]
    if {[llength $value] != 4 || [lsearch -not [lmap number $value {string is double -strict $number}] 1] >= 0} {
      check_fail "outline: the flow settings give no $name of four numbers ('$value')"
      continue
    }
    puts "$name in the flow settings: $value"
    foreach expected $value actual $box {
      if {abs($expected - $actual) > 0.0005} {
        check_fail [format "outline: %s of the design is %s, the flow settings give %s" $name \
          [join [lmap number $box {format %.3f $number}]] $value]
        break
      }
    }
  }

  # spare groups, which are added after global placement
  set spare_area 0.0
  set spare_cells 0
  set spare_groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group] && ![master_physical [$inst getMaster]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double([[[ord::get_db] getTech] getDbUnitsPerMicron]) ** 2}]
      incr spare_cells
      dict incr spare_groups $group
    }
  }

  # utilization at floorplan, with the spares of the placed design in place of any that the floorplan holds
  lassign [def_utilization $floorplan_def] cell_area macro_area core_area floorplan_spare_area
  if {$spare_cells == 0 && $floorplan_spare_area == 0} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
      $cell_area $macro_area $core_area $utilization]
  } else {
    set cell_area [expr {$cell_area - $floorplan_spare_area}]
    set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
    puts [format "floorplan: standard cells %.1f um2, spares %.1f um2 (%d cells in %d groups of the %s design), macros %.1f um2, core %.1f um2, utilization %.2f%%" \
      $cell_area $spare_area $spare_cells [dict size $spare_groups] [check_arg PART placed] $macro_area $core_area $utilization]
  }
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    check_fail [format "utilization: %.2f%% at floorplan is outside %.1f%% +/- %.1f" $utilization $utilization_target $utilization_tolerance]
  }

  # instances, and the placed utilization for the record
  set placed_cells 0.0
  set placed_macros 0.0
  set srams {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([[[ord::get_db] getTech] getDbUnitsPerMicron]) ** 2}]
    if {[master_macro $master]} {
      set placed_macros [expr {$placed_macros + $area}]
      if {[$master getName] eq $sram_master} {
        lappend srams $inst
      }
    } else {
      if {![master_physical $master]} {
        set placed_cells [expr {$placed_cells + $area}]
      }
      lappend cells $inst
    }
  }
  set core_placed [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  check_note [format "%s utilization %.2f%% (standard cells without taps, fill and decaps, plus macros, over the core)" \
    [check_arg PART placed] [expr {100.0 * ($placed_cells + $placed_macros) / $core_placed}]]

  # SRAM rows, columns and orientation
  set field_west ""
  if {[llength $srams] != 8} {
    check_fail "sram: [llength $srams] instances of $sram_master, 8 expected"
  } else {
    set by_height {}
    foreach inst $srams {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      lappend by_height [list $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $y0 $y1]
      if {$field_west eq "" || $x0 < $field_west} {
        set field_west $x0
      }
    }
    set by_height [lsort -real -index 2 $by_height]
    set bottom [lsort -real -index 1 [lrange $by_height 0 3]]
    set top [lsort -real -index 1 [lrange $by_height 4 7]]
    set channel_low [tcl::mathfunc::max {*}[lmap entry $bottom {lindex $entry 4}]]
    set channel_high [tcl::mathfunc::min {*}[lmap entry $top {lindex $entry 3}]]
    if {$channel_low >= $channel_high} {
      check_fail "sram: the two rows overlap in height, so there is no mid-channel"
    }
    set channel_y [expr {($channel_low + $channel_high) / 2}]
    foreach row {bottom top} orientations {{MY R0 MY R0} {R180 MX R180 MX}} {
      foreach entry [set $row] column {A B C D} expected $orientations {
        lassign $entry inst center_x center_y
        set orient [$inst getOrient]
        set name [$inst getName]
        puts "sram $row $column: $name $orient"
        if {$orient ne $expected} {
          check_fail "sram: $name ($row row, column $column) is $orient, $expected expected"
        }
        set clock [pin_of $inst clk]
        if {$clock eq ""} {
          check_fail "sram: $name has no clk pin"
          continue
        }
        lassign [box_microns [$clock getBBox]] x0 y0 x1 y1
        set clock_y [expr {($y0 + $y1) / 2}]
        if {abs($clock_y - $channel_y) >= abs($center_y - $channel_y)} {
          check_fail [format "sram: clk of %s is at y %.2f, on the side away from the mid-channel at %.2f" $name $clock_y $channel_y]
        }
      }
    }
  }

  # Strips, where the flow settings place the field from the core's south-west corner and the east and north strips
  # take the rest. The macro placer snaps the field to its grid, so a row of difference is allowed.
  set strip_tolerance 0.27
  set strips_given [expr {[setting $settings TALL_WEST_STRIP] ne "" || [setting $settings TALL_SOUTH_STRIP] ne ""}]
  if {$strips_given && [llength $srams] == 8} {
    set field [box_microns [[lindex $srams 0] getBBox]]
    foreach inst $srams {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      lassign $field fx0 fy0 fx1 fy1
      set field [list [expr {min($fx0, $x0)}] [expr {min($fy0, $y0)}] [expr {max($fx1, $x1)}] [expr {max($fy1, $y1)}]]
    }
    lassign $field fx0 fy0 fx1 fy1
    set strips [list west [expr {$fx0 - $core_x0}] east [expr {$core_x1 - $fx1}] \
      south [expr {$fy0 - $core_y0}] north [expr {$core_y1 - $fy1}]]
    puts [format "sram field %.3f x %.3f um; strips west %.3f, east %.3f, south %.3f, north %.3f um" \
      [expr {$fx1 - $fx0}] [expr {$fy1 - $fy0}] {*}[dict values $strips]]
    foreach {side name} {west TALL_WEST_STRIP south TALL_SOUTH_STRIP} {
      set expected [setting $settings $name]
      if {$expected eq ""} {
        continue
      }
      if {![string is double -strict $expected]} {
        check_fail "strips: $name = '$expected' is not a number"
      } elseif {abs([dict get $strips $side] - $expected) > $strip_tolerance} {
        check_fail [format "strips: the %s strip is %.3f um, the flow settings give %s = %s" \
          $side [dict get $strips $side] $name $expected]
      }
    }
    foreach side {east north} {
      if {[dict get $strips $side] <= 0} {
        check_fail [format "strips: the field reaches past the core on the %s side (%.3f um)" $side [dict get $strips $side]]
      }
    }
  }

  # keep-outs around macros
  set halo_x [setting $settings MACRO_ROWS_HALO_X]
  set halo_y [setting $settings MACRO_ROWS_HALO_Y]
  if {$halo_x eq "" || $halo_y eq ""} {
    lassign [setting $settings MACRO_PLACE_HALO] halo_x halo_y
  }
  if {$halo_x eq "" || $halo_y eq "" || $halo_x <= 0 || $halo_y <= 0} {
    check_fail "keep-out: the flow settings give no macro keep-out (MACRO_ROWS_HALO_X and _Y, or MACRO_PLACE_HALO)"
    set halo_x 0
    set halo_y 0
  }
  puts "keep-out around macros: $halo_x um by $halo_y um"
  foreach macro $srams {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    set mx0 [expr {$mx0 - $halo_x}]
    set my0 [expr {$my0 - $halo_y}]
    set mx1 [expr {$mx1 + $halo_x}]
    set my1 [expr {$my1 + $halo_y}]
    foreach inst $cells {
      if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        continue
      }
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
        check_fail "keep-out: [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
      check_fail "placement: [$inst getName] is not placed"
    }
  }

  # pin sides
  set sides {
    eq_* west s_axi_* west scan_* west clk west axi_clk west rst_n west axi_rst_n west
    dr_* east thru_in_* south thru_out_* north
  }
  set tolerance 1.0
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      check_fail "pins: $name has no side in the pin plan"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}
        || [llength [[lindex $bpins 0] getBoxes]] == 0} {
      check_fail "pins: $name is not placed"
      continue
    }
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
      south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set side ""
    set nearest ""
    foreach {edge distance} $distances {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set side $edge
      }
    }
    if {$nearest > $tolerance} {
      check_fail [format "pins: %s lies %.2f um inside the die edge" $name $nearest]
    } elseif {$side ne $expected} {
      check_fail "pins: $name is on the $side edge, $expected expected"
    }
    dict set pin_x $name $x
  }
  set bus_bits 0
  dict for {name x} $pin_x {
    if {[regexp {^thru_out_(.*)$} $name -> bit]} {
      incr bus_bits
      if {![dict exists $pin_x "thru_in_$bit"]} {
        check_fail "pins: $name has no thru_in_$bit"
      } elseif {abs([dict get $pin_x "thru_in_$bit"] - $x) > 0.0005} {
        check_fail [format "pins: %s at x %.3f is not above thru_in_%s at x %.3f" $name $x $bit [dict get $pin_x "thru_in_$bit"]]
      }
    }
  }
  if {$bus_bits != 520} {
    check_fail "pins: $bus_bits thru_out pins, 520 expected"
  }

  # routing layers
  set lowest [setting $settings MIN_ROUTING_LAYER]
  set highest [setting $settings MAX_ROUTING_LAYER]
  puts "signal layers in the flow settings: '$lowest' to '$highest'"
  if {$lowest ne "M2" || $highest ne "M7"} {
    check_fail "layers: the flow settings route signals on '$lowest' to '$highest', M2 to M7 expected"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
          check_fail "layers: pin [$bterm getName] is on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > 7} {
          check_fail "layers: net [$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }

  # scan chains
  set chained {}
  set lengths {}
  set scan_inputs [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
  if {$scan_inputs != $chain_count} {
    check_fail "scan: $scan_inputs scan_in ports, $chain_count expected"
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_scan_chain $block $index] flops inversions end message
    if {$message ne ""} {
      check_fail "scan: chain $index is broken: $message"
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      check_fail "scan: chain $index ends at $end"
    }
    if {[llength $flops] == 0} {
      check_fail "scan: chain $index holds no flip-flop"
      continue
    }
    lappend lengths $index [llength $flops]
    set wanted [expr {$index == 15 ? "axi_clk" : "clk"}]
    foreach name $flops {
      dict set chained $name $index
      set inst [$block findInst $name]
      lassign [clock_source [pin_of $inst CLK]] source
      if {$source ne $wanted} {
        check_fail "scan: $name on chain $index is clocked from '$source', $wanted expected"
      }
    }
    foreach end_name [list [lindex $flops 0] [lindex $flops end]] {
      lassign [box_microns [[$block findInst $end_name] getBBox]] x0 y0 x1 y1
      if {$field_west ne "" && ($x0 + $x1) / 2 >= $field_west} {
        check_fail [format "scan: chain %d ends on %s at x %.1f, east of the west strip (SRAM field from x %.1f)" \
          $index $end_name [expr {($x0 + $x1) / 2}] $field_west]
      }
    }
  }
  set core_lengths {}
  dict for {index length} $lengths {
    if {$index < 15} {
      lappend core_lengths $length
    }
  }
  set balance "n/a"
  if {[llength $core_lengths] == 15} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set balance [format "%d to %d" $shortest $longest]
    if {$longest > (1.0 + $chain_balance) * $shortest} {
      check_fail "scan: chains 0 to 14 hold $shortest to $longest flip-flops, more than [expr {int($chain_balance * 100)}]% apart"
    }
  }
  puts "scan chain lengths: $lengths"
  set spare_flops 0
  set spare_chained 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[master_latch $master]} {
      check_fail "scan: [$inst getName] is a latch"
    } elseif {[master_flop $master]} {
      if {[spare_name [$inst getName]]} {
        incr spare_flops
        if {[dict exists $chained [$inst getName]]} {
          incr spare_chained
        }
      }
      if {![string match SDF* [$master getName]]} {
        check_fail "scan: [$inst getName] ([$master getName]) is not a scan flip-flop"
      } elseif {![dict exists $chained [$inst getName]]} {
        check_fail "scan: [$inst getName] is on no chain"
      }
    }
  }
  if {$spare_flops > 0} {
    puts "scan: $spare_chained of $spare_flops spare flip-flops on chains"
  }

  check_end [format "utilization %.2f%%, aspect %.4f, %d SRAMs, %d chains of %s flip-flops" \
    $utilization $core_aspect [llength $srams] [dict size $lengths] $balance]
}
