power-01: first power figures on the placed netlist
===================================================

Standard-cell power at the typical corner, with the activity of a gate-level
simulation of the placed netlist running the bench's ``sustained``, ``idle``
and ``partial`` cases. Wires are placement estimates and the clocks ideal: no
tree yet, so these are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - netlist
     - sustained mW
     - idle mW
     - partial mW
     - idle ratio
     - partial ratio
   * - 8 fingers, synthesized
     - 2.157
     - 0.177
     - 0.916
     - 8.2%
     - 42.5% (fail)
   * - 8 fingers, placed
     - 2.546
     - 0.239
     - 1.027
     - 9.4%
     - 40.3% (fail)
   * - 10 fingers, placed
     - 3.004
     - 0.240
     - 1.110
     - 8.0%
     - 36.9%

At 8 fingers the partial ratio missed the 40% limit. At 10 fingers it passes,
but mostly because the sustained workload assigns all ten fingers and its
power rose by 0.46 mW, while partial itself rose by only 0.08 mW. The margin is
3 points and rests on ideal clocks.

In idle the largest parts are the pass-through (about 100 uW: its registers,
output buffers and gates), the sample counter (36 uW), the twelve
free-running flops (36 uW) and 25 closed clock gates on the free-running clock
(32 uW). In partial the delay line (291 uW, 80 of them in its SRAM) and the
front-end gate's clock net (74 uW) lead, and each unassigned finger costs about
13 uW because its gate sits under the front-end gate.

The share of flops behind clock gates is 5,855 of 5,867 (99.8%). The twelve
that run free are the ten synchronizer flops and the registered ``smp_valid``
and ``cs_in_valid``.

What is left out: glitch power (zero-delay simulation), the clock tree and
routed parasitics, and SRAM power (the targets exclude it; its Liberty is
typical only). The figures must be taken again on the routed netlist.
