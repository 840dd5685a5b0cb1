source [file join [file dirname [info script]] check_common.tcl]

set chain_count 16

check_main scan_flush chains {
  set netlist [check_input NETLIST build/flow/results/asap7/shawville_cpe/base/6_final.v]
  set output [check_arg CHAINS build/checks/scan_flush/scan_chains.svh]
  read_kit_lefs
  set block [read_design $netlist]

  set lengths {}
  set inverted {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_scan_chain $block $index] flops inversions end message
    if {$message ne ""} {
      check_fail "chain $index is broken: $message"
    } elseif {$end ne "scan_out\[$index\]"} {
      check_fail "chain $index ends at $end"
    } elseif {[llength $flops] == 0} {
      check_fail "chain $index holds no flip-flop"
    }
    lappend lengths [llength $flops]
    lappend inverted [expr {$inversions % 2}]
    puts "chain $index: [llength $flops] flip-flops, [expr {$inversions % 2 ? {inverted} : {not inverted}}]"
  }

  file mkdir [file dirname $output]
  set channel [open $output w]
  puts $channel "// written by scripts/scan_chains.tcl from $netlist"
  puts $channel "localparam int CHAIN_COUNT = $chain_count;"
  puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
  puts $channel "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $inverted {, }]};"
  close $channel

  check_end "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}
