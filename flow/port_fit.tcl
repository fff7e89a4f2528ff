# PORT GATE FIT ON EXTRACTED WIRES
# The split port gates were delayed on placement estimates after the tree.
# Routed wires move a gate and its registers by up to 0.1 ns against that
# estimate, so the delay cells in front of each gate's clock pin are chosen
# again here, on the extracted parasitics. A choice only adds or removes
# cells between a clock pin and the tree's leaf net.
#
# Both corners are loaded. The latest arrival is the slow corner's late one
# and the earliest the fast corner's early one, and the constraints derate
# every clock path by the same factors, so each corner's mean arrival is
# that figure divided by its derate.
set ::late_derate 1.05
set ::early_derate 0.95

proc fit_arrival { pin corner } {
  if { $corner == "slow" } {
    return [expr { [get_property $pin arrival_max_rise] / $::late_derate }]
  }
  return [expr { [get_property $pin arrival_min_rise] / $::early_derate }]
}

proc fit_mean { clock_name corner } {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if { [[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock] || [llength [get_property $pin clocks]] == 0 } {
      continue
    }
    set sum [expr { $sum + [fit_arrival $pin $corner] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Clock pins behind a gate, through the buffers and inverters of its tree
proc fit_loads { gate } {
  set found {}
  if { [$gate findITerm GCLK] == "NULL" } {
    return $found
  }
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { $queue != {} } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Gate and latest register against the mean, at one corner
proc fit_offsets { gate registers clock_name corner } {
  set mean [dict get $::fit_means $clock_name $corner]
  set early [expr { [fit_arrival [get_pins [$gate getName]/CLK] $corner] - $mean }]
  set late $early
  foreach pin $registers {
    set late [expr { max($late, [fit_arrival $pin $corner] - $mean) }]
  }
  list $early $late
}

# Delay cells carry the gate's name: the tree repair's end in _delay_N and
# this fit's in _fit_N.
proc fit_base { gate } {
  string map {. _ \\ {} [ _ ] _} [$gate getName]
}

proc fit_is_delay { gate inst } {
  set base [fit_base $gate]
  expr { [string match ${base}_delay_* [$inst getName]] || [string match ${base}_fit_* [$inst getName]] }
}

# Delay cell that drives the gate's clock pin alone, or NULL
proc fit_buffer { gate } {
  set net [[$gate findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getITerms]] != 2 || ![fit_is_delay $gate [$driver getInst]] } {
    return NULL
  }
  return [$driver getInst]
}

# Delay cells, from the tree to the gate
proc fit_cells { gate } {
  set cells {}
  set buffer [fit_buffer $gate]
  while { $buffer != "NULL" } {
    set cells [linsert $cells 0 $buffer]
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength [$net getITerms]] != 2 || ![fit_is_delay $gate [$driver getInst]] } {
      break
    }
    set buffer [$driver getInst]
  }
  return $cells
}

proc fit_chain { gate } {
  lmap cell [fit_cells $gate] { [$cell getMaster] getName }
}

proc fit_remove { gate } {
  while { [set buffer [fit_buffer $gate]] != "NULL" } {
    set input [[$buffer findITerm A] getNet]
    set output [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    [$gate findITerm CLK] connect $input
  }
}

# Cells in order from the tree to the gate
proc fit_build { gate chain } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base [fit_base $gate]_fit
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set index 0
  foreach cell $chain {
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$gate getName]/CLK]] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name ${base}_$index -net_name ${base}_${index}_net
    incr index
  }
}

# PORT GATES
# Gates whose enable reaches a data input port through logic. Test controls
# and resets reach the enables only through the test-mode bypass.
proc port_fit_gates { } {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { ![string match scan_* $name] && ![string match *_rst_n $name] } {
      lappend data_ports $name
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm GATE] == "NULL" || [$inst findITerm GCLK] == "NULL" } {
      continue
    }
    foreach start [get_fanin -flat -startpoints_only -trace_arcs all -to [get_pins [$inst getName]/GATE]] {
      if { [get_full_name $start] in $data_ports } {
        lappend gates [$inst getName]
        break
      }
    }
  }
  if { $gates == {} } {
    utl::error FLW 971 "No clock gate is enabled from a data port."
  }
  return $gates
}

