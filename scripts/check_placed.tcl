# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every warning of the timer while the constraints are read counts, since a
# name that matches nothing only warns
rename ::sta::sta_warn ::sta::sta_warn_as_given
proc ::sta::sta_warn {id message} {
  lappend ::constraint_warnings "STA-$id $message"
  ::sta::sta_warn_as_given $id $message
}
set ::constraint_warnings {}
if {[catch {read_sdc $::env(SDC)} message]} {
  lappend failures "constraints: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_as_given ::sta::sta_warn
foreach warning $::constraint_warnings {
  lappend failures "constraints: $warning"
}

# ENDPOINTS
# Unconstrained endpoints, registers without a clock, loops, generated clocks
# and registers on several clocks; inputs without a delay are the asynchronous
# resets, which a maximum delay bounds
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  lappend failures "timing: [lindex $finding 0] [lrange $finding 1 8]"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend failures "macro $name: not placed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: origin ($x, $y) off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: turned to [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply [$net getName]: $message"
  }
}

# VERDICT
puts "macros: [llength $macros], constraint warnings: [llength $::constraint_warnings], supply pins on no net: $open_pins"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
