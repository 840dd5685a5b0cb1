source [file join [file dirname [info script]] check_common.tcl]

set tree_target 60.0

# the clock-path slew limit that the constraints set, or "" where they set none
proc sdc_clock_slew_limit {files} {
  set limit ""
  foreach file $files {
    set number 0
    foreach line [split [read [open $file]] "\n"] {
      incr number
      if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] || ![regexp {\-clock_path} $arguments]} {
        continue
      }
      set value ""
      foreach word [regexp -all -inline {\S+} $arguments] {
        if {[string is double -strict $word]} {
          set value $word
          break
        }
      }
      if {$value eq ""} {
        error "$file:$number: the clock-path slew limit is not a plain number"
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  return $limit
}

# every pin of the tree from a clock port down to the register and macro clock pins
proc clock_tree_pins {net} {
  set pins {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lappend pins $iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[master_buffer $master] || [master_inverter $master] ||
          ([master_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [inst_output $inst]
        lappend pins $output
        lappend pending [$output getNet]
      }
    }
  }
  return $pins
}

set corner [check_arg CORNER SS]
set mode [check_arg MODE func]
check_main clock_slew "$corner/$mode" {
  set design [check_input DESIGN build/flow/results/asap7/shawville_cpe/base/6_final.def]
  set sdc_files [check_arg SDC constraints/$mode.sdc]
  set block [load_timing $corner $sdc_files $design]

  set limit [sdc_clock_slew_limit $sdc_files]
  if {$limit ne ""} {
    puts "constraints limit clock-path slew to $limit ps"
  } else {
    puts "constraints set no clock-path slew limit"
  }
  if {$corner eq "SS" && ($limit eq "" || $limit > $tree_target)} {
    set limit $tree_target
  }

  set worst 0.0
  set worst_pin ""
  set count 0
  foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    foreach iterm [clock_tree_pins [$bterm getNet]] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "timer has no pin $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        check_fail "$port: no slew at [get_full_name $pin]"
        continue
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        check_fail [format "%s: slew %.1f ps at %s is over %s ps" $port $slew [get_full_name $pin] $limit]
      }
    }
  }
  if {$count == 0} {
    error "no clock-tree pin found"
  }

  set bound [expr {$limit eq "" ? "no limit" : "limit $limit ps"}]
  check_end [format "worst %.1f ps at %s over %d pins, %s" $worst $worst_pin $count $bound]
}
