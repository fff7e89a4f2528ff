nene-edch release 2.0
=====================

Release 2.0 is a new layout of ``nene_edch`` from the RTL in ``rtl/``. It
receives a user equipment that follows 3GPP: the DPCCH pilot pattern, the
E-DPCCH code and the E-DCH rate matching and bit collection are now those of
the standard, where releases 1.0 and 1.1 used tables of their own and
received no standard user. It also carries release 1.1's handling of early
TTI start markers. Pins, outline and floorplan are those of release 1.0, but
every mask changes, so chip integration takes release 2.0 as a new block
with its own views. Release 1.1 was never signed off and is replaced by
release 2.0.

Release 2.0 is replaced by release 2.1 (*nene-edch release 2.1*), which also
receives E-DCH blocks that the user fills by repetition. Its release run was
never made.

What changes
------------

*nene-edch specification* and *nene-edch interface* give the behaviour of
release 2.0. Against release 1.1:

* Channel estimate: the pilot words of TS 25.211 for six pilot bits (1F 19
  2D 09 2B 1F 0F 0B 1D 3F 2D 3B 0B 39 39 for frame slots 0 to 14). The old
  table correlated with the standard's by 2, 0, -2, -2, 2, 4, -2, -2, -4, 2,
  -2, -2, 6, 2, 4 out of 6, so a standard user's estimate was zero in frame
  slot 1 and of the wrong sign in 8 of 15 slots.
* E-DPCCH: the (32,10) TFCI basis and the information-bit order of TS
  25.212. The old masks gave a code of minimum distance 7 over the 30 bits
  sent, and a standard user's control word was decoded wrongly or as DTX.
  The decoder keeps its Hadamard transforms.
* E-DCH pass: each parity stream is punctured with its own rate-matching
  ``e``, and the channel bits are collected systematic first and then parity
  2 and parity 1 alternately, as TS 25.212 gives them for redundancy version
  0. Values keep triplet order in the HARQ store and at ``sb_*``, each read
  at its own channel bit.
* E-TFCI entries with ``np`` up to 2 ``nt`` are accepted (up to ``nt`` before),
  so the largest code set's peak blocks are delivered.
* Code sets are nested: a user sends smaller blocks on smaller code sets, so
  every code set up to ``CODE_SET_MAX`` is accepted and despread.
  ``CODE_SET_MAX`` = 2 now despreads all four positions; 0, 1 and 3 are
  unchanged.
* The hand-off SDC of each mode is written with the clock tree and the
  parasitics, so it propagates both clocks and takes every port budget from
  a reference pin, as sign-off timed the block. Releases 1.0 and 1.1 handed
  off mode SDCs with ideal clocks and budgets from the clock edge alone.

The design review's rows G1 to G11 (*Design review*, Review of the 3GPP
coding change) give each fault with its failing case and covering run.
Release 1.1's changes (rows E1 to E5) are part of the RTL and the bench.

Sign-off
--------

Two runs were made on one build of commit b5eda2f, in a clean checkout with
an empty build folder and the locked limits beside it (run record
signoff-11). The commits after b5eda2f change documents and run records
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
     - the release bars, nothing open, all eight planted faults
     - not run: it did not fit the session after the two runs above

TM2.c is the kit's global TopMetal2 density, a rule of the chip, which owns
and fills TopMetal2 over the block. It stays open in the density
configuration with a ``tool:`` reason, and ``make check-top-layers`` stands in
for it: the filled GDS holds no TopVia2 or TopMetal2 shape.

Targets
-------

Figures of the build of b5eda2f (run record signoff-11), against release
1.0's (signoff-09).

.. list-table::
   :header-rows: 1
   :widths: 32 20 24 24

   * - target
     - limit
     - release 2.0
     - release 1.0
   * - ``core_clk`` setup, slow corner, both modes
     - slack >= 0 at 11.76 ns
     - +1.569 ns
     - +1.707 ns
   * - hold, slow and fast corners
     - slack >= 0
     - +0.089 ns (fast)
     - +0.082 ns
   * - logic cells
     - planned 32,000, ceiling 64,000
     - 34,941
     - 33,756
   * - die area
     - at most 6,841,600 um2
     - 6,841,543 um2
     - the same
   * - soft bits of a TTI out after its last chip
     - 30,000 cycles
     - 13,581
     - 13,579
   * - static IR drop per rail
     - 3%
     - 0.064% fed at every pin, 0.130% under straps every 2,000 um
     - 0.043%, 0.104%
   * - idle power against sustained
     - 15% (goal 13.5%)
     - 12.9%, both seeds
     - 13.3%
   * - partial power against sustained
     - 40% (goal 37.5%)
     - 38.7%, both seeds (goal missed)
     - 36.8%
   * - standard-cell power, sustained, partial, idle
     -
     - 3.967, 1.534, 0.510 mW
     - 3.869, 1.425, 0.515 mW
   * - flops behind clock gates
     - 85%
     - 99.8%
     - 99.8%
   * - port registers off the mean clock arrival
     - 500 ps, own 300 ps
     - 164 ps, own 192 ps
     - 155 ps, own 191 ps
   * - worst data slew
     - 1.2 ns
     - 1.047 ns (slow)
     - 1.051 ns
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers, 12 of 12
     - the same
   * - coverage of lines and branches
     - 90%
     - 99.4%, 98.3%
     - 99.3%, 98.0%
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 80%
     - 86.7%, 75%
   * - bench time
     - 40 s (goal 30 s)
     - 98.8 s (missed)
     - 38.4 s
   * - scan shift through every chain
     - all chains
     - 9 chains, 0 mismatches
     - the same
   * - planted faults
     - each caught
     - 6 of 6 (whole run)
     - 6 of 6, 8 of 8 (release)
   * - hand-off constraints
     - clocks propagated, budgets from reference pins
     - pass, 2 files
     - not checked (they failed it)

