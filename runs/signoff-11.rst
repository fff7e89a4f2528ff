signoff-11: release 2.0, the whole run and the density run on one clean build
============================================================================

Release 2.0 is a new layout of the delivered RTL: release 1.1's early-marker
handling, the 3GPP pilots, E-DPCCH code and E-DCH bit order, nested code sets
and entries with ``np`` up to 2 ``nt`` (design review rows G1 to G11). A
developer build of the RTL before the nested code sets closed at the flow's
last report with setup +1.10 ns and hold +0.097 ns, and sign-off's slack and
electrical checks passed on it, so the clean run was started.

``make signoff RECORD=--record SIGNOFF_JOBS=6`` ran in a clean checkout of
b5eda2f with an empty build folder and the locked limits beside it, from
06:35 to 09:24 UTC. The layout and fill took about 15 minutes, the own checks
about 65 (the machine also ran CI and the density run), and the whole run
about 95. ``make signoff-density RECORD=--record SIGNOFF_JOBS=6`` ran beside
it from 06:54 to 08:34. The release run was not made.

Whole run
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 1858 s
   PASS  lvs          12 of 12 items passed, 3510 s
   PASS  mutants      2 of 2 items passed, 5374 s
   PASS  drc          3 of 3 items passed, 6027 s
   PASS  faults       6 of 6 items passed, 124 s
   SIGNOFF PASS nene_edch: 31 passed; not applicable: frozen, levels, record

   pass setup/func/slow_1p08V_125C: 1.569 ns
   pass hold/func/fast_1p32V_m40C: 0.0886 ns
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.16355 ns (at most 0.5), 0 of 285 port registers over
   pass slew/func/slow_1p08V_125C: worst u_chipsum.stage_data[91]$_DFF_P_/D 1.047 ns (at most 1.2)
   pass drop/VDD: 0.0638 %; drop/VSS: 0.0507 % (at most 3)
   pass lines: 99.413 %, branches: 98.342 %
   pass all: 86.667 %, 26 of 30 caught; control: 80 %, 16 of 20 caught
   note: the runs took 98.8 s in all; over 40 s makes gatesim and mutants slow

Own checks
----------

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 0 mismatches)
   port skew slow: PASS, worst -0.192 ns in cs_in_*
   port skew fast: PASS, worst -0.094 ns in cs_in_*
   reset timing slow: PASS
   reset timing fast: PASS
   sustained       3.9666      1.6019     0.3670      4.3336        0
   idle            0.5100      0.2866     0.0096      0.5197        0
   partial         1.5337      0.7848     0.0966      1.6303        0
   PASS idle / sustained 12.9% (at most 15%)      (both seeds)
   PASS partial / sustained 38.7% (at most 40%)   (both seeds)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.130%, VSS 0.114% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment
   TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in nene_edch (42 layers read, 416 cells)
   HANDOFF SDC PASS: 2 files, clocks propagated, every port budget of core_clk, ring_clk from a reference pin
   handoff: 20 files in build/handoff
   14 passed, 0 failed

Each planted copy of an own check failed as it must, the hand-off SDC check
among them (``HANDOFF SDC FAIL: 4 faults in 1 files`` on a damaged copy).

Density run
-----------

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5878 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF OPEN nene_edch-density (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

The ``tool:`` row of TM2.c was tried again here, as every run does, and it
still fails for the reason it gives: the block leaves TopMetal2 to the chip.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-09)
     - release 2.0
   * - setup, hold
     - +1.707, +0.082 ns
     - +1.569, +0.089 ns
   * - logic cells, cell area
     - 33,756, 742,282 um2
     - 34,941, 756,931 um2
   * - idle, partial ratio
     - 13.3%, 36.8%
     - 12.9%, 38.7%
   * - bench runs
     - 38.4 s
     - 98.8 s
   * - mutants all, control
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20

Not checked: the release run, whose two planted faults run only there. The
partial ratio's rise of 1.9 points over the closure goal of 37.5% was not
analysed. CI (``.ci/run`` with an empty HOME in a fresh clone of b5eda2f)
gave 11 passed, 0 failed in 20 minutes on the loaded machine.
