bench-01: checks at the SRAM pins, and the bench's speed
========================================================

Checks
------

The design's own assertions already run in sign-off's bench build on the RTL.
Verilator evaluates them with that build's options, and every fault injected
below that breaks one of them was reported, for example:

.. code-block:: text

   [86806000] %Error: edch_sram_delay.sv:112: Assertion failed in nene_edch_tb.dut.u_front.u_delay.u_delay_line: 'assert' failed.
   [2094144000] %Error: edch_harq.sv:249: Assertion failed in nene_edch_tb.dut.u_back.u_harq: 'assert' failed.

They are missing only where the RTL is read without them: in the mutant runs,
which simulate a flattened netlist, and in the gate-level runs. There only the
kit's cells and the SRAM macros keep their module names.

A first version (8954f0d) repeated the assertions as always blocks and bound
them, with the new checks, into the RTL modules, the macros and the clock-gate
cells. Sign-off's design check refuses a bind:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 16 places where the bench reaches inside the design: tb/nene_edch_checks.sv:23 bind RM_IHPSG13_1P_2048x64_c2_bm_bist, ...

So the new checks moved into bench models of the three SRAM macros
(``tb/nene_edch_sram_models.sv``, bddf8f8 and 3e14f02). They behave as the
kit's functional models and are used wherever sign-off simulates a macro once
the configuration names them as each macro's model. They check:

* Every macro clock edge comes with an access (``MEN`` high), so that an idle
  macro draws no clock power. The check starts 1 us into the run, after the
  power-up reset, because the clock gates hold random states until then.
* In the delay line, every sample is written at ``{0, p}`` and then at
  ``{1, p}`` in the next cycle. Reads come only after the pair of an odd ``p``,
  at most 10 of them, within the 8 cycles after the second write and before the
  next write. No read shares a cycle with a write, none reads the word being
  written, and port B never writes. This is the read window of design review
  row R3 at the macro's pins. The accesses of an edge are judged at the next
  edge of either port, so the check adds no clock of its own.

A check that the back-end and control clock gates stay closed once a run has
drained caught the surviving mutant that holds the table's ``busy`` high. It
needs a bind into the clock-gate cell, so it was not kept (see mutants-02).
The HARQ checks of the first version (accesses inside the process's words and
bank, no add and read in one cycle) exist as the RTL's assertions only.

Each check was seen to fail on a copy of the project outside the repository,
whose RTL switched one fault on per plusarg. One build with sign-off's
Verilator command line and the new models served all runs, each with
``+verilator+error+limit`` so that every report printed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault in the copy
     - first report of the new check
   * - ``a_macro_enable`` and ``b_macro_enable`` with ``a_enable`` or
       ``b_enable`` held at 1 (the surviving mutant 96)
     - ``port A clock edge with no access (A_MEN 0)``, and the same for B
   * - the same in the HARQ and symbol banks and in the E-TFCI table
     - ``clock edge with no access (MEN 0)``
   * - reads after the pair of an even position
     - ``port A reads 01 after the writes of even position 98``
   * - antenna 1 written before antenna 0
     - ``antenna 1 of position 99 written without antenna 0 in the cycle
       before``, then ``port A reads 02 between the two writes of position 99``
   * - both writes of a sample to antenna 0
     - ``antenna 0 of position 98 written in the cycle after antenna 0 of
       position 98``
   * - a port-B read in the cycle of the first write
     - ``port B reads 64 in the cycle that port A writes 63``
   * - the same read at the written address
     - ``port B reads address 63 in the cycle that port A writes it``
   * - port B write enable tied high
     - ``port B writes at 1000064.520 ns``
   * - read bound lowered to 3 cycles in the copy's model
     - ``port A reads e6 more than 8 cycles after the writes of position 103``
       (the text keeps the real bound)
   * - read count bound lowered to 8 in the copy's model
     - ``9 reads after the writes of position 121, more than one for each
       finger``

