nene-edch release 1.0
=====================

Release 1.0 is the ``nene_edch`` block that chip integration takes: one E-DCH
user's receiver, hardened flat on IHP SG13G2 at 85 MHz with eight SRAM
macros, signed off as a plain block. It is built from commit a48b86c, whose
sources are those of f1c59e3: the commits between the two change documents,
run records and the tools notes, and pass the record option to the density
run (44aa81a). The release commit is the one whose message names release
1.0; the commits between a48b86c and it change documents and run records
only.

Sign-off
--------

Three runs were made on one build of a48b86c, in a clean checkout with an
empty build folder and the locked limits beside it (run record signoff-09).
Run record signoff-08 holds the same whole run and release run on an
earlier build of f1c59e3, whose recorded density run was cut off with the
machine.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - what it checks
     - verdict
   * - ``make signoff RECORD=--record``
     - the project's own checks, then sign-off's whole run of the block
       with the kit's main and extra DRC rules and LVS on the filled GDS
     - SIGNOFF PASS, 31 checks passed
   * - ``signoff run signoff/nene_edch.toml --release``
     - the release bars, nothing open; the kit's main DRC rules (a release
       of over 10,000 cells leaves out the extra ones), all eight planted
       faults
     - SIGNOFF PASS, 32 checks passed, nothing open
   * - ``make signoff-density RECORD=--record``
     - the whole run again in the ``nene_edch-density`` configuration, with
       the kit's density rules on the same filled GDS
     - SIGNOFF OPEN, 30 checks passed, TM2.c the one open item

The kit's density rules are rules of the whole chip. On the block alone
every one of them passes but TM2.c, the global TopMetal2 density of at
least 25%. TopMetal2 belongs to the chip, which straps and fills it over the
block, and sign-off allows no rule waiver on IHP, so TM2.c stays open in the
density configuration with a ``tool:`` reason. The project's own check
``make check-top-layers`` stands in for it: the filled GDS holds no TopVia2 or
TopMetal2 shape.

Targets
-------

Figures of the build of a48b86c (run record signoff-09).

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - result
     - source
   * - ``core_clk`` setup, slow corner, both modes
     - slack >= 0 at 11.76 ns
     - +1.707 ns
     - sign-off slack
   * - hold, slow and fast corners
     - slack >= 0
     - +0.082 ns (fast)
     - sign-off slack
   * - logic cells
     - planned 32,000, ceiling 64,000
     - 33,756
     - sign-off size
   * - die area
     - at most 6,841,600 um2
     - 6,841,543 um2
     - sign-off goals
   * - soft bits of a TTI out after its last chip
     - 30,000 cycles
     - 13,579
     - sign-off goals
   * - static IR drop per rail
     - 3%
     - 0.043% fed at every pin, 0.104% under straps every 2,000 um
     - sign-off ir, ``make ir``
   * - idle power against sustained
     - 15%
     - 13.3%, both seeds
     - ``make power``
   * - partial power against sustained
     - 40%
     - 36.8%, both seeds
     - ``make power``
   * - flops behind clock gates
     - 85%
     - 99.8%
     - ``make gated-flops``
   * - port registers off the mean clock arrival
     - 500 ps, own 300 ps
     - 155 ps, own 191 ps
     - sign-off clocks, ``make port-skew``
   * - worst data slew
     - 1.2 ns
     - 1.051 ns (slow)
     - sign-off electrical
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers, 12 of 12
     - sign-off drc, lvs
   * - the kit's density rules
     - chip rules
     - all but TM2.c pass
     - ``nene_edch-density`` drc
   * - coverage of lines and branches
     - 90%
     - 99.3%, 98.0%
     - sign-off coverage
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 75%
     - sign-off mutants
   * - bench time
     - 40 s (goal 30 s)
     - 38.4 s whole run, 43.0 s density run (goal missed)
     - sign-off bench
   * - scan shift through every chain
     - all chains
     - 9 chains, 0 mismatches
     - ``make scan-routed``
   * - planted faults
     - each caught
     - 6 of 6 (whole run), 8 of 8 (release)
     - sign-off faults

Power is standard-cell power at the typical corner from gate-level
simulation of the routed netlist with the flow's extraction. Registers and
memory words without reset start from random values, with two start seeds,
so no net is unknown in any workload's window (run record power-08).

Closed
------

* Setup and hold in ``func`` and ``shift`` at the slow and fast corners with
  5% derates, the port budgets, and the skew of port registers.
* Slew, capacitance and fanout, with the block's slew rule of 1.2 ns on data
  nets.
* DRC with the kit's main and extra rules, LVS, antennas and routing on the
  filled layout.
* Static IR drop, fed at every TopMetal1 pin and fed only under the chip's
  TopMetal2 straps every 2,000 um.
* The idle and partial power ratios on known register states, and the share
  of flops behind clock gates.
* Scan shift through all nine chains, the four-state reset check, the core
  reset's timing through the flops' clear arcs.
* Equivalence of the final netlist with the RTL and the synthesized netlist.
* Coverage and both mutant draws at their bars.
* The committed LEF and timing models equal the ones built, and the models
  agree with the extracted layout at every port. The chip-sum pins abut.

Open and known weaknesses
-------------------------

* TM2.c stands open in the density configuration, for the chip's TopMetal2
  fill to meet.
* The sign-off bench took 38.4 s of runs in the whole run and 43.0 s in the
  density run (50 s in signoff-08), against a closure goal of 30 s and
  sign-off's advice of 40 s; the time follows the machine's load. About 92%
  of the simulated instructions are the design's own evaluation.
* Routing added 1,067 hold buffers. Most of their chains end at scan data
  inputs, because the chains are stitched by location across gate branches.
