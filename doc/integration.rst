nene-edch integration notes
===========================

These notes are for the chip team that places the eight copies of
``nene_edch``. The copies sit in one row, west to east, and each passes the
downlink spreader's chip-sum bus on to the next. The ports and registers are
in *nene-edch interface*, and the design in *nene-edch specification*.

Placement of the copies
-----------------------

* Copies abut west to east. The chip-sum bus enters on the west edge and
  leaves on the east edge at the same heights, so abutted copies connect
  without chip routing (see Pin abutment below).
* Samples and the register ring enter on the north edge, soft bits, the
  E-DPCCH result and scan on the south edge.
* ``core_clk`` enters about 400 um west of the north centre, at the mouth of
  the channel between sym0 and harq0, because harq0 covers the centre of the
  north edge. The top clock gates and both pass-through stages stand where
  that channel meets the band, so the bus wires cross the die from there to
  the east edge.
* TopMetal2 is left empty for the chip's straps and fill. The block's supply
  pins are TopMetal1 vertical stripes, which the chip feeds where its
  TopMetal2 straps cross them. The chip must also fill TopMetal2 over the
  block, beside its straps, to the kit's TopMetal2 density (see Power grid
  and fill).

The pin table below is generated from the routed layout by ``make tables``.
Supply pins are not listed.

.. include:: tables/pins.rst

Pin abutment
------------

Each ``cs_out_*`` pin lies on the same Metal3 track as its ``cs_in_*`` pin,
with the same width and length, so the east pin of one copy touches the west
pin of the next. The flow places the 97 pairs on every second Metal3 track
from the top of the band down, valid first and then data bits 95 to 0.
``make check-abutment`` checks every pair in the committed LEF and in the
routed DEF, and it is seen to fail on a copy of the LEF with one pin moved up
by a track.

The copy-to-copy path fits the period by its budgets alone. The sending copy is
signed off to drive ``cs_out_*`` within 11.76 - 0.35 - 5.9 = 5.51 ns of its
mean clock arrival, and the receiving copy to capture ``cs_in_*`` that arrive
6.4 ns after its own, which leaves it at most 11.76 - 0.35 - 6.4 = 5.01 ns of
inside delay. Each side's external delay covers the other side's inside delay
(5.51 ns against 6.4 ns, 5.01 ns against 5.9 ns), and the two inside delays
add to 10.52 ns against 11.41 ns for one period less one uncertainty. That
leaves 0.89 ns for the skew between the mean clock arrivals of two neighbours.

The measured port timing leaves more than the budgets. Sign-off times every
``cs_out_*`` and ``cs_in_*`` path against these budgets with the 5% derates
and passes with positive slack at both corners (run record signoff-04), so
the real path between two copies is shorter than the 10.52 ns that the
budgets allow. The timing models in ``views/`` give each copy's figures for
a chip-level check of the neighbours' clock skew.

Hand-off views
--------------

The LEF abstract and one timing model for each corner are committed in
``views/``. The other views stay in the build folder, since the repository
holds no netlist, GDS or SPEF. ``make views`` writes all of them into
``build/views/``, and ``make views-commit`` copies the LEF and the timing
models into ``views/``. Sign-off compares the committed files with the ones
just built, so they must be committed again after every change to the
layout. Two builds of one commit in two folders gave identical LEF and
Liberty files.

``make handoff`` writes the whole hand-off set of one build into
``build/handoff/``, with ``MANIFEST.sha256`` for ``sha256sum -c`` and the
commit that it was built from. It runs at the end of ``make signoff``,
because it takes the parasitics of sign-off's whole run.

