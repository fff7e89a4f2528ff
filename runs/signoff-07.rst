signoff-07: whole run of the layout with the fourfold port-fit chains
=====================================================================

The routed port fit now also tries chains that end in a fourfold buffer
(run record skew-03), and the committed views were written again from that
layout. ``make signoff RECORD=--record`` ran in a clean checkout of commit
169cb42 with an empty build folder and the locked limits beside it, from
02:57 to 05:37 UTC. The sign-off command's whole run took about 95 min with
eight jobs, and the DRC of the filled layout ended last, 5,689 s into it.
A release run on the build of signoff-06 shared the machine with four jobs
all the while.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        15 of 15 items passed, 260 s
         note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 3259 s
   PASS  lvs          12 of 12 items passed, 3332 s
   OPEN  drc          3 of 4 items passed, 5689 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1598.88, 1069.74) in nene_edch [open: tool: ...]
   PASS  faults       5 of 5 items passed, 155 s
         note: 2 faults are planted only at a release
   SIGNOFF OPEN nene_edch (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

No check failed. The DRC ran the kit's rules with density on the filled
GDS, and its one marker is the TopMetal2 row of ``signoff/pending``. The
run wrote its 17 figures to ``runs/signoff.csv``.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 1.7074 ns, u_back.u_harq.u_harq_bank0.u_macro/A_DOUT[30] to ...read_data[30]
   pass hold/func/fast_1p32V_m40C: 0.08159 ns, u_back.u_symbol_buf.write_data[51] to ...u_sym_bank1.u_macro/A_DIN[51]
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.15506 ns (at most 0.5), 0 of 286 port registers over
   pass slew/func/slow_1p08V_125C: worst u_chipsum.stage_data[73]/D 1.051 ns (at most 1.2)
   pass drop/VDD: 0.0415 %; drop/VSS: 0.043083 % (at most 3)
   pass lines: 99.306 %, branches: 98.032 %
   pass all: 86.667 %, 26 of 30 caught; control: 75 %, 15 of 20 caught

Own checks
----------

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 0 mismatches)
   port skew slow: PASS, worst -0.191 ns in cs_in_*
   port skew fast: PASS, worst -0.098 ns in cs_in_*
   reset timing slow: PASS (setup 1.127 ns, hold 2.412 ns)
   reset timing fast: PASS (setup 7.154 ns, hold 0.952 ns)
   sustained: standard cells 3.8705 mW (clock tree 1.2692 mW, 1575 cells), SRAM 0.3668 mW
   idle:      standard cells 0.5145 mW (clock tree 0.2461 mW, 1575 cells), SRAM 0.0096 mW
   partial:   standard cells 1.4021 mW (clock tree 0.5593 mW, 1575 cells), SRAM 0.0967 mW
   PASS idle / sustained 13.3% (at most 15%)
   PASS partial / sustained 36.2% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.104%, VSS 0.104% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment

Each planted copy of an own check failed as it must. The make ended with
``11 passed, 0 failed``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06 (d863dce)
     - this run (169cb42)
     - closure goal
   * - verdict
     - SIGNOFF OPEN, drc (TM2.c)
     - SIGNOFF OPEN, drc (TM2.c)
     - SIGNOFF PASS
   * - setup slack slow, hold slack fast
     - 1.707, 0.082 ns
     - 1.707, 0.082 ns
     - >= 0
   * - own port skew, worst group (slow)
     - 0.209 ns (91 ps margin)
     - 0.191 ns (109 ps margin)
     - 100 ps margin
   * - sign-off port skew, slow
     - 0.182 ns
     - 0.155 ns
     - 0.5 ns
   * - idle and partial ratios
     - 13.2%, 36.1%
     - 13.3%, 36.2%
     - 13.5%, 37.5%
   * - sustained, idle, partial cells (mW)
     - 3.866, 0.510, 1.397
     - 3.870, 0.514, 1.402
     -
   * - hold buffers
     - 1,071
     - 1,067
     -
   * - DRC markers (density on)
     - 1 (TM2.c)
     - 1 (TM2.c)
     - 0 but TopMetal2
   * - planted faults caught
     - 5 of 5
     - 5 of 5
     - all
   * - bench time (sign-off)
     - 59 s
     - 59 s
     - 30 s

Not met, and not run
--------------------

* SIGNOFF PASS is out of reach while the kit's global TopMetal2 density
  rule applies to a block that must leave TopMetal2 to the chip. The row
  stays pending with a ``tool:`` reason.
* The bench time goal of 30 s is missed. The eleven runs took 59 s on a
  machine that also ran a release run with four jobs.
* The idle ratio rose by 0.1 point with the four fourfold buffers, and the
  spread of the ratios over three builds (power-07) was measured before
  this change, on d863dce.
* ``signoff run --release`` was not run on this build. It ran on the
  build of signoff-06, whose layout differs from this one only in the
  port-fit chains, from 04:05 to 05:40 UTC with four jobs (below).

Release run
-----------

A release run takes no ``--only`` and allows nothing on the pending list.
It was made to see sign-off plant the two faults that it plants only at a
release, and it failed as a release must while the TopMetal2 row stands:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4447 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       7 of 7 items passed, 875 s
   FAIL  record       17 of 19 items passed, 0 s
         fail power_mw: 4.1252, recorded as 4.273 (within 0.0855)
         fail wire_length_um: 3.0758e+06, recorded as 2.967e+06 (within 5.93e+04)
   SIGNOFF FAIL nene_edch (not signed off): 30 passed; failed: drc, record; not applicable: frozen, levels

All seven planted faults were caught, the idle-activity plant by ``FAIL
idle / sustained`` and the strap plant by ``IR FAIL``. The record check
failed because the checkout compared against the figures of signoff-04:
the figures that signoff-06 had written into its ``runs/signoff.csv`` were
set aside before the release run started. Against those figures (4.1252 mW
and 3.0758e+06 um) both items agree. The release's DRC leaves out the
kit's extra decks, which the whole runs include.
