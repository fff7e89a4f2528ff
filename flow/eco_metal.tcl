# METAL-ONLY ECO
# Reconnects pins of the released database as a change file lists them and
# routes the touched nets again. A change may create nets, never cells, and
# no cell may move, so the base layers of the released layout stay valid.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out_dir $::env(ECO_DIR)
set failures {}

# PLACEMENT BEFORE
proc placement_snapshot { block } {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}
set before [placement_snapshot $block]

# ROUTER SETTINGS
# The same layers and adjustments as the flow's global route
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CHANGES
# One change a line: "connect INSTANCE PIN NET" moves a pin onto a net,
# which is created if it does not exist yet, and "disconnect INSTANCE PIN"
# leaves a pin open. NET may be given as pin:INSTANCE/PIN, the net on that
# pin when the line is read, since repair renames the nets it splits.
# Blank lines and lines starting with # are skipped.
proc is_clock_pin { iterm } {
  set port [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  expr { $port != "" && [get_property $port is_clock] }
}

set touched [dict create]
set clock_pins {}
set stream [open $::env(ECO_CHANGES)]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if { !(($command == "connect" && [llength $words] == 4) || ($command == "disconnect" && [llength $words] == 3)) } {
    lappend failures "line $number: unread change '$line'"
    continue
  }
  lassign $words command inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    lappend failures "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    lappend failures "line $number: $inst_name has no pin $pin_name"
    continue
  }
  if { [$iterm getSigType] in {POWER GROUND} } {
    lappend failures "line $number: $inst_name/$pin_name is a supply pin"
    continue
  }

  if { $command == "connect" && [string match pin:* $net_name] } {
    set reference [string range $net_name 4 end]
    set slash [string last / $reference]
    set other [$block findInst [string range $reference 0 [expr { $slash - 1 }]]]
    set other_pin [expr { $other == "NULL" ? "NULL" : [$other findITerm [string range $reference [expr { $slash + 1 }] end]] }]
    if { $other_pin == "NULL" || [$other_pin getNet] == "NULL" } {
      lappend failures "line $number: no net on $reference"
      continue
    }
    set net_name [[$other_pin getNet] getName]
  }
  if { $command == "connect" } {
    set net [$block findNet $net_name]
    if { $net != "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND}) } {
      lappend failures "line $number: $net_name is a supply net"
      continue
    }
  }

  # Spares and their ties are kept from repair, which also bars edits
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if { $command == "connect" } {
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $net_name 1
    if { [is_clock_pin $iterm] } {
      lappend clock_pins "$inst_name/$pin_name"
    }
  }
  puts "ECO: $line"
}
close $stream

# NETS AFTER THE CHANGES
# Every touched net keeps exactly one driver once it has loads. A net left
# with no pin at all is removed. One left with only its driver, such as a
# tie cell's net once its loads have moved, keeps the driver and loses its
# wires. A net that now reaches a clock pin is marked as a clock net, so
# that it is routed and written like the tree's own.
set empty {}
set unloaded {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    continue
  }
  set drivers 0
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
      if { [is_clock_pin $iterm] } {
        set clocked 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers > 1 || ($drivers == 0 && $loads > 0) } {
    lappend failures "net $net_name has $drivers drivers and $loads loads"
  } elseif { $drivers == 0 && $loads == 0 } {
    lappend empty $net
  } elseif { $loads == 0 } {
    lappend unloaded $net_name
  }
  if { $clocked && [$net getSigType] != "CLOCK" } {
    $net setSigType CLOCK
  }
}
puts "ECO: [llength $unloaded] nets left with their driver alone: [join $unloaded { }]"

# A change that fails here is not routed
proc finish { failures } {
  foreach failure $failures {
    puts "ECO FAIL $failure"
  }
  if { $failures != {} } {
    puts "ECO: FAIL, [llength $failures] failures"
    exit 1
  }
}
finish $failures

# ROUTING
# With ECO_WIRES set to keep, nets keep their wires: the router joins the
# new pins to them and trims what led to pins that have left, so that wires
# away from the change stay as released. With renew, every touched net is
# routed anew. The touched nets are held below the top layer of the ECO by
# the router's own setting for single nets, from a hook, except kept nets
# that already have wires above it (ECO_HIGH_NETS), which the setting would
# reroute whole. The detailed route keeps the flow's top layer, as a lower
# one would reroute every net with wires above it.
set high [dict create]
if { $::env(ECO_WIRES) == "keep" && [env_var_exists_and_non_empty ECO_HIGH_NETS] } {
  set stream [open $::env(ECO_HIGH_NETS)]
  foreach net_name [regexp -all -inline {\S+} [read $stream]] {
    dict set high $net_name 1
  }
  close $stream
}
set rerouted {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" && ($::env(ECO_WIRES) == "renew" || [lsearch -exact $empty $net] >= 0) } {
    odb::dbWire_destroy $wire
  }
  if { [lsearch -exact $empty $net] >= 0 } {
    odb::dbNet_destroy $net
  } else {
    lappend rerouted $net_name
  }
}
set ::eco_nets {}
foreach net_name $rerouted {
  if { ![dict exists $high $net_name] } {
    lappend ::eco_nets $net_name
  }
}
puts "ECO: [expr { [llength $rerouted] - [llength $::eco_nets] }] touched nets keep their wires above $::env(ECO_TOP_LAYER)"
source_env_var_if_exists ECO_ROUTING_TCL
global_route -end_incremental
detailed_route -output_drc [file join $out_dir drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(OR_SEED) -verbose 1
set antennas [check_antennas -report_file [file join $out_dir antennas.rpt]]

# CHECKS
set after [placement_snapshot $block]
if { [dict size $after] != [dict size $before] } {
  lappend failures "instances: [dict size $before] before, [dict size $after] after"
}
set moved 0
dict for { name entry } $before {
  if { ![dict exists $after $name] } {
    lappend failures "instance $name is gone"
  } elseif { [dict get $after $name] != $entry } {
    incr moved
    if { $moved <= 5 } {
      lappend failures "instance $name changed from {$entry} to {[dict get $after $name]}"
    }
  }
}
puts "ECO: [dict size $after] instances, $moved changed in master or placement"

# A report that is not empty counts at least once, also in a form that the
# count does not read
set violations 1
if { [file exists [file join $out_dir drc.rpt]] } {
  set report [open [file join $out_dir drc.rpt]]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    set violations 1
  }
}
puts "ECO: $violations router violations, $antennas antenna violations"
if { $violations > 0 } {
  lappend failures "$violations router violations"
}
if { $antennas > 0 } {
  lappend failures "$antennas antenna violations"
}

# Opens, dead ends and loops of metal, where the router has a check for them
set ::eco_wiring_faults 0
source_env_var_if_exists ECO_WIRING_TCL
puts "ECO: $::eco_wiring_faults wiring faults"
if { $::eco_wiring_faults > 0 } {
  lappend failures "$::eco_wiring_faults wiring faults"
}

# RESULTS
# The touched nets and the clock pins that changed go to the timing report.
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set listing [open [file join $out_dir touched_nets.txt] w]
puts $listing [join [lsort $rerouted] \n]
close $listing
set listing [open [file join $out_dir clock_pins.txt] w]
puts $listing [join [lsort $clock_pins] \n]
close $listing
finish $failures
puts "ECO: PASS, [llength $rerouted] nets rerouted"