.. list-table::
   :header-rows: 1

   * - folder
     - files
   * - ``layout/``
     - the filled GDS, the routed DEF and netlist, the LEF abstract
   * - ``timing/``
     - the three timing models
   * - ``parasitics/``
     - the flow's extraction (``_flow.spef``), which the project's own
       checks and power figures use, and sign-off's extraction at each
       timing corner (slow, typical, fast)
   * - ``constraints/``
     - the SDC of each mode (``func``, ``shift``), written out whole on the
       routed design with its clock tree and sign-off's slow-corner
       parasitics, so that both clocks are propagated and every port budget
       counts from a reference pin at the mean clock arrival, as sign-off
       timed it (``make check-handoff-sdc`` checks both)
   * - ``power/``
     - the power report and the activity file of each workload

.. list-table::
   :header-rows: 1

   * - view
     - where
     - contents
   * - LEF
     - ``views/nene_edch.lef``
     - the abstract, supply pins on TopMetal1, signal pins on Metal2 and
       Metal3
   * - Liberty
     - ``views/nene_edch_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one timing model for each corner in the functional mode, each written
       with only that corner loaded and without the constraints' driving
       cells
   * - GDS
     - ``build/views/nene_edch.gds``
     - the merged layout with the kit's cells and SRAMs
   * - netlist, SPEF
     - ``build/views/nene_edch.v``, ``.spef``
     - the routed netlist and the flow's nominal extraction
   * - SDC
     - ``build/views/nene_edch.sdc``
     - the routed flow constraints, with ``scan_en`` and ``scan_mode`` free

The per-mode constraints that sign-off reads are in ``constraints/``. The SPEF
in ``build/views/`` is the flow's one nominal extraction. The hand-off set
adds sign-off's extraction at each timing corner, which is what the block
was signed off with.

``make check-liberty`` compares every port of each committed model with a
timing run of the routed layout with its extracted parasitics at the same
corner. Setup and hold at the inputs carry the block's derates. Clock-to-output
arcs are nominal, because the chip derates them as the delays of one cell.
Each figure must agree within 10 ps or 1%, and a copy of the slow model whose
setup at ``cs_in_valid`` is 50 ps longer is seen to fail.

Every output's last buffer or inverter stands beside its pin, and repair
may not move or replace it, so the wire across the band lies inside the
model's arc. On the layout of run record signoff-04 the three models agree
with the layout within that tolerance at every port (``make
check-liberty``). Before the output drivers were moved, the models
understated clock-to-output by up to 850 ps at ``cs_out_*``, whose buffers
stood beside the second pass-through stage, because the model writer swaps
the real load of an output's last driver for the table's load and so leaves
out the wire behind it.

The models leave out the ring-to-core crossing bounds, which the model writer
drops as exceptions with ``-through`` or ``-to``. They matter only inside the
block.

Clock insertion delay
---------------------

The table is written by ``make clock-report`` from the routed layout with
its extracted parasitics. The SRAM clock pins are the earliest, as each macro
gate drives its pin alone at the end of a short branch. That gives the SRAM
read capture and the SRAM input hold their margin, so it is kept. The latest
registers are the pass-through's input stage.

.. include:: tables/clock_tree.rst

Power-up and reset
------------------

* ``core_clk`` must run while ``core_rst_n`` is low, also at power-up, and
  ``core_rst_n`` must stay low for at least three ``core_clk`` edges. The core
  reset is synchronized in both directions, so the logic enters reset three
  edges after the pin falls and leaves it four edges after the pin rises. The
  SRAMs see no clock edge from the edge before the logic enters reset.
* A core reset without a running clock leaves the core's registers unknown.
* The ring reset asserts asynchronously and is released through two flops on
  ``ring_clk``. ``ring_out_valid`` goes low at the first ``ring_clk`` edge
  after ``ring_rst_n`` falls, so the next copy sees no frame from a node in
  reset only once ``ring_clk`` runs.
* After power-up, release both resets, load the E-TFCI table and the
  configuration over the ring, and then enable fingers.
* A scan test changes memory contents, because the SRAM clock gates open in
  scan shift. The E-TFCI table must be loaded again after it.

Register ring
-------------

