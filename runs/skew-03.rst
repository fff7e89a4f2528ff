skew-03: a fourfold buffer for port families between two steps
===============================================================

The own port-register skew check left 91 ps of the 300 ps bound at the
slow corner on the layout of signoff-05, against a goal of 100 ps. The
worst pin was the clock pin of the pass-through input gate
``u_chipsum.u_input_gate.u_cell_5`` at -0.209 ns.

Cause
-----

We first suspected that the routed fit (``flow/port_fit.tcl``) and the own
check read different arrivals, since the fit loads both corners in one
session. They do not. With the routed database and ``6_final.spef`` loaded
once, the fit's procedures gave the check's figure for all 347 pins of the
check's reports within 1.1 ps at slow and 0.6 ps at fast, and the same
core_clk mean (2.242 and 0.951 ns). The extraction of the route stage and
the final SPEF differ by at most 3 ps.

The fit knew it had missed. Its log on that build ends above its own goal
of 0.18 ns, and the third round changed nothing:

.. code-block:: text

   Port fit routed 2: u_chipsum.u_input_gate.u_cell_5 behind {sg13g2_buf_1}, gate -0.210 / -0.105 ns, registers up to +0.121 / +0.037 ns (slow / fast)
   Port fit routed 2: u_chipsum.u_input_gate.u_cell_6 behind {sg13g2_buf_2 sg13g2_buf_2}, gate -0.113 / -0.064 ns, registers up to +0.206 / +0.075 ns (slow / fast)
   Port fit routed 2: worst 0.210 ns from the mean, beyond a wider limit's room

The cs_in_* families span about 0.33 ns from the gate's clock pin to the
latest register, so each must be centred to within about 0.03 ns. The
chains on offer (the two delay gates and the twofold buffer, in chains of
up to three) give arrivals about 0.1 ns apart at the gate. ``u_cell_5``
needed 0.045 ns more delay and ``u_cell_6`` 0.047 ns less, and no chain
gave either.

Fix
---

Chains that end in a fourfold buffer are tried as well. At the gate end it
is about 0.03 ns slower than the twofold buffer, which fills the gap
between two steps. It draws about 1.6 uW more on the free-running clock, so
such a chain is taken only for a family that no light chain brings within
0.19 ns, and only where it gains at least 5 ps. Other families are fitted
as before.

A first version took the fourfold buffer wherever it was best. It used
eight of them, brought cs_in_* to +0.187 ns, and cost 14.8 uW in every
workload, which put idle at 13.51%, just over the closure goal of 13.5%.
The 0.19 ns threshold came from that result.

Results
-------

Both builds are of the same synthesis, placement and tree (the build of
signoff-05). Only the route stage and the stages after it were made again.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05 layout
     - this change
   * - own port skew, cs_in_* slow / fast
     - -0.209 / -0.105 ns
     - -0.191 / -0.098 ns
   * - own port skew, smp_* slow / fast
     - -0.182 / -0.092 ns
     - -0.182 / -0.092 ns
   * - least margin to the bound
     - 91 ps
     - 109 ps
   * - fit's last reading
     - 0.210 ns
     - 0.191 ns
   * - delay cells at port gates (buf_1, buf_2, buf_4, dlygate4sd1)
     - 9, 12, 0, 2
     - 8, 8, 4, 2
   * - hold buffers
     - 1,071
     - 1,067
   * - sign-off port skew, slow
     - 0.182 ns
     - 0.155 ns
   * - setup slack slow, hold slack fast (sign-off)
     - 1.707, 0.082 ns
     - 1.707, 0.082 ns
   * - idle, partial ratio
     - 13.2%, 36.1%
     - 13.3%, 36.2%
   * - standard cells idle, sustained
     - 0.5096, 3.8656 mW
     - 0.5145, 3.8705 mW

The detoured copy still fails (+1.147 ns), and the core reset timing did
not move (setup 1.127 ns slow, hold 0.952 ns fast). Sign-off's clocks,
slack and electrical checks passed on this build (``--only``), and the
router reported no violation. The bench passed in all six gate-level runs
of ``make power``.

Open points
-----------

* The fit still ends above its own goal of 0.18 ns, at 0.191 ns on
  ``u_cell_8``, whose best light chain gains less than 5 ps. The route
  stage raises no error when the goal is missed.
* The margin is 9 ps over the goal on one build. The trial estimate
  differs from the routed result by up to about 17 ps, and no spread over
  several builds was measured for this figure.
* The four fourfold buffers add about 5 uW to every workload.
* DRC, LVS and the IR check were not run on this build. The whole run of
  the commit, signoff-07, ran them on a clean build of the same layout.
