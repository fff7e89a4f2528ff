place-03: SRAM capture registers at the pin edge
================================================

The architecture places every SRAM capture register at its macro's pin
edge, since read data arrives 9.13 ns after the clock at the slow corner.
In place-02 the placer pulled some of them towards their loads. A hook after
global placement now moves each output pin's capture flop next to its pin,
in the two rows beyond the pin-edge keep-out, and detailed placement
legalizes them there.

=====================================  ==================  ==================
figure                                 place-02            place-03
=====================================  ==================  ==================
capture flop to pin, worst macro       522 um (harq3)      68 um (E-TFCI)
capture flop to pin, median            55 to 190 um        46 to 52 um
worst setup slack, slow corner         1.292 ns            1.330 ns
worst hold slack, before the tree      -0.549 ns           -0.536 ns
global route overflow                  1                   0
floorplan check                        55 passed           55 passed
=====================================  ==================  ==================

The worst path is now sym1's read capture (1.330 ns), where repair has put
a buffer on the read net (``rebuffer7085``, 0.209 ns). The median distance
stayed near 50 um, against the 14 to 18 um that the hook sets; place-04
finds why.

The worst path between registers has 2.213 ns of slack. It runs from
``u_backend.read_bank`` to the pass's skid buffer in 24 levels, 8.86 ns in
all, with 1.2 ns lost in one small inverter that repair left on the bank
select's fanout. It meets now, but it is long for one stage of the RTL and
will be the first to watch after the clock tree.

Nothing failed. Hold, the clock tree and routing were not run.
