power-03: routed power of the final layout, and a gating trial that missed
==========================================================================

Figures of the final layout
---------------------------

``make power`` on the layout built from commit 7977297 in a clean checkout:
routed netlist, one nominal extraction, clocks propagated, typical corner,
activity from gate-level simulations of the bench's three workloads, each of
which passed.

.. code-block:: text

   workload    cells (mW)  clock (mW)  SRAM (mW)  total (mW)
   sustained       4.6951      2.1434     0.3672      5.0623
   idle            0.6753      0.4773     0.0096      0.6850
   partial         2.7162      1.9462     0.0967      2.8129
   PASS idle / sustained 14.4% (at most 15%)
   FAIL partial / sustained 57.9% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)

Against power-02 the idle ratio rose from 11.5% to 14.4%. The port-enabled
clock gates were split into 23 copies beside their registers in skew-01, and
the free-running part of the ``core_clk`` tree that reaches them grew with
them. The same RTL built twice with different flow scripts moved the clock
tree's power by about 0.1 mW, so the idle margin of 0.6 points is not safe.

Gating trial
------------

In partial the front-end and back-end top gates are open on every cycle, so
their whole trees toggle as in sustained. We tried two RTL changes on one
build each, measured the same way, and kept neither.

.. list-table::
   :header-rows: 1

   * - build
     - sustained mW (clock)
     - idle mW (clock)
     - partial mW (clock)
     - idle ratio
     - partial ratio
   * - committed RTL
     - 4.695 (2.143)
     - 0.675 (0.477)
     - 2.716 (1.946)
     - 14.4%
     - 57.9%
   * - back-end gate open only on cycles with work
     - 4.300 (1.755)
     - 0.731 (0.538)
     - 2.281 (1.524)
     - 17.0%
     - 53.0%
   * - and a coarse gate per finger under the front-end gate
     - 4.831 (2.311)
     - 0.781 (0.587)
     - 2.032 (1.281)
     - 16.2%
     - 42.1%

* The back-end gate's tree fell from 451 to 7 uW in partial, since the gate
  was open on 1.9% of cycles instead of 99.6%.
* The per-finger gates took the front-end tree from 751 to 345 uW in partial,
  but the flow placed them at the clock port, so each drives a long tree out to
  its finger. In sustained the ten cost about 870 uW, more than the fingers'
  share of the old tree, and the sustained figure rose.
* The free-running tree from the port grew from 37 to 73 cells (367 to
  473 uW), which is all of the idle increase.

Both trials were checked with the bench, the four-state check and the rtl,
equiv and slack checks of sign-off, and all passed. Neither met both ratios,
so the RTL stays as committed. The next attempt should place each finger's
coarse gate beside its finger, so the fingers share the front-end trunk again,
and keep the free-running part of the tree to the few gates that need it.
