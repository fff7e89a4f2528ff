include = ["signoff/nene_edch.limits.toml", "signoff/nene_edch.common.toml"]
design = "eco/eco1/design.json"

[vars]
build = "build"

# Release 1.1: release 1.0's final layout with a metal-only change on its
# spare cells, and the patched RTL synthesized again
[files]
synth = "$build/eco1/synth/nene_edch.v"
def = "$build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def"
gds = "$build/eco1/fill/nene_edch.gds"

# FROZEN
[frozen]
start = "$build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only functional change on the spare cells: pins are reconnected and the touched nets routed again below TopMetal1, which with TopVia1 carries the grid's top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# OWN CHECKS, EACH ON A PLANTED FAULT
# Release 1.0's faults, planted in the ECO's build folder and caught by the
# same targets made with the ECO's build settings. As there, -o keeps make
# from remaking anything over a damaged file.
[[fault]]
name = "fourstate_fifo_count_without_reset"
build = "python3 scripts/faults/set_pin.py build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_back\\.u_backend\\.u_derate\\.u_output_fifo\\.count\\[\\d\\]\\$_DFFE_PP0P_' --pin RESET_B --net \"1'b1\""
command = "make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given fourstate-routed"
says = "FOURSTATE FAIL"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 scripts/faults/set_pin.py build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_back\\.u_backend\\.u_derate\\.sb_valid\\$_DFFE_PP_' --pin SCE --net \"1'b0\""
command = "make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given scan-routed"
says = "SCAN FAIL"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v"]

[[fault]]
name = "fingers_on_the_free_clock"
build = "python3 scripts/faults/set_pin.py build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_front\\..*DFF.*' --pin CLK --net core_clk"
command = "rm -f build/eco1/power/final/gated_flops.log && make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given gated-flops"
says = "FAIL gated flip-flops"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "port_register_clock_loaded"
build = "python3 scripts/faults/load_net.py build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef --netlist build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instance 'u_back.u_backend.u_decision.edpcch_valid$_SDFF_PP0_' --pin CLK --picofarads 2"
command = "rm -f build/eco1/skew/slow.log && make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given build/eco1/skew/slow.log"
says = "port skew slow: FAIL"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "core_reset_net_loaded"
build = "python3 scripts/faults/load_net.py build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef --netlist build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instance 'u_core_reset.reset_n$_DFF_P_' --pin Q --picofarads 5"
command = "rm -f build/eco1/reset/slow.log && make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given build/eco1/reset/slow.log"
says = "reset timing slow: FAIL"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "idle_activity_of_sustained"
build = "cp build/eco1/power/final/sustained.saif build/eco1/power/final/idle.saif"
command = "rm -f build/eco1/power/final/idle.power.rpt build/eco1/power/final/ratios.log && make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef -o build/eco1/power/final/sustained.saif -o build/eco1/power/final/idle.saif -o build/eco1/power/final/partial.saif -o build/eco1/power/final/seed2/sustained.saif -o build/eco1/power/final/seed2/idle.saif -o build/eco1/power/final/seed2/partial.saif BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given build/eco1/power/final/ratios.log"
says = "FAIL idle / sustained"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef", "build/eco1/power/final/sustained.saif", "build/eco1/power/final/idle.saif", "build/eco1/power/final/partial.saif", "build/eco1/power/final/seed2/sustained.saif", "build/eco1/power/final/seed2/idle.saif", "build/eco1/power/final/seed2/partial.saif"]
release = true

[[fault]]
name = "straps_wider_than_the_block"
build = "sed -i 's/^IR_STRAP_PITCH := .*/IR_STRAP_PITCH := 2400/' Makefile"
command = "rm -f build/eco1/ir/straps/ir.log && make -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef -o build/eco1/power/final/sustained.saif BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given build/eco1/ir/straps/ir.log"
says = "IR FAIL"
needs = ["build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/eco1/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef", "build/eco1/power/final/sustained.saif"]
release = true

[[fault]]
name = "topmetal2_shape_in_block"
build = "python3 scripts/faults/add_shape.py build/eco1/fill/nene_edch.gds --top nene_edch --layer 134/0 --box 1500,1000,1510,1010"
command = "rm -f build/eco1/fill/top_layers.log && make -o build/eco1/fill/nene_edch.gds BUILD=build/eco1 DESIGN=eco/eco1/design.json FINAL_SET=given build/eco1/fill/top_layers.log"
says = "TOP LAYERS FAIL"
needs = ["build/eco1/fill/nene_edch.gds"]

# HAND-OFF VIEWS
# The committed abstract and timing models of release 1.1 equal the ones
# built from the ECO's layout
[[rebuilt]]
committed = "views/eco1/nene_edch.lef"
built = "$build/eco1/views/nene_edch.lef"

[[rebuilt]]
committed = "views/eco1/nene_edch_slow.lib"
built = "$build/eco1/views/nene_edch_slow.lib"

[[rebuilt]]
committed = "views/eco1/nene_edch_typ.lib"
built = "$build/eco1/views/nene_edch_typ.lib"

[[rebuilt]]
committed = "views/eco1/nene_edch_fast.lib"
built = "$build/eco1/views/nene_edch_fast.lib"
