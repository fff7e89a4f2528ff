nene-edch release 2.1
=====================

Release 2.1 is a new layout of ``nene_edch`` from the RTL in ``rtl/``. It
receives the E-DCH blocks that a 3GPP user fills to its code set by
repetition, which release 2.0 dropped. Pins, outline and floorplan are those
of release 2.0, and every mask changes, so chip integration takes release
2.1 as a new block with its own views. Release 2.0 is replaced by it.

What changes
------------

*nene-edch specification* and *nene-edch interface* give the behaviour of
release 2.1. Against release 2.0:

* An E-TFCI entry holds ``np = 3 nt - Nch`` modulo 2^15 in [30:16], so a
  block with fewer coded bits than its code set's channel bits (``np`` < 0)
  can be described. An entry is accepted for 1 <= ``nt`` <= ``Nch`` with a
  matching field and a code set up to ``CODE_SET_MAX``. Release 2.0's
  entries (``np`` >= 0) keep their meaning.
* The pass takes the repetition case of the HARQ rate matching stage of TS
  25.212 (redundancy version 0): every stream sends ``Nch / 3`` bits, and a
  repeated bit's copies follow each other. It still reads one channel bit a
  cycle, ``Nch`` a TTI, so the drain time is unchanged.
* The HARQ store keeps channel bits as before. A coded bit leaves ``sb_*`` as
  the exact sum of its copies' stored values, saturated once to 5 bits.

The design review's rows H1 to H5 (*Design review*, Review of repeated
E-DCH blocks) give the fault and the review's findings with their covering
runs. Run record rtl-03 gives the runs before and after the change.

Sign-off
--------

Three runs were made on one build of commit f44d1c5, in a clean checkout
with an empty build folder and the locked limits beside it (run record
signoff-12). The commits after f44d1c5 change documents and run records
only.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - what it checks
     - verdict
   * - ``make signoff RECORD=--record``
     - the project's own checks, then sign-off's whole run of the block
       with the kit's main and extra DRC rules and LVS on the filled GDS,
       then the hand-off set and the check of its constraints
     - 14 stages passed, 0 failed; SIGNOFF PASS, 31 checks passed
   * - ``make signoff-density RECORD=--record``
     - the whole run in the ``nene_edch-density`` configuration, with the
       kit's density rules on the same filled GDS
     - SIGNOFF OPEN, 30 checks passed, TM2.c the one open item
   * - ``make signoff-release``
     - the release bars, nothing open, all eight planted faults, the
       recorded figures
     - SIGNOFF PASS, 32 checks passed, 8 of 8 faults caught

TM2.c is the kit's global TopMetal2 density, a rule of the chip, which owns
and fills TopMetal2 over the block. It stays open in the density
configuration with a ``tool:`` reason, and ``make check-top-layers`` stands in
for it: the filled GDS holds no TopVia2 or TopMetal2 shape.

Targets
-------

Figures of the build of f44d1c5 (run record signoff-12), against release
2.0's (signoff-11).

.. list-table::
   :header-rows: 1
   :widths: 32 20 24 24

   * - target
     - limit
     - release 2.1
     - release 2.0
   * - ``core_clk`` setup, slow corner, both modes
     - slack >= 0 at 11.76 ns
     - +1.773 ns
     - +1.569 ns
   * - hold, slow and fast corners
     - slack >= 0
     - +0.090 ns (fast)
     - +0.089 ns
   * - logic cells
     - planned 32,000, ceiling 64,000
     - 36,613
     - 34,941
   * - die area
     - at most 6,841,600 um2
     - 6,841,543 um2
     - the same
   * - soft bits of a TTI out after its last chip
     - 30,000 cycles
     - 13,581
     - 13,581
   * - static IR drop per rail
     - 3%
     - 0.045% fed at every pin, 0.112% under straps every 2,000 um
     - 0.064%, 0.130%
   * - idle power against sustained
     - 15% (goal 13.5%)
     - 12.6%, both seeds
     - 12.9%
   * - partial power against sustained
     - 40% (goal 37.5%)
     - 38.1%, both seeds (goal missed)
     - 38.7%
   * - standard-cell power, sustained, partial, idle
     -
     - 4.130, 1.572, 0.519 mW
     - 3.967, 1.534, 0.510 mW
   * - flops behind clock gates
     - 85%
     - 99.8%
     - 99.8%
   * - port registers off the mean clock arrival
     - 500 ps, own 300 ps
     - 163 ps, own 196 ps
     - 164 ps, own 192 ps
   * - worst data slew
     - 1.2 ns
     - 1.06 ns (slow)
     - 1.047 ns
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers, 12 of 12
     - the same
   * - coverage of lines and branches
     - 90%
     - 99.4%, 98.4%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 80%
     - 86.7%, 80%
   * - bench time
     - 40 s (goal 30 s)
     - 60 to 84 s (missed)
     - 98.8 s
   * - scan shift through every chain
     - all chains
     - 9 chains, 0 mismatches
     - the same
   * - hand-off constraints
     - clocks propagated, budgets from reference pins
     - pass, 2 files
     - pass, 2 files

Power is standard-cell power at the typical corner from gate-level
simulation of the routed netlist with the flow's extraction, from random
register states on two start seeds.

Open and known weaknesses
-------------------------

* TM2.c stands open in the density configuration, for the chip's TopMetal2
  fill to meet.
