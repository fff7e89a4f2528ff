nene-edch release 1.1
=====================

Release 1.1 is release 1.0 (*nene-edch release 1.0*) with one functional
change made on metal alone: the handling of early TTI start markers. A start
marker may come before a TTI's 15,360th half-chip, and a frame-timing resync
of the chip sends one. Release 1.0 handled such a marker in ways that could
spoil a process's stored packet, decide a TTI twice or drop the next TTI.
Release 1.1 keeps release 1.0's pins, outline, placement and base layers and
changes wires and vias on Metal2 to Metal5 only, so chip integration can take
it as a metal ECO of the block. Release 1.0 stays buildable from the same
checkout, unchanged.

What changes
------------

The specification (*TTI cut short*, *Symbol ping-pong*, *Assignment and slot
boundaries*) and the interface notes give release 1.1's behaviour:

* A TTI is in flight from its chip-0 event to its chip-7,679 event. Chip
  events with ``p`` < 127 occur only while a TTI is in flight.
* A processed TTI that is in flight when an early start marker comes is cut.
  It is decided once, at its chip 7,679, in TTI order, and reported as DTX
  whatever the decoder's metric and DTX_THRESHOLD (``edpcch_data`` = 0x800:
  DTX 1, dropped, happy bit, RSN and E-TFCI 0). Its process steps its count,
  nothing is delivered or written to HARQ, and its bank is freed when it
  ends.
* Every finger is fresh at the first slot boundary after an early marker,
  so slot 0 of the new TTI carries zero weight.
* Unprocessed TTIs, TTIs cut before their chip 0, both resets and every
  port behave as in release 1.0.

The design review's rows E1 to E5 (*Design review*, Review of functional
ECO 1) give the failing cases of release 1.0 and the traps of the fix.

Release 1.0 at early start markers
----------------------------------

In release 1.0 an early start marker restarted ``p`` but not the chip
events, so samples with ``p`` < 127 always despread chips of the previous
TTI, also after its chip 7,679. A processed TTI cut by a marker kept its
place in the back end's queue and was decided at chip index 7,679 on
symbols and E-DPCCH values that mixed two TTIs. With DTX_THRESHOLD above
3,840 it was always DTX, but in the normal operating range the decoder
could find a valid-looking E-TFCI and RSN, and the mixed soft bits were
delivered and combined onto, or written over, the process's stored packet.
A marker after a TTI's chip 7,679 and before the next chip 0 despread that
TTI's last 63 chips a second time over its own bank, so it was decided and
reported twice and its process stepped twice. A cut TTI's bank stayed full
until its decision, so a marker within about 1,300 half-chips of the
previous TTI's start left the new TTI without a bank, and it was dropped.
Fingers weighted slot 0 of the new TTI with the cut slot's partial pilot
sums.

The RTL change
--------------

The change stands as a patch, ``eco/eco1/rtl.patch``, that make applies to
a copy of ``rtl/`` (``make eco1-src``). It adds four registers, all on the
core reset, and changes the next state of seven:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - register
     - release 1.1
   * - ``chips_started``
     - in flight: set at a chip-0 event, cleared at a chip-7,679 event
   * - ``cut_flight`` (new)
     - the TTI in flight was cut, taken at every early marker
   * - ``cut_ended`` (new)
     - the cut of the TTI that ended last, taken at every sample at
       ``p`` = 125
   * - ``early_start`` (new)
     - the TTI began at an early marker, for the fresh rule
   * - ``cut_decided`` (new)
     - the cut of the TTI being decided, taken at every hand-over on a
       clock gate of its own
   * - ``chip_slot_first_pair``
     - also set at chip 0 after an early marker, which clears every
       finger's pilot sums
   * - ``bank_state`` (two bits), ``be_bank_free``, ``tti_written``
     - a cut TTI's bank becomes free instead of full at its hand-over
   * - ``result_dtx``
     - set for a cut TTI

The three registers of the sample input change only at a sample, so they
run on the sample counter's clock. Synthesis of the patched RTL gives
34,020 logic cells against release 1.0's 33,756 (the tool restructures
unchanged logic too). The layout change itself adds no cell.

The metal-only ECO
------------------

