source [file join [file dirname [info script]] check_common.tcl]

# one stage of the bus, from a net to the single flip-flop D pin or port behind it:
# {ok target inversions cells} or {error text}
proc follow_stage {net want} {
  set targets {}
  set others {}
  set chain_cells {}
  foreach sink [sinks_through_buffers $net] {
    lassign $sink kind object inversions cells
    if {$kind eq "port"} {
      if {[string match scan_out* $object]} {
        continue
      }
      if {$want eq "port"} {
        lappend targets [list $object $inversions $cells]
      } else {
        lappend others $object
      }
      continue
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[master_flop $master] && $pin eq "SI"} {
      continue
    }
    if {$want eq "flop" && [master_flop $master] && $pin eq "D"} {
      lappend targets [list $inst $inversions $cells]
    } else {
      lappend others "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $others] > 0} {
    return [list error "reaches [join $others {, }]"]
  }
  if {[llength $targets] != 1} {
    return [list error "reaches [llength $targets] ${want}s"]
  }
  return [concat ok [lindex $targets 0]]
}

proc inverter_cells {cells block} {
  set found {}
  foreach name $cells {
    set master [[$block findInst $name] getMaster]
    if {![master_buffer $master]} {
      lappend found "$name ([$master getName])"
    }
  }
  return $found
}

# reset and clock of one bus flip-flop
proc check_flop {inst label} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[regexp -nocase {^(RESET|SET|CLR|PRE|RN|SN)} [$mterm getName]]} {
      check_fail "$label: [$inst getName] ([$master getName]) has a [$mterm getName] pin"
    }
  }
  set clock [pin_of $inst CLK]
  if {$clock eq ""} {
    check_fail "$label: [$inst getName] has no CLK pin"
    return
  }
  lassign [clock_source $clock] source inversions gates cells
  if {$source ne "clk"} {
    check_fail "$label: [$inst getName] is not clocked from clk (reached [lindex $cells end])"
  } elseif {$gates > 0} {
    check_fail "$label: [$inst getName] is clocked through a clock gate"
  } elseif {$inversions % 2} {
    check_fail "$label: [$inst getName] is clocked on the falling edge of clk"
  }
}

check_main through_bus "" {
  set netlist [check_input NETLIST build/synth/main/shawville_cpe.v]
  read_kit_lefs
  set block [read_design $netlist]

  set bits {}
  for {set index 0} {$index < 512} {incr index} {
    lappend bits "data\[$index\]"
  }
  for {set index 0} {$index < 8} {incr index} {
    lappend bits "ctrl\[$index\]"
  }

  set clean 0
  foreach bit $bits {
    set failures_before $::check_failures
    set input [$block findBTerm "thru_in_$bit"]
    set output [$block findBTerm "thru_out_$bit"]
    if {$input eq "NULL" || $output eq "NULL"} {
      check_fail "thru_$bit: port missing"
      continue
    }

    set first [follow_stage [$input getNet] flop]
    if {[lindex $first 0] ne "ok"} {
      check_fail "thru_in_$bit: [lindex $first 1]"
      continue
    }
    lassign $first status first_flop inversions cells
    set passed [inverter_cells $cells $block]
    if {$passed ne ""} {
      check_fail "thru_in_$bit to first flip-flop: passes [join $passed {, }]"
    }

    set first_output [pin_of $first_flop QN]
    set total [expr {$inversions + 1}]
    if {$first_output eq ""} {
      set first_output [pin_of $first_flop Q]
      incr total -1
    }
    set second [follow_stage [$first_output getNet] flop]
    if {[lindex $second 0] ne "ok"} {
      check_fail "thru_$bit after [$first_flop getName]: [lindex $second 1]"
      continue
    }
    lassign $second status second_flop inversions cells
    incr total $inversions
    set passed [inverter_cells $cells $block]
    if {$passed ne ""} {
      check_fail "thru_$bit between [$first_flop getName] and [$second_flop getName]: passes [join $passed {, }]"
    }

    set second_output [pin_of $second_flop QN]
    incr total
    if {$second_output eq ""} {
      set second_output [pin_of $second_flop Q]
      incr total -1
    }
    set last [follow_stage [$second_output getNet] port]
    if {[lindex $last 0] ne "ok"} {
      check_fail "thru_$bit after [$second_flop getName]: [lindex $last 1]"
      continue
    }
    lassign $last status port inversions cells
    incr total $inversions
    set passed [inverter_cells $cells $block]
    if {$passed ne ""} {
      check_fail "[$second_flop getName] to thru_out_$bit: passes [join $passed {, }]"
    }
    if {$port ne "thru_out_$bit"} {
      check_fail "thru_in_$bit arrives at $port"
    }
    if {$total % 2} {
      check_fail "thru_$bit is inverted from pin to pin"
    }

    check_flop $first_flop "thru_$bit first stage"
    check_flop $second_flop "thru_$bit second stage"
    if {$::check_failures == $failures_before} {
      incr clean
    }
  }

  check_end "$clean of [llength $bits] bits pass through two flip-flops with buffers only"
}
