# Cells whose names match a pattern of keep and none of drop are grouped in
# an inclusive region over the box, given in database units.
proc create_region { name box keep drop error_id cells } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set member 0
    foreach pattern $keep {
      if { [string match $pattern $inst_name] } {
        set member 1
      }
    }
    foreach pattern $drop {
      if { [string match $pattern $inst_name] } {
        set member 0
      }
    }
    if { $member } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW $error_id "No $cells cells found for the region."
  }
  puts [format "Regions: %d %s cells in %.1f %.1f %.1f %.1f" $members $cells \
    [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] [expr { double($x2) / $dbu }] [expr { double($y2) / $dbu }]]
}

# PASS-THROUGH REGION
# The chip-sum stages carry the same traffic in every workload, and their
# registers hang on the free-running clock through port-enabled gates. Their
# data wires cross the die wherever the stages stand, so both stages are kept
# at the mouth of the clock channel, under the core_clk pin, and the
# free-running tree needs no branch along the band to reach them. The
# region steers placement only and is dropped before the clock tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The pins are not placed yet. core_clk will enter at the east side of the
# channel west of the middle north macro, where the pin script puts it. The
# macros' keep-outs give the channel and the band's top edge.
set band_top [$core yMax]
set north {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMax] >= [$core yMax] } {
    set band_top [expr { min($band_top, [$box yMin]) }]
    lappend north [$box xMin]
  }
}
if { [llength $north] != 3 } {
  utl::error FLW 982 "Expected keep-outs of three macros on the north core edge."
}
set center [lindex [lsort -integer $north] 1]

# Room for the 192 stage flops, their gates and the repeaters of their
# wires, at a low density beside harq0's capture registers.
set width [expr { round(480 * $dbu) }]
set height [expr { round(190 * $dbu) }]
set x1 [expr { max([$core xMin], $center - $width / 2) }]
set x2 [expr { min([$core xMax], $x1 + $width) }]
set y2 $band_top
set y1 [expr { $y2 - $height }]

create_region pass_through [list $x1 $y1 $x2 $y2] {u_chipsum.*} {} 981 pass-through

# SAMPLE INPUT REGION
# The sample counter, the smp_valid and smp_tti_* port registers and their
# port gates hang on the free-running clock like the pass-through, and so
# does the core reset synchronizer. Left free, the placer took them 600 um
# down the band, and the free-running tree followed them there. They stand
# beside the pass-through region instead, under the clock and reset pins.
# The sample data registers and their gates stay in the north channel
# under their own pins.
set width [expr { round(260 * $dbu) }]
set sample_x1 $x2
set sample_x2 [expr { min([$core xMax], $sample_x1 + $width) }]
create_region sample_input [list $sample_x1 $y1 $sample_x2 $y2] {u_front.u_sample_in.* u_core_reset.*} \
  {u_front.u_sample_in.sample_data* u_front.u_sample_in.u_data_gate.*} 983 "sample input"
