place-04: no soft keep-outs from the macro placer
=================================================

In place-03 the capture registers still ended 46 to 52 um from their pins,
although the hook had put them 14 to 18 um away. The flow runs the macro
placer after our own macro script, and with the platform's default halo it
leaves a soft keep-out of 40 um around every placed macro:

.. code-block:: text

   [INFO MPL-0017] No unfixed macros.
   [INFO MPL-0076] Created 8 soft blockages around macros.

Legalization then pushed the capture rows out of that band. We set the
macro placer's halo to zero, so that the only keep-outs are our own hard
ones (6 um on closed sides, 12 um on the pin edge).

=====================================  ==================  ==================
figure                                 place-03            place-04
=====================================  ==================  ==================
capture flop to pin, median            46 to 52 um         19 to 26 um
capture flop to pin, worst             68 um               43 um
worst setup slack, slow corner         1.330 ns            1.503 ns
worst path between registers           2.213 ns            2.685 ns
worst hold slack, before the tree      -0.536 ns           -0.515 ns
hold TNS, before the tree              -22.99 ns           -41.68 ns
global route overflow                  0                   2
floorplan check                        55 passed           55 passed
=====================================  ==================  ==================

The worst path is now harq2's read capture at 1.503 ns. The path between
registers that limits is ``u_backend.np[2]`` into the de-rate-matching
error accumulator (2.685 ns).

The trial global route ends with two tracks of vertical overflow on
Metal2, at the west end of the E-TFCI table (1174, 1080 um) and the east
end of the delay line (612, 1116 um): vertical wires squeeze past the two
band macros where cells now pack up to their 6 um keep-out. A 10 um keep-out
on the closed sides (run by hand, not recorded as its own run) left one
track at the table and had 0.28 ns less slack, so we kept 6 um. Detailed
routing has not been run to see whether either spot matters.

Hold TNS grew because registers now sit closer to the SRAM inputs; it is
repaired after the clock tree.
