ir-01: static IR drop fed from the chip's TopMetal2 straps
==========================================================

Sign-off's IR figure (0.028% on the layout of commit dc8d5f0) feeds each
rail at every TopMetal1 pin. In the chip the block is fed only where a
TopMetal2 strap of the chip crosses one of the block's TopMetal1 stripes of
the same net, through TopVia2. ``make ir`` solves that case on the routed
layout of commit 956e467.

Method
------

The block's supply pins are its TopMetal1 stripes: 2.2 um wide, 42 per
rail, each rail every 75.6 um with VDD and VSS alternating, and running the
whole height of the block (2,139.48 um). We assume this chip strap pattern:

- horizontal TopMetal2 straps, 10 um wide
- VDD and VSS alternating, each rail repeating at pitch P, VSS half a pitch
  above VDD
- the block at any height under the straps, sampled at four phases (0,
  1/4, 1/2 and 3/4 of the pitch)

A voltage source is placed at every crossing of a strap with a stripe of
its net, where the strap lies wholly on the block. Instance power is the
sustained workload's, read from the routed netlist's gate-level activity by
the power script (standard cells 3.848 mW, SRAM 0.367 mW, total 4.215 mW,
typical corner, one nominal extraction). The router's grid solver then
gives each rail's worst drop. The check fails when a rail drops more than
3% of 1.20 V, when a rail has no feed at some phase, or when the solver's
report section is missing, holds a line that does not parse, or disagrees
with its voltage file.

Results
-------

.. list-table::
   :header-rows: 1

   * - strap pitch
     - phases
     - feeds a rail
     - worst VDD drop
     - worst VSS drop
     - verdict
   * - 400 um
     - 0, 1/2
     - 210
     - 0.026%
     - 0.030%
     - pass (trial run before the make target)
   * - 1,000 um
     - four
     - 84
     - 0.038%
     - 0.038%
     - pass
   * - 2,000 um (``make ir``)
     - four
     - 42
     - 0.087% (1.040 mV)
     - 0.086% (1.037 mV)
     - pass
   * - 2,120 um
     - eight
     - 42
     - 0.092%
     - 0.092%
     - pass
   * - 2,400 um (``make ir-wide``)
     - four
     - 42 or none
     - 0.079% where fed
     - 0.079% where fed
     - fail, as intended

The 1,000 and 2,120 um rows come from the same rule with ``IR_STRAP_PITCH``
(and ``IR_PHASES`` for eight heights) set on the command line. At 400 um,
with a strap over every fifth of the block, the drop is close to sign-off's
figure for a feed at every pin.

The 2,000 um run prints:

.. code-block:: text

   rail   phase    offset um  feeds     worst drop      share
   VDD    0              0.0     42       1.040 mV     0.087%
   VSS    0           1000.0     42       0.563 mV     0.047%
   VDD    0.25         500.0     42       0.915 mV     0.076%
   VSS    0.25        1500.0     42       0.755 mV     0.063%
   VDD    0.5         1000.0     42       0.471 mV     0.039%
   VSS    0.5            0.0     42       1.037 mV     0.086%
   VDD    0.75        1500.0     42       0.748 mV     0.062%
   VSS    0.75         500.0     42       0.984 mV     0.082%
   IR PASS straps every 2000 um, 10 um wide: VDD 0.087%, VSS 0.086% (limit 3%)

and the 2,400 um run, which ``make ir-wide`` requires to fail:

.. code-block:: text

   FAIL ir: VDD at phase 0: no strap lies across a VDD stripe, so the rail has no feed
   FAIL ir: VSS at phase 0.5: no strap lies across a VSS stripe, so the rail has no feed
   IR FAIL straps every 2400 um, 10 um wide: VDD 0.079%, VSS 0.079% (limit 3%)

Reading
-------

The drop does not limit the pitch. A single strap per rail feeds all 42
stripes of that rail, and the 3.5 mA of the sustained workload spread over
them drops less than 0.1% at the far end of the block. What limits the pitch
is that each rail needs one strap wholly across the block at every height
the chip may place it, so P may not exceed the block's height less the strap
width: 2,139.48 - 10 = 2,129 um. ``make ir`` holds the block to 2,000 um,
and 2,400 um fails at two of the four heights.

Not checked
-----------

- Only four (or eight) heights of the block under the straps are solved,
  not every one. The 2,129 um bound comes from the geometry above.
- The solver reads the kit's layer resistances through the layout's
  technology. No via resistance of TopVia2 or of the chip's straps is
  included, and the chip's own drop down to the straps comes on top of
  these figures, so the two must share the specification's 3%.
- Current density on the stripes is not judged.
