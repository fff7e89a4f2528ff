skew-01: port clock gates split into leaf gates
===============================================

The port-register skew check failed at the slow corner on the layout of
route-04. Three clock gates take their enable from an input port through
logic alone, and the tree builder hung each of them above the repeaters of
its own subtree, so their clock pins arrived well ahead of the mean core_clk
arrival:

.. code-block:: text

   cs_in_*   core_clk  97  98  -0.472  0.300  u_chipsum.u_input_gate.u_cell/CLK (cs_in_valid)
   ring_in_* ring_clk   9  10  -0.428  1.000  u_ring.u_control_gate.u_cell/CLK (ring_in_valid)
   smp_*     core_clk  40  42  -0.502  0.300  u_front.u_sample_in.u_data_gate.u_cell/CLK (smp_valid)
   port skew slow: FAIL, worst -0.502 ns in smp_*, 2 failures

Cause
-----

Delaying the gate's clock pin alone cannot pass. The gate cell has a weak
output, and the tree under it (three or four inverter levels for 32 to 96
registers) took 0.53 to 0.62 ns from the gate's clock pin to its registers
on the routed layout. The check allows 0.30 ns on each side of the mean, so
the gate and its latest register must be less than 0.60 ns apart. Resizing
the repeaters under the gate gained at most 0.06 ns on placement estimates,
and a flatter tree with larger buffers was slower still (0.7 to 1.0 ns), as
the gate then drives a large load itself.

Fix
---

The clock gate placement before the tree now finds every gate whose enable
input reaches a data input port through combinational logic (test controls
and resets left out, as they only pass the test-mode bypass). Each such gate
is split into copies with the same clock, enable and test enable, one for
every group of at most eight of its registers, and each copy is placed in
the middle of its group. Groups are made by halving along the longer side,
since the port registers stand in rows along the core edge, and vertical
strips gave groups up to 0.6 mm wide in a first attempt.

.. code-block:: text

   Clock gates: port gate u_chipsum.u_input_gate.u_cell split into 12 for 96 registers
   Clock gates: port gate u_front.u_sample_in.u_data_gate.u_cell split into 4 for 32 registers
   Clock gates: port gate u_front.u_sample_in.u_port_gate.u_cell split into 2 for 9 registers
   Clock gates: port gate u_ring.u_control_gate.u_cell split into 5 for 38 registers

The tree builder then puts one inverter pair under each copy, and a copy's
registers arrive 0.3 to 0.4 ns after its clock pin. After the tree, a
buffer is put in front of a copy's clock pin while the copy and its latest
register are not yet centred on a point 0.11 ns ahead of the mean, measured
on placement estimates. The offset comes from the runs below: on extracted
wires the registers came out about 0.1 ns later, and the gates up to
0.07 ns earlier, than the estimate gave. Six copies got one sg13g2_buf_1
each. Setup and hold repair run after that, as before.

Runs
----

==========  ===============================================  ==========  ==========
build       change                                           slow worst  fast worst
==========  ===============================================  ==========  ==========
start       as route-04                                      -0.502      -0.230
1           copies in vertical strips, centred on the mean   +0.378      +0.157
2           as 1 with a 0.2 ns offset (no buffers)           -0.456      -0.206
3           copies by halving, 0.2 ns offset (no buffers)    -0.340      -0.151
4           copies by halving, 0.11 ns offset                -0.234      -0.108
==========  ===============================================  ==========  ==========

The RTL changed between builds 2 and 3, so builds 3 and 4 come from a new
synthesis, and the starting layout was not rebuilt from it. The RTL changed
again after build 4, which was not rebuilt either.
The fast figure of the start is from an earlier build of the same sources,
whose slow report matched this one to the picosecond. Build 4 is the one
kept:

==========  ========  ===========================  ===========================
group       limit     before (slow / fast)         after (slow / fast)
==========  ========  ===========================  ===========================
smp_*       0.300 ns  -0.502 / -0.230 ns           -0.212 / -0.091 ns
cs_in_*     0.300 ns  -0.472 / -0.207 ns           -0.234 / -0.108 ns
ring_in_*   1.000 ns  -0.428 / -0.184 ns           -0.297 / -0.128 ns
cs_out_*    0.300 ns  +0.113 / +0.049 ns           +0.105 / +0.054 ns
sb_*        0.300 ns  +0.045 / +0.024 ns           +0.024 / +0.015 ns
edpcch_*    0.300 ns  +0.018 / +0.009 ns           -0.020 / -0.007 ns
==========  ========  ===========================  ===========================

At the slow corner the smp_* registers now lie between +0.072 and
+0.107 ns and their gates between -0.212 and -0.069 ns. The cs_in_*
registers between +0.035 and +0.126 ns and their gates between -0.234 and
-0.217 ns. Both corners pass, and the detoured bad input still fails as it
must.

Timing into the gate enables, on the final layout and extracted wires with
the functional constraints:

=============  ===============  ===============  ===============  ===============
port           setup (slow)     hold (slow)      setup (fast)     hold (fast)
=============  ===============  ===============  ===============  ===============
smp_valid      4.039 ns         0.474 ns         5.281 ns         0.147 ns
cs_in_valid    2.986 ns         0.982 ns         4.175 ns         0.370 ns
ring_in_valid  26.404 ns        1.217 ns         27.655 ns        0.452 ns
=============  ===============  ===============  ===============  ===============

Sign-off of the timing and routing checks (electrical, slack, clocks,
routing, antenna) passed all five on build 4, in four and a half minutes:

==============================  =============  =============
figure                          route-04       skew-01
==============================  =============  =============
setup slack, sign-off (slow)    1.692 ns       1.683 ns
hold slack, sign-off (fast)     0.085 ns       0.086 ns
clock skew                      0.223 ns       0.215 ns
port-register skew (sign-off)   0.130 ns       0.103 ns
clock slew at registers         65.5 ps        62.4 ps
wire                            2,840,416 um   2,846,050 um
router violations               0              0
cell area                       708,554 um2    706,760 um2
==============================  =============  =============

Sign-off's own port-register figure leaves clock gates out, so it did not
see the early gates before and does not measure them now.

Open points
-----------

- The copies change the netlist: 19 clock gate cells and 6 buffers are
  added. Sign-off's structure, equiv and rtl checks passed on build 4
  (rtl rests on 20,000 random cycles for 292 of 19,933 compare points).
  LVS, DRC, crossings, gate-level simulation, the bench and the scan checks
  were not run on this layout.
- The centring offset is fitted to this layout, from four builds. A layout
  whose wires differ much from the estimate can move a gate past the limit
  again, and the check will then show it.
- The flow's own final report gives 0.74 ns of setup slack, where route-04
  recorded 1.384 ns. Its worst path is the reset bypass from scan_mode to
  the ring's reset pins under the 10 ns maximum delay, through a chain of
  eleven buffers from repair, and does not pass through the port gates.
  Why repair built that chain in this run was not looked into.
