include = ["signoff/nene_edch.limits.toml", "signoff/nene_edch.common.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/nene_edch.v"
def = "$build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def"
gds = "$build/fill/nene_edch.gds"

# OWN CHECKS, EACH ON A PLANTED FAULT
# Each fault damages one built file of the routed layout in the copy, and the
# own check must then fail. make is told to take the damaged file as it is
# (-o), so that no stage is rebuilt over the fault. The command removes the
# check's log first, so that the check runs on the clean copy as well as on
# the damaged one. Note that -o also keeps make from remaking anything on
# account of that file, so a report made from the activity files is removed
# with the log.
[[fault]]
name = "fourstate_fifo_count_without_reset"
build = "python3 scripts/faults/set_pin.py build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_back\\.u_backend\\.u_derate\\.u_output_fifo\\.count\\[\\d\\]\\$_DFFE_PP0P_' --pin RESET_B --net \"1'b1\""
command = "make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v fourstate-routed"
says = "FOURSTATE FAIL"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 scripts/faults/set_pin.py build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_back\\.u_backend\\.u_derate\\.sb_valid\\$_DFFE_PP_' --pin SCE --net \"1'b0\""
command = "make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v scan-routed"
says = "SCAN FAIL"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v"]

[[fault]]
name = "fingers_on_the_free_clock"
build = "python3 scripts/faults/set_pin.py build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instances 'u_front\\..*DFF.*' --pin CLK --net core_clk"
command = "rm -f build/power/final/gated_flops.log && make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v gated-flops"
says = "FAIL gated flip-flops"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "port_register_clock_loaded"
build = "python3 scripts/faults/load_net.py build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef --netlist build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instance 'u_back.u_backend.u_decision.edpcch_valid$_SDFF_PP0_' --pin CLK --picofarads 2"
command = "rm -f build/skew/slow.log && make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef build/skew/slow.log"
says = "port skew slow: FAIL"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "core_reset_net_loaded"
build = "python3 scripts/faults/load_net.py build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef --netlist build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v --instance 'u_core_reset.reset_n$_DFF_P_' --pin Q --picofarads 5"
command = "rm -f build/reset/slow.log && make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef build/reset/slow.log"
says = "reset timing slow: FAIL"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef"]

[[fault]]
name = "idle_activity_of_sustained"
build = "cp build/power/final/sustained.saif build/power/final/idle.saif"
command = "rm -f build/power/final/idle.power.rpt build/power/final/ratios.log && make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef -o build/power/final/sustained.saif -o build/power/final/idle.saif -o build/power/final/partial.saif -o build/power/final/seed2/sustained.saif -o build/power/final/seed2/idle.saif -o build/power/final/seed2/partial.saif build/power/final/ratios.log"
says = "FAIL idle / sustained"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef", "build/power/final/sustained.saif", "build/power/final/idle.saif", "build/power/final/partial.saif", "build/power/final/seed2/sustained.saif", "build/power/final/seed2/idle.saif", "build/power/final/seed2/partial.saif"]
release = true

[[fault]]
name = "straps_wider_than_the_block"
build = "sed -i 's/^IR_STRAP_PITCH := .*/IR_STRAP_PITCH := 2400/' Makefile"
command = "rm -f build/ir/straps/ir.log && make -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def -o build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef -o build/power/final/sustained.saif build/ir/straps/ir.log"
says = "IR FAIL"
needs = ["build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def", "build/layout/results/ihp-sg13g2/nene_edch/base/6_final.spef", "build/power/final/sustained.saif"]
release = true

[[fault]]
name = "topmetal2_shape_in_block"
build = "python3 scripts/faults/add_shape.py build/fill/nene_edch.gds --top nene_edch --layer 134/0 --box 1500,1000,1510,1010"
command = "rm -f build/fill/top_layers.log && make -o build/fill/nene_edch.gds build/fill/top_layers.log"
says = "TOP LAYERS FAIL"
needs = ["build/fill/nene_edch.gds"]

# HAND-OFF VIEWS
# The committed abstract and timing models equal the ones built from this
# layout
[[rebuilt]]
committed = "views/nene_edch.lef"
built = "$build/views/nene_edch.lef"

[[rebuilt]]
committed = "views/nene_edch_slow.lib"
built = "$build/views/nene_edch_slow.lib"

[[rebuilt]]
committed = "views/nene_edch_typ.lib"
built = "$build/views/nene_edch_typ.lib"

[[rebuilt]]
committed = "views/nene_edch_fast.lib"
built = "$build/views/nene_edch_fast.lib"
