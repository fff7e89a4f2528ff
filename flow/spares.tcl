# SPARE CELLS
# Sourced twice. After the grid it creates the spare groups, held firm at
# their sites so that global placement works around them and the scan
# stitching after the first placement puts their flops on the chains. Before
# detailed placement it frees them, and the legalizer moves them into rows.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
  }
}

if { $spares != {} } {
  set freed 0
  foreach inst $spares {
    if { [$inst getPlacementStatus] == "FIRM" } {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "Spares: $freed spare and tie cells freed for legalization"
  return
}

# GROUP CONTENTS
# Each group holds logic for a small fix, two flops for a state bit and a
# clock gate in front of them. The flops' data inputs are tied low and the
# gate's enable is the second flop's output, so the gate closes for good at
# the first edge that it passes. Its test enable is scan_en, so the flops
# shift with their chain. A gate enable tied off instead would stop the
# clock at the gate in the timer, in shift mode too, and leave the next
# flop of the chain untimed.
set logic_cells {
  inv sg13g2_inv_2 4
  nand sg13g2_nand2_1 4
  nor sg13g2_nor2_1 4
  mux sg13g2_mux2_1 2
}
set flop_master [$db findMaster sg13g2_sdfrbp_1]
set gate_master [$db findMaster sg13g2_slgcp_1]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
foreach { kind name count } $logic_cells {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 961 "Spare master $name is not in the libraries."
  }
}

# The spare gates hang below the back-end top gate, which is closed in idle
# and opens only on cycles with work, so their clock pins cost no power
# while the block waits. On the free-running clock their 20 branches across
# the band cost about 0.37 mW in every workload. In shift scan_en opens
# every gate.
set scan_enable [[$block findBTerm scan_en] getNet]
set back_gate [$block findInst u_back.u_back_gate.u_cell]
if { $scan_enable == "NULL" || $back_gate == "NULL" } {
  utl::error FLW 962 "scan_en or the back-end top gate is missing for the spare flops."
}
set clock [[$back_gate findITerm GCLK] getNet]

# SITES
# Twelve groups stand on two lines across the band, a third and two thirds
# of its height. One more stands beyond the capture rows of every SRAM,
# in front of the middle of its output pins.
set core [$block getCoreArea]
set band_top [$core yMax]
set band_bottom [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMax] >= [$core yMax] } {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
  if { [$box yMin] <= [$core yMin] } {
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sites {}
set columns 6
for { set line 1 } { $line <= 2 } { incr line } {
  set y [expr { $band_bottom + $line * ($band_top - $band_bottom) / 3 }]
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns) }]
    lappend sites [list band[expr { ($line - 1) * $columns + $column }] $x $y]
  }
}

# The capture flops take the first two rows beyond the pin-edge keep-out,
# so the group starts two rows further on.
set index 0
foreach macro [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $macros] {
  set box [$macro getBBox]
  set keepout 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set keepout [expr { max($keepout, [$macro getOrient] == "R0" ? [$box yMin] - [$area yMin] : [$area yMax] - [$box yMax]) }]
    }
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lassign [$iterm getAvgXY] found x y
      lappend pins $x
    }
  }
  if { $pins == {} } {
    utl::error FLW 963 "Macro [$macro getName] has no connected output pin."
  }
  set pins [lsort -integer $pins]
  set x [lindex $pins [expr { [llength $pins] / 2 }]]
  if { [$macro getOrient] == "R0" } {
    set y [expr { [$box yMin] - $keepout - 8 * $row_height }]
  } else {
    set y [expr { [$box yMax] + $keepout + 4 * $row_height }]
  }
  lappend sites [list sram$index $x $y]
  incr index
}

# CREATION
# Spare logic and every tie cell are kept from repair and removal. Flops
# and gates stay free, as the tree builder must connect their clock pins.
proc spare_tie { block master name } {
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]] connect $net
  return $net
}

proc spare_place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set pitch [expr { round(6 * $dbu) }]
set created [dict create]
foreach site $sites {
  lassign $site group x0 y0
  set prefix spare_$group
  set slot 0
  set cells {}

  foreach { kind name count } $logic_cells {
    for { set k 0 } { $k < $count } { incr k } {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$k]
      set net [spare_tie $block $tie_low ${prefix}_${kind}_${k}_tie]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
      lappend cells $inst [$block findInst ${prefix}_${kind}_${k}_tie]
      dict incr created $kind
    }
  }

  set gate [odb::dbInst_create $block $gate_master ${prefix}_gate]
  set low [spare_tie $block $tie_low ${prefix}_flop_tie]
  set high [spare_tie $block $tie_high ${prefix}_reset_tie]
  set gated [odb::dbNet_create $block ${prefix}_clock]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  lappend cells $gate [$block findInst ${prefix}_flop_tie] [$block findInst ${prefix}_reset_tie]
  dict incr created gate
  for { set k 0 } { $k < 2 } { incr k } {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop_$k]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect $low
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm RESET_B] connect $high
    lappend cells $flop
    dict incr created flop
  }
  set state [odb::dbNet_create $block ${prefix}_state]
  [$flop findITerm Q] connect $state
  [$gate findITerm GATE] connect $state

  foreach inst $cells {
    if { [$inst getMaster] != $flop_master && [$inst getMaster] != $gate_master } {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }

  # Three rows of cells, side by side, centred on the site
  set rows 3
  set per_row [expr { ([llength $cells] + $rows - 1) / $rows }]
  foreach inst $cells {
    set column [expr { $slot % $per_row }]
    set row [expr { $slot / $per_row }]
    set x [expr { $x0 + ($column - $per_row / 2) * 2 * $pitch }]
    set y [expr { $y0 + ($row - 1) * $row_height }]
    spare_place $inst [expr { max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x)) }] $y
    incr slot
  }
  puts [format "Spares: group %s at %.1f %.1f, %d cells with their ties" $group \
    [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [llength $cells]]
}

set total 0
dict for { kind count } $created {
  incr total $count
}
# The grid's connection rules were applied before the spares existed
global_connect

puts "Spares: $total spare cells in [llength $sites] groups ([join [lmap { kind count } $created { string cat $count " " $kind }] {, }])"
