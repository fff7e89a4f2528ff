route-06: block slew rule
=========================

The constraints set no maximum transition, so repair worked to the cell
tables' 2.5 ns. On the layout of signoff-03 the worst data slew at the slow
corner was 1.82 ns, at the input of a combiner register. The constraints now
hold every net of the block to a rule of their own:

=============  ========  ==========================================
nets           limit     reason
=============  ========  ==========================================
data           1.2 ns    about a tenth of the 11.76 ns period
clock          0.4 ns    a third of the data rule
=============  ========  ==========================================

Both limits are set once for the functional period and serve shift mode
too. The flow's repair reads them from the constraints at every stage, and
the repair on the routed wires keeps its 20% margin to them. Sign-off's bar
``timing.max_slew_ns`` is set to the same 1.2 ns in the sign-off
configuration, so that a looser rule in the constraints fails there.

The rule made the resizing after placement work harder, and routing left
one net for the repair on the routed wires:

.. code-block:: text

   before: [INFO RSZ-0034] Found 5 slew violations.
           [INFO RSZ-0038] Inserted 362 buffers in 340 nets.
   after:  [INFO RSZ-0034] Found 11 slew violations.
           [INFO RSZ-0036] Found 3 capacitance violations.
           [INFO RSZ-0038] Inserted 511 buffers in 496 nets.
           [INFO RSZ-0034] Found 1 slew violations.      (on the routed wires)

Results
-------

"Before" is 956e467 rebuilt in a build folder of its own, "after" the final
layout of this branch, which also carries the spare cells (eco-01) and the
port gate fit (skew-02). Slews and loads are read on sign-off's parasitics of
each corner. Worst slew is the largest slew at any pin, found by timing
against a limit of 1 ps. Worst capacitance is sign-off's figure, the net
with the least margin to its limit, which is an SRAM output in both layouts.

================================  ========================  ========================
figure                            before (956e467)          after
================================  ========================  ========================
worst data slew, slow             1.822 ns                  1.053 ns
worst data slew, fast             0.780 ns                  0.355 ns
worst clock slew, slow            0.290 ns                  0.281 ns
worst clock slew, fast            0.158 ns                  0.136 ns
worst capacitance, slow           27.7 fF of 64 fF          29.8 fF of 64 fF
worst capacitance, fast           22.7 fF of 64 fF          24.4 fF of 64 fF
setup slack, sign-off (slow)      1.727 ns                  1.874 ns
hold slack, sign-off (fast)       0.077 ns                  0.086 ns
clock slew at registers (typ)     54.4 ps                   104.7 ps
clock skew, sign-off              0.325 ns                  0.413 ns
core_clk latency (slow)           2.221 ns                  2.260 ns
cell area                         728,445 um2               738,503 um2
================================  ========================  ========================

The worst data slew after the change is on the pass-through's long wires
(``u_chipsum.stage_data[60]``), 0.15 ns inside the rule. Sign-off's
electrical, slack, clocks, constrained and structure checks passed on the
after layout (run ``build/so-elec2``), and its electrical and sdc checks
with the new bar in the configuration (``build/so-elec3``).

Unchecked and weaknesses
------------------------

- The clock rule is not seen to be enforced. A timing session of the
  sign-off netlist with a clock-path limit of 1 ps reported no clock pin
  over it, so the timer here seems to ignore ``-clock_path`` limits, and
  sign-off's electrical check lists only the data rule (1.2 ns). The clock
  nets meet 0.4 ns by measurement (0.281 ns at the slow corner), but
  nothing stops a later tree from breaking it.
- Clock slew at the registers rose from 54 to 105 ps at the typical corner
  (sign-off's limit is 150 ps), and sign-off's clock skew from 0.325 to
  0.413 ns. The worst pin is a finger register
  (``g_finger[5].u_finger.operand_a[3]``). The cause was not found: the
  spare flops and gates add 20 scattered sinks to the tree, and the rule
  changes what repair does around the tree, but no build separated the two.
- The power ratios fail on this layout (run record eco-01), because of the
  spare cells. A build with the slew rule and without spares measured
  0.4621 mW in idle, below signoff-03's 0.4809 mW.
- Capacitance has no rule of the block's own, only the cells' tables.
- The data rule was chosen as a tenth of the period and not derived from a
  noise or reliability figure, since the specification gives none.