# OUTPUT REGISTERS
# A register that drives an output port through buffers alone, such as the
# last flop of a scan chain, can sit early on a short branch of the tree.
# Such a register is a family of its own and gets delay cells on its clock
# pin like a gate, but only once it lies further than the goal from the
# mean, since the cells also delay its functional paths.
proc port_fit_registers { } {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if { [$port getIoType] != "OUTPUT" || [$port getNet] == "NULL" } {
      continue
    }
    set net [$port getNet]
    for { set step 0 } { $step < 16 } { incr step } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if { [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" && ![[$inst getMaster] isBlock] } {
        lappend found [$inst getName]
      }
      break
    }
  }
  return [lsort -unique $found]
}

# Room that a clock's port skew limit leaves beyond the core's 0.3 ns
# (ring_clk's limit is 2% of its 50 ns period). Families within the goal
# plus that room keep no delay cells, since each cell runs on the
# free-running clock in every workload.
proc fit_room { clock_name } {
  set period [get_property [get_clocks $clock_name] period]
  expr { max(0.02 * $period, 0.3) - 0.3 }
}

proc port_fit_means { } {
  set ::fit_means [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner { slow fast } {
      dict set ::fit_means $clock_name $corner [fit_mean $clock_name $corner]
    }
  }
}

# CHOICE
# The gate and its registers move together by the delay of the cells in
# front of the gate. Every family's offsets are read on the routed wires
# first. Each chain of cells is then tried for the arrival that it gives
# the gate, against the present chain's under the same estimate, since a
# new chain cuts the leaf net's extracted parasitics. The chain with the
# least worst offset over both corners wins, and a change must gain at
# least 5 ps. A gate already within the given distance of the mean is left
# alone, since every rebuilt chain is routed again and moves by some
# picoseconds. Returns the number of gates changed.
#
# A family spans about 0.3 ns and must sit within 0.2 ns of the mean, so
# the chains step by about one buffer delay: up to three cells, delay
# cells first, so that a buffer drives the gate's clock pin wherever there
# is one. The weakest buffer is left out: its delay grew by up to 0.05 ns
# once its output was routed, which the trial without wires cannot see.
# The eightfold buffer is left out: these cells sit on the free-running
# clock, where 23 of them drew 88 uW in every workload.
#
# A family that spans more than about 0.33 ns falls between two steps of
# these chains. A fourfold buffer at the gate end is about 0.03 ns slower
# than the twofold one, but draws 1.6 uW more, so a chain that ends in one
# is tried only for a family that no other chain brings within 0.19 ns.
set ::fit_chains {{}}
set ::fit_strong sg13g2_buf_4
set ::fit_strong_beyond 0.19
set fit_masters { sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 }
foreach first $fit_masters {
  lappend ::fit_chains [list $first]
  foreach second [lrange $fit_masters [lsearch $fit_masters $first] end] {
    lappend ::fit_chains [list $first $second]
    foreach third [lrange $fit_masters [lsearch $fit_masters $second] end] {
      lappend ::fit_chains [list $first $second $third]
    }
  }
}
foreach chain $::fit_chains {
  if { [llength $chain] < 3 } {
    lappend ::fit_chains [concat $chain $::fit_strong]
  }
}

