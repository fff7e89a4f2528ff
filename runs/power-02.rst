power-02: power on the routed netlist with extracted parasitics
================================================================

We took the three standard-cell power figures again on the routed netlist
of the flow's last stage, with its extracted parasitics and the clocks
propagated through the built tree, at the typical corner. Activity comes
from a gate-level simulation of that netlist running the bench's
``sustained``, ``idle`` and ``partial`` cases, each of which passed. The
extraction is the flow's single nominal one from its RC rules, so there is
no RC corner behind these figures, and coupling capacitance counts as
capacitance to ground.

The build was made for this run from the working tree at the start of it.
Its routed netlist has the SHA-256 ``f0bba776...52f4431`` (SPEF
``9c6b8a74...0361d58``, DEF ``4de7fb62...2f366b3``). The RTL has since
changed in ``edch_backend_decision`` only (the HARQ stored flags as a
packed vector), and the clock-gate placement and tree repair scripts are
being changed as well, so the next routed build will have another tree.

Results
-------

The placed figures below were taken again from the same build, so both
columns share one synthesis.

.. list-table::
   :header-rows: 1

   * - workload
     - placed, ideal clocks (mW)
     - routed, propagated clocks (mW)
     - of which clock network, routed (mW)
   * - sustained
     - 2.972
     - 4.533
     - 2.004
   * - idle
     - 0.240
     - 0.519
     - 0.326
   * - partial
     - 1.110
     - 2.566
     - 1.806
   * - idle / sustained
     - 8.1% (8.0% in power-01)
     - 11.5%, passes (at most 15%)
     -
   * - partial / sustained
     - 37.4% (36.9% in power-01)
     - 56.6%, fails (at most 40%)
     -

The SRAMs add 0.367, 0.010 and 0.097 mW to the three workloads and are
left out of the figures and the ratios. The share of flip-flops behind a
clock gate is unchanged at 5,855 of 5,867 (99.8%, at least 85%).

::

   PASS idle / sustained 11.5% (at most 15%)
   FAIL partial / sustained 56.6% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   parasitics: 16 drivers without a load have no extracted wires

Cause
-----

Nearly all of the rise is the clock tree. Outside the clock network the
sustained workload takes 2.53 mW routed against 2.56 mW placed, so the
routed wires changed little. The tree has 1,386 buffers and inverters, and
its cost depends on which gate feeds it:

.. list-table::
   :header-rows: 1

   * - tree fed by
     - cells
     - idle (uW)
     - partial (uW)
   * - ``core_clk`` port
     - 25
     - 248
     - 248
   * - ``u_front.u_front_gate``
     - 58
     - 0
     - 753
   * - ``u_back.u_back_gate``
     - 41
     - 0
     - 456
   * - ``ring_clk`` port
     - 11
     - 16
     - 16
   * - all other gates
     - 1,251
     - 19
     - 101

The front-end and back-end gates clock other gates. They are placed at the
clock port, and every gate below them beside its own registers, so the
tree behind a top gate spans the whole front end or back end. In
``partial`` both top gates are open on every cycle (100.0% and 99.6%), and
their two trees toggle in full although most of the gates at their leaves
stay closed. Together they take 1.21 mW, exactly as much as in
``sustained``. Without them the ratio would be 40.8%, and the rest of the
tree (0.36 mW in ``partial``, 0.53 mW in ``sustained``) accounts for most
of the remaining distance to the placed 37.4%. With placement estimates and
ideal clocks these trees did not exist.

In ``idle`` the clock tree leads with 283 uW (53.5%), nearly all of it the
free-running part from the ``core_clk`` port to the top gates and to the
ungated registers. Then come ``u_chipsum`` (65 uW, mostly the registers
behind its input and output gates, open 4.6% of cycles),
``u_front.u_sample_in`` (34 uW), the repair buffers at the top (31 uW) and
the output buffers (24 uW).

Possible fixes, none of them tried here:

- Place each top gate near the middle of the gates that it clocks, so that
  its tree is short and the free-running tree takes the distance, which
  costs some of the idle margin.
- Narrow the front-end gate's enable so that it is open only while an
  assigned finger or the delay line needs the clock.
- Move the finger gates of unassigned fingers off the front-end gate's
  tree, with the top gate's enable folded into their own.

What was not checked
--------------------

- Glitch power is left out, because the simulation has zero delay.
- The SRAM figures rest on typical Liberty only and are not part of the
  targets.
- There is no RC corner and no check of the extraction against another
  extractor.
- The 16 drivers without extracted wires are unused SRAM outputs
  (``A_DOUT[63:60]`` of the four HARQ banks) whose nets have no load. The
  script lets these through and fails on any driver with a load and no
  wires. A SPEF with one loaded net removed was seen to fail that check.
