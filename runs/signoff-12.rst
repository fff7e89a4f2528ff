signoff-12: release 2.1, the whole, density and release runs on one clean build
===============================================================================

Release 2.1 is a new layout of the RTL that takes E-DCH blocks filled by
repetition (run record rtl-03, design review rows H1 to H5). A developer
build of that RTL (commit 71966c8) closed at the flow's last report with
setup +1.41 ns and no hold violation, in six minutes from synthesis to fill
on an idle machine, and its views were committed (319ef6d).

A first clean run on 319ef6d was stopped during its own checks, once the
review's new cases (f2c6c61) changed the bench; its power, skew and reset
figures were those below. ``make signoff RECORD=--record SIGNOFF_JOBS=6`` then
ran in a clean checkout of f44d1c5 with an empty build folder and the locked
limits beside it, from 18:26 to 19:47 UTC. ``make signoff-density
RECORD=--record SIGNOFF_JOBS=6`` ran beside it from 18:34 to 19:30, and
``make signoff-release SIGNOFF_JOBS=6`` from 19:31 to 20:14 on the same build. The
fresh build's LEF and timing models were equal to the committed ones before
sign-off compared them.

Whole run
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 1399 s
   PASS  lvs          12 of 12 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 2550 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  faults       6 of 6 items passed, 81 s
   SIGNOFF PASS nene_edch: 31 passed; not applicable: frozen, levels, record

   pass setup/func/slow_1p08V_125C: 1.7732 ns, u_harq_bank2.u_macro/A_DOUT[1] to read_data[1]
   pass hold/func/fast_1p32V_m40C: 0.090058 ns, u_symbol_buf.write_data[0] to u_sym_bank1 A_DIN[0]
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.1628 ns (at most 0.5), 0 of 286 port registers over
   pass slew/func/slow_1p08V_125C: 0 pins over; worst remap15645/B 1.06 ns (at most 1.2)
   pass drop/VDD: 0.044917 %; drop/VSS: 0.041 % (at most 3)
   pass lines: 99.419 %, branches: 98.428 %
   pass all: 86.667 %, 26 of 30 caught; control: 80 %, 16 of 20 caught
   note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow

The eight mutant survivors are those of mutants-04 under sign-off's new
numbering (0, 13, 20, 21 of the draw over all modules; 97, 98, 108, 112 of
the control draw). None lies in the rate matching sequence, and every line
and branch of it is covered.

Own checks
----------

.. code-block:: text

   FOURSTATE PASS (1044 core_clk and 246 ring_clk samples, 7 ring replies)
   SCAN PASS (9 chains, 6152 scan flops, 0 mismatches)
   port skew slow: PASS, worst +0.196 ns in cs_in_*
   port skew fast: PASS, worst -0.089 ns in cs_in_*
   reset timing slow: setup +2.865 ns, hold +1.671 ns
   reset timing fast: setup +7.914 ns, hold +0.649 ns
   sustained       4.1303      1.7095     0.3670      4.4973        0
   idle            0.5186      0.2928     0.0096      0.5283        0
   partial         1.5724      0.8076     0.0966      1.6690        0
   PASS idle / sustained 12.6% (at most 15%)      (both seeds)
   PASS partial / sustained 38.1% (at most 40%)   (both seeds)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.112%, VSS 0.106% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment
   TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in nene_edch (42 layers read, 416 cells)
   HANDOFF SDC PASS: 2 files, clocks propagated, every port budget of core_clk, ring_clk from a reference pin
   handoff: 20 files in build/handoff
   14 passed, 0 failed

Each planted copy of an own check failed as it must (for example
``HANDOFF SDC FAIL: 4 faults in 1 files`` and ``FAIL abutment: 1 faults``).

Density run
-----------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 170 s   (runs 70 s in all)
   OPEN  drc          3 of 4 items passed, 2666 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF OPEN nene_edch-density (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

The ``tool:`` row of TM2.c was tried again and still fails for the reason it
gives: the block leaves TopMetal2 to the chip.

Release run
-----------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 145 s   (runs 60 s in all)
   PASS  faults       8 of 8 items passed, 400 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nene_edch: 32 passed; not applicable: frozen, levels

The release run took 19:31 to 20:14 UTC. Its two release-only planted faults
(the idle activity replaced by the sustained one, straps wider than the
block) were caught, and the recorded figures matched.

CI (``.ci/run`` with an empty HOME in a fresh clone of edb33af, whose
changes after f44d1c5 are a run record) gave 11 passed, 0 failed in 11
minutes, beside the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-11)
     - release 2.1
   * - setup, hold
     - +1.569, +0.089 ns
     - +1.773, +0.090 ns
   * - logic cells, cell area
     - 34,941, 756,931 um2
     - 36,613, 785,062 um2
   * - idle, partial ratio
     - 12.9%, 38.7%
     - 12.6%, 38.1%
   * - standard-cell power, sustained
     - 3.967 mW
     - 4.130 mW
   * - own port skew (slow)
     - 192 ps
     - 196 ps
   * - bench runs
     - 98.8 s
     - 84 s (whole run), 70 s (density), 60 s (release)
   * - mutants all, control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The bench time follows the machine's load more than its length: the cases
grew by about 1.6 million cycles, and the runs took less time than on the
busier machine of signoff-11.

Partial power was read by unit from the power reports of this build. The
clock tree (0.677 of 1.572 mW), the delay line (0.221 mW), the rebuffering
at the top (0.122 mW), the sample input, the front control and the
pass-through run at 40 to 100% of their sustained power with two fingers,
and they carry the ratio. The back end takes 0.033 mW of partial. No change
was made for it, and the rise against release 1.0's 36.8% was not traced to
a unit.
