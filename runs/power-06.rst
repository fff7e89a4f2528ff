power-06: sample counter at the clock entry
==========================================

On the signoff-04 layout the idle and partial ratios (14.3% and 38.5%)
missed the closure goals of 13.5% and 37.5%. About 66 uW had to come off
what every workload draws. We read the clock power of the three workloads
per tree cell (``*.tree.rpt``) and per gate (``*.clocks.rpt``) and traced
where the free-running tree went.

What every workload pays
------------------------

On the signoff-04 layout, in uW, the same in all three workloads:

.. list-table::
   :header-rows: 1

   * - free-running part
     - cells
     - uW
   * - core_clk tree buffers
     - 33
     - 213.5
   * - core_clk delay cells in front of port gates (3 ``dlygate4sd1``,
       13 ``buf_2``, 7 ``buf_1``)
     - 23
     - 50.4
   * - ring_clk tree buffers
     - 27
     - 32.8
   * - ring_clk delay cells in front of the ring control gates
       (``buf_2``)
     - 10
     - 5.4
   * - clock pins of the 37 gates on the free-running clocks
     - 37
     - 42.4
   * - free-running flip-flops, core_clk and ring_clk
     - 8 and 6
     - 35.6 and 7.2

The most expensive core_clk buffers drove long nets:
``clkbuf_4_0__f`` (1,577 um, 30.5 uW), ``clkbuf_leaf_11`` (1,063 um,
19.8 uW), ``clkbuf_leaf_8`` (644 um, 17.4 uW), ``clkbuf_5_4_0`` (401 um,
14.1 uW) and ``clkbuf_5_3__f`` (476 um, 13.4 uW).

Cause
-----

The free-running sinks of core_clk are the top gates at the clock entry
(about x = 1,190 um, y = 1,490 um), the split port gates, the sample
counter's gates and the synchronizers. On an earlier build without the spare
cells (0.461 mW in idle) they all lay between y = 1,200 and 1,650 um. On
signoff-04 the placer had taken the
sample counter (``u_sample_in``: ``num_q``, ``sample_strobe``, the chip and
TTI counters, the port gates, the count and chip-0 gates) and the core reset
synchronizer 600 um down the band, to y = 740 to 870 um, 1.3 mm from the
smp_valid and core_rst_n pins. The tree followed them there:

.. code-block:: text

   clkbuf_5_3__f_core_clk   buf_8  (1197, 1013)  476 um  -> count gate, port gate, strobe
   clkbuf_leaf_10_core_clk  buf_2  (1560,  824)  318 um  -> chip-0 gate, core reset
   clkbuf_5_4_0_core_clk    buf_8  (1304, 1001)  401 um
   clkbuf_leaf_11_core_clk  buf_4  (1357, 1122) 1063 um  -> valid gate, port gate copy at (1477, 865)

That south branch drew about 90 uW of the 264 uW. What drew the cluster
south was not traced. The spare cells and the facing chip-sum pins both
came in between the two builds.

The front-end control registers (``u_front.u_control``, seven of them on
the front-end gate itself) followed the sample counter too, to a mean of
y = 826 um, so the front-end trunk also ran down the band (41 buffers,
168 uW in partial and sustained).

The delay cells of the routed port fit (run record skew-02) explain most of
the higher cell count, not the higher power. The core_clk cells are needed
while a port family spans 0.3 to 0.4 ns from the gate's clock pin to its
latest register and must sit within 0.3 ns of the mean. The ten ring_clk
cells were not needed: the ring limit is 1 ns, and the ring families lie
within 0.33 ns of its mean without them.

Fix
---

* A second placement region, beside the pass-through region and under the
  clock and reset pins (1,441 to 1,701 um by 1,299 to 1,489 um), holds the
  sample counter, its port registers and gates and the core reset
  synchronizer (206 cells). The sample data registers and their gates stay
  free, in the north channel under their pins. Like the pass-through
  region, it steers placement only and is dropped before the tree.
* A port gate on a clock whose port skew limit is wider than 0.3 ns
  (ring_clk) gets no delay cell after the tree nor in the routed fit while
  its family lies within the fit's goal plus the extra room.

We judged the change at the tree stage first. A one-off reading of that
stage's database (placement estimates, typical corner, clock activity only)
gave 182 against 254 uW for the free-running core_clk tree and 31 against
36 uW for the ring tree. The routed layout was then measured.

Results
-------

