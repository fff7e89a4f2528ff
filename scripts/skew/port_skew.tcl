set corner $::env(CORNER)
set failures {}

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# LAYOUT
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# The constraints count port budgets from the built tree, so they are read
# as after clock tree synthesis, with every clock propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set wires "placement estimate"
}

# MACROS
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] 1
  }
}

proc is_macro { pin } {
  dict exists $::macro_names [get_full_name [$pin instance]]
}

# Midway between the early and the late arrival of the rising clock edge,
# so that the derates of the constraints cancel.
proc clock_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

proc pin_is_constant { pin } {
  expr {[sta::pin_case_logic_value $pin] in {0 1}}
}

# A bidirectional pin has a second vertex for its driver; other pins have
# one, and the second entry is empty.
proc driver_vertex { pin } {
  lassign [$pin vertices] vertex driver
  expr {$driver eq "" || $driver eq "NULL" ? $vertex : $driver}
}

proc edges { vertex direction } {
  set found {}
  set iterator [$vertex ${direction}_edge_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# PORT REGISTERS
# An input port is followed through combinational arcs to every pin with a
# setup or recovery check, whose clock pin is the checking register's. An
# output port is followed back to the clock-to-output arcs that launch it.
# Pins held constant by case analysis carry no path and are not followed.
proc first_registers { port } {
  set found {}
  set visited {}
  set queue [list [lindex [$port vertices] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    foreach edge [edges $vertex out] {
      set role [$edge role]
      set to [$edge to_pin]
      set name [get_full_name $to]
      if {[dict exists $visited $name] || [pin_is_constant $to]} {
        continue
      }
      if {$role eq "wire" || $role eq "combinational" || [string match "tristate*" $role]} {
        dict set visited $name 1
        if {$role eq "wire" && [sta::Pin_is_top_level_port $to]} {
          dict set found "feedthrough $name" [list feedthrough $name]
          continue
        }
        set to_vertex [lindex [$to vertices] 0]
        foreach check [edges $to_vertex in] {
          if {[$check role] in {setup recovery}} {
            set clock_pin [$check from_pin]
            dict set found [get_full_name $clock_pin] [list register $clock_pin]
          }
        }
        lappend queue $to_vertex
      }
    }
  }
  dict values $found
}

proc last_registers { port } {
  set found {}
  set visited {}
  set queue [list [lindex [$port vertices] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    foreach edge [edges $vertex in] {
      set role [$edge role]
      set from [$edge from_pin]
      set name [get_full_name $from]
      if {[dict exists $visited $name] || [pin_is_constant $from]} {
        continue
      }
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set found $name [list register $from]
      } elseif {$role eq "wire" || $role eq "combinational" || $role eq "Latch D to Q" || [string match "tristate*" $role]} {
        dict set visited $name 1
        if {$role eq "wire" && [sta::Pin_is_top_level_port $from]} {
          dict set found "feedthrough $name" [list feedthrough $name]
          continue
        }
        lappend queue [driver_vertex $from]
      }
    }
  }
  dict values $found
}

# TIMED PORTS
# A port path is a port with an input or output delay in this mode. The
# constraints are written out once to read them back as the timer holds them.
set written [file join $::env(OUT_DIR) $corner.sdc]
write_sdc -no_timestamp $written
set timed {}
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction clock names]} {
    foreach name $names {
      dict set timed $name [list $direction $clock]
    }
  } elseif {[string first {[get_ports } $line] >= 0} {
    lappend failures "constraints: unread line '$line'"
  }
}
close $stream
if {![dict size $timed]} {
  lappend failures "constraints: no port has an input or output delay"
}

# MEAN ARRIVAL BY CLOCK
# Every edge-triggered register of the clock counts; macros are no sinks of
# the tree and stay out of the mean. So do registers that the clock does
# not reach in this mode, such as the spare flops, whose clock gate has its
# enable tied off and its test enable held by case analysis.
set clock_data {}
set register_pins {}
set unclocked 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
    if {[is_macro $pin]} {
      continue
    }
    if {[llength [get_property $pin clocks]] == 0} {
      incr unclocked
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend failures "$clock_name: no clock arrival at [get_full_name $pin]"
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    lappend failures "$clock_name: no register with a clock arrival"
    continue
  }
  dict set clock_data $clock_name [dict create \
    period $period \
    mean [expr {$sum / $count}] \
    registers $count \
    limit [expr {max(0.02 * $period, 0.300)}]]
}

# PORT GROUPS
# Named groups come from PORT_GROUPS as glob patterns; any other timed port
# forms a group of its own bus.
set patterns {}
if {[info exists ::env(PORT_GROUPS)]} {
  set patterns $::env(PORT_GROUPS)
}
foreach pattern $patterns {
  if {![llength [dict keys $timed $pattern]]} {
    lappend failures "group $pattern: matches no timed port"
  }
}

proc group_of { name } {
  foreach pattern $::patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  regsub {\[[0-9]+\]$} $name {[*]} bus
  return $bus
}