Power is standard-cell power at the typical corner from gate-level
simulation of the routed netlist with the flow's extraction, from random
register states on two start seeds. The partial ratio rose by 1.9 points
against release 1.0 and misses the closure goal of 37.5%, within the
specification's 40%; its cause was not analysed.

Open and known weaknesses
-------------------------

* The release run (``make signoff-release``) was not made on this build, so
  the two planted faults that run only at a release were not run.
* TM2.c stands open in the density configuration, for the chip's TopMetal2
  fill to meet.
* The bench takes 98.8 s of runs against sign-off's advice of 40 s. The new
  3GPP cases and the DTX-threshold boundary of ``invalid`` made it longer.
  To stay within sign-off's twelve runs, ``standard_user`` took the place of
  the ring case at a 50 ns ring period; four other runs use a ring period of
  47 ns.
* The partial power ratio is 38.7%, over the closure goal of 37.5%.
* The block demodulates the E-DPDCH at SF2 and SF4 only. A user that sends
  small blocks at SF8 to SF256, as 3GPP lets it, is not received.
* Mutant survivors (four of the draw over all modules, four control) are
  traced in run record mutants-04 and not proved.
* The ``invalid`` run writes DTX_THRESHOLD between two decisions, which the
  interface's host rule does not allow; the model places the write
  exactly, so the outcome is defined.
* The 3GPP figures (pilot words, the (32,10) basis, the rate-matching and
  bit-collection rules) were typed in from the standard's clauses as cited
  in the specification; the model's self-test checks their known
  properties, and no outside test vector was run.
* The weaknesses of release 1.0 that its release notes list and this build
  does not change stand: fill not in the SPEF, the rtl check resting on
  random cycles for 284 of 20,263 compare points, GDS and SPEF hashes
  that differ by their header dates.

Hand-off set
------------

``make signoff`` wrote the set from the build of b5eda2f into
``build/handoff/``. Its ``commit`` file also says "with uncommitted
changes", because the recorded run had just written ``runs/signoff.csv``;
the sources are those of b5eda2f. Its manifest:

.. code-block:: text

   5d8eb4a8e8bbee58e7c3df401e38483dd2f69743f418c10f1c2161b3553ab280  commit
   b46b5537fa32af0c3b2306ae02fcacd51d12fbe00e35dc7792de6b8ea43191ed  constraints/nene_edch_func.sdc
   f3bae117468e5ffac7179ae3a6dbb5ccf800054f0f54d3e7ef47cddf6321fe0a  constraints/nene_edch_shift.sdc
   c821e149985e29ac5e7899d218225cbe9cf8db3a041a3b0b0f7d0a36f8c63bdd  layout/nene_edch.def
   b4133bfa6b86b03cbafa1b9e73d2fde143282cba81b4335c691704b1b0195250  layout/nene_edch.gds
   1bdd5fd10a645ef1598d40d12293c61fa4bae54a3bfb1460d87af3366fce4551  layout/nene_edch.lef
   d501ea25474fd73c9917b54f9a9d564b81d80723de7b844a33987e93f8b71baf  layout/nene_edch.v
   4c662e95dc7a66d1759425292463422db8177468e8d51761a10d1a314143ad37  parasitics/nene_edch_fast_1p32V_m40C.spef
   1276b37b5d6abb1f190ad4d63baebd511202cdca1e957ac55c7499aed28425c9  parasitics/nene_edch_flow.spef
   8f2858619793e01d3a66fc4a304c5bcf8af93e1955d7197dcba91dca4bf1bcd0  parasitics/nene_edch_slow_1p08V_125C.spef
   b25b10eb3d976a26260f89addc06f3bdcb8be064c0fa5ddf0a514e928595db79  parasitics/nene_edch_typ_1p20V_25C.spef
   311262ee0f07628180ce5a7a13ffc078a41e81a34bb4a8f40a3fa055d4cb59e2  power/idle.power.rpt
   28a911667fddd7c598ca800f792354a0e5c878f8ed579f7fd8287fd7ad4c9a94  power/idle.saif
   6aba1c4bf4046bf42ddef6b8a4848957066fa9e95b31b20091a07a87119c01a0  power/partial.power.rpt
   69060a02eb1e6ded00c0df89984b90ab887c4f7408bd4e741078b0eca5129e1c  power/partial.saif
   09ab494f9ad7ba1d4c219fe6135cffd7e1fe982208038506267ce100f202a5ea  power/sustained.power.rpt
   8031dda4f65e5a703ea03b070c6ef405e533defea12b4faac4f2044638964b8b  power/sustained.saif
   d5ac049a5689237088cb669446d57d7452749286167bed64d870b744a4757830  timing/nene_edch_fast.lib
   5432dcfc38cb29ad6241ddf2a9b714090f6e3d7168e060a60ce111f6017f193d  timing/nene_edch_slow.lib
   8435efa0c84e82573054ae717ef3efb0e9917e58a00e703af945e2e30a32bbcf  timing/nene_edch_typ.lib

Rebuilding
----------

In a clean checkout of the release commit, with the locked limits beside it
and an empty build folder:

.. code-block:: sh

   make signoff RECORD=--record           # layout, own checks, whole run, hand-off set
   make signoff-release                   # the release run
   make signoff-density RECORD=--record   # the density configuration

Release 1.1's metal-only ECO on release 1.0's layout stays in ``eco/eco1/``,
``scripts/eco/`` and ``tools/eco.mk`` with its sign-off configurations in
``eco/eco1/signoff/``. Its patches no longer apply to ``rtl/``, so it is
built at commit b760069, and release 1.0 at its release commit.
