# Probe of one constraint arc of a timing view: which cell delay the view writer takes differently from the timer.
#
# In one session of one corner, with the derates removed (an assigned delay would otherwise be derated once more),
# the script finds the worst path of the arc (CHECK_PORT, CHECK_EDGE of the port, CHECK_KIND setup or hold) as the
# views check measures it, and writes the timing view
#   - as it is (view "none");
#   - then again after each cell arc on that path, from the port on, has been assigned the timer's own delay, so
#     that the view in which the gap closes names the arc that the writer takes differently.
# The manifest (CHECK_MEASURES) lists the timer's value, the port's and the clock's transition and each written view.
# scripts/check_views.py probe reads the views' tables at those transitions.  It diagnoses and passes nothing.
source [file join [file dirname [info script]] check_common.tcl]

set corner [check_arg CORNER SS]
check_main view_probe $corner {
  set odb [check_input ODB]
  set spef [check_input SPEF]
  set sdc [check_input SDC]
  set measures [check_arg MEASURES]
  set out [check_arg OUT]
  set port_name [check_arg PORT dr_ready]
  set edge [check_arg EDGE fall]
  set kind [check_arg KIND hold]
  if {$measures eq "" || $out eq ""} {
    error "CHECK_MEASURES and CHECK_OUT are needed"
  }
  if {$edge ni {rise fall} || $kind ni {setup hold}} {
    error "CHECK_EDGE must be rise or fall and CHECK_KIND setup or hold"
  }
  file mkdir $out

  read_kit_liberty $corner {R L SL}
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  unset_timing_derate

  set port [get_ports $port_name]
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst {}
  set worst_end {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 20000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay]} {
      continue
    }
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock_path [$end target_clk_path]
    set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
    if {$kind eq "setup"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_end $end
    }
  }
  if {$worst_end eq ""} {
    error "$port_name has no $kind path from a $edge edge"
  }
  set clock [get_name [$worst_end target_clk]]
  set clock_port [get_ports [lindex [get_property [get_clocks $clock] sources] 0]]

  # cell arcs on the worst path: consecutive points on one instance, input then output
  set arcs {}
  set previous {}
  foreach point [$worst_end points] {
    set pin [$point pin]
    if {$previous ne ""} {
      set from [$previous pin]
      set from_name [get_full_name $from]
      set to_name [get_full_name $pin]
      # a port's pin has no instance name before a slash
      if {[string match */* $from_name] && [string match */* $to_name]
          && [file dirname $from_name] eq [file dirname $to_name]} {
        set arc_delay [expr {[$point arrival] - [$previous arrival]}]
        set to_edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        lappend arcs [list $from $pin $to_edge $arc_delay \
          [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
      }
    }
    set previous $point
  }

  set manifest [open $measures.part w]
  puts $manifest "corner $corner"
  puts $manifest "arc $port_name $clock $kind $edge"
  puts $manifest "endpoint [get_full_name [$worst_end pin]]"
  puts $manifest "timer [format %.3f [expr {$worst * 1e12}]]"
  puts $manifest "slews [get_property $port slew_max_$edge] [get_property $clock_port slew_max_rise]"

  set library shawville_cpe_probe
  write_timing_model -library_name $library $out/none.lib
  puts $manifest "view none $out/none.lib"
  set number 0
  foreach arc $arcs {
    lassign $arc from to to_edge arc_delay cell
    incr number
    set_assigned_delay -cell -from $from -to $to -$to_edge -$delay [expr {$arc_delay * 1e12}]
    write_timing_model -library_name $library $out/upto$number.lib
    puts $manifest "view [get_full_name $from]>[get_full_name $to]:$to_edge:$cell:[format %.3f [expr {$arc_delay * 1e12}]] $out/upto$number.lib"
  }
  puts $manifest "end"
  close $manifest
  file rename -force $measures.part $measures
  check_end "[llength $arcs] cell arcs on the worst path to [get_full_name [$worst_end pin]]"
}
