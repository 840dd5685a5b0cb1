source [file join [file dirname [info script]] check_common.tcl]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# clock latency from the clock port to the capture pin, source latency left out
proc capture_latency {end} {
  set clock_path [$end target_clk_path]
  return [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
}

# total capacitance of the net on a port, as {min max}
proc port_net_capacitance {port} {
  with_output_to_variable text {report_net -digits 5 [get_full_name $port]}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance for [get_full_name $port]"
  }
  if {$high eq ""} {
    set high $low
  }
  return [list $low $high]
}

set corner [check_arg CORNER SS]
check_main views $corner {
  set odb [check_input ODB]
  set spef [check_input SPEF]
  set sdc [check_input SDC]
  set measures [check_arg MEASURES]
  if {$measures eq ""} {
    error "no output file given for CHECK_MEASURES"
  }

  read_kit_liberty $corner {R L SL}
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  set out [open $measures.part w]
  puts $out "corner $corner"

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[llength $clock_ports] == 0} {
    error "the constraints define no clock on a port"
  }
  foreach name $clock_ports {
    set port [get_ports $name]
    lassign [port_net_capacitance $port] low high
    puts $out "clock $name slew [get_property $port slew_max_rise] [get_property $port slew_max_fall] capacitance $low $high"
  }

  # Every endpoint of a port is searched, because the reconvergence credit differs from path to path and the
  # worst slack need not be the worst arc.
  set path_limit 20000

  # input constraints from the port's own arrival
  # Uncertainty, source latency and the credit of the input delay's reference pin belong to the top, so they are
  # left out.
  set inputs 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    puts $out "input $name slew [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
    set timed 0
    foreach {kind delay} {setup max hold min} {
      foreach edge {rise fall} {
        set worst {}
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $path_limit} {
          error "$name reaches $path_limit endpoints or more, the limit of the search"
        }
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          if {[$end is_output_delay]} {
            puts $out "through $name [get_full_name [$end pin]]"
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$kind eq "setup"} {
            set value [expr {$data - [capture_latency $end] + [$end margin]}]
          } else {
            set value [expr {[capture_latency $end] - $data + [$end margin]}]
          }
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          puts $out "constraint $name $clock $kind $edge [ps $value]"
          set timed 1
        }
      }
    }
    incr inputs $timed
  }

  # The view's delay arcs carry no derate, because a top derates them as the delays of any cell, while its
  # constraint arcs keep the block's derates. Output delays are therefore taken with the derates removed.
  unset_timing_derate

  # clock-to-output delays from the edge at the clock port
  set outputs 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    lassign [port_net_capacitance $port] low high
    puts $out "output $name load $high"
    set timed 0
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set source [get_ports [lindex [get_property $clock sources] 0]]
      foreach {kind delay} {late max early min} {
        set launch [get_property $source arrival_${delay}_rise]
        foreach edge {rise fall} {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count $path_limit \
            -endpoint_path_count $path_limit -unique_paths_to_endpoint]
          if {[llength $ends] >= $path_limit} {
            error "$name is reached by $path_limit paths or more, the limit of the search"
          }
          set worst {}
          foreach end $ends {
            if {[$end is_unconstrained]} {
              continue
            }
            set value [expr {[$end data_arrival_time] * 1e12 - $launch}]
            if {$value < 0 || $value >= [get_property $clock period]} {
              error "$name: the $kind path from $clock_name is not launched by the edge at zero"
            }
            if {$worst eq "" || ($kind eq "late" ? $value > $worst : $value < $worst)} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts $out "delay $name $clock_name $kind $edge [format %.3f $worst]"
            set timed 1
          }
        }
      }
    }
    incr outputs $timed
  }
  puts $out "end"
  close $out
  file rename -force $measures.part $measures

  if {$inputs == 0 || $outputs == 0} {
    check_fail "$inputs inputs and $outputs outputs have a timed arc"
  }
  check_end "$inputs inputs and $outputs outputs timed"
}
