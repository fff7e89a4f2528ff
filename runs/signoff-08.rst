signoff-08: release 1.0, the block's whole run, its release run and the density configuration
================================================================================================

Since signoff-07 the sign-off configuration takes the block as a plain block:
the kit's main and extra DRC rules and LVS on the filled GDS, with the density
rules left to a second configuration, ``nene_edch-density``, that includes the
block's and adds them. The TopMetal2 row of ``signoff/pending`` is narrowed to
that configuration. ``make check-top-layers`` stands in for TM2.c and is
planted once with a TopMetal2 shape. The power stage starts the gate-level
runs from random register and memory states with two seeds (power-08), the
layout stamps hold the flow's settings (build-01), and ``make handoff``
writes the hand-off set.

``make signoff RECORD=--record SIGNOFF_JOBS=6`` ran in a clean checkout of
commit f1c59e3 with an empty build folder and the locked limits beside it,
from 07:26 to 09:42 UTC. Synthesis and the layout took 10 min, the views
and the own checks 45 min (the power stage 23 min of it). The final DEF is
byte for byte that of signoff-07, and the views that it wrote equal the
committed ones. The whole run started at 08:21 with six jobs.

Whole run
---------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        15 of 15 items passed, 225 s
         note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 1236 s
   PASS  power        4 of 4 items passed, 2106 s
   PASS  lvs          12 of 12 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 3894 s
   PASS  drc          3 of 3 items passed, 4692 s
         note: density was not checked
   PASS  faults       6 of 6 items passed, 136 s
         note: 2 faults are planted only at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nene_edch: 31 passed; not applicable: frozen, levels, record

The DRC ran the kit's main and extra rules (862 KLayout rules) on the filled
GDS with no marker. The run wrote its 17 figures to ``runs/signoff.csv``, and
they equal those of signoff-07 to the last digit, as the layout is the same.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 1.7074 ns, u_back.u_harq.u_harq_bank0.u_macro/A_DOUT[30] to ...read_data[30]
   pass hold/func/fast_1p32V_m40C: 0.08159 ns
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.15506 ns (at most 0.5), 0 of 286 port registers over
   pass slew/func/slow_1p08V_125C: worst u_chipsum.stage_data[73]/D 1.051 ns (at most 1.2)
   pass drop/VDD: 0.0415 %; drop/VSS: 0.043083 % (at most 3)
   pass lines: 99.306 %, branches: 98.032 %
   pass all: 86.667 %, 26 of 30 caught; control: 75 %, 15 of 20 caught
   pass topmetal2_shape_in_block: the command exited with 2 and printed 'TOP LAYERS FAIL'

Own checks
----------

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 0 mismatches)
   port skew slow: PASS, worst -0.191 ns in cs_in_*
   port skew fast: PASS, worst -0.098 ns in cs_in_*
   reset timing slow: PASS (setup 1.127 ns, hold 2.412 ns)
   reset timing fast: PASS (setup 7.154 ns, hold 0.952 ns)
   sustained       3.8691      1.5444     0.3668      4.2359        0  build/power/final/sustained.saif
   idle            0.5149      0.2889     0.0096      0.5245        0  build/power/final/idle.saif
   partial         1.4250      0.6887     0.0967      1.5217        0  build/power/final/partial.saif
   PASS idle / sustained 13.3% (at most 15%)      (both seeds)
   PASS partial / sustained 36.8% (at most 40%)   (both seeds)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.104%, VSS 0.104% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment
   TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in nene_edch (42 layers read, 414 cells)
   handoff: 20 files in build/handoff

Each planted copy of an own check failed as it must, and the make ended
with ``13 passed, 0 failed``. The power columns are standard cells, their
clock network, SRAMs and total in mW, and the nets unknown for most of the
window, of the first seed. The second seed's figures differ by at most
0.0002 mW (power-08).

Release run
-----------

``make signoff-release SIGNOFF_JOBS=8`` (``signoff run
signoff/nene_edch.toml --release``) ran on the same build from 09:44 to
10:51, beside the density run. It takes no ``--only`` and allows nothing on
the pending list for ``nene_edch``, and the TopMetal2 row, narrowed to the
density configuration, does not apply to it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 196 s
   PASS  gatesim      22 of 22 items passed, 1170 s
   PASS  lvs          12 of 12 items passed, 3036 s
   PASS  mutants      2 of 2 items passed, 3069 s
   PASS  drc          3 of 3 items passed, 3096 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  faults       8 of 8 items passed, 814 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nene_edch: 32 passed; not applicable: frozen, levels

All eight planted faults were caught, among them the two that sign-off
plants only at a release: the idle activity replaced by the sustained one
(``FAIL idle / sustained``, with the second seed's activity files held by
the command's ``-o`` list) and straps wider than the block (``IR FAIL``).
The record check compared the run's figures with the rows of
``runs/signoff.csv`` that the whole run had written an hour before, 19 of 19
within their bounds.

Density configuration
---------------------

``make signoff-density SIGNOFF_JOBS=4`` ran the whole run of
``nene_edch-density`` on the same build from 08:24 to 10:06. Every check
but two passed. The DRC with the density rules on found TM2.c alone, open
under its narrowed row, and the record check failed because
``runs/signoff.csv`` had no rows of that name yet:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5301 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1598.88, 1069.74) in nene_edch [open: tool: ...]
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for nene_edch-density: run once with --record, and commit it
   SIGNOFF FAIL nene_edch-density (not signed off): 30 passed; failed: record; open: drc; not applicable: frozen, levels

The variant is a configuration of its own for the record, as for the lock.
``make signoff-density`` now passes ``RECORD`` on (44aa81a), and the run was
made again on the same build with the same command and ``--record``, from
10:07, with four jobs beside the release run. The machine was shut down at
about 11:10 with that run unfinished, and its result and the build folder
were lost with it. The three runs were made again on a new build, with the
density run recorded, in run record signoff-09.

The block's own run does not see the narrowed row: a probe with a row
under ``nene_edch-density`` on a check that passes got the note that the
row should be removed in the variant's run and nothing in the block's.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07 (169cb42)
     - this run (f1c59e3)
   * - whole run
     - SIGNOFF OPEN, drc (TM2.c, density on)
     - SIGNOFF PASS (density in its own configuration)
   * - release run
     - SIGNOFF FAIL (on the build of signoff-06)
     - SIGNOFF PASS, 32 passed, 8 of 8 faults
   * - density configuration
     - (density in the whole run)
     - not recorded (the run was cut off; see signoff-09)
   * - DRC markers of the block
     - 1 (TM2.c)
     - 0
   * - idle and partial ratios
     - 13.3%, 36.2% (from X)
     - 13.3%, 36.8% (random start, both seeds)
   * - nets unknown for most of the idle window
     - 27,177
     - 0
   * - planted faults caught (whole run)
     - 5 of 5
     - 6 of 6
   * - bench time (sign-off)
     - 59 s
     - 50 s

Not met, and not run
--------------------

* The bench time goal of 30 s and sign-off's advice of 40 s are missed
  (50 s).
* The first release run, started at 08:23 beside the whole run and the
  density run, was stopped by the kernel for want of memory after 13 min
  (each run's main process holds about 15 to 17 GB while it compares the
  filled GDS with the database). It was started again at 09:44, after the
  whole run had ended. Three whole runs at once do not fit in 48 GB.
* The release run left out the kit's extra DRC rules, as sign-off does for
  a release of over 10,000 cells; the whole run included them.

* The recorded density run did not finish: the machine was shut down
  during it, so this record holds no verdict of ``nene_edch-density`` with
  its rows in ``runs/signoff.csv``. Signoff-09 made it.
