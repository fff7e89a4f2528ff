# TOUCHED NETS BELOW THE ECO'S TOP LAYER
# The router's own layer range for single nets, which its global and
# detailed routes keep to except on the way into a pin
if { $::eco_nets != {} } {
  set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $::eco_nets]
}
puts "ECO: [llength $::eco_nets] touched nets held to $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)"
