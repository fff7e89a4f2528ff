rtl-02: resets across SRAM accesses, and the core reset change
==============================================================

A second reading of the plan reported three cases (design review rows S1 to
S3). We wrote a directed test for each and ran it on the design as it stood
(RTL of 023081f, which adds only the SRAM wrappers' reset assertion, with the
bench still on the old reset timing). S1 and S3 passed. S2 failed in the new
``table_resets`` run, on the first core reset that landed on a table write:

.. code-block:: text

   note: at 158513.040 ns ring step 97 of sweep 1 starts a core reset of 40 cycles, 13 core edges after byte 5
   [158664000] %Error: edch_sram_etfci.sv:71: Assertion failed in
     nene_edch_tb.dut.u_back.u_backend.u_table.u_etfci_table.reset_while_stopped: 'assert' failed.

With the assertions taken out of a scratch copy the same run passed every value
check (30 frames refused, 47 read-backs gave the new value and 14 the old one),
so in a zero-delay simulation only the assertion shows the fault. The other
results on that RTL:

.. code-block:: text

   resets           checked: 2 E-DPCCH results, 1280 triplets ... BENCH PASS
   harq             checked: 6 E-DPCCH results, 6000 triplets ... BENCH PASS
   register_resets  sweep 2: 6 reads after a reset gave the new value and 8 the old one
                    BENCH PASS

Cause: the internal core reset asserted between clock edges, straight from the
pin, so an SRAM whose enable register was set could see its inputs cleared
inside its setup and hold window, and a clock gate could lose its enable as
its latch closed.

Fix (3e6beb5): only the first flop of the core reset synchronizer is cleared by
the pin. The second samples it, a third closes every SRAM clock gate from E3,
and a fourth asserts the reset just after E3. Two revisions failed on the way:

* The first sampled the pin on a D input with no clear. The placed design's
  own check failed on ``u_core_reset.meta/D`` as an unconstrained endpoint,
  and the scan swap needed a setting to keep that flop out of the chains.
* The second cleared the first two flops from the pin, so the reset asserted
  just after E2 and not E3. Every bench run, written from the interface notes,
  failed at the power-on reset (``cs_out_valid is 0, expected 1``).

The change was reviewed (rows C1 to C9). A core reset with ``core_clk``
stopped left the ring node waiting for an acknowledge, so the node now sees the
pin and the internal reset together. A scratch four-state probe with
``core_clk`` stopped and the ring running returned 3 of 3 frames, the
core-side one refused. The first revision returned 1 of 3, and the RTL before
the change 3 of 3.

.. list-table::
   :header-rows: 1

   * - check
     - 023081f (before)
     - dc8d5f0 (after)
   * - sign-off bench
     - table_resets fails on the E-TFCI wrapper assertion
     - 8 of 8 runs pass (43 s on a loaded machine; about 36 s idle, estimated
       from the simulated cycles)
   * - the same bench, SRAM stop tied high
     - not run
     - resets, table_resets and register_resets fail on the wrapper assertions
   * - simulator bench and four-state check (``make bench fourstate``)
     - not run
     - 8 of 8 runs pass; FOURSTATE PASS, both reset-removal copies caught
   * - reset timing (``make reset-timing``)
     - not applicable
     - slow: setup 1.920 ns, hold 2.151 ns; fast: setup 7.554 ns, hold
       0.848 ns (final layout, run signoff-03). An earlier layout gave a slow
       setup slack of 0.746 ns, and with ``core_clk`` at 9 ns it failed at
       -2.014 ns.

The reset timing check leaves registers out. With registers included, a path
from the reset flop through ``pilot_negative`` reached a finger's
``pilot_im`` register 0.91 ns late at the slow corner. That register has no
reset and its value is not used after a reset, so the late arrival is
harmless.

Not checked: a core reset on a HARQ or symbol-bank access (only the delay line
and the E-TFCI table are hit by the runs), and a stopped ``core_clk`` in the
bench itself. S1's hazard could not be shown on this RTL even with a mutant
that lets a finger count from slot 1, because an unprocessed TTI is not
despread at all, so its estimate stays zero.
