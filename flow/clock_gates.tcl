# CLOCK GATE PLACEMENT
# Runs before the tree is built. A gate on the free-running clock that
# clocks other gates is a top gate and goes under its clock port, where the
# port's channel meets the band, so that its trunk starts near its loads. A
# gate behind another gate that clocks gates itself (a finger's gate) goes
# to the middle of the gates below it, and every other gate beside the
# registers that it clocks, so that a port register's gate adds no latency
# of its own. Below the front-end gate, finger gates and distant unit gates
# stand beside the top gate instead, as the trunk cuts below explain.
source [file join [file dirname [info script]] port_buffers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PLACEMENT REGIONS
# The regions have steered the placement. The legalizer keeps every cell
# outside a region's group out of its boxes, so the split port gates, the
# tree's buffers and the repair cells that belong beside the grouped cells
# could not stand there. The regions are dropped before the tree.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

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

# Ports that enable a gate through logic alone. Test controls and resets
# are left out: they reach the enables only through the test-mode bypass,
# which functional mode holds off.
proc port_gates { } {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { ![string match scan_* $name] && ![string match *_rst_n $name] } {
      lappend data_ports $name
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm GATE] == "NULL" || [gate_output $inst] == "NULL" } {
      continue
    }
    foreach start [get_fanin -flat -startpoints_only -trace_arcs all -to [get_pins [$inst getName]/GATE]] {
      if { [get_full_name $start] in $data_ports } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc pin_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  list $x $y
}

# Groups of at most size pins, by halving along the longer side. Port
# registers often stand in one long row along the core edge, where strips
# gave groups a millimetre wide.
proc clusters { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {list {*}[pin_center $iterm] $iterm}]
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $keyed]
  set groups [expr { ([llength $iterms] + $size - 1) / $size }]
  set cut [expr { (($groups + 1) / 2) * $size }]
  set first [lmap item [lrange $keyed 0 [expr { $cut - 1 }]] {lindex $item 2}]
  set second [lmap item [lrange $keyed $cut end] {lindex $item 2}]
  concat [clusters $first $size] [clusters $second $size]
}

# PORT GATES
# The gate cell's weak output needs three or four repeater levels for more
# than a leaf's worth of registers, about 0.6 ns at the slow corner, so the
# tree builder hangs such a gate more than the port skew limit ahead of the
# mean arrival. A gate whose enable comes from a data port is therefore
# split into copies with the same clock, enable and test enable, one for
# every group of at most eight registers, each placed beside its group.
set leaf_size 8
set ::port_gate_names {}
foreach gate [port_gates] {
  set gated_net [[gate_output $gate] getNet]
  set loads [clock_loads $gated_net]
  foreach iterm $loads {
    if { [$iterm getNet] != $gated_net } {
      utl::error FLW 963 "Port clock gate [$gate getName] drives [[$iterm getInst] getName] through a repeater."
    }
  }
  set groups [clusters $loads $leaf_size]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
    $copy setLocation {*}[$gate getLocation]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::port_gate_names [$copy getName]
  }
  lappend ::port_gate_names [$gate getName]
  puts [format "Clock gates: port gate %s split into %d for %d registers" \
    [$gate getName] [llength $groups] [llength $loads]]
}
global_connect

set gates {}
foreach inst [$block getInsts] {
  if { [gate_output $inst] != "NULL" } {
    lappend gates $inst
  }
}
if { $gates == {} } {
  utl::error FLW 961 "No clock gates found."
}

# Gate whose output reaches a net through buffers and inverters, if any.
proc gate_behind { net } {
  for { set step 0 } { $step < 32 && $net != "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [gate_output $inst] != "NULL" } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# TOP, MIDDLE AND LEAF GATES
set top {}
set middle {}
set leaf {}
foreach gate $gates {
  set loads [clock_loads [[gate_output $gate] getNet]]
  set clocks_gates 0
  foreach iterm $loads {
    if { [gate_output [$iterm getInst]] != "NULL" } {
      set clocks_gates 1
    }
  }
  if { !$clocks_gates } {
    lappend leaf [list $gate $loads]
  } elseif { [gate_behind [[$gate findITerm CLK] getNet]] == "NULL" } {
    lappend top $gate
  } else {
    lappend middle [list $gate $loads]
  }
}

# Top gates stand in a column under the clock port's pin, at the mouth of
# its channel: the first rows of the band below the north macros' pin-edge
# keep-outs. The free-running tree comes down the channel for the port
# registers in the band anyway, and the gated trunks then start where their
# loads begin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [$core yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMax] >= [$core yMax] } {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set column {}
foreach gate $top {
  set port [clock_port [[$gate findITerm CLK] getNet]]
  if { $port == "NULL" } {
    utl::error FLW 962 "Top clock gate [$gate getName] does not trace back to a clock port."
  }
  set pin [$port getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [[$gate getMaster] getWidth] / 2 }]
  set x [expr { max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x)) }]
  dict lappend column [$port getName] $gate
  set index [expr { [llength [dict get $column [$port getName]]] - 1 }]
  set y [expr { $band_top - ($index + 1) * $row_height }]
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

# Middle gates go to the middle of their loads too, once those have moved.
foreach entry $middle {
  lassign $entry gate loads
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set master [$gate getMaster]
  $gate setLocation [expr { $sum_x / [llength $loads] - [$master getWidth] / 2 }] \
    [expr { $sum_y / [llength $loads] - [$master getHeight] / 2 }]
  $gate setPlacementStatus PLACED
}

# TRUNK CUTS
# The front-end gate is open whenever a finger is assigned, while most of
# the unit gates below it open a few cycles in a chip. A trunk shared by
# distant unit gates therefore toggles on every cycle, so each such gate
# stands beside its top gate instead, and the wire to its registers toggles
# only when it is open. Gates within the reach keep their shared trunk. A
# middle gate below such a top gate closes a whole unit (a finger that is
# not assigned), so it always stands beside it.
set reach [expr { round($::env(CLOCK_TRUNK_REACH) * $dbu) }]
set per_row 6
set pitch [expr { round(12 * $dbu) }]
set cut 0
set beside_top {}
foreach entry [concat $middle $leaf] {
  lassign $entry gate loads
  set parent [gate_behind [[$gate findITerm CLK] getNet]]
  if { $parent == "NULL" || [$parent getName] ni $::env(CLOCK_TRUNK_GATES) } {
    continue
  }
  lassign [$parent getLocation] parent_x parent_y
  lassign [$gate getLocation] old_x old_y
  set distance [expr { abs($old_x - $parent_x) + abs($old_y - $parent_y) }]
  if { $distance <= $reach && $entry ni $middle } {
    continue
  }
  set x [expr { $parent_x + (($cut % $per_row) - ($per_row - 1) / 2.0) * $pitch }]
  set x [expr { round(max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))) }]
  set y [expr { $band_top - ([llength $top] + 1 + $cut / $per_row) * $row_height }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend beside_top $gate
  incr cut
  puts [format "Clock gates: gate %s beside %s, %.0f um from its loads" [$gate getName] \
    [$parent getName] [expr { double($distance) / $dbu }]]
}

puts [format "Clock gates: %d top gates under their clock ports, %d gates beside them, %d others beside their loads (longest leaf move %.0f um)" \
  [llength $top] [llength $beside_top] [expr { $moved + [llength $middle] - [llength $beside_top] }] [expr { double($longest) / $dbu }]]

detailed_placement
check_placement -verbose

# The tree builder would move the top gates and the gates beside them back
# to the middle of their loads, so they stay firm until the tree is built.
foreach gate [concat $top $beside_top] {
  $gate setPlacementStatus FIRM
}
