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
