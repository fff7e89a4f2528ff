signoff-09: release 1.0, the three runs on one build with the density configuration recorded
==============================================================================================

Signoff-08 made the block's whole run and its release run on a build of
f1c59e3, but its recorded density run was cut off with the machine, and the
build went with it. The three runs were made again here on one new build,
in a clean checkout of commit a48b86c with an empty build folder and the
locked limits beside it. The sources of a48b86c are those of f1c59e3: the
commits between them change documents, run records, the tools notes and
the make target of the density run, which now passes ``RECORD`` on.

``make signoff RECORD=--record SIGNOFF_JOBS=6`` ran from 11:11 to 12:53
UTC. Synthesis, the layout and the fill took 6 min, the views and the own
checks 34 min, and the whole run, started at 11:51 with six jobs beside the
density run, 62 min. The final DEF and the routed netlist are byte for byte
those of signoff-08 (and of signoff-07), and the views that the build wrote
equal the committed ones.

Whole run
---------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 165 s
   PASS  gatesim      22 of 22 items passed, 1396 s
   PASS  power        4 of 4 items passed, 870 s
   PASS  lvs          12 of 12 items passed, 2164 s
   PASS  mutants      2 of 2 items passed, 3172 s
   PASS  drc          3 of 3 items passed, 3588 s
         note: density was not checked
   PASS  faults       6 of 6 items passed, 112 s
         note: 2 faults are planted only at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nene_edch: 31 passed; not applicable: frozen, levels, record

The DRC ran the kit's main and extra rules on the filled GDS with no
marker. The run wrote its 17 figures to ``runs/signoff.csv``, and the file
did not change: they equal those of signoff-07 and signoff-08.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 1.7074 ns, u_back.u_harq.u_harq_bank0.u_macro/A_DOUT[30] to ...read_data[30]
   pass hold/func/fast_1p32V_m40C: 0.08159 ns
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.15506 ns (at most 0.5), 0 of 286 port registers over
   pass slew/func/slow_1p08V_125C: worst u_chipsum.stage_data[73]/D 1.051 ns (at most 1.2)
   pass drop/VDD: 0.0415 %; drop/VSS: 0.043083 % (at most 3)
   pass lines: 99.306 %, branches: 98.032 %
   pass all: 86.667 %, 26 of 30 caught; control: 75 %, 15 of 20 caught
   pass topmetal2_shape_in_block: the command exited with 2 and printed 'TOP LAYERS FAIL'

The RTL bench's runs took 38.4 s in all (``rtl_simulation_s``), against 50 s
in signoff-08. The figure follows the load of the machine: both runs shared
it with other runs.

Own checks
----------

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 0 mismatches)
   port skew slow: PASS, worst -0.191 ns in cs_in_*
   port skew fast: PASS, worst -0.098 ns in cs_in_*
   reset timing slow: PASS
   reset timing fast: PASS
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
   13 passed, 0 failed

Each planted copy of an own check failed as it must. The power columns are
standard cells, their clock network, SRAMs and total in mW, and the nets
unknown for most of the window, of the first seed; the second seed's
figures differ by at most 0.0002 mW.

Density configuration
---------------------

``make signoff-density RECORD=--record SIGNOFF_JOBS=4`` (``signoff run
signoff/nene_edch-density.toml --record``) ran the whole run of
``nene_edch-density`` on the same build from 11:52 to 13:10, beside the
whole run and then the release run. Every check passed but the DRC, where
the kit's rules with the density rules on found TM2.c alone, open under
its narrowed row of ``signoff/pending``:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 3234 s
   OPEN  drc          3 of 4 items passed, 4037 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1598.88, 1069.74) in nene_edch [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4514 s
   PASS  faults       6 of 6 items passed, 121 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nene_edch-density (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

The run wrote the variant's first 17 rows to ``runs/signoff.csv``, under
``nene_edch-density``; their values equal the block's rows. Its bench took
43.0 s, with sign-off's note that over 40 s makes the gate-level runs and
the mutants slow.

Release run
-----------

``make signoff-release SIGNOFF_JOBS=8`` (``signoff run
signoff/nene_edch.toml --release``) ran on the same build from 12:54 to
13:42, beside the density run until 13:10. It takes no ``--only`` and allows
nothing on the pending list for ``nene_edch``; the TopMetal2 row, narrowed
to the density configuration, does not apply to it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 46 s
   PASS  gatesim      22 of 22 items passed, 814 s
   PASS  lvs          12 of 12 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2085 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  mutants      2 of 2 items passed, 2181 s
   PASS  faults       8 of 8 items passed, 700 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nene_edch: 32 passed; not applicable: frozen, levels

All eight planted faults were caught: four-state (a FIFO count without
reset), gated flip-flops (fingers on the free clock), the TopMetal2 shape,
scan (enable tied low), port skew, core reset timing, and the two that
sign-off plants only at a release, the idle activity replaced by the
sustained one (``FAIL idle / sustained``) and straps wider than the block
(``IR FAIL``). The record check compared the run's figures with the rows of
``runs/signoff.csv`` that the whole run had written, 19 of 19 within their
bounds. Its bench took 36.7 s.

Hand-off set
------------

``make handoff`` wrote 20 files from this build. Against the set of
signoff-08, the DEF, LEF, netlist, timing models, flow SPEF, SDC, power
reports and activity files have the same hashes. The filled GDS and
sign-off's three SPEF files differ, as each carries the date of its
writing in its header, and so does the file that names the commit.

Not met, and not run
--------------------

* The bench time goal of 30 s is missed in all three runs (38.4 s, 43.0 s
  and 36.7 s); sign-off's advice of 40 s was missed in the density run.
* The release run left out the kit's extra DRC rules, as sign-off does for
  a release of over 10,000 cells; the whole run and the density run
  included them.
* Two sign-off runs ran side by side at every time (about 35 GB of the
  48 GB); three at once do not fit.
