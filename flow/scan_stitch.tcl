# SCAN STITCHING
# Runs after the first global placement. Eight core_clk chains of equal
# length on scan_in[7:0]/scan_out[7:0] and one ring_clk chain on bit 8.
# The core flops are cut into eight slices from west to east; each slice is
# walked in narrow strips, up one strip and down the next, so that a chain
# starts and ends at the south side, where its ports are.
source [file join [file dirname [info script]] scan_trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr { 40 * $dbu }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops up and down an even number of strips of about the given
# width, falling-edge flops first so that each takes its bit half a cycle
# before the rising ones.
proc serpentine { flops strip_width } {
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set span [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set strips [expr { 2 * max(1, round($span / (2.0 * $strip_width))) }]
  set keyed {}
  foreach inst $flops x $xs {
    set y [lindex [centre $inst] 1]
    set strip [expr { min($strips - 1, ($x - $x_min) * $strips / $span) }]
    set along [expr { $strip % 2 ? -$y : $y }]
    set edge [expr { [string match *~ [flop_domain $inst]] ? 0 : 1 }]
    lappend keyed [list $edge $strip $along $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# A chain ends on a flop with an asynchronous reset, so that scan_out is
# known from the reset on in the functional mode; a flop without reset there
# would leave it unknown until the first load.
proc has_reset { inst } {
  lassign [trace_source [[$inst findITerm RESET_B] getNet]] kind
  return [expr { $kind != "tie" && $kind != "open" }]
}

# Moves the last flop with a reset to the end of the chain; returns the
# chain unchanged when it holds none.
proc end_on_reset { flops } {
  for { set i [expr { [llength $flops] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { [has_reset [lindex $flops $i]] } {
      return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }
  }
  return $flops
}

# A chain of flops without reset alone (a slice of datapath) swaps its last
# flop with the nearest flop with a reset inside another chain, which keeps
# the chains equally long. Returns the new list of chains.
proc borrow_reset_ends { chains } {
  for { set index 0 } { $index < [llength $chains] } { incr index } {
    set flops [lindex $chains $index]
    if { [has_reset [lindex $flops end]] } {
      continue
    }
    lassign [centre [lindex $flops end]] end_x end_y
    set best {}
    for { set other 0 } { $other < [llength $chains] } { incr other } {
      if { $other == $index } {
        continue
      }
      set donor [lindex $chains $other]
      for { set i 0 } { $i < [llength $donor] - 1 } { incr i } {
        set inst [lindex $donor $i]
        if { ![has_reset $inst] } {
          continue
        }
        lassign [centre $inst] x y
        set distance [expr { abs($x - $end_x) + abs($y - $end_y) }]
        if { $best == {} || $distance < [lindex $best 0] } {
          set best [list $distance $other $i]
        }
      }
    }
    if { $best == {} } {
      utl::error FLW 934 "No flop with a reset for the end of chain $index."
    }
    lassign $best distance other i
    set donor [lindex $chains $other]
    set borrowed [lindex $donor $i]
    lset donor $i [lindex $flops end]
    lset flops end $borrowed
    lset chains $other $donor
    lset chains $index $flops
    puts [format "Scan stitch: chain %d ends on %s of chain %d, %.0f um away" $index [$borrowed getName] $other \
      [expr { double($distance) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
  }
  return $chains
}

proc new_buffer { block name input_net output_net location } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Hooks the chain between its ports. The RTL ties scan_out low, so the
# output port is taken off whatever drives it, and the cells left driving
# nothing are removed.
proc stitch { block index flops } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 931 "Ports scan_in\[$index\] and scan_out\[$index\] are needed for chain $index."
  }

  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_chain$index.head"]
  new_buffer $block "scan_chain$index.in_buffer" $in_net $first_net [centre [lindex $flops 0]]
  [[lindex $flops 0] findITerm SCD] connect $first_net

  for { set i 1 } { $i < [llength $flops] } { incr i } {
    [[lindex $flops $i] findITerm SCD] connect [output_net [lindex $flops [expr { $i - 1 }]]]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$index\].chain"]
  $scan_out connect $out_net
  new_buffer $block "scan_chain$index.out_buffer" [output_net [lindex $flops end]] $out_net [centre [lindex $flops end]]
  remove_dangling $block $old_net
}

proc remove_dangling { block net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]] } {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# CHAINS BY DOMAIN
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set domain [string trimright [flop_domain $inst] ~]
  if { $domain == "core_clk" } {
    lappend core_flops $inst
  } elseif { $domain == "ring_clk" } {
    lappend ring_flops $inst
  } else {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from '$domain', neither core_clk nor ring_clk."
  }
}
if { [llength $core_flops] < 8 || [llength $ring_flops] < 1 } {
  utl::error FLW 933 "Too few scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk."
}

set core_chains 8
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]]
set count [llength $by_x]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  set flops [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
  lappend chains [end_on_reset [serpentine $flops $strip_width]]
}
set chains [borrow_reset_ends $chains]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  stitch $block $chain [lindex $chains $chain]
  puts "Scan stitch: chain $chain on core_clk, [llength [lindex $chains $chain]] flops"
}
set ring_chain [end_on_reset [serpentine $ring_flops $strip_width]]
if { ![has_reset [lindex $ring_chain end]] } {
  utl::error FLW 935 "No flop with a reset for the end of the ring_clk chain."
}
stitch $block 8 $ring_chain
puts "Scan stitch: chain 8 on ring_clk, [llength $ring_flops] flops"
