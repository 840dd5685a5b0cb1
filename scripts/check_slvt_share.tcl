source [file join [file dirname [info script]] check_common.tcl]

set slvt_limit 32.0

check_main slvt_share "" {
  set design [check_input DESIGN build/flow/results/asap7/shawville_cpe/base/6_final.def]
  read_kit_lefs
  set block [read_design $design]

  # every standard cell counts but taps, fill and decaps
  set counts {R 0 L 0 SL 0}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_macro $master] || [master_physical $master]} {
      continue
    }
    set vt [master_vt $master]
    if {$vt eq ""} {
      check_fail "[$inst getName] ([$master getName]) is no kit cell"
      continue
    }
    dict incr counts $vt
    incr cells
  }
  if {$cells == 0} {
    error "$design holds no standard cell"
  }

  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  if {$share > $slvt_limit} {
    check_fail [format "SLVT share %.2f%% is above %.0f%%" $share $slvt_limit]
  }
  check_end [format "%.2f%% SLVT of %d cells" $share $cells]
}
