fill-01: metal and front-end fill, and DRC with the kit's density rules
======================================================================

Until this run the block had no fill, and sign-off's DRC left the kit's
density rules out. ``make fill`` now adds fill to the final GDS of the
routed layout (commit 956e467), and sign-off's DRC and LVS read that filled
GDS with ``[decks] density = true``.

Fill
----

The fill script reads the final GDS and adds squares on the fill datatype
(22) of each layer, in the top cell only, so the database and the DEF stay
as routed. Each layer has a fixed lattice, and a square is kept where it
touches nothing that it must keep clear of:

.. list-table::
   :header-rows: 1

   * - layer
     - square (um)
     - lattice pitch (um)
     - space to drawn shapes (um)
     - also kept out of
   * - Metal1
     - 2.0
     - 2.6 x 3.78, centred between the rails of each row
     - 0.6
     - SRAMs
   * - Metal2 to Metal4
     - 3.0
     - 3.8
     - 0.8
     - SRAMs
   * - Metal5
     - 3.5
     - 4.1
     - 0.6
     -
   * - TopMetal1
     - 8.0
     - 11.5
     - 3.5
     -
   * - Activ
     - 2.0
     - 3.0
     - 1.0, and the kit's distances to GatPoly, Cont, NWell, nBuLay and PWell:block
     - SRAMs and every cell
   * - GatPoly
     - 1.4
     - 2.4
     - 1.2, also to Activ and its fill, Cont, pSD, nSD:block, SalBlock, NWell and nBuLay
     - SRAMs and every cell

Every layer keeps 5 um from the block's own pins on that layer and 1 um (3.5
um on TopMetal1) from the die edge, and 5 um from any TRANS shape. The SRAMs
are kept out whole, with a 2 um margin, on the layers that their LEF
obstructs (Metal1 to Metal4), and on the front-end layers. Fill on Activ and
GatPoly goes only where no cell lies, as sign-off allows no device layer
over a cell. TopMetal2 stays empty for the chip, and the script stops if it
finds any shape there. The script works in 200 um tiles on four processes
and took about 2.5 minutes for 0.85 million squares.

Density
-------

Global density over the die (3,197.76 x 2,139.48 um), from the fill
script's report:

.. list-table::
   :header-rows: 1

   * - layer
     - before fill
     - after fill
     - kit's global rule
     - fill squares
   * - Metal1
     - 26.2%
     - 42.8%
     - 35 to 60%
     - 284,132
   * - Metal2
     - 19.3%
     - 37.0%
     - 35 to 60%
     - 134,384
   * - Metal3
     - 21.8%
     - 38.6%
     - 35 to 60%
     - 127,460
   * - Metal4
     - 23.6%
     - 40.1%
     - 35 to 60%
     - 125,356
   * - Metal5
     - 15.8%
     - 38.1%
     - 35 to 60%
     - 124,499
   * - TopMetal1
     - 5.8%
     - 28.3%
     - 25 to 70%
     - 24,050
   * - TopMetal2
     - 0.0%
     - 0.0%
     - 25 to 70%
     - 0
   * - Activ
     - 31.3%
     - 32.0%
     - 35 to 55%
     - 11,845
   * - GatPoly
     - 25.6%
     - 25.7%
     - at least 15%
     - 1,685

A first pass with 2.5 um squares at 3.5 um on Metal2 to Metal5 left Metal2
at 34.1% and Metal5 at 32.5%, so those layers took larger squares and less
space. Activ cannot reach 35%. The cells and SRAMs hold 31.3% of the die,
and fill may go only where no cell lies, which is the core margin and the
halos around the SRAMs (0.7% more). The cell rows are full, and their
filler cells (sg13g2_fill_8 alone covers about 40% of the die) hold no
Activ.

Sign-off's DRC
--------------

The run on the filled GDS was
``signoff run signoff/nene_edch.toml -D build=build --only drc,lvs --out
build/so-drc -j 4``, started at 14:32 UTC on a machine shared with other
runs. It did not finish before this record was written, so DRC and LVS
with the fill in are unchecked. The command spent about 44 minutes on the
filled GDS (0.83 million more shapes in the top cell) before its decks
started at 15:16, and at 15:30 the density deck was still at its Metal1
window rule, with the extra rules running beside it:

.. code-block:: text

   15:17:06 : Executing rule AFil.g
   15:19:41 : Executing rule AFil.g3
   15:24:09 : Executing rule M5.k
   15:24:09 : Executing rule M1Fil.h

The run was stopped there. A run of the whole deck should be given well
over an hour.

Two density rules cannot pass on this block, whatever its fill:

- TM2.c asks for 25% of TopMetal2 over the die. TopMetal2 belongs to the
  chip and the block leaves it empty (0.0%). Sign-off offers a waiver on
  sky130 only, and the specification allows none on IHP, so this rule stays
  a failure of the sign-off command's reading of a block, not of the layout.
- AFil.g asks for 35% of Activ over the die. The block reaches 32.0%, as
  above.

Not checked
-----------

- The fill is not in the DEF or the database, so sign-off's timing, power
  and IR figures do not see its coupling. Fill keeps 0.6 to 0.8 um from
  signal wires on Metal1 to Metal5, above the kit's 0.42 um.
- The hand-off views still copy the unfilled GDS.
