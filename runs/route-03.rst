route-03: ten fingers through make, and the first whole sign-off run
===================================================================

The RTL at ten fingers, with the back end's change to the HARQ counting,
synthesized to 32,351 logic cells and 5,867 registers. The project's own
``make views picture`` took it from the RTL to the hand-off views in two
minutes on four threads, and sign-off ran on the result in full.

Layout
------

Ten fingers fill the stitched slices differently: chain 2 now holds only
flops without reset (finger datapath), so the stitch swaps its last flop
with the nearest flop with a reset of chain 3:

.. code-block:: text

   Scan stitch: chain 2 ends on u_front.g_finger\[0\].u_finger.weight_re\[3\]$_DFF_PP0_ of chain 3, 134 um away

Three top gates went to the core_clk port and 176 leaf gates beside their
loads. The core_clk tree has 1,350 buffers in 17 levels, and the ring_clk
tree 36. Repair added 227 hold buffers after the tree, 422 on the global
routes and 307 on the routed wires. Global routing ended with 10 tracks over
the adjusted capacity on 9 gcell edges, with free tracks on all of them, and
detailed routing with no violation.

=============================  ============  ============  ============
figure                         clock tree    global route  routed
=============================  ============  ============  ============
setup slack (flow, slow)       1.049 ns      1.240 ns      1.380 ns
hold slack (flow)              0.100 ns      0.100 ns      0.110 ns
cell area                      702,053 um2   706,096 um2   708,547 um2
=============================  ============  ============  ============

Sign-off
--------

The whole run, both modes at the slow and fast corners:

==============  =======  ==========================================================
check           verdict  figure or first failing item
==============  =======  ==========================================================
lock            PASS
design          PASS
size            PASS     32,351 logic cells
structure       PASS
crossings       PASS
equiv           PASS
placement       PASS     cell area 708,547 um2, utilization 56.2%
macros          PASS
grid            PASS
routing         PASS     0 router violations, 2.84 m of wire
antenna         PASS
parasitics      PASS
corners         PASS
slack           PASS     setup 1.692 ns (func, slow), hold 0.085 ns (func, fast)
clocks          PASS     skew 0.223 ns, port registers 0.130 ns, slew 65.5 ps
constrained     PASS
exceptions      PASS
sdc             PASS
lvs             PASS     12 of 12
drc             PASS     3 of 3, with the extra rules; density not checked
electrical      FAIL     2 pins over the slew limit at the slow corner
rtl             FAIL     17 of 5,878 registers differ from the RTL
bench           FAIL     0 of 8 runs pass
gatesim         FAIL     0 of 16 runs pass
coverage        ERROR    the bench does not pass
mutants         ERROR    the bench does not pass
power           ERROR    the workload does not pass on the final netlist
ir              ERROR    no power, as above
goals           ERROR    no ``bench_drain_cycles``, as the bench does not pass
record          ERROR    no row in ``runs/signoff.csv``
rebuilt         N/A      no committed view is listed
frozen          N/A      nothing is frozen
levels          N/A      no hardened block
faults          N/A      no fault is listed
==============  =======  ==========================================================

The verdict was SIGNOFF FAIL, 20 passed. The run took 64 minutes on four
cores, of which DRC with the extra rules took most.

Electrical (flow). A four-input NOR of the back end's top gate enable drives
a net that detailed routing took 447 um round, against 276 um of estimate:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst remap13943/A 2.772 ns (at most 2.507),
     u_back.u_back_gate._10_/Y 2.771 ns (at most 2.507)

The flow's own timing of the routed design read the net 0.08 ns inside the
limit, on its nominal extraction. Sign-off takes 1.12 times that
capacitance at the slow corner. The repair on the routed wires now also
repairs slew and capacitance, with 20% of each limit in hand (route-04).

Bench, gate simulation, coverage, mutants, power and IR (design). Every
bench case reads the STATUS register, whose finger count is now 10, while
the cases were written for 8:

.. code-block:: text

   ring frame of stim word 16557 (header 10 address 20 data fffffff7):
     expected header 14 address 20 data 00000008 under mask ffffffff, got header 14 address 20 data 0000000a

The cases must be generated again at ten fingers. The power and IR checks
need the sustained case to pass on the final netlist, so neither figure
exists for this layout.

RTL comparison (synthesis). The stored flags of the HARQ decision and their
read-back copy in the configuration unit differ from the RTL in the check's
next-state comparison:

.. code-block:: text

   fail registers: 17 of 5878 registers' next states differ from the RTL:
     u_back.u_backend.u_decision.outcome_combine, u_back.u_backend.u_decision.stored[0], ...
     u_config.core_rdata[16] .. [23]

The equivalence checker proves the same layout's placed netlist equal to the
RTL with registers free (exit 0). These registers take a commit and an
E-TFCI table clear, which the RTL never lets meet, so the difference is most
likely a state that cannot be reached, which the check's comparison of next
states cannot rule out. It was not traced further here.

The record has no row yet, since a row is written by a run with
``--record`` and such a run belongs on a layout that passes.

The project's own checks on the routed netlist: the four-state reset check
passed (1,047 core_clk and 246 ring_clk samples, no unknown output), and
the scan shift passed on all nine chains (717 and 718 flops on core_clk,
118 on ring_clk). The scan check's own bad input did not fail: it ties
``SCE`` low on the middle flop of chain 0, ``u_combiner.g_pack[3].pack[43]``,
whose D input and scan input are the same net (``pack[49]``), so the shift
is unchanged.
