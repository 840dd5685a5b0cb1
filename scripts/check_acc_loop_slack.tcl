source [file join [file dirname [info script]] check_common.tcl]

# clock edges of the worst path of a report: {launch capture}, or {} without a path
proc report_edges {text} {
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock\s+\S+\s+\((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    }
  }
  return [lrange $edges 0 1]
}

set corner [check_arg CORNER SS]
check_main acc_loop_slack $corner {
  set design [check_input DESIGN build/flow/results/asap7/shawville_cpe/base/6_final.def]
  set sdc_files [check_arg SDC constraints/func.sdc]
  set block [load_timing $corner $sdc_files $design]
  set pattern [check_arg ACC_PATTERN *estimator*acc*]

  set accumulators {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]] && [cell_is_flop $cell]} {
      lappend accumulators $cell
    }
  }
  if {[llength $accumulators] == 0} {
    error "no flip-flop matches $pattern"
  }
  puts "[llength $accumulators] accumulator flip-flops match $pattern"

  # no exception may name the loop
  foreach sdc $sdc_files {
    set number 0
    foreach line [split [read [open $sdc]] "\n"] {
      incr number
      if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\M} $line -> command]
          && [regexp {acc|estimator} $line]} {
        check_fail "$sdc:$number: $command names the accumulators"
      }
    }
  }

  set figures {}
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -from $accumulators -to $accumulators -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      check_fail "$kind: no constrained path from the accumulators to themselves"
      lappend figures "$kind none"
      continue
    }
    set end [lindex $ends 0]
    if {[$end is_path_delay] || ![$end is_check]} {
      check_fail "$kind: the worst loop path is timed by a path delay, not by the clock"
    }
    set slack_ps [expr {[$end slack] * 1e12}]
    set period [expr {[[$end target_clk] period] * 1e12}]

    # the report's clock edges show a multicycle path, which the path end does not
    sta::redirect_string_begin
    report_checks -from $accumulators -to $accumulators -path_delay $delay -format full -digits 2
    set text [sta::redirect_string_end]
    puts $text
    set edges [report_edges $text]
    if {[llength $edges] != 2} {
      check_fail "$kind: the loop report has no launch and capture edge"
    } else {
      lassign $edges launch capture
      set expected [expr {$kind eq "setup" ? $period : 0.0}]
      if {abs($capture - $launch - $expected) > 0.01} {
        check_fail [format "%s: capture edge %.2f after launch %.2f, one cycle (%.2f) expected, so a path exception applies" \
          $kind $capture $launch $expected]
      }
    }
    if {$slack_ps < 0} {
      check_fail [format "%s: loop slack %.1f ps" $kind $slack_ps]
    }
    lappend figures [format "%s %+.1f ps" $kind $slack_ps]
  }

  check_end [join $figures ", "]
}
