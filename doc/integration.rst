nene-edch integration notes
===========================

These notes are for the chip team that places the eight copies of
``nene_edch``. The ports and registers are in *nene-edch interface*, and the
design in *nene-edch specification*.

Hand-off views
--------------

``make views`` writes the views of one copy into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout with the kit's cells and SRAMs
   * - LEF
     - the abstract, supply pins on TopMetal1, signal pins on Metal2 and Metal3
   * - Liberty
     - one timing model for each corner (slow, typical, fast), each written
       with only that corner loaded and without the slow library's driving
       cells
   * - netlist, SPEF
     - the routed netlist and the flow's nominal extraction
   * - SDC
     - the routed flow constraints, with ``scan_en`` and ``scan_mode`` free

The per-mode constraints that sign-off reads are in ``constraints/``. The SPEF
is one nominal extraction, so chip-level timing should extract its own
parasitics for each RC corner.

Placement of the copies
-----------------------

* The chip-sum bus enters on the west edge and leaves on the east edge, so
  copies sit in a row with abutting west and east edges. Its 96 wires cross
  the die in the central band on Metal5 and in the channels.
* Samples and the register ring enter on the north edge, soft bits and the
  E-DPCCH result leave on the south edge.
* ``core_clk`` enters about 400 um west of the north centre, at the mouth of
  the channel between sym0 and harq0, because harq0 covers the centre of the
  north edge. The top clock gates and both pass-through stages stand where
  that channel meets the band.
* TopMetal2 is left empty for the chip's straps. The block's supply pins are
  TopMetal1 vertical stripes, and the chip must feed them where its TopMetal2
  straps cross them. The static drop of 0.04% that sign-off reports assumes a
  feed at every TopMetal1 pin, so the chip's real feed points must be checked
  against the 3% budget, which the chip and the block share.

Resets
------

* ``core_clk`` must run while ``core_rst_n`` is low, also at power-up, and
  ``core_rst_n`` must stay low for at least three ``core_clk`` edges. The core
  reset is synchronized in both directions, so the logic enters reset three
  edges after the pin falls, and the SRAMs see no clock edge from the edge
  before. A reset without a running clock leaves the core's registers unknown.
* The ring reset asserts asynchronously, as usual.
* After a ring reset, the frame that was in the node does not come back and
  must be sent again.

Register ring
-------------

* The host sends one frame at a time and waits for it to come back.
* A frame refused during a core reset must be sent again. A frame that was
  crossing into the core when the reset came can come back refused although
  its write was done, so a refused frame is not proof that nothing was written.
* CONFIG, XSTATE and DTX_THRESHOLD are changed only while no finger is
  enabled. Finger registers take effect at the next slot boundary.
* After idle, enable fingers at least 128 samples and one TTI start before the
  TTI that must be processed.

Test
----

* Scan has eight ``core_clk`` chains of 717 or 718 flops and one ``ring_clk``
  chain of 118 flops, on ``scan_in``/``scan_out`` bits 7 to 0 and 8.
* The SRAM clock gates open in scan shift, so a scan test can change memory
  contents. The E-TFCI table must be loaded again after a scan test.

Known weaknesses
----------------

* The partial-load power ratio passes with 1.2 points of margin (38.8%
  against 40%). Builds that differed only in the placement of a few gates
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