* The 22 delay cells in front of the core_clk port gates, four of them
  fourfold buffers, run on the free-running clock and draw about 50 uW in
  every workload.
* The mutant check passes the draw over all modules at exactly its bar (26
  of 30). The survivors of both draws were traced at every port and SRAM
  pin and none differs there from the design, but no equivalence proof of a
  survivor finished.
* The fill is drawn in the GDS alone. Neither the flow's SPEF nor sign-off's
  extraction holds its capacitance.
* In partial, the unassigned fingers' operand multiplexers and accumulator
  sums and the combiner's multiplexers switch between registers without
  reset that the workload never loads, for 0.6 points of the ratio. The
  random start of the gate-level simulation is a trial feature of the
  simulator, checked against the runs from X and by the bench.
* The own port-register skew check keeps 109 ps of its 300 ps bound, 9 ps
  over the 100 ps goal on one build, and the routed fit stops above its own
  aim of 0.18 ns without an error.
* The clock slew rule of 0.4 ns is set in the constraints but not judged by
  sign-off, whose slew bar does not tell clock from data nets.
* The rtl check proves all but 290 of 19,942 compare points and compares the
  rest over random cycles.
* The HARQ checks of the RTL's assertions run in the RTL bench only.
* The timing models leave out the ring-to-core crossing bounds.
* The GDS and sign-off's three SPEF files differ from build to build in the
  dates of their headers, so their hashes identify one build only.
* The band's east half holds little logic, while the front end crowds the
  west half.
* A processed TTI cut short below the DTX threshold can be taken for a false
  detection and stored in HARQ, and no run covers it. A TTI cut before its
  chip 0 is never counted. The 2-bit RSN cannot tell a new packet whose RSN
  0, 1 and 2 were all lost from a retransmission of the stored one.
* The build redoes the fill, and with it the views, when the fill script is
  newer than the filled GDS, since that rule goes by dates. Every setting of
  the flow configuration is stamped in every layout stage, and a flow
  default that the configuration does not set is not stamped. The
  metal-only ECO stage goes by dates.

Hand-off set
------------

``make handoff`` wrote the set from the build of a48b86c into
``build/handoff/``. The netlist, GDS, SPEF and activity files are build
products and are not committed. The LEF and the timing models are also
committed in ``views/``, equal to the ones below. Its manifest, checked with
``sha256sum -c MANIFEST.sha256``:

.. code-block:: text

   f8655c0cc7217ba482ef78738a3dc963454d5649b5345b98e156c8aa319d560c  commit
   0d7c6b54cc1aa3e93f1df20902462c4fac2c38dea4adf0e77d6ce7d915747348  constraints/nene_edch_func.sdc
   3f768f652a903e0d3a4af731f7d1fa23193090d7eaaa1cf43d3614819b24b547  constraints/nene_edch_shift.sdc
   8f645453e72366fbdf594a51618e89cddb6a0d40c66fa67e351b950f88398e64  layout/nene_edch.def
   793341e1be5cd18f12155aec88d2492d2fd67515821dd584daf7256c493e66bf  layout/nene_edch.gds
   a35d2673d7afbce5a48fc506cc08e6f554db7931027533bcdfb94162755da110  layout/nene_edch.lef
   257239be836167402f417118cac59d320534901fbe0805ae70ebe685edc87a95  layout/nene_edch.v
   91da76a4eef14ed635a1e78141e04fe6cb2b4f001aa505c51bb039dc5ee695dd  parasitics/nene_edch_fast_1p32V_m40C.spef
   e0f539a98faa40ea10dcab29ddc281d12edbd9d0edf7d21c40436b5b15e968cd  parasitics/nene_edch_flow.spef
   b03e1d471d4cfcb84813f408996ff50f0e6c563c9dee62652641a159cc47a729  parasitics/nene_edch_slow_1p08V_125C.spef
   03247ffbe7cd39c4341c4b55a27f435dc9f6df11a08dfed28175166e56706bee  parasitics/nene_edch_typ_1p20V_25C.spef
   2ce74ee25fc73f8f297b52eb68e1936e5d41da5c7f072809bdc8e48ee8600d4c  power/idle.power.rpt
   6410ba338c845c80169f21fa75fb51269944f59126757c94d6eb1dc5c55b6193  power/idle.saif
   453f07f17a0c825ea26172f0bbfd63e4cb66802ce772e654929e977add94e1d9  power/partial.power.rpt
   c110ecbbb94185209ce81f1a4f07a38ee0316c8185109c025b7b3abf02eb6dde  power/partial.saif
   291b98176ac2a34f680161b3280929b227b31337bbf659da70b82430c252a7d3  power/sustained.power.rpt
   f4ee109c1fdbb26ce4944cd39d4f688404836973cf9191237586cbc55372e3e3  power/sustained.saif
   db8ecfdee8001a2163c3370ee6aacfeedba971e7c96fe2938e413fbe798da65d  timing/nene_edch_fast.lib
   dbdb2ce650ad5e10edbfba0d645e00c28b413b22e8e3865343d7b172bcd255df  timing/nene_edch_slow.lib
   27ef64787508d4c1539865f3eaad1f98caa7f251025e2486b71c21836da2b0a9  timing/nene_edch_typ.lib

Rebuilding
----------

In a clean checkout of the release commit, with the locked limits beside it
and an empty build folder:

.. code-block:: sh

   make signoff RECORD=--record    # layout, own checks, whole run, hand-off set
   make signoff-release            # the release run
   make signoff-density RECORD=--record   # the density configuration

The layout takes 6 to 10 minutes, the own checks 35 to 50, and each
sign-off run one to one and a half hours (signoff-08, signoff-09). The
stages, the tools and their versions are described in the project's README
and tools notes.