* The partial power ratio is 38.1%, over the closure goal of 37.5%. The
  shared front end (clock tree, delay line, sample input, front control,
  pass-through) carries it (run record signoff-12); no change was made.
* The bench takes 60 to 84 s of runs against sign-off's advice of 40 s. The
  repeated TTIs added about 1.6 million cycles to ``standard_user`` and
  ``invalid``.
* The block demodulates the E-DPDCH at SF2 and SF4 only. A user that sends
  small blocks at SF8 to SF256, as 3GPP lets it, is not received.
* The rate matching sequence is built twice, once in the pass front and once
  in de-rate-matching (785 logic cells each). Carrying the stream and copy
  flags through the HARQ pipeline would save one copy.
* The repetition rule, like the other 3GPP figures, was typed in from the
  clauses that the specification cites. The model's self-test checks its
  properties over every accepted entry and a reviewer's independent reading
  of the clauses agreed with it, but no outside test vector was run.
* No run uses ``NUM_FINGERS`` other than 10.
* The power reports show the enables of the pass front's and
  de-rate-matching's clock gates high for 58% of the partial window and 77%
  of the sustained one, far more than a pass needs. Their power is small
  (about 0.03 mW in partial), and the cause was not traced.
* Mutant survivors (four of the draw over all modules, four control) are
  those traced in run record mutants-04, not proved.
* The ``invalid`` run writes DTX_THRESHOLD between two decisions, which the
  interface's host rule does not allow; the model places the write exactly,
  so the outcome is defined.
* The weaknesses of release 1.0 that its release notes list and this build
  does not change stand: fill not in the SPEF, the rtl check resting on
  random cycles for 280 of 20,701 compare points, GDS and SPEF hashes that
  differ by their header dates.

Hand-off set
------------

``make signoff`` wrote the set from the build of f44d1c5 into
``build/handoff/``. Its ``commit`` file also says "with uncommitted
changes", because the recorded run had just written ``runs/signoff.csv``;
the sources are those of f44d1c5. Its manifest:

.. code-block:: text

   9b478aa42149c9db71f844920145c730fb783bab31b0c0637cbd895f2da1ec05  commit
   9841b0beb8686b322993b94ef8766a6f79eb411e4bf1b6ec7417590f816b51fa  constraints/nene_edch_func.sdc
   53e5836fa8f5910aee1d5eeb1fa8d05ccb7992c1331d020ca86abdf0dcef55eb  constraints/nene_edch_shift.sdc
   3ee88d381b2eb7f03fa9d9a5acab8807e6b0af43fb8cf307df686e20927813b3  layout/nene_edch.def
   48f4267ea7f55ef57bfa7a5039d00639548a3aec32cb4414c267f307a1ea887f  layout/nene_edch.gds
   a5e58ba3acf5044800b3d3c30f87e7e19e843a6a2128117ee94059f1cb54e5f6  layout/nene_edch.lef
   9ddd88fdfe0c478a635d4acfb811b3df69556542409c71602c04de0e4899fdce  layout/nene_edch.v
   2af4031c5d2f7e5c9b19c380099751183b36bf9b85e36722b23882192d74c5da  parasitics/nene_edch_fast_1p32V_m40C.spef
   6d60c0d0898c9154d8ce678b6579de11b7b06abbd59be788a2068f97e6811563  parasitics/nene_edch_flow.spef
   57f130da3e24fcb1bd23985665d4b65666192e2f24db32e420cee23829f06278  parasitics/nene_edch_slow_1p08V_125C.spef
   6a5df3f2a3c7f685afda612d3a9905899eb64a83b1b4450c99382176e6df838a  parasitics/nene_edch_typ_1p20V_25C.spef
   c3d1866fbc2303ce3594189ddfc3be4321158f4b6d95095116c0038ae175287c  power/idle.power.rpt
   870f818577411f4aec4917dd115be988bbfeb2a54bf80980c1b519648c056fd9  power/idle.saif
   bb20720cbc8d3e1b5e79d639ba099a325542e8c047f9625c39a14685a6646172  power/partial.power.rpt
   9ea037a855983818ec0bf717f6c02086fa0a893676999255e334cd24f3d44b58  power/partial.saif
   de7ea25783c7a423e6dbd852e15c750a5d9d782cd1a462aac0be7976f6e22f78  power/sustained.power.rpt
   5a584ca0f021eec9dd3976e962d353db0112df52e758ec8155266ab128f3e934  power/sustained.saif
   a251d6a19872e25c069a5cd17e1f2b85d35c5c5a838be05932a179368ea9e789  timing/nene_edch_fast.lib
   88273c83380c2eb532915db0c75fce38fac96883a59f37f001132766be2455b2  timing/nene_edch_slow.lib
   5f1c2959e1b83302609e11352af15bad1ff467d26014f4e777b51fc9c72b82a5  timing/nene_edch_typ.lib

Rebuilding
----------

In a clean checkout of the release commit, with the locked limits beside it
and an empty build folder:

.. code-block:: sh

   make signoff RECORD=--record           # layout, own checks, whole run, hand-off set
   make signoff-density RECORD=--record   # the density configuration
   make signoff-release                   # the release run

Release 1.1's metal-only ECO on release 1.0's layout stays in ``eco/eco1/``,
``scripts/eco/`` and ``tools/eco.mk`` with its sign-off configurations in
``eco/eco1/signoff/``. Its patches no longer apply to ``rtl/``, so it is
built at commit b760069, release 1.0 at a48b86c and release 2.0 at b5eda2f.
