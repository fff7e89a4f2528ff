route-04: slew and capacitance on the routed wires
===================================================

The database of route-03 routed again from its global routes, with the
repair on the routed wires widened to slew and capacitance. On extracted
parasitics it keeps 20% of each limit in hand, for sign-off's slow corner,
which takes 1.12 times the capacitance of the flow's extraction rules.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 307 hold buffers.

The one net was the enable of the back end's top gate, which failed the
slew limit in route-03. The rerouting of the touched nets left 91 violations after its
first pass and none after the third.

Sign-off of the timing and routing checks (electrical, slack, clocks,
routing, antenna) passed all five:

==============================  =============  =============
figure                          route-03       route-04
==============================  =============  =============
slew pins over the limit        2              0
worst slew at the slow corner   2.772 ns       under 2.507 ns
setup slack, sign-off (slow)    1.692 ns       1.692 ns
hold slack, sign-off (fast)     0.085 ns       0.085 ns
core_clk latency (slow)                        2.072 ns
clock skew                                     0.223 ns
port-register skew                             0.130 ns
clock slew at registers                        65.5 ps
wire                                           2,840,416 um
router violations               0              0
==============================  =============  =============

Whole sign-off run
------------------

The same layout, rebuilt by ``make views picture`` from the RTL and the
cases for ten fingers (the DEF is identical), went through the whole run.
The bench now passes, so the checks that failed behind it in route-03 ran:

==============  =======  ==========================================================
check           verdict  figure
==============  =======  ==========================================================
bench           PASS     10 of 10 runs, ``bench_drain_cycles`` 13,579
coverage        PASS
mutants         PASS     90% of all, 70% of the control mutants caught
gatesim         PASS     12 of 12 on the synthesized and the final netlist
power           PASS     4.75 mW sustained at the typical corner, 1.95 mW of it clock
ir              PASS     0.49 mV (0.04%), fed over the 126 TopMetal1 pins of each net
goals           PASS     drain 13,579 cycles against 30,000
electrical      PASS
slack           PASS     setup 1.692 ns, hold 0.085 ns
clocks          PASS     skew 0.223 ns, port registers 0.130 ns, slew 65.5 ps
routing         PASS     0 router violations
drc             PASS     3 of 3, extra rules included; density not checked
lvs             PASS     12 of 12
rtl             FAIL     17 of 5,878 registers differ from the RTL
record          ERROR    no row in ``runs/signoff.csv``
==============  =======  ==========================================================

Every other check passed: lock, design, size, structure, crossings, equiv,
placement, macros, grid, antenna, parasitics, corners, sdc, constrained and
exceptions. Rebuilt, frozen, levels and faults have nothing to judge. The
verdict was SIGNOFF FAIL, 28 passed, in 69 minutes.

The RTL comparison fails exactly as in route-03, on the synthesized logic of
the HARQ decision's stored flags and their read-back copy; the layout does
not enter into it, as the final netlist passes the equivalence check against
the synthesized one. The record check waits for a run with ``--record``.

On the routed netlist the four-state reset check passed and the scan shift
passed on all nine chains. The scan check's own bad input was not caught,
for the reason given in route-03, so ``make scan-routed`` fails.

The IR figure rests on every TopMetal1 pin as a feed, which a chip does not
give; the drop with the chip's real feed points was not run. Density rules
were not checked, and no metal fill was added.
