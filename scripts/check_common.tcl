set check_name ""
set check_part ""
set check_failures 0

proc check_begin {name {part ""}} {
  set ::check_name $name
  set ::check_part $part
  set ::check_failures 0
}

proc check_arg {name {default ""}} {
  if {[info exists ::env(CHECK_$name)] && $::env(CHECK_$name) ne ""} {
    return $::env(CHECK_$name)
  }
  return $default
}

proc check_input {name {default ""}} {
  set path [check_arg $name $default]
  if {$path eq ""} {
    error "no input given for CHECK_$name"
  }
  if {![file readable $path]} {
    error "CHECK_$name: $path cannot be read"
  }
  return $path
}

proc check_fail {message} {
  incr ::check_failures
  puts "fail: $message"
}

proc check_note {message} {
  puts "note: $message"
}

proc check_end {figure} {
  set verdict [expr {$::check_failures == 0 ? "PASS" : "FAIL"}]
  if {$::check_part eq ""} {
    puts "CHECK $::check_name $verdict $figure"
  } else {
    puts "PART $::check_name $::check_part $verdict $figure"
  }
  exit [expr {$::check_failures == 0 ? 0 : 1}]
}

# an error anywhere in the body is a failure to run, never a pass
proc check_main {name part body} {
  check_begin $name $part
  if {[catch {uplevel 1 $body} message options]} {
    puts "error: $message"
    puts [dict get $options -errorinfo]
    if {$part eq ""} {
      puts "CHECK $name FAIL check could not run"
    } else {
      puts "PART $name $part FAIL check could not run"
    }
    exit 2
  }
}

# kit views

proc kit_platform {} {
  return [check_arg PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
}

proc read_kit_lefs {} {
  set platform [kit_platform]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [check_arg MACRO_LEFS $platform/lef/fakeram7_256x256.lef] {
    read_lef $lef
  }
}

# liberty of one corner (SS or FF) for the given threshold voltages
proc read_kit_liberty {corner vts} {
  set folder [kit_platform]/lib/NLDM
  set vt_names {R RVT L LVT SL SLVT}
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach pattern {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set file $folder/asap7sc7p5t_[string map [list % ${name}_${corner}_nldm] $pattern]
      if {![file readable $file]} {
        error "liberty file $file is missing"
      }
      read_liberty $file
    }
  }
  foreach lib [check_arg MACRO_LIBS $folder/fakeram7_256x256.lib] {
    read_liberty $lib
  }
}

# a layout (.def) or a netlist (.v)
proc read_design {path} {
  if {[regexp {\.def(\.gz)?$} $path]} {
    read_def $path
  } else {
    read_verilog $path
    link_design [check_arg TOP shawville_cpe]
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "no design was read from $path"
  }
  return $block
}

# cell kinds by master

proc master_physical {master} {
  return [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
}

proc master_macro {master} {
  return [$master isBlock]
}

proc master_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc master_latch {master} {
  return [regexp {^(DHL|DLL)} [$master getName]]
}

proc master_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc master_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

proc master_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc master_vt {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    return $vt
  }
  return ""
}

# connectivity

proc pin_of {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    return ""
  }
  return [$inst getITerm $mterm]
}

proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

proc inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# what drives a net: {port NAME} or {pin ITERM} or {}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# sinks of a net behind buffers and inverters, as {kind object inversions cells},
# where kind is pin or port and cells lists the buffers and inverters passed
proc sinks_through_buffers {net {inversions 0} {cells {}} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $net eq "" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversions $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[master_buffer $master] || [master_inverter $master]} {
      set output [inst_output $inst]
      if {$output eq ""} {
        continue
      }
      set step [master_inverter $master]
      set found [concat $found [sinks_through_buffers [$output getNet] \
        [expr {$inversions + $step}] [concat $cells [list [$inst getName]]] [expr {$depth + 1}]]]
    } else {
      lappend found [list pin $iterm $inversions $cells]
    }
  }
  return $found
}

# clock source of a pin behind buffers, inverters and clock gates, as
# {port inversions gates cells}. The port is empty where another cell drives the tree.
proc clock_source {iterm} {
  set inversions 0
  set gates 0
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list "" $inversions $gates $cells]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions $gates $cells]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list $object $inversions $gates $cells]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    lappend cells [$inst getName]
    if {[master_buffer $master]} {
      set net [[inst_input $inst] getNet]
    } elseif {[master_inverter $master]} {
      incr inversions
      set net [[inst_input $inst] getNet]
    } elseif {[master_clock_gate $master]} {
      incr gates
      set net [[pin_of $inst CLK] getNet]
    } else {
      return [list "" $inversions $gates $cells]
    }
  }
  return [list "" $inversions $gates $cells]
}

# scan chain behind scan_in[index], as {flops inversions end message} with the
# flip-flops in shift order, the scan output reached, and where the chain broke
proc trace_scan_chain {block index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || $start eq ""} {
    return [list {} 0 "" "no port scan_in\[$index\]"]
  }
  set net [$start getNet]
  set flops {}
  set seen {}
  set inversions 0
  while {1} {
    set targets {}
    foreach sink [sinks_through_buffers $net] {
      lassign $sink kind object steps cells
      if {$kind eq "port"} {
        if {[string match "scan_out*" $object]} {
          lappend targets $sink
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend targets $sink
      }
    }
    if {[llength $targets] != 1} {
      set where [expr {[llength $flops] ? "after [lindex $flops end]" : "at scan_in\[$index\]"}]
      return [list $flops $inversions "" "[llength $targets] scan successors $where"]
    }
    lassign [lindex $targets 0] kind object steps cells
    incr inversions $steps
    if {$kind eq "port"} {
      return [list $flops $inversions $object ""]
    }
    set inst [$object getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $inversions "" "loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    lappend flops [$inst getName]
    set output [pin_of $inst QN]
    if {$output ne ""} {
      incr inversions
    } else {
      set output [pin_of $inst Q]
    }
    if {$output eq ""} {
      return [list $flops $inversions "" "[$inst getName] has no output"]
    }
    set net [$output getNet]
  }
}

# timing session of one corner: design, constraints, then parasitics
proc load_timing {corner sdc_files design} {
  read_kit_lefs
  read_kit_liberty $corner {R L SL}
  set block [read_design $design]
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    if {![file readable $sdc]} {
      error "constraints $sdc cannot be read"
    }
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set spef [check_arg SPEF]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "CHECK_SPEF: $spef cannot be read"
    }
    read_spef $spef
  } elseif {[regexp {\.def(\.gz)?$} $design]} {
    source [kit_platform]/setRC.tcl
    estimate_parasitics -placement
    check_note "parasitics estimated from placement, no SPEF given"
  } else {
    error "a netlist without SPEF has no parasitics"
  }
  return $block
}

proc cell_is_flop {cell} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]
}

proc cell_pin {cell name} {
  return [get_pins -quiet "[get_full_name $cell]/$name"]
}
