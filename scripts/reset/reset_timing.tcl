set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# RESET ASSERTION AS DATA
# The core reset asserts from a flop just after a core_clk edge. Every flop it
# clears then changes through its clear arc, which timing leaves out by
# default. With those arcs on, the paths from the reset flop through a clear
# pin and on through the cleared flop's output are timed like data. Clock-gate
# enables and SRAM pins that the reset moves must settle before the next edge
# and stay put past the hold time of the edge that launched it, so that no gate
# closes as its latch does. Registers are left out: a register with a reset is
# still held in reset at the next edge, and one without holds no value that is
# used after a reset.
set sta_preset_clear_arcs_enabled 1

set reset_flops [get_cells $::env(RESET_FLOP)]
if {[llength $reset_flops] != 1} {
  puts "reset timing $corner: FAIL, [llength $reset_flops] cells match $::env(RESET_FLOP)"
  exit 1
}
set clear_pins [get_pins -quiet */RESET_B]
set outputs [all_registers -output_pins]
set gate_enables [get_pins -quiet */GATE]
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet *u_macro] -filter "direction == input"]
set endpoints [concat $gate_enables $macro_inputs]
puts "reset timing $corner: [llength $clear_pins] clear pins, [llength $gate_enables] clock-gate enables, [llength $macro_inputs] SRAM inputs"
if {[llength $clear_pins] == 0 || [llength $outputs] == 0 || [llength $gate_enables] == 0 || [llength $macro_inputs] == 0} {
  puts "reset timing $corner: FAIL, a class of pins was not found"
  exit 1
}

set failures 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $reset_flops -through $clear_pins -through $outputs -to $endpoints \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "reset timing $corner: FAIL, no $check path from the reset flop through a cleared flop"
    exit 1
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack endpoint
  puts [format "%s: worst slack %.3f ns at %s" $check $slack $endpoint]
  report_checks -from $reset_flops -through $clear_pins -through $outputs -to $endpoints \
    -path_delay $delay -format full -fields {fanout}
  if {$slack < 0.0} {
    incr failures
  }
}

if {$failures} {
  puts "reset timing $corner: FAIL"
  exit 1
}
puts "reset timing $corner: PASS"
exit 0