Both builds were measured with ``make power`` (routed netlist, one nominal
extraction, typical corner, the bench's three workloads in gate-level
simulation, each of which passed) and ``make port-skew``. "Before" is a build
of commit 67579fc, whose power figures equal those of run record signoff-04
to the last digit, and "after" is commit 453ce8c, both at ``PLACE_DENSITY``
0.60.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - idle / sustained
     - 14.3%
     - 13.2%
   * - partial / sustained
     - 38.5%
     - 36.1%
   * - sustained: cells, clock tree, SRAM (mW)
     - 4.015, 1.411, 0.367
     - 3.866, 1.264, 0.367
   * - idle: cells, clock tree, SRAM (mW)
     - 0.576, 0.316, 0.0096
     - 0.510, 0.241, 0.0096
   * - partial: cells, clock tree, SRAM (mW)
     - 1.547, 0.701, 0.097
     - 1.397, 0.554, 0.097
   * - free-running core_clk tree: buffers, delay cells (uW)
     - 33 (213.5), 23 (50.4)
     - 37 (150.7), 23 (47.4)
   * - free-running ring_clk tree: buffers, delay cells (uW)
     - 27 (32.8), 10 (5.4)
     - 27 (29.1), 0
   * - front-end trunk in partial (buffers, uW)
     - 41, 167.8
     - 17, 110.8
   * - port skew, worst group, slow
     - +0.215 ns cs_in_* (85 ps margin)
     - -0.209 ns cs_in_* (91 ps margin)
   * - port skew, worst group, fast
     - -0.113 ns cs_in_* (187 ps margin)
     - -0.105 ns cs_in_* (195 ps margin)
   * - ring_in_* port skew, slow
     - -0.176 ns of 1.000 ns
     - -0.301 ns of 1.000 ns
   * - setup and hold slack after the routed repair
     - 1.075, 0.099 ns
     - 1.126, 0.091 ns
   * - reset timing, setup slack slow and hold slack fast
     - 1.679, 0.748 ns
     - 1.127, 0.952 ns
   * - hold buffers
     - 947
     - 1,071
   * - core_clk register latency, slow (skew)
     - 1.93 to 2.39 ns
     - 1.923 to 2.449 ns (0.526 ns)
   * - gated flip-flops
     - 99.8%
     - 99.8% (5,895 of 5,909)
   * - cell area
     - 740,353 um2
     - 742,298 um2

.. code-block:: text

   sustained: standard cells 3.8656 mW (clock tree 1.2643 mW, 1576 cells), SRAM 0.3668 mW
   idle: standard cells 0.5096 mW (clock tree 0.2412 mW, 1576 cells), SRAM 0.0096 mW
   partial: standard cells 1.3973 mW (clock tree 0.5544 mW, 1576 cells), SRAM 0.0967 mW
   PASS idle / sustained 13.2% (at most 15%)
   PASS partial / sustained 36.1% (at most 40%)
   port skew slow: PASS, worst -0.209 ns in cs_in_*
   port skew fast: PASS, worst -0.105 ns in cs_in_*
   reset timing slow: PASS
   reset timing fast: PASS

Every workload lost 66 uW in idle, 150 uW in partial and 149 uW in
sustained. The free-running trees account for 75 uW of it (core_clk 66,
ring_clk 9). In partial and sustained the front-end trunk fell by another
57 uW, because its control cluster moved north with the sample counter.
Sustained fell by nearly as much as partial, so part of the ratio gain is
lost again in the denominator.

Spread
------

To see whether the gain depends on one placement, the same commit was built
once more at ``PLACE_DENSITY`` 0.59 (on the make command line) and measured
the same way. The 0.60 build was then made again and gave the same routed
netlist, DEF and SPEF byte for byte.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - sustained mW (clock tree)
     - idle mW (clock tree), ratio
     - partial mW (clock tree), ratio
     - port skew slow / fast
     - hold buffers
   * - 0.59
     - 3.902 (1.297)
     - 0.502 (0.234), 12.9%
     - 1.429 (0.587), 36.6%
     - -0.209 / -0.098 ns
     - 1,030
   * - 0.60
     - 3.866 (1.264)
     - 0.510 (0.241), 13.2%
     - 1.397 (0.554), 36.1%
     - -0.209 / -0.105 ns
     - 1,071

Both builds meet both closure goals, with at least 0.3 points of margin on
idle and 0.9 points on partial. The bench passed in all six gate-level runs,
and both builds keep 99.8% of the flip-flops behind a clock gate. Setup and
hold slack after the routed repair were 1.094 and 0.097 ns at 0.59. Two
builds are fewer than the three that power-05 used, so the spread is only
indicated.

Open points
-----------

* The port skew margin is 91 ps at the slow corner, short of 100 ps. The
  pass-through input families still span about 0.33 ns from the gate's
  clock pin to the latest register, and the fit can only centre them.
* The 23 core_clk delay cells still draw 47 uW in every workload. Moving a
  delay behind the gate would toggle it only when the gate opens, but the
  port skew check counts the gate's clock pin, which would then sit more
  than 0.3 ns early.
* Moving the core reset synchronizer north cost 0.55 ns of reset setup
  slack at the slow corner (1.679 to 1.127 ns), as its net now starts at
  the edge of the band.
* The hold buffers rose by 124 and the register skew at the slow corner
  widened to 0.526 ns. The latest registers are still the pass-through's
  input stage.
* Not run on this layout: the sign-off command, DRC and LVS and the IR
  check. The placed design's own checks (constraints, supplies, floorplan
  and chains), the scan shift through all nine chains and the four-state
  simulation on the routed netlist pass.
