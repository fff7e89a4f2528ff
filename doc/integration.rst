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

* The partial-load power ratio passes with 1.1 points of margin (38.9%
  against 40%). Builds that differed only in the placement of a few gates
  moved the sustained figure by up to 0.1 mW, which moves the ratio by about
  one point, so a change to the clock tree or its gates must be measured again.
* The own port-register skew check passes at the slow corner with 38 ps of
  margin on the pass-through's input gates (-0.262 ns against 0.300 ns). Their
  clock-pin delay is fitted on the placement estimate, and the extracted wires
  put the gates up to 0.1 ns earlier.
* The sign-off mutant check passes its "all" draw at exactly the bar (26 of
  30). The four survivors look equivalent (run record mutants-01), so no test
  can add margin, and another draw or an RTL change can fail it.
* The band's east half holds little logic, while the front end crowds the
  west half and spills into the channel between sym1 and harq2.
* Sign-off's bench build does not enable assertions, so the delay-line
  collision assertion and the HARQ queue assertions are checked only in the
  simulator's runs.
* A ring clock slower than 20 MHz has not been simulated. Three bench runs
  use a ring clock at four core periods (47.04 ns) in fixed phase.
* A TTI cut short by an early start marker is not specified for the HARQ
  count, and the bench runs cover it only when the TTI is unprocessed.
* The 2-bit RSN cannot tell a new packet whose RSN 0, 1 and 2 were all lost
  from a retransmission of the stored one.
