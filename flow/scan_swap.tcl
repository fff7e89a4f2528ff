# SCAN FLOP SWAP
# Runs after the floorplan and before the grid. Every flop but the
# synchronizers becomes its scan twin with SCE on scan_en; SCD stays open
# until the chains are stitched after the first global placement.
source [file join [file dirname [info script]] scan_trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set stages [find_synchronizers $block]
set port [$block findBTerm scan_en]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 921 "Port scan_en has no net to drive the scan enables."
}
set scan_enable [$port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![is_flop $inst] } {
    utl::warn FLW 923 "Flop [$inst getName] is a [[$inst getMaster] getName], which has no scan twin here; it stays out of the chains."
  }
  if { ![is_plain_flop $inst] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $stages $name] } {
    incr kept
    continue
  }
  if { [flop_domain $inst] == "" } {
    utl::error FLW 922 "Flop $name has a clock that does not trace back to a clock port."
  }

  set twin [odb::dbInst_create $block [$db findMaster $::scan_twin([[$inst getMaster] getName])] "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, $kept synchronizer flops kept"
dict for { name stage } $stages {
  puts "Scan swap: synchronizer stage $stage $name"
}
