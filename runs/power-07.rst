power-07: third build for the spread of the power ratios
========================================================

Run record power-06 measured the idle and partial ratios on two builds of
its scripts, at ``PLACE_DENSITY`` 0.59 and 0.60. Here the same scripts were
built a third time, at 0.61, so that the spread rests on three builds that
differ in that one input, as in power-05.

Builds
------

The 0.61 build is of commit d863dce, with ``PLACE_DENSITY=0.61`` on the make
command line. It started from the netlist of synthesis, which was not redone,
and rebuilt placement and every stage after it. The 0.59 and 0.60 figures are
those of power-06 (commit 453ce8c). The only layout change between the two
commits takes filler cells out of open rows after routing. A build of
d863dce at 0.60 gave the same power reports as power-06 to the last digit,
and the same port skew, hold buffers and cell area, so the three builds
compare like for like:

.. code-block:: text

   sustained: standard cells 3.8656 mW (clock tree 1.2643 mW, 1576 cells), SRAM 0.3668 mW
   idle: standard cells 0.5096 mW (clock tree 0.2412 mW, 1576 cells), SRAM 0.0096 mW
   partial: standard cells 1.3973 mW (clock tree 0.5544 mW, 1576 cells), SRAM 0.0967 mW

Each build was measured with ``make power`` on the routed netlist (one
nominal extraction, typical corner, the bench's three workloads in
gate-level simulation) and with ``make port-skew``. The hold buffers are the
repair's ``holdN`` cells in the final netlist.

Results
-------

Figures are standard-cell power in mW, with the clock tree's buffers in
parentheses. The spread is the largest figure less the smallest.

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
   * - 0.61
     - 3.852 (1.242)
     - 0.509 (0.239), 13.2%
     - 1.387 (0.537), 36.0%
     - -0.179 / -0.088 ns
     - 1,167
   * - spread
     - 0.050 (0.055)
     - 0.008 (0.007), 0.3 points
     - 0.042 (0.050), 0.6 points
     - 0.030 / 0.017 ns
     - 137

.. code-block:: text

   sustained: standard cells 3.8525 mW (clock tree 1.2418 mW, 1396 cells), SRAM 0.3668 mW
   idle: standard cells 0.5090 mW (clock tree 0.2390 mW, 1396 cells), SRAM 0.0096 mW
   partial: standard cells 1.3873 mW (clock tree 0.5368 mW, 1396 cells), SRAM 0.0967 mW
   PASS idle / sustained 13.2% (at most 15%)
   PASS partial / sustained 36.0% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   port skew slow: PASS, worst -0.179 ns in cs_in_*
   port skew fast: PASS, worst -0.088 ns in cs_in_*

All three builds meet both closure goals (13.5% and 37.5%). The worst build
keeps 0.3 points of margin on idle (0.60 and 0.61) and 0.9 points on
partial (0.59). The ratios spread less than on the three builds of
power-05 (0.7 and 1.9 points). The bench passed in all three gate-level
runs at 0.61, and 5,895 of 5,909 flip-flops stay behind a clock gate.

At 0.61 the clock tree has 180 fewer cells than at 0.60, yet its power in
idle fell by only 2 uW. The free-running core_clk tree fell from 60 to 43
cells and from 198.1 to 194.9 uW. In partial the front-end trunk fell from
110.8 to 102.1 uW and the branch of finger 1 from 53.7 to 48.9 uW, while
the whole figure fell by 10 uW.

Timing after the routed repair was worse at 0.61. Setup slack was 0.795 ns
(1.126 ns at 0.60, 1.094 ns at 0.59) and hold slack 0.097 ns, with no
routing violation. The worst setup path is a recovery check from the
scan_mode input through seven sixteenfold buffers and a multiplexer to
the clear pin of the ring's acknowledge synchronizer, under its 10 ns
maximum delay. The core reset's own check passes with 1.612 ns of setup
slack at the slow corner and 1.038 ns of hold slack at the fast corner.
Cell area is 740,839 um2.

Not checked
-----------

* The 0.59 build was not made again here, so all its figures are those
  of power-06.
* The worst setup path of the 0.60 build was not read, so the loss of
  0.33 ns at 0.61 was not traced.
* In the idle workload 27,252 of the 45,306 nets are unknown for more than
  half the window (27,181 at 0.60). The count falls with the work done
  (13,412 in partial, 758 in sustained at 0.61), which points to data
  registers without reset that the workload never loads. The power script
  counts no toggle on an unknown net, as for a held register. This was not
  traced net by net.
* A density given on the make command line does not enter the place
  stage's stamp, so make keeps the placement of the build folder. The
  stamp was deleted by hand to rebuild placement at 0.61.
* Not run on the 0.61 layout: the sign-off command, DRC, LVS, the IR check,
  the scan shift and the four-state simulation.
