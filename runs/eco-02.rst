eco-02: the metal-only ECO stage of release 1.1
===============================================

Release 1.1 is release 1.0's final database with a change on metal alone.
``make eco1-layout`` applies the change file ``eco/eco1/change.txt`` (or
``ECO1_CHANGES``) to a copy of release 1.0's ``6_final.odb`` and writes the
ECO's layout as a final set with the flow's own names, under
``build/eco1/layout/results/ihp-sg13g2/nene_edch/base``, so that the checks
of the final layout run on it with ``BUILD=build/eco1``. ``make eco1-fill``
fills the ECO's GDS, and ``make eco1-masks`` compares every GDS layer with
release 1.0's filled GDS. Every target is redone when the content of its
inputs changes, through the stamps of the layout stages.

The stage
---------

``flow/eco_metal.tcl`` reads the change lines as before (``connect``,
``disconnect``, ``pin:`` references) and now also stops, before any
routing, on a supply pin or net. It then:

- removes nets left with no pin, and leaves a net whose loads have all
  moved (a tie cell's net, say) with its driver alone and no wires,
- marks a net that now reaches a clock pin as a clock net,
- keeps the wires of every touched net: the router joins the new pins to
  them and trims the branches to pins that have left,
- holds the touched nets to Metal2-Metal4 with the router's own layer
  range for single nets, apart from nets that already have wires on Metal5,
- routes, and fails on a router violation, an antenna, an open or dead end
  of metal, or a cell that was added, removed, moved, turned or resized,
- writes the database as ``6_1_fill.odb``. The flow's final report and
  GDS merge then write ``6_final.{odb,def,v,sdc,spef,gds}`` as for the
  release, with the slow-corner extraction in the SPEF.

Two reports follow. ``scripts/eco/nets.py`` compares the final DEF with
release 1.0's and fails when a net outside the change gained or lost a pin
or the grid changed. ``scripts/eco/eco_timing.tcl`` times the ECO's layout
and release 1.0's at the slow and the fast corner in both modes, one
session each with its own extraction (capacitance at 1.12 and 0.88 times
the flow's rules), and fails on negative setup or hold slack, an unclocked
register, a limit broken anywhere, or a touched net over the 1.2 ns slew
rule. It prints the clock arrival at every clock pin that the change moved
and at the registers behind it.

Trial change
------------

``eco/trial/flops.txt`` stands in for the real change. It moves groups
band8 and band9 to ungated core_clk leaves (clknet_leaf_19 and
clknet_leaf_22) and their four flops' RESET_B to core reset nets. Band8's
gate enable goes to its own tie-high, band9's to a register output, and
band9's reset tie-high is left with no load. A function of three register
outputs (``a | b | !step``) is built from a nor2 in band6, an inverter pair
in band7 that repeats its 1,060 um run, and two inverters and a nand2 in
band8, and feeds spare_band8_flop_0/D. That uses 4 flops, 2 gates, 4
inverters, 1 nand2 and 1 nor2.

.. code-block:: text

   ECO: 7 nets left with their driver alone: spare_band9_reset_tie_net ...
   ECO: 3 touched nets keep their wires above Metal4
   ECO: 23 touched nets held to Metal2-Metal4
   ECO: 182448 instances, 0 changed in master or placement
   ECO: 0 router violations, 0 antenna violations
   ECO: 0 wiring faults
   ECO: PASS, 26 nets rerouted
   nets rerouted: 26, of them 26 touched by the change and 0 moved by the router

The clock reaches the moved flops through their spare gates:

.. code-block:: text

   timing slow func: clock pin spare_band8_gate/CLK, core_clk, arrival 2.498560 ns
   timing slow func:   sink spare_band8_flop_0/CLK, core_clk, arrival 2.739454 ns
   timing slow func: 0 register clock pins without a clock

=============  =====================  =====================
corner, mode   release 1.0 (ns)       trial ECO (ns)
               setup / hold           setup / hold
=============  =====================  =====================
slow, func     1.707 / 0.296          1.707 / 0.244
slow, shift    4.852 / 0.296          4.788 / 0.244
fast, func     4.127 / 0.082          4.148 / 0.080
fast, shift    7.928 / 0.082          7.902 / 0.080
=============  =====================  =====================

On the 26 touched nets at the slow corner the worst slew is 0.868 ns
(the nor2_1 driving the 530 um to the band7 repeater), the largest load
0.092 pF and the largest fanout 6, with 0.33 ns, 0.21 pF and 2 to their
limits. No limit is broken anywhere in the design.

The fill then gave ``TOP LAYERS PASS``, and the masks compare as follows:

=========================================  ==========================================
changed                                    held
=========================================  ==========================================
Metal2, Metal3, Metal4, Via1, Via2, Via3   every base layer (NWell, Activ, GatPoly,
                                           pSD, Cont and the rest), Metal1, TopVia1,
Metal5 (107 um2 XOR), Via4 (4 vias)        TopMetal1, the marker layers
=========================================  ==========================================

The Metal5 and Via4 changes are removals only: the back-end gate's leaf
that fed the two moved gates lost its 536 um Metal5 branch, which the
router trimmed. No new wire went onto Metal5.

The stage took about 30 s with its final report and GDS merge (the
detailed route itself 1.7 s on 4 threads), the four timing sessions
50 s side by side, the fill 4 min and each masks comparison 30 s.

What was changed on the way
---------------------------

- The first version lowered the top layer for the whole incremental
  global route. The router still put 1,455 um of the new wires on Metal5.
  A layer range for each touched net kept them off it.
- Routing every touched net anew removed all Metal5 wire of three existing
  nets (179 um2 of Metal5 XOR). Kept wires brought that to the dead branch
  alone. Held to Metal2-Metal4, nets that already had Metal5 wire were
  routed anew in full, so those are left unheld.
- The ECO's recipes first stood in ``tools.mk``, which every layout stamp
  of release 1.0 hashes, and one edit there redid release 1.0 from
  synthesis (with the same final DEF). They now stand in ``tools/eco.mk``.
- On the first version of the release 1.1 change file (102 lines, eco1-map
  commit 76c7997), the masks check failed:

  .. code-block:: text

     Activ.filler     1/22   54858   54856   0   0   20.000  differs
     GatPoly.filler   5/22    5233    5234   0   0    1.960  differs
     FAIL base or marker mask Activ differs
     FAIL base or marker mask GatPoly differs

  The fill script keeps its front-end squares clear of every instance,
  the via cells of the new wires included. As no cell moved, the release's
  Activ and GatPoly fill is now put back after the rerun, and that change
  file then passed with every base layer held. Its 93 touched nets had
  hold slack 0.288 and 0.082 ns, setup as released, worst slew 1.02 ns and
  a core_clk leaf at the fanout limit of 8. Metal5 and Via4 changed there:
  one clock leaf that gained a sink grew 260 um on Metal5, and two nets
  lost branches on it.

The stage's own checks were seen to fail:

.. code-block:: text

   ECO FAIL line 6: spare_band8_inv_0 has no pin Z
   ECO FAIL line 7: unread change 'resize spare_band8_nor_0 sg13g2_nor2_2'
   ECO FAIL net eco_bad_net has 2 drivers and 1 loads
   ECO: FAIL, 3 failures

``make eco1-bad-change`` runs that file (``eco/trial/bad.txt``), and
``make eco1-masks`` compares a copy with one Activ square added, which
fails with ``FAIL base or marker mask Activ differs``. A timing session
that could not read a touched net's limits failed on every net.

Not checked
-----------

- Sign-off was not run on the ECO's layout: no DRC or LVS of the kit's
  decks, no ``frozen`` check, no equivalence. The release fill put back
  next to new vias is taken to be clean because no front-end rule reaches a
  via; the DRC has not shown it.
- The timing sessions scale the flow's extraction, where sign-off extracts
  with rules of its own, so their figures are an early view. The timer
  reads clock pins against the 1.2 ns data limit, not the 0.4 ns clock
  limit of the constraints.
- ``density.rpt`` of the ECO fill counts the rerun's front-end squares,
  not the release's that replace them.
- Power was not measured. Spare gates on free-running leaves and enables
  held high add clock power in every workload (eco-01 measured 0.37 mW for
  all twenty gates on core_clk).
- A new layout always redoes the fill, since the merged GDS carries its
  date. Release 1.0's fill rule goes by dates, so a fresh checkout of the
  fill script redoes release 1.0's fill before the masks are compared.
- Metal5 and Via4 can hold only where the change leaves no Metal5 branch
  dead and extends no net that already runs on Metal5.
