# SRAM CAPTURE REGISTERS
# Read data arrives 9.13 ns after the clock at the slow corner, so each
# output pin's capture flop is moved next to its pin after global placement,
# in the first two rows beyond the pin-edge keep-out (alternate pins, so that
# the 16.8 um flops fit the 11.24 um pin pitch). Detailed placement then
# legalizes them where they are.
source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Flop whose D input the net reaches through buffers alone, or NULL.
proc capture_flop { net } {
  set queue [list $net]
  while { $queue != {} } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] && [[$iterm getMTerm] getName] == "D" } {
        return $inst
      }
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return NULL
}

set moved 0
set missing {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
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
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x iterm
    set flop [capture_flop [$iterm getNet]]
    if { $flop == "NULL" } {
      lappend missing "[$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set row [expr { $index % 2 }]
    incr index
    if { [$macro getOrient] == "R0" } {
      set y [expr { [$box yMin] - $keepout - ($row + 1) * $row_height }]
    } else {
      set y [expr { [$box yMax] + $keepout + $row * $row_height }]
    }
    $flop setLocation [expr { $x - [[$flop getMaster] getWidth] / 2 }] $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}

puts "SRAM capture: $moved flops moved to their pins"
if { $missing != {} } {
  utl::warn FLW 951 "SRAM outputs without a capture flop in front: [llength $missing], such as [lrange $missing 0 3]"
}
