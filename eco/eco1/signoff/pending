nene_edch-eco1-density:drc:rule/TM2.c  tool: the kit's global TopMetal2 density rule (at least 25% over the die) is a rule of the chip, which owns and draws TopMetal2; the block leaves that layer empty (0.0%) as the specification asks, and sign-off allows no rule waiver on IHP. The own check make eco1-check-top-layers stands in: no TopVia2 or TopMetal2 shape in the ECO's GDS
