signoff-10: release 1.1, the ECO's layout and its own checks, and the whole runs of both releases
=================================================================================================

Release 1.1 is release 1.0's final database with the metal-only change of
``eco/eco1/change.txt``. We built it on a developer's build folder that
held the build of signoff-09 (release 1.0, commit a48b86c), at commit
842c791, and ran the project's own checks and sign-off's whole run on both
releases. This is not the clean-checkout run that release 1.1 needs: its
build folder was not empty, and the release and density runs of release
1.1 were not made.

Build
-----

The release 1.0 stages kept their stamps, so no layout stage of release 1.0
ran again. Its fill ran again once, since its rule now goes by content
(see below), with the same shape counts.

.. code-block:: text

   eco1_src: 9 files patched (8 RTL, 1 bench)
   cmp build/eco1/mapping/change.txt eco/eco1/change.txt     (generated again, equal)
   ECO: 182448 instances, 0 changed in master or placement
   ECO: 0 router violations, 0 antenna violations
   ECO: 0 wiring faults
   ECO: PASS, 93 nets rerouted
   nets: PASS (5 more nets moved by the router, special nets unchanged)
   timing slow func: PASS ... timing fast shift: PASS
   equivalence of the ECO netlist, register by register, scan_en = 0: equivalent
   TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in nene_edch
   masks changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   masks held: Activ, Cont, DigiBnd, GatPoly, Metal1, NWell, Recog, SRAM, TEXT, TopMetal1, TopVia1, pSD, prBoundary
   masks: PASS

The ECO's timing report, on the flow's extraction scaled to sign-off's
corners, gave setup and hold as released in every mode at both corners
(slow func 1.707 / 0.288 ns, fast func 4.143 / 0.082 ns). Its worst slew on
a touched net is 1.02 ns at the slow corner, on the existing net of
``tti_position == 15359`` in the sample input, which the change taps 560 um
away in two groups, and the free-running clock leaf that took three gate
clock pins is at Liberty's fanout limit of 8.

Two Makefile faults came up on the way and were mended before the runs:

- A stamp without words of its own took those of the target that asked for
  it, so release 1.0's fill stamp flipped between the views and the ECO's
  masks and redid the fill. Each stamp's words are now private to it.
- Release 1.0's fill still went by file dates. It now has a stamp.

Own checks
----------

Release 1.0's own checks ran again on its unchanged layout with the same
figures as signoff-09. On release 1.1:

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, chain order as released)
   port skew slow: PASS, worst +0.207 ns in cs_in_*
   port skew fast: PASS, worst -0.098 ns in cs_in_*
   reset timing slow: PASS
   reset timing fast: PASS
   sustained       3.8818      1.5550     0.3668      4.2486        0  build/eco1/power/final/sustained.saif
   idle            0.5283      0.3003     0.0096      0.5380        0  build/eco1/power/final/idle.saif
   partial         1.4383      0.7000     0.0967      1.5350        0  build/eco1/power/final/partial.saif
   PASS idle / sustained 13.6% (at most 15%)      (both seeds)
   PASS partial / sustained 37.1% (at most 40%)   (both seeds)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.104%, VSS 0.104% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment
   TOP LAYERS PASS: no TopVia2 or TopMetal2 shape in nene_edch (42 layers read, 414 cells)

Each planted copy of an own check failed as it must. Against release 1.0 the
change costs 13 uW of standard-cell power in every workload, 11 uW of it in
the clock network: the gates of groups sram1 and band8 switch at every
sample, and the free-running net they hang on, ``clknet_leaf_3_core_clk``,
grew from 554 to 1,093 um. That moves idle from 13.3% to 13.6%, 0.1 point
over the review's closure goal of 13.5% (row L1), and partial from 36.8% to
37.1%, still under its goal of 37.5%. Despite its name the net drives the
next clock buffers of three branches and the sample counter's gate, so its
longer wire delays all of them. The pass-through's input registers now
take their clock up to 0.207 ns after their family's mean (in release 1.0
the worst was their input gate, 0.191 ns before it), so the own bound of
300 ps keeps 93 ps, 7 ps under the review's aim of 100 ps (row L2). We take
the longer net as the cause, as the change moved no other clock wire, but
did not trace the register's clock path. Both limits of the specification
hold.

Whole runs
----------