* The ring daisy-chains the eight copies. ``ring_out_*`` of one copy drives
  ``ring_in_*`` of the next, and a frame's hop count selects the copy.
* The host sends one frame at a time and waits for it to come back.
* A frame refused during a core reset must be sent again. A frame that was
  crossing into the core when the reset came can come back refused although
  its write was done, so a refused frame is not proof that nothing was written.
* After a ring reset, the frame that was in the node does not come back and
  must be sent again.
* The host changes CONFIG, XSTATE and DTX_THRESHOLD only when every finger's
  enable has been clear for one TTI (15,360 samples) and 1,000 ``core_clk``
  cycles, so that the last processed TTI has ended and been decided.
  Finger registers take effect at the next slot boundary.
* After idle, enable fingers at least 128 samples and one TTI start before the
  TTI that must be processed.

Test
----

The scan chains are traced in the routed netlist by ``make tables``. The SRAMs
are not tested by scan, and their BIST inputs are tied off.

.. include:: tables/scan_chains.rst

Power
-----

The table gives standard-cell power at the typical corner on the bench's
three workloads, from ``make power`` on the layout of commit 169cb42 (run
record power-08). Registers and memory words without reset start from random
values, and each workload ran with two start seeds, as the Power section of
the specification describes.

.. include:: tables/power.rst

Power grid and fill
-------------------

The block's supply pins are its TopMetal1 stripes, 2.2 um wide over its whole
height, with VDD and VSS alternating every 37.8 um and 42 stripes per rail.
The chip feeds them from horizontal TopMetal2 straps through TopVia2 wherever
a strap crosses a stripe of its own net. The block draws nothing on TopMetal2.

``make ir`` solves each rail at sustained power (typical corner) with feeds
only at those crossings, for straps 10 um wide with VDD and VSS alternating and
each rail repeating at a pitch P, with the block at four heights under the
straps. The drop stays below 0.1% of the supply on each rail for every pitch
up to 2,120 um (run record ir-01), so the drop does not limit the pitch. What
does is that each rail needs at least one strap wholly across the block
wherever it is placed, so P must be at most the block's height less the strap
width, 2,129 um. The chip's own drop down to the straps adds to the block's,
and the two must share the specification's 3%.

``make fill`` adds fill to the final GDS on Metal1 to TopMetal1, Activ and
GatPoly, in the block's top cell only, clear of the SRAMs on the layers that
they obstruct, of the pins and of every cell on the front-end layers (run
records fill-01 and fill-02). Squares go first, then 1 um stripes along the
routing direction of Metal2 to Metal5 in the gaps between the routes. Rows
further than 20 um from every cell carry no filler cells, and Activ fill
takes their place, because the filler cells and the SRAMs alone leave the
die below the kit's 35% of Activ. The hand-off GDS is the filled one, and
the chip's fill must keep out of the block's outline on every layer up to
TopMetal1.

TopVia2 and TopMetal2 stay empty, and ``make check-top-layers`` checks that
the filled GDS holds no shape on either of them at any depth of its
hierarchy. The kit's global TopMetal2 rule (TM2.c) asks for 25% of that layer
over the die, so the chip must fill TopMetal2 over each copy to the kit's
density, beside its straps. The kit's other density rules are met by the
block's own fill. Sign-off checks the block as a plain block, with the kit's
main and extra DRC rules and LVS on the filled GDS. The kit's density rules
run on the same GDS in a second configuration of the block,
``nene_edch-density`` (``make signoff-density``), where TM2.c is the one
open item.

Spare cells and ECO
-------------------

