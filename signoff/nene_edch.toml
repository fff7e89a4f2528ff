include = "signoff/nene_edch.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/nene_edch.v"
def = "$build/layout/results/ihp-sg13g2/nene_edch/base/6_final.def"
gds = "$build/fill/nene_edch.gds"

# ELECTRICAL RULES
# The block's slew rule, which the constraints set for data nets; clock nets
# have a tighter one there.
[timing]
max_slew_ns = 1.2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nene_edch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nene_edch_shift.sdc"]

# PORTS IN SHIFT
# The functional ports carry no data while the chains shift. They keep their
# functional budgets there, so that every port path stays timed in both modes.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "edpcch_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cs_in_*"
modes = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "cs_out_*"
modes = ["shift"]
output_ns = [0.0, 5.9]

# SCAN PORTS IN FUNC
# Once the chains are stitched, their ends carry functional data in func. They
# keep the share of the period that the specification gives them in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tb/nene_edch_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/nene_edch_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/nene_edch_sram_models.sv"

# POWER
[power]
workload = "case=sustained"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout, where scan_in and scan_out are rewired"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets reach only the first two flops of a synchronizer in their own domain; the core reset then passes two more flops, so that it asserts at a clock edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizers are bypassed, so the tester drives every reset pin from the port"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req"]
reason = "the ring's request to the core, through the two-stage synchronizer of the configuration unit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.header", "u_ring.g_data*"]
reason = "the frame is held in the ring while the request is up, and the core copies it once under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack", "u_core_reset.reset_n"]
reason = "the core's acknowledge and its reset, each through a two-stage synchronizer of the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata", "u_config.core_refused"]
reason = "the read result and the refusal are held in the core while the acknowledge is up, and the ring takes them under the synchronized acknowledge"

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