proc port_fit_round { gate_names within } {
  set block [ord::get_db_block]
  port_fit_means
  set families [dict create]
  foreach name $gate_names {
    set gate [$block findInst $name]
    set clock_name [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    set registers [fit_loads $gate]
    foreach corner { slow fast } {
      dict set families $name $corner [fit_offsets $gate $registers $clock_name $corner]
    }
    dict set families $name start [fit_chain $gate]
  }

  set changed 0
  foreach name $gate_names {
    set gate [$block findInst $name]
    set offsets [dict get $families $name]
    set start [dict get $offsets start]
    set worst 0.0
    foreach offset [concat [dict get $offsets slow] [dict get $offsets fast]] {
      set worst [expr { max($worst, abs($offset)) }]
    }
    set clock_name [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    set room [fit_room $clock_name]
    if { $worst <= $within || ([$gate findITerm GCLK] == "NULL" && $worst <= $::port_fit_goal) \
        || ($room > 0 && $worst <= $::port_fit_goal + $room) } {
      if { $room > 0 && $start != {} } {
        fit_remove $gate
        puts [format "Port fit: %s from {%s} to {}, worst %.3f ns within the clock's limit" $name $start $worst]
      }
      continue
    }
    fit_remove $gate
    set delays {}
    foreach chain [lsort -unique [concat [list $start] $::fit_chains]] {
      fit_build $gate $chain
      foreach corner { slow fast } {
        dict set delays $chain $corner [fit_arrival [get_pins $name/CLK] $corner]
      }
      fit_remove $gate
    }

    set best {}
    set strong {}
    foreach chain [dict keys $delays] {
      set worst 0.0
      foreach corner { slow fast } {
        set shift [expr { [dict get $delays $chain $corner] - [dict get $delays $start $corner] }]
        foreach offset [dict get $offsets $corner] {
          set worst [expr { max($worst, abs($offset + $shift)) }]
        }
      }
      if { $chain == $start } {
        set before $worst
      }
      if { $chain != $start && $::fit_strong in $chain } {
        if { $strong == {} || $worst < [lindex $strong 0] } {
          set strong [list $worst $chain]
        }
      } elseif { $best == {} || $worst < [lindex $best 0] } {
        set best [list $worst $chain]
      }
    }
    if { [lindex $best 0] > $::fit_strong_beyond && $strong != {} && [lindex $strong 0] < [lindex $best 0] - 0.005 } {
      set best $strong
    }
    lassign $best worst chain
    if { $worst > $before - 0.005 } {
      set worst $before
      set chain $start
    }
    fit_build $gate $chain
    foreach cell [fit_cells $gate] {
      $cell setDoNotTouch 1
    }
    puts [format "Port fit: %s from {%s} to {%s}, worst %.3f ns expected (%.3f before)" $name $start $chain $worst $before]
    if { $chain != $start } {
      incr changed
    }
  }
  puts "Port fit: [llength $gate_names] port gates and registers, $changed changed"
  return $changed
}

# Offsets of every gate and its latest register at both corners; returns
# the worst distance from the mean, less the room of a wider limit.
proc port_fit_report { gate_names label } {
  set block [ord::get_db_block]
  port_fit_means
  set worst 0.0
  foreach name $gate_names {
    set gate [$block findInst $name]
    set clock_name [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    set registers [fit_loads $gate]
    lassign [fit_offsets $gate $registers $clock_name slow] slow_early slow_late
    lassign [fit_offsets $gate $registers $clock_name fast] fast_early fast_late
    set own 0.0
    foreach offset [list $slow_early $slow_late $fast_early $fast_late] {
      set own [expr { max($own, abs($offset)) }]
    }
    set worst [expr { max($worst, $own - [fit_room $clock_name]) }]
    if { [$gate findITerm GCLK] == "NULL" && $own <= $::port_fit_goal && [fit_chain $gate] == {} } {
      continue
    }
    puts [format "Port fit %s: %s behind {%s}, gate %+.3f / %+.3f ns, registers up to %+.3f / %+.3f ns (slow / fast)" \
      $label $name [fit_chain $gate] $slow_early $fast_early $slow_late $fast_late]
  }
  puts [format "Port fit %s: worst %.3f ns from the mean, beyond a wider limit's room" $label $worst]
  return $worst
}