The layout carries 340 spare cells, 1.0% of the logic cells, in 20 groups:
twelve on two lines across the band and one beyond the capture rows of each
SRAM. Each group holds four ``sg13g2_inv_2``, four ``sg13g2_nand2_1``, four
``sg13g2_nor2_1``, two ``sg13g2_mux2_1``, two ``sg13g2_sdfrbp_1`` and one
``sg13g2_slgcp_1``. The spare logic has its inputs on tie-low cells and its
outputs open. The spare flops are on the scan chains. Each group's clock gate
hangs below the back-end gate and takes its enable from the group's second
flop, whose data input is tied low, so the gate closes at the first edge and
the spares hold. Spare instances are named ``spare_GROUP_KIND_N``.

Release 1.1 was release 1.0's layout with a functional change on metal
alone, which used 36 of these spares (*nene-edch release 1.1*). Its scripts
and change file stay in ``eco/``, ``scripts/eco/`` and ``tools/eco.mk``, and
they are built at commit b760069. Releases 2.0 and 2.1 are new layouts from
the RTL that carries that change, so all of their spares are unused.

Known weaknesses
----------------

* The kit's global TopMetal2 density rule (TM2.c, 25% at least) fails on
  the block alone, because the chip owns that layer and the block leaves it
  empty. Sign-off allows no rule waiver on IHP, so the rule stands open in
  ``signoff/pending`` for the density configuration only, and the chip's
  TopMetal2 fill over the block must meet it.
* The power ratios meet the specification's limits on the final layout, but
  partial misses its closure goal of 37.5%: idle 12.6% and partial 38.1%
  with both start seeds (run record signoff-12). The clock tree, the delay
  line, the sample input, the front control and the pass-through run at 40
  to 100% of their sustained power with two fingers and carry the ratio.
  In partial, the operand multiplexer and the accumulator
  sum of the eight unassigned fingers, and the combiner's multiplexers of
  their results, switch on shared selects every 22 cycles between registers
  without reset that the workload never loads. That costs 0.023 mW and 0.6
  points of partial, which the start from X had hidden.
  Three builds of the final placement scripts that differ only
  in placement density spread them by 0.3 and 0.6 points (power-07).
  Earlier scripts moved them by up to about two points (power-05), mostly
  through where the placer put the logic on the free-running clock.
* The own port-register skew check keeps 104 ps of its 300 ps bound at the
  pass-through's input registers (slow corner), 4 ps over the 100 ps goal
  on one build. Each port family spans about 0.33 ns and the routed fit
  moves only the gates, so another build can fall either side of the goal
  (run record skew-03).
* The 22 delay cells in front of the core_clk port gates, four of them
  fourfold buffers, run on the free-running clock and draw about 50 uW in
  every workload.
* Routing added 1,067 hold buffers. Most of their chains end at scan data
  inputs, because the chains are stitched by location across gate branches.
* The clock slew rule of 0.4 ns is set in the constraints but is not judged
  by sign-off, whose slew bar does not tell clock from data nets. It was
  read off the timing reports.
* The sign-off bench took 60 to 84 s in the three runs of signoff-12,
  against sign-off's advice of 40 s and a closure goal of 30 s, which slows
  its gate-level and mutant checks.
* The mutant check passes the draw over all modules at exactly its bar (26
  of 30). The survivors of both draws were traced at every port and SRAM
  pin in every run, and none differs there from the design (run records
  mutants-03 and mutants-04). No equivalence proof of a survivor finished.
* The HARQ checks of the RTL's assertions run in the RTL bench only, not in
  the mutant and gate-level builds, which drop assertions.
* The rtl check proves all but 280 of 20,701 compare points and compares the
  rest over random cycles.
* The timing models leave out the ring-to-core crossing bounds.
* The fill is drawn in the GDS alone. Neither the flow's SPEF nor
  sign-off's extraction holds its capacitance.
* The GDS differs from build to build in the dates of its headers, so its
  hash identifies one build only.
* The band's east half holds little logic, while the front end crowds the
  west half.
* A TTI cut by an early start marker before its chip 0 is never counted
  for its HARQ process.
* The 2-bit RSN cannot tell a new packet whose RSN 0, 1 and 2 were all lost
  from a retransmission of the stored one.