Both ran with ``--record`` on the same build folder, side by side for most
of their time: ``nene_edch`` from 18:47 to 19:50 UTC with eight jobs on
8623fb4 (whose build inputs are those of 842c791), and ``nene_edch-eco1``
from 19:24 to 20:28 with seven jobs on 842c791.

.. code-block:: text

   SIGNOFF PASS nene_edch: 31 passed; not applicable: frozen, levels, record
   PASS  frozen       8 of 8 items passed, 373 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 66 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nene_edch-eco1: 32 passed; not applicable: levels, record

The frozen check found no change of ports, pins, pin order, outline,
placement, base layers, TopMetal1 or TopVia1 against release 1.0's final
DEF, with cells_added, cells_removed, cells_moved and cells_resized all 0
and 98 nets rerouted (sign-off counts the five nets that the router moved
too). Release 1.0's run wrote its 17 figures, which equal those of
signoff-09, so ``runs/signoff.csv`` did not change for it; release 1.1's
run wrote its own 17 rows.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off, whole run)
     - release 1.0
     - release 1.1
   * - setup slack, func, slow
     - 1.707 ns
     - 1.707 ns
   * - setup slack, shift, slow
     - 4.852 ns
     - 4.839 ns
   * - hold slack, func, slow
     - 0.296 ns
     - 0.288 ns
   * - hold slack, fast
     - 0.082 ns
     - 0.082 ns
   * - port registers off the mean clock arrival
     - 155 ps
     - 173 ps
   * - worst slew, data nets
     - 1.051 ns
     - 1.051 ns
   * - power (sustained, with SRAMs)
     - 4.130 mW
     - 4.143 mW
   * - wire length
     - 3,075,864 um
     - 3,085,815 um
   * - timed endpoints
     - 27,792
     - 27,808
   * - coverage, lines and branches
     - 99.3%, 98.0%
     - 99.4%, 98.2%
   * - mutants caught, all and control
     - 86.7%, 75%
     - 86.7%, 80%
   * - bench runs' time
     - 45 s (11 runs)
     - 70 s (12 runs)
   * - logic cells of files.synth
     - 33,756
     - 34,020
   * - DRC markers, LVS
     - 0, 12 of 12
     - 0, 12 of 12

The bench's 12 runs of release 1.1 took 70 s, against sign-off's advice of
40 s and the closure goal of 30 s, which release 1.0 already missed (45 s
here). The new case adds 2.0 million cycles to release 1.0's 3.8 million.
The gate-level check ran all 12 runs on the ECO's netlist (24 of 24
items). The mutant draws of release 1.1 met their bars with eight
survivors, the same mutations as eight of release 1.0's nine (mutants-03
traced those at every port and SRAM pin with no difference). Release 1.0's
ninth, ``started_next`` stuck at 1 in the sample input, is now caught by
``early_markers``, which lifts the control draw from 15 to 16 of 20.

Release runs
------------

Release 1.0's release run, ``signoff run signoff/nene_edch.toml --release``
from 19:51 to 20:39 UTC with seven jobs on the same build, gave the verdict
of signoff-09 again:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 559 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nene_edch: 32 passed; not applicable: frozen, levels

Release 1.1's release run, ``signoff run signoff/nene_edch-eco1.toml
--release`` from 20:29 to 21:07 UTC with seven jobs on the same build,
passed with nothing open. As for release 1.0, the kit's extra DRC rules are
left out of a release of over 10,000 cells, and the two faults planted only
at a release (idle activity, straps wider than the block) were caught on
the ECO's build folder:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 354 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nene_edch-eco1: 33 passed; not applicable: levels

Density run
-----------

Release 1.1's density configuration, ``make eco1-density-run
RECORD=--record`` from 20:40 to 21:26 UTC with six jobs on the same build,
ran the kit's density rules on the ECO's filled GDS. TM2.c is its one open
item, under the same ``tool:`` row as release 1.0's, and the run wrote the
variant's 17 rows to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2257 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1598.88, 1069.74) in nene_edch [open: tool: ...]
   PASS  faults       6 of 6 items passed, 56 s
   SIGNOFF OPEN nene_edch-eco1-density (not signed off): 31 passed; open: drc; not applicable: levels, record

Not run
-------

- Release 1.0's density run on this build, and any run from a clean
  checkout with an empty build folder. Release 1.1 is therefore not signed
  off.
- The hand-off sets were written (``make handoff``, ``make eco1-handoff``),
  but release 1.1's set names commit 4a939da with this record's rows not
  yet committed, so it identifies this build only.
