fill-02: Metal2 to Metal5 windows and Activ over the die
=========================================================

The whole sign-off run of run record signoff-04 failed five of the kit's
density rules besides TopMetal2's: Activ over the die (AFil.g, 32.0% against
35%) and thirteen 800 um windows of Metal2 to Metal5 below 25% (M2Fil.h to
M5Fil.h). We read the density of every window and every region of the
filled GDS, found the cause of each, and fixed both in the fill script and
the finishing stage. Neither change touches a net: built on the layout of
signoff-04 they left its routed netlist and SPEF byte-identical, so timing
and power do not move. The final layout adds the placement change of run
record power-06 to them.

Metal windows
-------------

The low windows lie over the west and middle of the band, where the routes
are spread thin but everywhere. Over the band at x 850 to 1,150 um, Metal2
held 8.2% of wires and only 4.6% of fill. A fill square of 3 um with 0.8 um
to every wire needs a gap of 4.6 um, and the band has few. In the channel
below, with almost no wires, the squares reached 34%.

The fill script now makes a second pass on Metal2 to Metal5. Stripes of the
minimum fill width (1 um) run along each layer's routing direction on a
1.5 um pitch, 0.6 um from every wire and 0.5 um from the squares, in every
free span of at least 1 um. The squares of the first pass are unchanged, so
the open areas and the SRAMs keep their density.

The first version cut the stripes into pieces of up to 20 um. Sign-off's
drc and lvs on that fill (on the layout of signoff-04, the two changes
below included) passed LVS, 12 of 12, and passed every density rule but
TopMetal2's: both pending rows, AFil.g and M*Fil.h, had nothing left under
them. It failed two fill rules, though, which the kit's main deck does not
hold and the extra deck does:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 5625 s
           fail rule/M2Fil.a2: 25146 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um' ...
           fail rule/M2Fil.b: 6 of 'Min. Metal2:filler space = 0.42' at (248.00, 799.93) ...
           fail rule/M5Fil.a2: 51525 of '5.18. M5Fil.a2 : Max. Metal5:filler width is 5.0 um' ...
           fail rule/M5Fil.b: 104 of 'Min. Metal5:filler space = 0.42' at (2199.92, 1224.50) ...

The "width" of MnFil.a2 is the longer side of a fill shape's bounding box,
so no fill shape may be longer than 5 um. The spacing markers lay on the
fill script's 200 um tile edges, where the pieces of one track from two
tiles ended close to each other. Each track is now cut into slots of 4.4 um
on a fixed 5 um lattice from the die's corner. A piece lies inside one slot,
so a slot that a tile edge splits joins up again into one shape of at most
4.4 um, and the pieces of two slots keep the 0.6 um slot gap. On the final
fill no merged fill shape of any layer is longer than 5 um, none is closer
than 0.42 um to another and none is narrower than the minimum, by our own
reading of the GDS. The lowest window fell from 30.4% to 29.2%.

Activ
-----

Activ fill may not lie over a cell, and the die had no room left for it.
The SRAMs hold 33% Activ and cover 45% of the die. The rows are filled wall
to wall with filler cells, which hold between 24% (one site) and 37% (eight
sites). Only 0.23 mm2 of the die lay outside every cell. Larger fill squares
there could add about 0.05 mm2, and 35% needs 0.2 mm2 more.

The finishing stage now takes out every filler cell that lies further than
20 um from every other cell (``flow/fill_windows.tcl``, after the filler
placement), and the fill script puts 4 um Activ squares on a 4.6 um pitch
first and 2 um squares after. The filler cells carry GatPoly as well, so
the reach was chosen to open about 1.3 mm2 of rows: with about 70% Activ in
the open rows the die rises well above 35%, and GatPoly keeps above its 15%.
On the final layout the hook removed 78,291 of 215,423 filler cells, 1.133
mm2 of rows, most of them in the east half of the band. The removed cells hold no devices or
nets, so LVS and the SPEF are untouched, and the own checks that read the
DEF ignore filler cells.

Results
-------

Global density, from the fill script's report on the final layout (the
layout of run record power-06 with these changes, commit 43309eb):

.. list-table::
   :header-rows: 1

   * - layer
     - signoff-04
     - now
     - kit's rule
   * - Metal2
     - 37.0%
     - 41.7%
     - 35 to 60%
   * - Metal3
     - 38.5%
     - 42.6%
     - 35 to 60%
   * - Metal4
     - 40.8%
     - 45.1%
     - 35 to 60%
   * - Metal5
     - 37.9%
     - 50.6%
     - 35 to 60%
   * - Activ
     - 32.0%
     - 37.9%
     - 35 to 55%
   * - GatPoly
     - 25.6%
     - 19.8%
     - 15% at least

Lowest and highest 800 um window, on a 400 um step from the die's corner
(the kit's rules ask 25% to 75% for the metals and 25% to 65% for Activ):

.. list-table::
   :header-rows: 1

   * - layer
     - signoff-04, lowest
     - now, lowest
     - now, highest
   * - Metal2
     - 18.2%
     - 29.3%
     - 52.0%
   * - Metal3
     - 20.5%
     - 29.2%
     - 52.0%
   * - Metal4
     - 23.4%
     - 33.0%
     - 52.9%
   * - Metal5
     - 24.1%
     - 34.7%
     - 59.0%
   * - Activ
     - 29.7%
     - 31.6%
     - 46.6%

The fill now holds 1.41 million shapes (0.83 million before) and takes
about 6 minutes on four processes.

Checks
------

* The kit's DRC deck (main and extra rules, no density) ran on two crops of
  the first fill, 300 x 300 um in the open east rows and 250 x 250 um in
  the densely routed middle of the band. Only the front-end reports were
  read then, and their markers all lay at the crop edges, where the crop
  cuts cells. The run's summary also named M2Fil.a2 to M5Fil.a2 and MnFil.b,
  which were missed until sign-off found them.
* The kit's fill tables (Metal1 to Metal5, TopMetal1, Activ and GatPoly
  fill) on the same two crops of the final fill: no violation, against
  3,296 MnFil.a2 markers on the first fill's crop in the open rows.
* Sign-off's drc and lvs of the final fill are in run record signoff-05.

Not checked
-----------

* The fill is floating metal beside signal wires at 0.6 um, and the SPEF
  from the database does not hold it, as before. Its coupling is not in
  the timing.
* The window figures above come from our own reading of the GDS. The kit's
  deck steps its windows from its own origin, so its figures differ a
  little.