``eco/eco1/logic.sv`` holds the new functions over nets of release 1.0's
routed netlist, and ``eco/eco1/spares.txt`` the pins that feed and take
them. ``scripts/eco/spare_map.py`` maps that logic, synthesized onto the
spare cells' four kinds, onto the nearest free spares, repeats long nets
through spare inverter pairs, and writes ``eco/eco1/change.txt`` and
``eco/eco1/names.txt`` (``make eco1-change-check`` writes them again and
compares). ``make eco1-layout`` applies the change to a copy of release
1.0's final database (run record eco-02).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - spare kind
     - used of
     - use
   * - ``sg13g2_sdfrbp_1`` flops
     - 4 of 40
     - the four new registers, core reset, chains as stitched
   * - ``sg13g2_slgcp_1`` group gates
     - 3 of 20
     - sram1 and band8 on a free-running ``core_clk`` leaf, enabled by the
       sample strobe; sram0 on its back-end leaf, enabled by the hand-over
   * - ``sg13g2_inv_2``
     - 10 of 80
     - 4 in logic, 6 in three repeater pairs
   * - ``sg13g2_nand2_1``
     - 11 of 80
     - logic
   * - ``sg13g2_nor2_1``
     - 5 of 80
     - logic
   * - ``sg13g2_mux2_1``
     - 3 of 40
     - logic

No cell was added, removed, moved or resized. The router rerouted 93 nets,
88 of them held to Metal2 to Metal4 and five that already ran on Metal5,
and moved five more nets to make way. The longest new nets, from the
``cut_ended`` flop to the symbol buffer and the decision, run about 1.2 mm
around the E-TFCI table through a repeater pair each.

Masks
~~~~~

``make eco1-masks`` compares every layer of the filled GDS with release
1.0's. The fill is redone on the ECO's GDS, and release 1.0's Activ and
GatPoly fill is put back, since the fill script would move three front-end
squares beside new vias.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - changed
     - held
   * - Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
     - every base layer (NWell, Activ, GatPoly, pSD, Cont and the rest),
       Metal1, TopVia1, TopMetal1, the marker layers

Metal5 and Via4 change because five touched nets already ran on Metal5 (a
``core_clk`` leaf that gained three gate clock pins among them); 10 vias and
about 102 um2 of Metal5 drawing differ, besides the fill beside them.

Verification of the change
--------------------------

* The message model gained early markers at every position around chip 0
  and chip 7,679 (*Protocol models*). On release 1.1's rules it passes; on
  release 1.0's it finds a TTI decided twice, a TTI without a bank, and a
  cut TTI stored, and with one cut register the cut reaches another TTI's
  decision (run record bench-03).
* The reference model gives release 1.1's behaviour with ``--release
  1.1``. The case generator writes one new case, ``early_markers``, with six
  scenarios one after another; release 1.0's ten cases are unchanged.
* On the release 1.0 RTL every scenario fails at the defect of its row, and
  on the patched RTL all twelve runs of release 1.1's bench pass (bench-03).
  The bench patch adds a check that every E-DPCCH result follows a
  chip-7,679 event of a TTI in flight.
* The ECO's routed netlist is proved equal, register by register, to the
  netlist synthesized from the patched RTL (``make eco1-equivalence``).

Status and sign-off
-------------------

Release 1.1 was built and checked, but never signed off, and release 2.0
(*nene-edch release 2.0*) replaces it. No run from a clean checkout was
made. Run record signoff-10 holds what was run, on a developer's build
folder that held release 1.0's build of signoff-09:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - run
     - what it checks
     - verdict
   * - own checks of release 1.1
     - four-state, scan shift, port skew, core reset timing, power ratios
       on two start seeds, flops behind gates, IR under the chip's straps,
       timing models against the layout, pin abutment, empty TopVia2 and
       TopMetal2, the change file generated again, equivalence, masks
     - all pass
   * - ``signoff run signoff/nene_edch-eco1.toml --record``
     - the whole run of release 1.1, with the frozen table against release
       1.0's final DEF and the cell goals
     - SIGNOFF PASS, 32 passed
   * - ``signoff run signoff/nene_edch-eco1.toml --release``
     - the release bars, nothing open; the kit's main DRC rules, all eight
       planted faults, the recorded figures
     - SIGNOFF PASS, 33 passed, nothing open
   * - ``signoff run signoff/nene_edch.toml``, whole and ``--release``
     - release 1.0's runs on the same build
     - SIGNOFF PASS, 31 and 32 passed

Its density configuration, ``nene_edch-eco1-density``, gave SIGNOFF OPEN
on the same build with TM2.c, the chip's TopMetal2 density, as its one open
item (31 passed), as for release 1.0. Every run from a clean checkout is
still to be made.

Targets
-------

