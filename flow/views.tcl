# HAND-OFF VIEWS
# One corner a session. With several corners loaded, the timing model of
# the fast corner would take the slow clock-to-output of the block.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The routed constraints name the slow library's buffer as the driver of
# every input, which would add its delay to every arc of the model at any
# corner, so those lines are left out.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints [file join $::env(VIEW_WORK) $::env(DESIGN_NAME)_$::env(VIEW_CORNER).sdc]
set target [open $constraints w]
set dropped 0
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $target $line
}
close $target
if { $dropped == 0 } {
  utl::warn FLW 971 "The constraints name no driving cell; nothing was left out."
}
read_sdc $constraints
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model holds the tree's own delay, not the latency of the source.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib]

if { $::env(VIEW_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $::env(DESIGN_NAME).lef]
}
