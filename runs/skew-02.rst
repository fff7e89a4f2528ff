skew-02: port gate delay fitted on the routed wires
====================================================

The split port gates of skew-01 get their clock-pin delay after the tree,
on placement estimates, with a fixed 0.11 ns offset for what extraction
would change. On the layout of this branch (slew rule and spare cells in, run
record route-06) that offset no longer held. Read on the extracted wires
right after the first detailed route, the gate families lay far outside the
own check's 0.3 ns bound at the slow corner:

.. code-block:: text

   Port fit: u_front.u_sample_in.u_port_gate.u_cell from {sg13g2_buf_1} ... (0.421 before)
   Port fit: u_front.u_sample_in.u_data_gate.u_cell_2 from {sg13g2_buf_1} ... (0.329 before)
   Port fit: u_chipsum.u_input_gate.u_cell_1 from {sg13g2_buf_1} ... (0.320 before)

A family is a port gate and the registers behind it. It spans 0.29 to
0.33 ns from the gate's clock pin to its latest register at the slow corner,
so it can only sit within 0.2 ns of the mean if it is centred to about
0.03 ns.

Fix
---

A new step in the repair on the routed wires (``flow/port_fit.tcl``, called
from ``flow/route_repair.tcl``) chooses the delay cells in front of every
port gate's clock pin on the extracted parasitics:

- Offsets of the gate and its latest register are read against each
  clock's mean at both corners. Both corners are loaded in the flow, so the
  slow figure is the late arrival over 1.05 and the fast one the early
  arrival over 0.95, as the constraints derate every clock path alike.
- The old cells are removed and each chain of up to three cells
  (``dlygate4sd2``, ``dlygate4sd1``, ``buf_2``, ``buf_4``, ``buf_8``) is
  tried for the arrival that it gives the gate. Only the difference to the
  present chain counts, so the estimate on the new wires cancels.
- The chain with the least worst offset over both corners is kept, set
  don't-touch, and hold into the gate enables is repaired with it.
- After the detailed route the wires are extracted again, and while any
  family lies more than 0.18 ns from the mean the fit is repeated, at most
  three times. Later rounds leave families within 0.18 ns alone.
- A register that drives an output port through buffers alone is a family
  of its own, changed only beyond 0.18 ns. This caught the last flop of
  scan chain 1 (``u_sym_bank1.read_pending``), which sat at -0.222 ns in a
  build without it.

The weakest buffer is not used. In the first attempt chains of ``buf_1``
came out up to 0.05 ns slower once routed than the trial showed, and four
rounds swung two families between -0.20 and +0.19 ns without settling.
With the stronger cells the second extraction met the goal:

.. code-block:: text

   Port fit: 169 port gates and registers, 23 changed
   Port fit routed 1: worst 0.225 ns from the mean
   Port fit: 169 port gates and registers, 5 changed
   Port fit routed 2: worst 0.169 ns from the mean

Results
-------

The own port-register skew check (``make port-skew``) on the final layout,
with the final extraction, against the same check on a rebuild of 956e467
(the layout of signoff-03) in its own build folder:

==========  ========  ====================  ====================  ================
group       limit     956e467 (slow/fast)   skew-02 (slow/fast)   margin, skew-02
==========  ========  ====================  ====================  ================
smp_*       0.300 ns  -0.231 / -0.102 ns    +0.166 / -0.084 ns    134 ps
cs_in_*     0.300 ns  +0.218 / +0.082 ns    +0.169 / -0.082 ns    131 ps
ring_in_*   1.000 ns  -0.335 / -0.143 ns    -0.166 / -0.071 ns    834 ps
ring_out_*  1.000 ns  +0.089 / +0.038 ns    +0.151 / +0.065 ns    849 ps
cs_out_*    0.300 ns  +0.127 / +0.045 ns    -0.030 / -0.032 ns    268 ps
sb_*        0.300 ns  +0.038 / +0.009 ns    +0.042 / +0.014 ns    258 ps
edpcch_*    0.300 ns  +0.036 / +0.014 ns    -0.044 / +0.014 ns    256 ps
scan_in*    0.300 ns  -0.091 / +0.038 ns    +0.159 / +0.052 ns    141 ps
scan_out*   0.300 ns  -0.065 / -0.034 ns    -0.165 / -0.076 ns    135 ps
==========  ========  ====================  ====================  ================

Every group keeps at least 131 ps inside its bound at the slow corner and
216 ps at the fast one. The detoured copy, whose ``edpcch_valid`` register
is clocked through two delay cells, still fails as it must (+1.671 ns).

Sign-off's clocks check on the same layout passed, with its own port-register
figure at 0.207 ns of 0.5 ns (``u_sample_in.num_q[3]``, slow corner). That
figure leaves the gates out and takes sign-off's slow wires, which are
heavier than the flow's extraction.

The own check first stopped with a Tcl domain error on this layout: the
spare flops (run record eco-01) have no clock in the functional mode, their
arrival is infinite, and the mean became undefined. Registers that no clock
reaches in the mode now stay out of the mean and are counted in the report
(40 with the spare gates' enables tied off; none with the final spares).

Open points
-----------

- The goal of 0.18 ns is met after one extra round here, but the routed
  result still differs from the trial by up to 0.03 ns. A layout whose
  families span more than 0.36 ns cannot meet it by delay cells alone.
  A build of the same scripts without the spare cells, made only to
  measure power, ended at 0.212 ns after three rounds, by the fit's own
  reading. The own check on that build agreed: cs_in_* at -0.212 ns (88 ps
  of margin, short of the 100 ps asked for) and smp_* at -0.198 ns at the
  slow corner. So the 131 ps above hold for this layout, not for every
  build of these scripts.
- Each round adds a detailed route of the changed nets. The route stage took
  about 3 minutes with two rounds.
- The port gates of ``ring_in_*`` are fitted too, although their bound is
  1 ns.
- The chains of ``buf_4`` and ``buf_8`` sit on the free-running clock. The
  build without spares, which has them, measured 0.4621 mW in idle against
  0.4809 mW in signoff-03, so they are not what fails the power ratios in
  run record eco-01.
