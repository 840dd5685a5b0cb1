source [file join [file dirname [info script]] check_common.tcl]

set skew_limit 30.0

set corner [check_arg CORNER SS]
check_main port_skew $corner {
  set design [check_input DESIGN build/flow/results/asap7/shawville_cpe/base/6_final.def]
  set block [load_timing $corner [check_arg SDC constraints/func.sdc] $design]
  set clock_ports {clk axi_clk}

  # registers that capture from an input or launch to an output
  # scan_en reaches every flip-flop, so it is left out
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clock_ports scan_en]} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[cell_is_flop $cell]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[cell_is_flop $cell]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
  puts "[dict size $port_registers] port registers"

  # clock arrival at every flip-flop, by the clock port that feeds it
  set arrivals {}
  set buffered {}
  foreach cell [get_cells *] {
    if {![cell_is_flop $cell]} {
      continue
    }
    set clock_pin [cell_pin $cell CLK]
    if {$clock_pin eq ""} {
      error "[get_full_name $cell] has no CLK pin"
    }
    lassign [clock_source [sta::sta_to_db_pin $clock_pin]] source inversions gates cells
    if {$source ni $clock_ports} {
      check_fail "[get_full_name $cell] is clocked from '$source', not from a clock port"
      continue
    }
    if {[llength $cells] > 0} {
      dict set buffered $source 1
    }
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      check_fail "[get_full_name $cell] has no clock arrival"
      continue
    }
    dict lappend arrivals $source [list [get_full_name $cell] $late $early]
  }

  set figures {}
  foreach clock $clock_ports {
    if {![dict exists $arrivals $clock]} {
      check_fail "$clock reaches no flip-flop"
      continue
    }
    if {![dict exists $buffered $clock]} {
      check_fail "$clock has no clock tree"
    }
    set entries [dict get $arrivals $clock]
    set late_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set early_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach entry $entries {
      lassign $entry name late early
      if {![dict exists $port_registers $name]} {
        continue
      }
      incr count
      set deviation [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
      if {$deviation > $worst} {
        set worst $deviation
        set worst_name $name
      }
      if {$deviation > $skew_limit} {
        check_fail [format "%s %s: clock arrives %.1f ps late and %.1f ps early, %.1f ps from the mean of %.1f and %.1f" \
          $clock $name $late $early $deviation $late_mean $early_mean]
      }
    }
    puts [format "%s: %d flip-flops, mean arrival %.1f ps late and %.1f ps early; %d port registers, worst %.1f ps (%s)" \
      $clock [llength $entries] $late_mean $early_mean $count $worst $worst_name]
    lappend figures [format "%s %.1f ps over %d" $clock $worst $count]
  }

  check_end [join $figures ", "]
}
