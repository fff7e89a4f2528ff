foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc signal_terms { terms direction } {
  set found {}
  foreach term $terms {
    if {[$term is${direction}Signal]} {
      lappend found $term
    }
  }
  return $found
}

# LAUNCHING REGISTER
# The register that drives the port is found back through buffers; its clock
# pin is then moved behind a chain of delay cells, placed on the register,
# which delays that one register by about a nanosecond at the slow corner.
set port $::env(PORT)
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

set net [[$block findBTerm $port] getNet]
while {1} {
  set drivers [signal_terms [$net getITerms] Output]
  if {[llength $drivers] != 1} {
    puts "detour: $port is not driven through single buffers from a register"
    exit 1
  }
  set driver [[lindex $drivers 0] getInst]
  set driver_name [$driver getName]
  if {[dict exists $clock_pins $driver_name]} {
    break
  }
  set inputs [signal_terms [$driver getITerms] Input]
  if {[llength $inputs] != 1} {
    puts "detour: $port is not driven through single buffers from a register"
    exit 1
  }
  set net [[lindex $inputs 0] getNet]
}
set clock_pin [dict get $clock_pins $driver_name]
set register [$block findInst [get_full_name [$clock_pin instance]]]
set clock_term [$register findITerm [get_name [$clock_pin port]]]
set source_net [$clock_term getNet]
lassign [$register getLocation] x y

# DELAY CHAIN
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set chain_net $source_net
$clock_term disconnect
for {set stage 0} {$stage < 2} {incr stage} {
  set cell [odb::dbInst_create $block $master "skew_detour_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $chain_net
  set chain_net [odb::dbNet_create $block "skew_detour_net_$stage"]
  [$cell findITerm X] connect $chain_net
}
$clock_term connect $chain_net

puts "detour: [$register getName]/[[$clock_term getMTerm] getName] behind 2 delay cells on net [$source_net getName]"
write_def $::env(OUT_DEF)
exit 0
