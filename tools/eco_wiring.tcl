# WIRING OF THE ECO
# The router's own check for opens, dead ends, rings and joints by metal
set ::eco_wiring_faults [check_wiring]
