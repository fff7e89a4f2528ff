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
* TopMetal2 is left empty for the chip's straps. The block's supply pins are
  TopMetal1 vertical stripes, which the chip feeds where its TopMetal2 straps
  cross them.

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

The measured port timing leaves far more. At the slow corner, against the
edge at each copy's ``core_clk`` pin, the latest ``cs_out_*`` arrives 4.43 ns
after the edge (``cs_out_data[79]``), or 4.65 ns with the 5% late derate. The
latest ``cs_in_*`` may arrive 0.39 ns after the capturing edge
(``cs_in_valid``, derates included). The path takes 4.65 - 0.39 + 0.35 =
4.62 ns of the 11.76 ns period, so for setup the receiving copy's pin edge may
come up to 7.14 ns before the sender's. For hold, the earliest ``cs_out_*``
with the 5% early derate (3.00 ns at the slow corner, 1.31 ns at the fast one)
lies 1.28 ns and 0.60 ns after the hold requirement of ``cs_in_valid``
(1.66 ns and 0.66 ns, plus 0.05 ns of uncertainty). The receiving copy's pin
edge may therefore come at most 0.60 ns after the sender's. The figures are
those of the timing run of ``make check-liberty`` on the layout of commit
0485d10.

Hand-off views
--------------

The LEF abstract and one timing model for each corner are committed in
``views/``. The other views stay in the build folder, since the repository
holds no netlist, GDS or SPEF. ``make views`` writes all of them into
``build/views/``, and ``make views-commit`` copies the LEF and the timing
models into ``views/``. Sign-off compares the committed files with the ones
just built, so they must be committed again after every change to the
layout. Two builds of one commit in two folders gave identical LEF and
Liberty files. ``make build-products`` prints the commit, the command and
the SHA-256 of the netlist, GDS, SPEF and SDC for the release notes.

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
is one nominal extraction, so chip-level timing should extract its own
parasitics for each RC corner.

``make check-liberty`` compares every port of each committed model with a
timing run of the routed layout with its extracted parasitics at the same
corner. Setup and hold at the inputs carry the block's derates. Clock-to-output
arcs are nominal, because the chip derates them as the delays of one cell.
Each figure must agree within 10 ps or 1%, and a copy of the slow model whose
setup at ``cs_in_valid`` is 50 ps longer is seen to fail.

.. list-table:: Model against layout, largest difference per kind (commit 0485d10)
   :header-rows: 1

   * - corner
     - setup and hold
     - clock-to-output, short port wires (``sb_*``, ``edpcch_*``)
     - clock-to-output, long port wires
   * - slow
     - 0.6 ps
     - 46 ps
     - 850 ps (``cs_out_*``), 540 ps (``ring_out_*``), 500 ps (``scan_out*``)
   * - typical
     - 0.6 ps
     - 29 ps
     - 578 ps, 352 ps, 335 ps
   * - fast
     - 0.3 ps
     - 19 ps
     - 406 ps, 231 ps, 236 ps

The models understate clock-to-output, so ``make check-liberty`` fails. The
model writer swaps the real load of each output's last driver for the table's
load, and so leaves out the wire between that driver and the pin. For
``cs_out_*`` the output buffers stand beside the second pass-through stage at
the west channel mouth, and that wire crosses the die. Until the output
buffers stand at their pins, chip timing of the outputs should use the routed
netlist and SPEF, not the models.

Clock insertion delay
---------------------

*To be added: the insertion-delay table of each clock, mode and corner,
generated from the routed layout by the clock-tree report.*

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
* CONFIG, XSTATE and DTX_THRESHOLD are changed only while no finger is
  enabled. Finger registers take effect at the next slot boundary.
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
three workloads, from ``make power`` on the layout of commit 0485d10.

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

``make fill`` adds fill squares to the final GDS on Metal1 to TopMetal1,
Activ and GatPoly, in the block's top cell only, clear of the SRAMs on the
layers that they obstruct, of the pins and of every cell on the front-end
layers (run record fill-01). The hand-off GDS is the filled one. TopMetal2
stays empty, and Activ stays below the kit's global minimum, as listed under
Known weaknesses. The chip's fill must keep out of the block's outline.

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

``make eco-metal ECO=eco/NAME`` applies a change file to a copy of the final
database on metal only. Each line is ``connect INSTANCE PIN NET`` or
``disconnect INSTANCE PIN``. The touched nets are routed again, and the stage
fails when a cell was added, moved or resized, when a net has two drivers or
none, on a router or antenna violation, on negative slack or on a broken slew
rule (run record eco-01). The release build never applies a change.

Known weaknesses
----------------

* The timing models understate clock-to-output where an output's last wire
  is long, as described under Hand-off views.
* The GDS differs from build to build in the dates of its library and
  structure headers, so its hash identifies one build only.
* The partial-load power ratio passes with 0.5 points of margin in the
  power table above (39.5% against 40%), where the signed-off build of run
  record signoff-03 gave 38.8%. The two layouts differ only in the chip-sum
  pin positions. Builds that differed only in the placement of a few gates
  moved the sustained figure by up to 0.15 mW, which moves the ratio by about
  1.5 points, so a change to the clock tree or its gates must be measured
  again.
* The own port-register skew check passes at the slow corner with 69 ps of
  margin (-0.231 ns against 0.300 ns, at the sample port's data gate), and the
  pass-through's input registers are at +0.218 ns. The pass-through gates'
  clock-pin delay is fitted on the placement estimate, and the extracted wires
  put them up to 0.1 ns earlier.
* The sign-off mutant check passes both draws at exactly the bar (26 of 30
  over all modules, 14 of 20 in control logic). The four survivors of the
  first draw look equivalent (run record mutants-01). The control draw's new
  survivor holds the delay line's macro clock enable at 1, which changes only
  power. Another draw or an RTL change can fail either bar.
* The bench's eight runs take about 36 s together on an idle machine
  (estimated from the simulated cycles) and 43 to 47 s on a loaded one, where
  sign-off notes that over 40 s slows its gate-level and mutant checks.
* The bench lands core resets on E-TFCI table writes and delay-line accesses,
  but not on a HARQ or symbol-bank access. A core reset with ``core_clk``
  stopped was simulated only in a probe outside the bench.
* The band's east half holds little logic, while the front end crowds the
  west half and spills into the channel between sym1 and harq2.
* A ring clock slower than 20 MHz has not been simulated. Three bench runs
  use a ring clock at four core periods (47.04 ns) in fixed phase.
* A TTI cut short by an early start marker is not specified for the HARQ
  count, and the bench runs cover it only when the TTI is unprocessed.
* The 2-bit RSN cannot tell a new packet whose RSN 0, 1 and 2 were all lost
  from a retransmission of the stored one.
