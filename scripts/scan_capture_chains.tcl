source [file join [file dirname [info script]] check_common.tcl]

set chain_count 16

# bit of the bench's input word for each port that a capture may take, -1 for any other port
proc input_bit {name} {
  if {[regexp {^thru_in_data\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  if {[regexp {^thru_in_ctrl\[(\d+)\]$} $name -> bit]} {
    return [expr {512 + $bit}]
  }
  set resets {rst_n 520 axi_rst_n 521}
  if {[dict exists $resets $name]} {
    return [dict get $resets $name]
  }
  return -1
}

# what a pin takes behind buffers and inverters, as {kind object inversions}
# with kind port, pin (a cell output) or none
proc source_through_buffers {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list none "" $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list port $object $inversions]
    }
    set master [[$object getInst] getMaster]
    if {[master_buffer $master] || [master_inverter $master]} {
      incr inversions [master_inverter $master]
      set net [[inst_input [$object getInst]] getNet]
    } else {
      return [list pin $object $inversions]
    }
  }
  return [list none "" $inversions]
}

# one chain's row of a header array, filled to the longest chain
proc padded {values longest} {
  return "'{[join [concat $values [lrepeat [expr {$longest - [llength $values]}] 0]] {, }]}"
}

check_main scan_capture chains {
  set netlist [check_input NETLIST build/flow/results/asap7/shawville_cpe/base/6_final.v]
  set output [check_arg CHAINS build/checks/scan_capture/scan_capture_chains.svh]
  read_kit_lefs
  set block [read_design $netlist]

  # chains in shift order, with the inversions of every link
  set position {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set links {}
    set clock ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    while {1} {
      set targets {}
      foreach sink [sinks_through_buffers $net $inversions] {
        lassign $sink kind object
        if {($kind eq "port" && $object eq "scan_out\[$chain\]") ||
            ($kind eq "pin" && [[$object getMTerm] getName] eq "SI")} {
          lappend targets $sink
        }
      }
      if {[llength $targets] != 1} {
        error "chain $chain: [llength $targets] scan successors after [llength $flops] flip-flops"
      }
      lassign [lindex $targets 0] kind object steps
      if {$kind eq "port"} {
        set out_inverted [expr {$steps % 2}]
        break
      }
      set inst [$object getInst]
      if {[dict exists $position [$inst getName]]} {
        error "chain $chain: loop at [$inst getName]"
      }
      dict set position [$inst getName] [list $chain [llength $flops]]
      lappend flops $inst
      lappend links [expr {$steps % 2}]
      lassign [clock_source [pin_of $inst CLK]] port
      if {$clock eq ""} {
        set clock $port
      } elseif {$port ne $clock} {
        check_fail "chain $chain mixes $clock and $port at [$inst getName]"
      }
      set inversions [expr {[pin_of $inst QN] ne "" ? 1 : 0}]
      set net [[inst_output $inst] getNet]
    }
    if {$clock ni {clk axi_clk}} {
      check_fail "chain $chain is clocked from '$clock'"
    }
    set chain_flops($chain) $flops
    set chain_links($chain) $links
    set chain_clock($chain) [expr {$clock eq "axi_clk"}]
    set chain_out($chain) $out_inverted
  }

  # The capture is foretold only for a flip-flop whose clock passes no gate and whose D is a port, a tie cell or
  # another chain flip-flop behind buffers and inverters. The bench leaves every other flip-flop unknown.
  set longest 0
  set counts {input 0 flop 0 constant 0 gated 0 logic 0}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set kinds {}
    set indices {}
    set inverted {}
    foreach inst $chain_flops($chain) {
      lassign [clock_source [pin_of $inst CLK]] port clock_inversions gates
      lassign [source_through_buffers [pin_of $inst D]] kind object steps
      set code {0 0 0}
      if {$gates > 0 || $clock_inversions % 2} {
        dict incr counts gated
      } elseif {$kind eq "port" && [input_bit $object] >= 0} {
        set code [list 1 [input_bit $object] [expr {$steps % 2}]]
        dict incr counts input
      } elseif {$kind eq "pin" && [regexp {^TIE(HI|LO)} [[[$object getInst] getMaster] getName] -> level]} {
        set code [list 3 [expr {$level eq "HI"}] 0]
        dict incr counts constant
      } elseif {$kind eq "pin" && [dict exists $position [[$object getInst] getName]]} {
        lassign [dict get $position [[$object getInst] getName]] source_chain source_position
        set from_qn [expr {[[$object getMTerm] getName] eq "QN"}]
        set code [list 2 [list $source_chain $source_position] [expr {($steps + $from_qn) % 2}]]
        dict incr counts flop
      } else {
        dict incr counts logic
      }
      lassign $code kind index invert
      lappend kinds $kind
      lappend indices $index
      lappend inverted $invert
    }
    set chain_kinds($chain) $kinds
    set chain_indices($chain) $indices
    set chain_inverted($chain) $inverted
    set longest [expr {max($longest, [llength $chain_flops($chain)])}]
  }

  # a flip-flop source is numbered chain * LONGEST + position
  set lengths {}
  set clocks {}
  set outs {}
  set link_rows {}
  set kind_rows {}
  set index_rows {}
  set inverted_rows {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength $chain_flops($chain)]
    lappend clocks $chain_clock($chain)
    lappend outs $chain_out($chain)
    set flat {}
    foreach kind $chain_kinds($chain) index $chain_indices($chain) {
      if {$kind == 2} {
        lassign $index source_chain source_position
        set index [expr {$source_chain * $longest + $source_position}]
      }
      lappend flat $index
    }
    lappend link_rows [padded $chain_links($chain) $longest]
    lappend kind_rows [padded $chain_kinds($chain) $longest]
    lappend index_rows [padded $flat $longest]
    lappend inverted_rows [padded $chain_inverted($chain) $longest]
    puts "chain $chain: [llength $chain_flops($chain)] flip-flops on [lindex {clk axi_clk} $chain_clock($chain)]"
  }

  file mkdir [file dirname $output]
  set channel [open $output w]
  puts $channel "// written by scripts/scan_capture_chains.tcl from $netlist"
  puts $channel "localparam int CHAIN_COUNT = $chain_count;"
  puts $channel "localparam int LONGEST = $longest;"
  puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
  puts $channel "localparam bit CHAIN_ON_AXI \[CHAIN_COUNT\] = '{[join $clocks {, }]};"
  puts $channel "localparam bit OUT_INVERTED \[CHAIN_COUNT\] = '{[join $outs {, }]};"
  puts $channel "localparam bit LINK_INVERTED \[CHAIN_COUNT\]\[LONGEST\] = '{\n  [join $link_rows ",\n  "]};"
  puts $channel "localparam int CAPTURE_KIND \[CHAIN_COUNT\]\[LONGEST\] = '{\n  [join $kind_rows ",\n  "]};"
  puts $channel "localparam int CAPTURE_INDEX \[CHAIN_COUNT\]\[LONGEST\] = '{\n  [join $index_rows ",\n  "]};"
  puts $channel "localparam bit CAPTURE_INVERTED \[CHAIN_COUNT\]\[LONGEST\] = '{\n  [join $inverted_rows ",\n  "]};"
  close $channel

  set foretold [expr {[dict get $counts input] + [dict get $counts flop] + [dict get $counts constant]}]
  if {$foretold == 0} {
    check_fail "no flip-flop has a capture that the netlist foretells"
  }
  check_end "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
    flip-flops, capture foretold for $foretold ([dict get $counts input] from ports, [dict get $counts flop] from\
    flip-flops, [dict get $counts constant] from tie cells), not for [dict get $counts gated] behind gates and\
    [dict get $counts logic] behind logic"
}
