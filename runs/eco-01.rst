eco-01: spare cells and a trial metal-only ECO
==============================================

After release a fix must reach the chip through its metal masks alone, so the
layout now carries spare cells, and ``make eco-metal`` applies a change on
metal only to a copy of the final database.

Spare cells
-----------

``flow/spares.tcl`` creates 20 groups after the power grid and holds them
firm through global placement. The detailed placement step frees them again,
so the legalizer moves them into rows next to where they were put. Twelve
groups stand on two lines across the band, at a third and two thirds of its
height, and one stands beyond the capture rows of each of the eight SRAMs,
in front of the middle of its output pins.

=====================  =====  ======================================
cell                   count  connection
=====================  =====  ======================================
``sg13g2_inv_2``       80     input on its own tie-low cell
``sg13g2_nand2_1``     80     inputs on their own tie-low cell
``sg13g2_nor2_1``      80     inputs on their own tie-low cell
``sg13g2_mux2_1``      40     inputs on their own tie-low cell
``sg13g2_sdfrbp_1``    40     data tied low, reset tied high, on a chain
``sg13g2_slgcp_1``     20     clock from core_clk, test enable scan_en
=====================  =====  ======================================

That is 340 cells, 1.0% of the 33,756 logic cells, with 320 tie cells
beside them, 5,846 um2 and 2,322 um2. Outputs of the spare logic are left
open. The spare logic, its ties and the tie nets are don't-touch, so repair
neither sizes nor removes them. Flops and gates stay free, since the tree
builder must connect their clock pins, and repair did size one spare flop
up to ``sg13g2_sdfrbp_2``. The clock gate is the design's own instantiated
cell, which the platform bars only from synthesis and repair.

The spare flops are on the scan chains. They are scan flops created before
the stitching after the first global placement, which puts them into the
chains by location like every other flop, so the chains stay balanced (722
and 723 flops) and the floorplan check's chain coverage passes. Each group's
gate takes its enable from the group's second flop, whose data input is tied
low, so the gate closes at the first edge that it passes and the flops hold.

A first version tied the gate's enable low. The timer then stopped the clock
at every spare gate in both modes, and sign-off's constrained check failed
on the next flop of each chain:

.. code-block:: text

   fail endpoints/func: 18 endpoints are unconstrained: u_back.u_backend.u_derate.error[9]$_DFFE_PP0P_/SCD, ...
   fail endpoints/shift: 18 endpoints are unconstrained: ...

With the enable on the second flop, that check passed (19 of 19 items),
as did structure, slack, electrical and clocks, with no ``[[allow]]`` entry.

The project's own checks passed on this layout with the spares in it:

- floorplan check, 57 of 57, with chain coverage and balance,
- scan shift through all nine chains on the placed and the routed netlist,
  with both bad inputs caught,
- four-state reset check on the routed netlist,
- equivalence of the placed netlist with the RTL (EQUIVALENT).

The ECO stage
-------------

``flow/eco_metal.tcl`` runs on ``6_final.odb`` through the flow's run target.
A change file holds one ``connect INSTANCE PIN NET`` or ``disconnect
INSTANCE PIN`` a line. The script starts an incremental global route, applies
the lines, removes the wires of every touched net, ends the global route and
runs the detailed route. It writes ``eco.odb``, ``eco.def``, ``eco.v`` and
``eco.spef`` to ``build/eco/NAME`` and fails when:

- an instance was added, removed, resized, moved or turned,
- a touched net has two drivers, or loads and no driver,
- the router or the antenna check reports a violation,
- setup or hold slack on the new extraction is negative, or a slew,
  capacitance or fanout limit is broken.

The release build never applies a change. Only ``make eco-metal
ECO=eco/NAME`` does, into its own folder.

Trial
-----

``eco/trial/change.txt`` puts two spare inverters of group ``band0`` in front
of the D input of ``u_back.u_symbol_buf.write_data[10]``, which keeps the
function. It ran on the final layout of run record skew-02 in 12 seconds:

.. code-block:: text

   ECO: 260677 instances, 0 changed in master or placement
   ECO: 0 router violations, 0 antenna violations
   ECO: setup slack 1.258 ns, hold slack 0.094 ns
   ECO: 0 slew, capacitance and fanout violations
   ECO: PASS, 5 nets rerouted

The worst slacks equal those of the final layout, as the register had over
10 ns to spare. A bad change that drives the same register's data net from
a third spare inverter failed as it must:

.. code-block:: text

   ECO FAIL net net14915 has 2 drivers and 2 loads
   ECO: FAIL, 1 failures

Power
-----

The own power check on the final layout of this branch fails both ratios.
The clock tree's share rose in every workload, most in idle:

==========  ==========================  ==========================
workload    signoff-03 cells (clock)    this branch cells (clock)
==========  ==========================  ==========================
sustained   3.8479 mW (1.3114 mW)       4.0481 mW (1.4769 mW)
idle        0.4809 mW (0.2312 mW)       0.8371 mW (0.5586 mW)
partial     1.4935 mW (0.6778 mW)       1.7789 mW (0.9235 mW)
==========  ==========================  ==========================

.. code-block:: text

   FAIL idle / sustained 20.7% (at most 15%)
   FAIL partial / sustained 43.9% (at most 40%)

A build of the same scripts with the spare hooks taken out of the flow
settings, in a build folder of its own, gave 0.4621 mW in idle (clock tree
0.2067 mW), below signoff-03. The spares alone therefore cost about
0.37 mW in idle. Each spare group's clock gate hangs on the free-running
core_clk, so the tree now reaches 20 sinks spread over the whole band and
beside the SRAMs, and all of that wiring toggles in every workload. The
gates' own power is only 1.27 uW each.

The spare gates now take their clock from the back-end top gate, which is
closed in idle and opens only on cycles with work, and which scan_en opens in
shift. On a build of commit 226ecbe, with the same spare scripts, the back-end
gate's branch, spare gates included, drew 0.02 uW in idle, and the idle figure
was 0.570 mW. What remains of the
difference to the layout without spares lies in the free-running tree, whose
buffers rose from 45 to 53 between the two layouts; the spares are no longer
on it.

Not checked
-----------

- The trial's database was not streamed to GDS, and DRC and LVS of the
  KLayout decks were not run on it. Sign-off was not run on it either, so
  no sign-off configuration with a ``[frozen]`` table exists for an ECO yet.
- The stage compares cells, not wires: the router may move wires of
  untouched nets near the changed ones, and the base layers were not
  compared.
- Sign-off's equiv and rtl checks, which compare the final netlist register
  by register, were not run with the spare flops in it.
