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
