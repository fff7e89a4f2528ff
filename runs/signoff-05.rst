signoff-05: the layout with the sample-input region, open Activ rows and stripe fill
===================================================================================

Three changes since run record signoff-04 reach the layout. The sample
counter, its port registers and the core reset synchronizer are placed at
the clock entry, and the ring port gates lose their delay cells (run record
power-06). Filler cells further than 20 um from every cell are taken out
again, and the fill adds Activ in their place and 1 um stripes between the
routes of Metal2 to Metal5 (run record fill-02). The fault plants now run
their checks in one make and remove the check's log in their command (run
record faults-01), and the whole run takes eight jobs.

``make signoff RECORD=--record`` started in a clean checkout of
commit c15db53 with an empty build folder and the locked limits beside it.
While it ran its own checks, sign-off's DRC of the first stripe fill on
another build failed the kit's fill length rule (fill-02), so this make was
stopped before its whole run. The fill was mended in commit 43309eb, and
``make signoff RECORD=--record`` ran again in a clean checkout of that
commit on the same build folder. make found every stage but the fill and
the own checks unchanged by content, so synthesis, the layout and the
activity simulations are those of the first start, and the fill, the views,
the own checks and the sign-off command's whole run were made afresh.

The whole run had not finished when the working session ended, and it was
stopped with it. Its database hold of the filled GDS (1.41 million fill
shapes) took about 40 minutes on one thread before the DRC decks started,
and the decks and LVS of the filled GDS take well over an hour more. This
is what it had printed by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size, structure, bench, antenna, placement, grid, crossings,
         parasitics, electrical, slack, corners, equiv, constrained, clocks,
         exceptions, sdc, coverage, macros, gatesim, power, routing, rtl, ir
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   not finished: drc, faults, goals, levels, record

So no verdict was given, nothing was recorded in ``runs/signoff.csv``, and
the pending list was not judged. A run of some checks alone on the same
build (``--only size,placement,slack,clocks,ir,coverage,mutants -v``, its
own output folder) gave the figures below:

.. code-block:: text

   pass cells: 33756 cells (at most 96000), buffers and ties aside
   pass setup/func/slow_1p08V_125C: 1.7074 ns, u_harq_bank0.u_macro/A_DOUT[30] to read_data[30]
   pass hold/func/fast_1p32V_m40C: 0.08159 ns, u_symbol_buf.write_data[51] to u_sym_bank1.u_macro/A_DIN[51]
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.18232 ns (at most 0.5), 0 of 286 port registers over
   pass drop/VDD: 0.0415 % (at most 3); drop/VSS: 0.043083 %
   pass lines: 99.306 %, branches: 98.032 %

The mutants gave 26 of 30 (86.7%) and 15 of 20 (75%), with the survivors of
run record mutants-03. Of the ten DRC decks of the final fill, seven had
ended: the density deck with one marker, TM2.c (the pending row), and the
back-end, wells and four of the six extra decks with none. The front-end
deck and two extra decks were still running, and the fill tables of the
kit had also been run on two crops (run record fill-02). The DRC and LVS of the first stripe fill, on
the signoff-04 layout with the open Activ rows, passed LVS and every density
rule but TopMetal2's, and failed the fill length rule that the final fill
mends.

Own checks on the same layout:

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 5,899 scan flops, 0 mismatches)
   port skew slow: PASS, worst -0.209 ns in cs_in_*
   port skew fast: PASS, worst -0.105 ns in cs_in_*
   reset timing slow: PASS (setup 1.127 ns, hold 2.412 ns)
   reset timing fast: PASS (setup 7.154 ns, hold 0.952 ns)
   sustained: standard cells 3.866 mW (clock tree 1.540 mW), SRAM 0.367 mW
   idle:      standard cells 0.510 mW (clock tree 0.284 mW), SRAM 0.010 mW
   partial:   standard cells 1.397 mW (clock tree 0.684 mW), SRAM 0.097 mW
   PASS idle / sustained 13.2% (at most 15%)
   PASS partial / sustained 36.1% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.104%, VSS 0.104% (limit 3%)
   IR FAIL straps every 2400 um (the planted wide pitch, as required)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment (a moved pin fails)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-04 (4b6a4f0)
     - this run (43309eb)
     - closure goal
   * - setup slack, slow
     - 1.878 ns
     - 1.707 ns
     - >= 0
   * - hold slack, fast
     - 0.084 ns
     - 0.082 ns
     - >= 0
   * - logic cells, cell area
     - 33,756, 740,353 um2
     - 33,756 (340 spares besides)
     -
   * - idle and partial ratios
     - 14.3%, 38.5%
     - 13.2%, 36.1%
     - 13.5%, 37.5%
   * - sustained, idle, partial cells (mW)
     - 4.015, 0.576, 1.547
     - 3.866, 0.510, 1.397
     -
   * - own port skew, worst group (slow)
     - 0.215 ns (85 ps margin)
     - 0.209 ns (91 ps margin)
     - 100 ps margin
   * - sign-off port skew
     - 0.210 ns
     - 0.182 ns
     - 0.5 ns
   * - core_clk register latency, slow
     - 1.93 to 2.39 ns
     - 1.92 to 2.45 ns
     - tighter
   * - hold buffers
     - 947
     - 1,071
     -
   * - Activ over the die, lowest metal window
     - 32.0%, 18.2%
     - 37.9%, 29.2%
     - 35%, 25%
   * - density markers
     - 15 (6 rules)
     - 1 (TM2.c) in seven of ten decks; three unfinished
     - 0 but TopMetal2
   * - mutants, all and control
     - 86.7%, 75%
     - 86.7%, 75%
     -
   * - bench time (sign-off)
     - 48 s
     - not recorded
     - 30 s
   * - planted faults caught
     - 2 of 5
     - 5 of 5 in four faults-only reruns (faults-01); not finished here
     - all

What the figures say
--------------------

* Both power ratios now meet the closure goals with room: the sample
  counter and the reset synchronizer at the clock entry keep the
  free-running tree short (power-06).
* The port skew margin grew from 85 to 91 ps and is still short of the
  100 ps goal; the fit's step of about one buffer delay is the limit.
* Activ and the metal windows meet the kit's density rules by our own
  reading of the final fill and by sign-off's drc on the first stripe fill;
  sign-off's drc of the final fill is still to be run.
* Setup slack fell from 1.878 to 1.707 ns and hold buffers rose from 947 to
  1,071 with the new placement; both are comfortable.

Not run
-------

* The whole run did not finish: drc, faults, goals, levels and record have
  no verdict on this commit. It must be made again.
* ``signoff run --release``: a release allows nothing on
  ``signoff/pending``, where the TopMetal2 row stands. The two faults that
  are planted only at a release (power ratios, IR) were therefore not run by
  sign-off; both were seen to fail by hand on their plants (faults-01).
* Three builds for the spread of the power ratios were not made on this
  layout; power-06 gives two placement densities.
