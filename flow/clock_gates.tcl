# CLOCK GATE PLACEMENT
# Runs before the tree is built. A gate that clocks other gates is a top
# gate and goes to its clock port, so that the free-running part of the
# tree stays short; every other gate goes beside the registers that it
# clocks, so that a port register's gate adds no latency of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc gate_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "GCLK" } {
      return $iterm
    }
  }
  return NULL
}

# Clock pins behind a net, through buffers and inverters of the clock path.
proc clock_loads { net } {
  set loads {}
  set queue [list $net]
  while { $queue != {} } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Clock port that a net comes from, through buffers, inverters and gates.
proc clock_port { net } {
  for { set step 0 } { $step < 32 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ([[$iterm getMTerm] getName] in {A CLK}) } {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

set gates {}
foreach inst [$block getInsts] {
  if { [gate_output $inst] != "NULL" } {
    lappend gates $inst
  }
}
if { $gates == {} } {
  utl::error FLW 961 "No clock gates found."
}

# TOP AND LEAF GATES
set top {}
set leaf {}
foreach gate $gates {
  set loads [clock_loads [[gate_output $gate] getNet]]
  set clocks_gates 0
  foreach iterm $loads {
    if { [gate_output [$iterm getInst]] != "NULL" } {
      set clocks_gates 1
    }
  }
  if { $clocks_gates } {
    lappend top $gate
  } else {
    lappend leaf [list $gate $loads]
  }
}

# Top gates stand in a column one row inside the core edge, under the
# clock port's pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column {}
foreach gate $top {
  set port [clock_port [[$gate findITerm CLK] getNet]]
  if { $port == "NULL" } {
    utl::error FLW 962 "Top clock gate [$gate getName] does not trace back to a clock port."
  }
  set pin [$port getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [[$gate getMaster] getWidth] / 2 }]
  set x [expr { max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x)) }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set y [expr { max([$core yMin], min([$core yMax] - $row_height, $y)) }]
  dict lappend column [$port getName] $gate
  set index [expr { [llength [dict get $column [$port getName]]] - 1 }]
  if { $y >= [$core yMax] - $row_height } {
    set y [expr { $y - ($index + 1) * $row_height }]
  } else {
    set y [expr { $y + $index * $row_height }]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Clock gates: top gate %s at %.1f %.1f, under %s" [$gate getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [$port getName]]
}

# Leaf gates go to the middle of their loads.
set moved 0
set longest 0
foreach entry $leaf {
  lassign $entry gate loads
  if { $loads == {} } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    incr sum_x $x
    incr sum_y $y
  }
  set master [$gate getMaster]
  set x [expr { $sum_x / [llength $loads] - [$master getWidth] / 2 }]
  set y [expr { $sum_y / [llength $loads] - [$master getHeight] / 2 }]
  lassign [$gate getLocation] old_x old_y
  set longest [expr { max($longest, abs($x - $old_x) + abs($y - $old_y)) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts [format "Clock gates: %d top gates at their clock ports, %d leaf gates beside their loads (longest move %.0f um)" \
  [llength $top] $moved [expr { double($longest) / $dbu }]]

detailed_placement
check_placement -verbose

# The tree builder would move the top gates back to the middle of their
# loads, so they stay firm until the tree is built.
foreach gate $top {
  $gate setPlacementStatus FIRM
}
