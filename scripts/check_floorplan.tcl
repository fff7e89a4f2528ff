set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

proc result { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish { } {
  puts "$::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

proc abort { detail } {
  result 0 run $detail
  finish
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# SETTINGS
# Taken from the flow itself, so that the platform's defaults count too.
foreach name { DEF NETLIST } {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    abort "$name is not set to a readable file"
  }
}
set config [file normalize [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk" }]]
set names { TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_UTILIZATION CORE_ASPECT_RATIO DIE_AREA CORE_AREA
  MACRO_CHANNEL_MIN MACRO_BLOCKAGE_HALO MACRO_PIN_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL }
if { [catch { exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config \
  {*}[lmap name $names { string cat print- $name }] } output] } {
  abort "flow settings unreadable: $output"
}
set settings [dict create]
foreach line [split $output "\n"] {
  if { [regexp {^([A-Z_]+): ?(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if { ![dict exists $settings $name] } {
    abort "flow setting $name missing"
  }
}
foreach name { CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_CHANNEL_MIN MACRO_BLOCKAGE_HALO MACRO_PIN_HALO } {
  if { ![string is double -strict [dict get $settings $name]] } {
    abort "flow setting $name is not a number"
  }
}

# DESIGN
foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(DEF)
source $root/flow/scan_trace.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# OUTLINE AND UTILIZATION
set ratio [expr { $core_width / $core_height }]
set wanted [expr { 1.0 / [dict get $settings CORE_ASPECT_RATIO] }]
result [expr { abs($ratio / $wanted - 1.0) < 0.01 }] outline [format "core %.2f x %.2f um, %.3f:1 (wanted %.3f:1)" $core_width $core_height $ratio $wanted]
if { [dict get $settings DIE_AREA] != "" } {
  set fixed [lmap value [dict get $settings DIE_AREA] { expr { round($value * 1000) } }]
  set drawn [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  result [expr { $fixed == $drawn }] outline_fixed "die $drawn against the fixed [dict get $settings DIE_AREA]"
}

# Starting utilization from the synthesized netlist: its cells' LEF area
# plus the macros, over the core.
set netlist_area 0.0
set netlist_cells 0
set handle [open $::env(NETLIST)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] } {
    set master [[ord::get_db] findMaster $cell]
    if { $master != "NULL" } {
      set netlist_area [expr { $netlist_area + [um [$master getWidth]] * [um [$master getHeight]] }]
      incr netlist_cells
    }
  }
}
close $handle
set target [dict get $settings CORE_UTILIZATION]
set start [expr { 100.0 * $netlist_area / ($core_width * $core_height) }]
result [expr { $netlist_cells > 0 && abs($start - $target) <= 1.0 }] utilization_start \
  [format "%.2f%% from %d netlist cells (target %s%%, within 1 point)" $start $netlist_cells $target]

# At placement, scan, port buffers and repair add area; more than 8 points
# over the start would leave too little for the clock tree and hold repair.
set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set placed_area [expr { $placed_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set placed [expr { 100.0 * $placed_area / ($core_width * $core_height) }]
result [expr { $placed <= $target + 8.0 }] utilization_placed [format "%.2f%% (at most %.0f%%)" $placed [expr { $target + 8.0 }]]
result [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"

# MACROS
proc macro { pattern master } {
  set found {}
  foreach inst $::macros {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    result 0 macro_$pattern "[llength $found] instances of $master match $pattern"
    return NULL
  }
  return [lindex $found 0]
}

set bank RM_IHPSG13_1P_2048x64_c2_bm_bist
set north_row {}
set south_row {}
foreach { pattern row } { *sym_bank0* north *harq_bank0* north *harq_bank1* north *sym_bank1* south *harq_bank2* south *harq_bank3* south } {
  set inst [macro $pattern $bank]
  if { $inst == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  if { $row == "north" } {
    set ok [expr { [$inst getOrient] == "R0" && [$box yMax] == [$core yMax] }]
    lappend north_row $inst
  } else {
    set ok [expr { [$inst getOrient] == "MX" && [$box yMin] == [$core yMin] }]
    lappend south_row $inst
  }
  result $ok macro_[string trim $pattern *] "[$inst getOrient] at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]], flush with the $row core edge, pins to the band"
  result [expr { [$inst getPlacementStatus] in { LOCKED FIRM COVER } }] macro_fixed_[string trim $pattern *] [$inst getPlacementStatus]
}

# Columns in the order sym, harq0/2, harq1/3 from west to east, stacked,
# with channels of at least MACRO_CHANNEL_MIN.
proc x_min { inst } {
  return [[$inst getBBox] xMin]
}

proc x_max { inst } {
  return [[$inst getBBox] xMax]
}

set channels {}
foreach row [list $north_row $south_row] {
  if { [llength $row] != 3 } {
    continue
  }
  set xs [lmap inst $row { x_min $inst }]
  result [expr { $xs == [lsort -integer $xs] }] macro_columns "west to east [lmap inst $row { lindex [split [$inst getName] ./] end-1 }]"
  for { set i 0 } { $i < 2 } { incr i } {
    set west [lindex $row $i]
    set east [lindex $row [expr { $i + 1 }]]
    set gap [um [expr { [x_min $east] - [x_max $west] }]]
    result [expr { $gap >= [dict get $settings MACRO_CHANNEL_MIN] }] macro_channel [format "%.2f um (at least %s)" $gap [dict get $settings MACRO_CHANNEL_MIN]]
    lappend channels [list [x_max $west] [x_min $east]]
  }
}
if { [llength $north_row] == 3 && [llength $south_row] == 3 } {
  result [expr { [lmap inst $north_row { x_min $inst }] == [lmap inst $south_row { x_min $inst }] }] macro_stacked "north and south columns aligned"
  set band_low [[[lindex $south_row 0] getBBox] yMax]
  set band_high [[[lindex $north_row 0] getBBox] yMin]
  set delay_line [macro *delay_line* RM_IHPSG13_2P_256x16_c2_bm_bist]
  set table [macro *etfci_table* RM_IHPSG13_1P_64x64_c2_bm_bist]
  if { $delay_line != "NULL" && $table != "NULL" } {
    set inside 1
    foreach inst [list $delay_line $table] {
      set box [$inst getBBox]
      set inside [expr { $inside && [$box yMin] > $band_low && [$box yMax] < $band_high }]
    }
    result $inside macro_band "delay line and E-TFCI table between the rows"
    result [expr { [[$delay_line getBBox] xMax] < [[$table getBBox] xMin] + [[$table getBBox] getDX] / 2 }] macro_band_order "delay line west of the table's centre"
  }
}

# KEEP-OUTS
# A placement blockage reaches MACRO_BLOCKAGE_HALO past every side of each
# macro that faces the core, and MACRO_PIN_HALO past its pin edge; no cell
# lies in it.
set halo [expr { round([dict get $settings MACRO_BLOCKAGE_HALO] * [$block getDbUnitsPerMicron]) }]
set pin_halo [expr { round([dict get $settings MACRO_PIN_HALO] * [$block getDbUnitsPerMicron]) }]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set south [expr { [$inst getOrient] == "R0" ? $pin_halo : $halo }]
  set north [expr { [$inst getOrient] == "R0" ? $halo : $pin_halo }]
  set want [list [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $south) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $north) }]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3] } {
      set covered 1
    }
  }
  result $covered keepout_[lindex [split [$inst getName] ./] end-1] "placement blockage over the macro and its halo"
  lappend keepouts $want
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $keepouts {
    if { [$box xMax] > [lindex $area 0] && [$box xMin] < [lindex $area 2] && [$box yMax] > [lindex $area 1] && [$box yMin] < [lindex $area 3] } {
      incr intruders
      if { $intruders <= 5 } {
        puts "  cell [$inst getName] inside a keep-out"
      }
    }
  }
}
result [expr { $intruders == 0 }] keepout_cells "$intruders cells inside macro keep-outs"

# PINS
proc edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if { [$box yMax] == [$die yMax] } { return north }
    if { [$box yMin] == [$die yMin] } { return south }
    if { [$box xMin] == [$die xMin] } { return west }
    if { [$box xMax] == [$die xMax] } { return east }
  }
  return none
}

proc pin_x { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

set sides { core_clk north ring_clk north core_rst_n north ring_rst_n north ring_* north smp_* north
  sb_* south edpcch_* south scan_* south cs_in_* west cs_out_* east }
set misplaced {}
set outside_channels {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  incr signal_ports
  set expected none
  foreach { pattern side } $sides {
    if { [string match $pattern [$bterm getName]] } {
      set expected $side
      break
    }
  }
  set actual [edge $bterm]
  if { $actual != $expected } {
    lappend misplaced "[$bterm getName] ($actual, wanted $expected)"
  } elseif { $actual in { north south } } {
    set x [pin_x $bterm]
    set inside 0
    foreach channel $channels {
      set inside [expr { $inside || ($x > [lindex $channel 0] && $x < [lindex $channel 1]) }]
    }
    if { !$inside } {
      lappend outside_channels [$bterm getName]
    }
  }
}
result [expr { $misplaced == {} }] pin_sides "[llength $misplaced] of $signal_ports ports off their edge [lrange $misplaced 0 4]"
result [expr { $outside_channels == {} && $channels != {} }] pin_channels "[llength $outside_channels] north or south ports outside the channels [lrange $outside_channels 0 4]"

# core_clk enters the north channel mouth nearest the die's centre.
set clock [$block findBTerm core_clk]
if { $clock != "NULL" && $channels != {} } {
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set nearest [lindex [lsort -real -index 0 [lmap channel [lrange $channels 0 1] {
    list [expr { min(abs([lindex $channel 0] - $centre), abs([lindex $channel 1] - $centre)) }] $channel }]] 0 1]
  set x [pin_x $clock]
  result [expr { [edge $clock] == "north" && $x > [lindex $nearest 0] && $x < [lindex $nearest 1] }] pin_clock \
    [format "core_clk at x %.2f um, channel %.2f-%.2f um" [um $x] [um [lindex $nearest 0]] [um [lindex $nearest 1]]]
}

# SCAN CHAINS
# Traced on the netlist: from scan_in[k] through buffers to a scan input,
# then from each flop's Q to the next SCD, to scan_out[k].
proc loads { net } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# Follows buffers and inverters, which repair may put into a chain, and
# returns {kind object inversions}.
proc next_flop { net } {
  set queue [list [list $net 0]]
  for { set step 0 } { $queue != {} && $step < 256 } { incr step } {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCD" } {
        return [list flop $inst $inversions]
      }
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif { [regexp {^sg13g2_inv} $master] } {
        lappend queue [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
      }
    }
  }
  return [list none "" 0]
}

set stages [find_synchronizers $block]
set chained [dict create]
set lengths {}
for { set index 0 } { $index < 9 } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" } {
    result 0 chain_$index "no port scan_in\[$index\]"
    continue
  }
  set domains {}
  set length 0
  set inverted 0
  set last ""
  lassign [next_flop [$port getNet]] kind object inversions
  while { $kind == "flop" && ![dict exists $chained [$object getName]] } {
    dict set chained [$object getName] $index
    lappend domains [flop_domain $object]
    incr length
    incr inverted [expr { $inversions % 2 }]
    set last $object
    lassign [next_flop [[$object findITerm Q] getNet]] kind object inversions
  }
  incr inverted [expr { $inversions % 2 }]
  set domain [expr { $index < 8 ? "core_clk" : "ring_clk" }]
  set single [expr { [lsort -unique $domains] == [list $domain] }]
  set ending [expr { $kind == "port" && $object == "scan_out\[$index\]" }]
  set last_stage [expr { $last != "" && [dict exists $stages [$last getName]] }]
  result [expr { $single && $ending && !$last_stage && $length > 0 && $inverted == 0 }] chain_$index \
    "$length flops on [lsort -unique $domains], $inverted inverting links, ends at [expr { $ending ? $object : "a break" }]"
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 7]
if { [llength $core_lengths] == 8 } {
  set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
  result [expr { $spread <= 1 }] chain_balance "core_clk chains of $core_lengths flops"
}

set unknown {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![is_flop $inst] } {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
  }
}
result [expr { $unknown == {} }] chain_masters "[llength $unknown] flops of a master without a scan twin [lrange $unknown 0 4]"