The table is from the models of 3e14f02, and the first version of the models
(bddf8f8) gave the same reports. With no fault the copy's ``partial`` run
passed. The flattened netlist of the mutant runs, rebuilt with the models,
passed ``idle`` with no mutant and stopped on mutant 96 at its first
delay-line clock edge. Sign-off's bench check with the models passed every run
(design and bench, 14 and 12 items), and so did the eight runs in the simulator
with the models in place of the kit's SRAM files.

Bench time
----------

Sign-off adds up the times of the eight runs (``the runs took 44 s in all``).
A profile of ``idle`` (107,735 core cycles) with callgrind, before any change:

.. list-table::
   :header-rows: 1

   * - part
     - share of 5.07 G instructions
   * - the design's evaluation (trigger and clock-gate logic, then registers)
     - about 92%
   * - the bench's per-cycle block
     - 3.95%, of which 2.3% cleared wide temporaries
   * - the scheduler resuming the two clock processes
     - 3.4%

Simulated time advances 2.47 times per core cycle (both core edges, and the
ring clock's own edges in the three runs at the nominal 50 ns), and each step
costs about 18,700 instructions whether or not the design is busy. ``idle``
costs 15 us of CPU per cycle against 17 us for ``harq``. File reads, model
comparisons and messages are negligible.

The per-cycle block held the sweep builders inline, so every cycle cleared the
temporaries of some 40 ring steps. The sweeps are now built once while the case
loads (3beb117). Instructions of two runs under callgrind:

.. list-table::
   :header-rows: 1

   * - bench
     - ``idle``
     - ``partial``
   * - before (956e467)
     - 5,074,401,509
     - 17,403,353,999
   * - sweeps built at load, kit SRAM models
     - 4,926,905,028 (-2.9%)
     - 16,909,422,964 (-2.8%)
   * - and the SRAM models with their checks (3e14f02)
     -
     - 16,955,153,734 (-2.6%)

The first version of the models judged the window on its own falling clock
edges and cost 2.7% of ``partial``. Judging it from the models' own clock
blocks brought that to 0.3%.

Sign-off's figure did not follow. Two pairs of bench checks, each run back to
back on a clone of 956e467 and on this branch with the models, gave 37.3 s
against 43.3 s (load average 13, first models) and 37.0 s against 41.0 s (load
average 9, 3e14f02). The same binary run twice on ``sustained`` took 9.0 s and 7.4 s of CPU time
today, so these pairs cannot show a change of 3%, and the instruction counts
are the measure. The machine was never idle today, so no idle figure
was taken.

The target of 30 s on a loaded machine is not met, and another TTI in
``sustained`` adds about a third of that run. At most about 4% of a run was the
bench's own work, and the rest is the design's evaluation at each step of
simulated time, whose number the cases and clocks fix. Verilator's options
(optimisation level, threads) are sign-off's, and design.json cannot set them.
Running ``sustained``, ``idle`` and ``partial`` with the ring clock on core
edges (``+ring_ratio``) would save about 5% of those runs, but it changes the
ring timing of the power workload and the runs list, which this record does not
own.

Not checked, and weaknesses
---------------------------

* The models take effect only once sign-off's configuration names them under
  each ``[[macro]]``, and the runs in the simulator keep the kit's SRAM files
  until the Makefile's list of cell models names the new file. Both were tried
  here from copies and are left to the integration.
* No gate-level run was made with the models, because this build folder has
  no synthesized or final netlist.
* The clock check starts at a fixed 1 us. A run with ``+period_ns`` above about
  40 ns leaves the power-up reset later, and a random start at gate level
  could then show a false edge.
* The window check takes the shortest interval between two port-A edges as the
  cycle. The pairs give that interval in every run, but a fault that spread
  every access apart would also stretch the 8-cycle bound.
* The bound checks of the first version that no model can hold (HARQ process
  region and add or read, symbol-bank states, decision, de-rate, FIFO, hold
  checks) are not in the mutant and gate-level runs.
