power-05: front-end trunk cut for the partial-load margin
=========================================================

The signoff-03 layout met the partial ratio with 1.2 points of margin
(38.8%), and builds that differ only in the placement of a few gates had
moved it by about 1.5 points. We read where the partial workload spends its
clock power and moved clock gates to cut the part of the tree that toggled
for nothing.

Cause
-----

Power timing now also lists every clock-tree buffer under the gate or port
above it (``*.tree.rpt``). On the signoff-03 layout and its activity:

.. code-block:: text

   tree buffers below                sustained uW  partial uW  idle uW
   front-end top gate (38 buffers)          261.8       261.8      0.0
   finger gates (10, 2 open in partial)     506.5        98.3      0.0
   free-running core_clk (49 buffers)       190.9       190.9    190.9
   ring_clk                                  21.4        21.4     21.4
   all other gates                          330.8       105.4     18.9

The front-end gate is open on every cycle of partial, because a finger is
assigned. Its trunk ran along the whole band, from the combiner's pack gates
and the delay line's gates at x = 400 um to the E-DPCCH soft-value gate at
x = 1990 um, and 550 um down to the combiner's sum, total and rounding gates.
Those unit gates open on 2% to 18% of the cycles in partial, so most of the
trunk toggled to reach gates that were closed. The unassigned fingers were
not the leak: their gates stayed closed, and each of them drew about 2 uW in
all, so the delay-line read bus no longer reaches into them. The back-end
tree drew 5.7 uW in partial.

Changes
-------

Each build was made from nothing with ``make views`` and measured with
``make power`` (routed netlist, one nominal extraction, typical corner, the
bench's three workloads in gate-level simulation, each of which passed).
Figures are standard-cell power in mW, with the clock tree's buffers in
parentheses. SRAM power did not move from one build to the next: 0.3672 mW
in sustained, 0.0096 mW in idle and 0.0967 mW in partial.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - sustained
     - idle (ratio)
     - partial (ratio)
   * - signoff-03
     - layout of dc8d5f0
     - 3.848 (1.311)
     - 0.481 (0.231), 12.5%
     - 1.494 (0.678), 38.8%
   * - a
     - finger gates beside the front-end gate, at the clock entry
     - 3.963 (1.430)
     - 0.446 (0.199), 11.3%
     - 1.490 (0.676), 37.6%
   * - b
     - instead of a, front-end unit gates whose registers lie more than
       600 um from the front-end gate stand beside it
     - 3.787 (1.252)
     - 0.458 (0.209), 12.1%
     - 1.417 (0.600), 37.4%
   * - c
     - a and b together
     - 3.892 (1.353)
     - 0.450 (0.202), 11.6%
     - 1.403 (0.585), 36.1%

Build a did not lower partial at all. The front-end trunk grew from 262 to
275 uW, because it still ran to every unit gate, and each of the two
assigned fingers now had a branch of its own from the clock entry (117 uW
against 98). The ratio fell only because sustained rose by 0.115 mW, so we
did not keep it alone.

Build b moved fourteen unit gates (four pack gates, the word, sum, total,
rounding and soft-value gates of the combiner, the delay line's two port
gates and capture gate, its write gate and the code generator's gate) to
the rows under the front-end gate, each 660 to 1,470 um from its registers.
The trunk fell to 209 uW in partial. What was left of it ran down into the
fingers, so the finger gates were then moved as well (build c), which took
the trunk to 172 uW. The gates within 600 um, the control cluster around
(1,450, 1,300) um, keep a shared branch, because seven registers on the
front-end gate itself hold the trunk there anyway.

Build c is kept. Against signoff-03 it saves 0.091 mW in partial and
0.031 mW in idle, and costs 0.044 mW in sustained, where each of the ten
fingers now has its own branch. Part of the ratio's gain (about 0.4 points)
comes from that higher sustained figure.

Spread
------

OR_SEED reaches only the detailed router, so it cannot show how the figures
move with placement. The spread was measured instead on three builds of
commit b98c794 that differ only in ``PLACE_DENSITY`` (0.59, 0.60, 0.61, on
the make command line), each measured as above.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - sustained mW (clock tree)
     - idle mW (clock tree), ratio
     - partial mW (clock tree), ratio
   * - 0.59
     - 4.106 (1.565)
     - 0.503 (0.252), 12.3%
     - 1.559 (0.738), 38.0%
   * - 0.60 (build c)
     - 3.892 (1.353)
     - 0.450 (0.202), 11.6%
     - 1.403 (0.585), 36.1%
   * - 0.61
     - 3.950 (1.407)
     - 0.459 (0.208), 11.6%
     - 1.465 (0.647), 37.1%
   * - spread
     - 0.215
     - 0.053, 0.7 points
     - 0.156, 1.9 points

SRAM power was the same in every build (0.3672, 0.0096 and 0.0967 mW). All
nine gate-level runs passed, and every build has 5,855 of 5,869 flip-flops
behind a clock gate.

The partial ratio meets 37.5% on two of the three builds and misses it on
the build at 0.59 (38.0%). Nearly all of the spread is in the clock tree: on
that build the tree builder used 570 eightfold buffers against 373 on
build c, and the tree of finger 0's gate had 21 buffers (84 uW in partial)
against 7 (51 uW), although its nine gates are spread over the same area
(about 800 by 250 um) in both. The ratios therefore do not yet carry the
margin asked for, and the mean of the three (37.0%) is the fairer figure.

Timing and checks
-----------------

Build c was built a second time after the comments of its scripts were
edited, and gave the same routed netlist and DEF byte for byte. On that
layout:

.. code-block:: text

   port skew slow: PASS, worst -0.220 ns in smp_*
   port skew fast: PASS, worst -0.105 ns in smp_*
   cs_in_*   core_clk  97  109  +0.201  0.300  u_chipsum.stage_data[30]$_DFF_P_/CLK
   flip-flops 5869, behind a clock gate 5855, free-running 14

The own port-register skew check moved from -0.231 and -0.102 ns
(signoff-03) to -0.220 and -0.105 ns. After routing the flow's own timing
gives 1.210 ns of setup slack and 0.105 ns of hold slack (1.241 and 0.099 ns
for the signoff-03 build), with no routing violation. Cell area grew by
500 um2 to 728,946 um2. The hold buffers and the clock latencies are in run
record clock-01. The sign-off command's slack, electrical and clock checks
pass on this layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 308 s
   figures: period_ns=11.76 setup_slack_ns=1.7225 hold_slack_ns=0.084304

Setup slack is 1.723 ns against 1.727 ns on signoff-03, and hold slack
0.084 ns against 0.077 ns. The rest of sign-off (DRC, LVS, IR drop, the
bench on the netlist and the others) was not run on this layout.

Remaining weaknesses
--------------------

* The tree builder balances the gates that now stand at the clock entry
  against the deep branches below them with eightfold buffers at the root,
  so the front-end trunk still has 47 buffers for about 35 sinks.
* The free-running tree drew 191 uW on signoff-03 and 160 to 165 uW on every
  build here, although nothing in it was changed. That much of the idle and
  partial figures follows the tree builder's choices.
* The reach of 600 um was set from the positions of the unit gates on this
  floorplan, not derived from their open shares, which the flow does not
  know.
* Each finger's nine gates stand beside their registers, which the placer
  spreads over about 800 um of the band. Keeping a finger's cells together
  would shorten the two open fingers' trees in partial and all ten in
  sustained. It was not tried.
* The spread was measured on build c's scripts only. The signoff-03 scripts
  were not built at other densities, so we cannot say whether the change
  widened it.