# OFFSETS
set report [open [file join $::env(OUT_DIR) $corner.rpt] w]
puts $report [format "%-18s %-9s %-6s %9s %9s %8s  %s" port clock kind "arrival" offset limit "clock pin"]
set groups {}
foreach name [lsort -dictionary [dict keys $timed]] {
  lassign [dict get $timed $name] direction port_clock
  set group [group_of $name]
  dict set groups $group ports [expr {[dict exists $groups $group ports] ? [dict get $groups $group ports] + 1 : 1}]
  set port [sta::get_port_pin_error port [get_ports $name]]
  if {[pin_is_constant $port]} {
    puts $report [format "%-18s %-9s %s" $name $port_clock "held constant by case analysis"]
    dict lappend groups $group constant $name
    continue
  }
  if {$direction eq "input"} {
    set reached [first_registers $port]
  } else {
    set reached [last_registers $port]
  }
  if {![llength $reached]} {
    puts $report [format "%-18s %-9s %s" $name $port_clock "no register"]
    dict lappend groups $group unregistered $name
    continue
  }
  foreach item $reached {
    lassign $item kind pin
    if {$kind eq "feedthrough"} {
      puts $report [format "%-18s %-9s %s" $name $port_clock "combinational path to $pin"]
      dict lappend groups $group unregistered $name
      continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1 || ![dict exists $clock_data [lindex $clocks 0]]} {
      lappend failures "$name: [get_full_name $pin] has clocks {$clocks}"
      continue
    }
    set clock_name [lindex $clocks 0]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend failures "$name: no clock arrival at [get_full_name $pin]"
      continue
    }
    set offset [expr {$arrival - [dict get $clock_data $clock_name mean]}]
    if {[is_macro $pin]} {
      set kind macro
    } elseif {![dict exists $register_pins [get_full_name $pin]]} {
      set kind gate
    }
    set limit [dict get $clock_data $clock_name limit]
    puts $report [format "%-18s %-9s %-6s %9.3f %+9.3f %8.3f  %s" $name $clock_name $kind $arrival $offset $limit [get_full_name $pin]]
    dict set groups $group clocks $clock_name 1
    dict set groups $group registers [get_full_name $pin] 1
    set excess [expr {abs($offset) - $limit}]
    if {![dict exists $groups $group worst] || $excess > [lindex [dict get $groups $group worst] 0]} {
      dict set groups $group worst [list $excess $offset $limit $name [get_full_name $pin]]
    }
    if {$excess > 0} {
      lappend failures [format "%s: %s off the mean by %+.3f ns, limit %.3f ns" $name [get_full_name $pin] $offset $limit]
    }
  }
}
close $report

# SUMMARY
puts ""
puts "Port-register skew, $corner corner, wires: $wires"
dict for {clock_name data} $clock_data {
  puts [format "%-9s mean arrival %.3f ns over %d registers, limit %.3f ns" \
    $clock_name [dict get $data mean] [dict get $data registers] [dict get $data limit]]
}
puts "registers that no clock reaches in this mode: $unclocked"

puts ""
puts [format "%-12s %-17s %6s %10s %9s %8s  %s" group clock ports registers "worst" limit "worst register (port)"]
set overall {}
foreach group [lsort [dict keys $groups]] {
  set data [dict get $groups $group]
  set registers [expr {[dict exists $data registers] ? [dict size [dict get $data registers]] : 0}]
  set clock_names [expr {[dict exists $data clocks] ? [join [dict keys [dict get $data clocks]] ,] : "-"}]
  if {[dict exists $data worst]} {
    lassign [dict get $data worst] excess offset limit port_name pin_name
    puts [format "%-12s %-17s %6d %10d %+9.3f %8.3f  %s (%s)" $group $clock_names [dict get $data ports] $registers $offset $limit $pin_name $port_name]
    if {![llength $overall] || $excess > [lindex $overall 0]} {
      set overall [list $excess $offset $group]
    }
  } else {
    puts [format "%-12s %-17s %6d %10d %9s %8s" $group $clock_names [dict get $data ports] 0 - -]
  }
  if {[dict exists $data constant]} {
    puts "             held constant: [join [dict get $data constant] {, }]"
  }
  if {[dict exists $data unregistered]} {
    puts "             without a register: [join [dict get $data unregistered] {, }]"
  }
}

# UTILIZATION
# Standard cells and macros over the core; fill cells are not counted.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set micron [$block getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]
puts ""
puts [format "utilization %.2f%% (standard cells %.0f um2 + macros %.0f um2 over core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}]]

# VERDICT
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $overall]} {
  lassign $overall excess offset group
  set worst [format "worst %+.3f ns in %s" $offset $group]
} else {
  set worst "no port register found"
  lappend failures $worst
}
if {[llength $failures]} {
  puts "port skew $corner: FAIL, $worst, [llength $failures] failures"
  exit 1
}
puts "port skew $corner: PASS, $worst"
exit 0