set loose {}
set synchronizers_in_chains {}
foreach inst [$block getInsts] {
  if { ![is_flop $inst] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $stages $name] } {
    if { [dict exists $chained $name] || [is_scan_flop $inst] } {
      lappend synchronizers_in_chains $name
    }
  } elseif { ![dict exists $chained $name] } {
    lappend loose $name
  }
}
result [expr { $loose == {} }] chain_coverage "[llength $loose] flops outside every chain [lrange $loose 0 4]"
result [expr { $synchronizers_in_chains == {} && [dict size $stages] > 0 }] chain_synchronizers \
  "[dict size $stages] synchronizer flops, [llength $synchronizers_in_chains] of them scan flops or chained"

# ROUTING LAYERS
# Signals on Metal2 to Metal5, supply straps on Metal1, Metal5 and
# TopMetal1 (the SRAM pins on Metal4 take vias only), TopMetal2 empty.
result [expr { [dict get $settings MIN_ROUTING_LAYER] == "Metal2" && [dict get $settings MAX_ROUTING_LAYER] == "Metal5" }] \
  routing_layers "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set handle [open [dict get $settings FASTROUTE_TCL]]
set script [read $handle]
close $handle
result [regexp {set_routing_layers\s+-signal\s+\$::env\(MIN_ROUTING_LAYER\)-\$::env\(MAX_ROUTING_LAYER\)} $script] \
  routing_layers_router "the router takes the signal layers from the settings"