Figures of release 1.1 from run record signoff-10, against release 1.0's
from signoff-09.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - target
     - limit
     - release 1.1
     - release 1.0
   * - ``core_clk`` setup, slow corner
     - slack >= 0 at 11.76 ns
     - +1.707 ns (func), +4.839 ns (shift)
     - +1.707 ns, +4.852 ns
   * - hold, slow and fast corners
     - slack >= 0
     - +0.082 ns (fast), +0.288 ns (slow)
     - +0.082 ns, +0.296 ns
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0 (98 nets rerouted)
     -
   * - soft bits of a TTI out after its last chip
     - 30,000 cycles
     - 13,579
     - 13,579
   * - static IR drop per rail
     - 3%
     - 0.043% fed at every pin, 0.104% under straps every 2,000 um
     - the same
   * - idle power against sustained
     - 15% (goal 13.5%)
     - 13.6%, both seeds (goal missed by 0.1 point)
     - 13.3%
   * - partial power against sustained
     - 40% (goal 37.5%)
     - 37.1%, both seeds
     - 36.8%
   * - standard-cell power, typical corner
     -
     - sustained 3.882, partial 1.438, idle 0.528 mW
     - 3.869, 1.425, 0.515 mW
   * - flops behind clock gates
     - 85%
     - 99.8%
     - 99.8%
   * - port registers off the mean clock arrival
     - 500 ps, own 300 ps (goal 200 ps)
     - 173 ps, own 207 ps
     - 155 ps, own 191 ps
   * - worst data slew
     - 1.2 ns
     - 1.051 ns (slow); 1.02 ns on the worst touched net
     - 1.051 ns
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers, 12 of 12
     - the same
   * - coverage of lines and branches
     - 90%
     - 99.4%, 98.2%
     - 99.3%, 98.0%
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 80%
     - 86.7%, 75%
   * - bench time
     - 40 s (goal 30 s)
     - 70 s for 12 runs (missed)
     - 45 s for 11 runs on the same machine (missed)
   * - scan shift through every chain
     - all chains
     - 9 chains, 0 mismatches, chain order as released
     - the same
   * - planted faults
     - each caught
     - 6 of 6 (whole run), 8 of 8 (release run)
     - 6 of 6, 8 of 8

Closed and open
---------------

Closed on release 1.1's layout, on the build of signoff-10: timing in both
modes at both corners, port budgets and skew, electrical rules, DRC and
LVS, static IR drop, the power ratios within the specification's limits,
flops behind gates, scan, equivalence (sign-off's rtl and equiv, and the
team's own register-by-register proof), coverage and mutants at their bars,
the frozen table and the cell goals, the committed views of release 1.1.

Open:

* Sign-off of release 1.1 from a clean checkout: ``make signoff
  RECORD=--record``, the release runs and the density runs have not been
  made on an empty build folder.
* TM2.c in the density configuration, for the chip's TopMetal2 fill.
* Idle power is 13.6% of sustained, under the specification's 15% but 0.1
  point over the closure goal of 13.5% (*Design review*, row L1). The gates
  of groups sram1 and band8 switch at every sample on the free-running net
  ``clknet_leaf_3_core_clk``, which the change lengthened from 554 to
  1,093 um, and that costs 13 uW in every workload.
* The own port-register skew check keeps 93 ps of its 300 ps bound, 7 ps
  under the review's aim of 100 ps (row L2). Despite its name, that net
  drives the next clock buffers of three branches and the sample counter's
  gate, so its longer wire delays them, and the pass-through's input
  registers now lie up to 207 ps after their family's mean (their clock
  path was not traced).
  Hanging the two gates on a true leaf of the tree should recover both
  figures; it has not been tried.
* Metal5 and Via4 change (10 vias and about 102 um2 of drawing): five
  touched nets already ran on Metal5 and were not held below it.
* The bench takes 70 s for its 12 runs, against 40 s.
* The timing models of release 1.1 differ from release 1.0's by up to
  57 ps at the slow corner, so the chip must time with release 1.1's.
* Release 1.0's weaknesses stand (*nene-edch release 1.0*, Open and known
  weaknesses), apart from the cut-TTI item, which this release removes.

Hand-off set
------------

``make eco1-handoff`` writes release 1.1's set into
``build/eco1/handoff/`` from the ECO's layout, with the parasitics of its
whole run and its manifest ``MANIFEST.sha256``. The set written on the
build of signoff-10 names a commit with uncommitted run records, so its
hashes are not quoted here; the set of the clean-checkout run will be.
Release 1.1's LEF is byte for byte release 1.0's, and its timing models are
committed in ``views/eco1/``.

Rebuilding
----------

Release 1.1 builds at commit b760069, in a clean checkout with the locked
limits beside it and an empty build folder:

.. code-block:: sh

   make signoff RECORD=--record           # both releases: layout, ECO, own checks, whole runs, hand-off sets
   make signoff-release                   # the release runs of both, side by side
   make signoff-density RECORD=--record   # both density configurations

At that commit release 1.0 is built from ``rtl/``, ``tb/`` and
``design.json`` as frozen, and release 1.1 from release 1.0's final
database with ``eco/eco1/change.txt``, its RTL and bench being the copies
in ``build/eco1/src/`` that ``make eco1-src`` patches. Later commits carry
release 1.1's patches in ``rtl/`` and ``tb/``, and the ECO's targets are no
longer in their build.