set supply_layers {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr { $supply_layers == {Metal1 Metal5 TopMetal1} }] routing_supply "straps on $supply_layers"

set wire_layers {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      lappend wire_layers [[$shape getTechLayer] getName]
    }
  }
}
set wire_layers [lsort -unique $wire_layers]
proc outside { layers allowed } {
  set found {}
  foreach layer $layers {
    if { $layer ni $allowed } {
      lappend found $layer
    }
  }
  return $found
}

set allowed { Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 }
result [expr { [outside $wire_layers $allowed] == {} }] \
  routing_signals "signal wires on [expr { $wire_layers == {} ? "no layer yet" : $wire_layers }]"

set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_layers [$bterm getSigType] [[$box getTechLayer] getName]
    }
  }
}
set signal_pin_layers [lsort -unique [dict get $pin_layers SIGNAL]]
result [expr { [outside $signal_pin_layers $allowed] == {} }] \
  routing_pins "signal pins on $signal_pin_layers"
set supply_pin_layers [lsort -unique [concat [expr { [dict exists $pin_layers POWER] ? [dict get $pin_layers POWER] : {} }] \
  [expr { [dict exists $pin_layers GROUND] ? [dict get $pin_layers GROUND] : {} }]]]
result [expr { $supply_pin_layers == {TopMetal1} }] routing_supply_pins "supply pins on [expr { $supply_pin_layers == {} ? "no layer" : $supply_pin_layers }]"

finish
