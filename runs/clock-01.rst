clock-01: clock insertion delay, skew and hold buffers
=====================================================

``make clock-report`` times the routed layout with its extracted parasitics,
one session for each corner, and reads each mode's constraints in turn. For
every clock it gives the least, mean and greatest latency at the register
and SRAM clock pins and their difference (the skew of the table), and it
counts the hold buffers in the layout. Latency is the midpoint of the early
and the late arrival, so the 5% derates cancel. The early and late arrivals
themselves span about 1.42 to 2.47 ns on signoff-03, which is the wider range
quoted before this report existed.

Longest and shortest branches
-----------------------------

On the signoff-03 layout at the slow corner (late arrivals, from the clock
port):

.. code-block:: text

   u_chipsum.stage_data[68]/CLK, latest register
     clkbuf_leaf_0 .. clkbuf_7_0__f  9 buffers at (1200, 1474) um   0.305 .. 1.373 ns
     clkbuf_leaf_3, 8_1__f, leaf_12  along the band                 1.595 .. 1.990
     port gate delay buffer, u_chipsum.u_input_gate.u_cell_11       2.135, 2.291
     clkbuf_0_u_chipsum__002__11                                    2.468
   u_back.u_symbol_buf.u_sym_bank0.u_macro/A_CLK, earliest pin
     u_back.u_back_gate, clkbuf_0_u_back__300_ (1188, 1486)          0.429, 0.606
     clkbuf_leaf_0_u_back__300_ (1673, 1111)                        0.910
     clkbuf_2_0__f_u_back__300_ (524, 1160)                         1.236
     macro gate (391, 1486), no buffer below it                     1.565

* The latest registers are the pass-through's input stage. They hang on the
  free-running tree, which starts with nine buffers stacked at the clock
  entry. The tree builder adds them to bring the free-running sinks level
  with the gated branches, and the port gate delay of the post-tree hook
  adds one more buffer in front of each split input gate. That delay put
  the registers 0.07 ns after the mean on placement estimates, and they come
  out 0.22 ns after it once the wires are extracted.
* The earliest pins are the SRAM clocks. Each macro gate drives its macro's
  clock pin alone, with no buffer, at the end of a branch of the back-end
  trunk that has fewer levels than the register branches.
* The earliest registers are short branches of the front-end gate (the
  combiner's done gate on signoff-03, the symbol bank capture registers on
  build c).

The early SRAM clock is useful skew and was left in place. The 2048-word
macros give read data 9.13 ns after their clock at the slow corner, so the
capture registers, which are clocked about 0.45 ns later on average, gain
that much of the period, and the SRAM inputs gain it on their 1.05 ns hold.
Moving the SRAM clocks towards the register mean would spend the read-capture
margin and add hold buffers at the macro inputs.

Hold buffers
------------

The repair names its hold buffers ``holdN``. We counted them in each
stage's log and in the final layout, and traced each chain to the pin that
it protects.

.. list-table::
   :header-rows: 1

   * - layout
     - after the tree
     - after global route
     - after detailed route
     - in the layout
     - chains ending at scan data inputs
     - at data inputs
   * - signoff-03
     - 210
     - 531
     - 431
     - 1,172
     - 307
     - 245
   * - power-05 build a
     - 276
     - 457
     - 346
     - 1,079
     - 405
     - 146
   * - power-05 build b
     - 236
     - 530
     - 618
     - 1,384
     - 438
     - 196
   * - power-05 build c (kept)
     - 224
     - 368
     - 502
     - 1,094
     - 398
     - 223

Most chains end at a scan flop's scan data input. The chains are stitched by
location after the first placement, so neighbours in a chain often sit on
different gate branches, and the skew between those branches becomes hold
time on the direct Q to scan-input wire. The next largest groups are the
E-DPCCH decoder's registers fed straight from the combiner's soft-value
registers (capture and launch clocks within 0.03 ns of each other, so the
buffers cover the 0.1 ns hold margin, not skew), and the SRAM data inputs.
Moving gates in power-05 changed which neighbours straddle branches, which
is why the counts move by a few hundred from build to build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (core_clk, func)
     - signoff-03
     - build c
   * - registers, slow: min, mean, max (skew)
     - 1.985, 2.133, 2.351 (0.366) ns
     - 1.965, 2.123, 2.325 (0.360) ns
   * - SRAM clock pins, slow
     - 1.490, 1.678, 2.003 (0.512) ns
     - 1.387, 1.666, 1.938 (0.551) ns
   * - registers, fast
     - 0.840, 0.901, 0.983 (0.143) ns
     - 0.834, 0.900, 0.969 (0.135) ns
   * - SRAM clock pins, fast
     - 0.652, 0.719, 0.851 (0.199) ns
     - 0.605, 0.717, 0.832 (0.227) ns
   * - ring_clk registers, slow
     - 0.790, 0.832, 0.921 (0.131) ns
     - 1.107, 1.147, 1.246 (0.139) ns
   * - own port-register skew, slow and fast
     - -0.231, -0.102 ns
     - -0.220, -0.105 ns

The shift mode gives the same figures as the functional mode, because the
test controls only hold every gate open and select no other clock path.
The ring_clk tree of build c crosses the 1,200 um from the pin to the ring
node through an eightfold buffer at the pin and a onefold buffer at the
node, which adds 0.3 ns to every ring register. The ring runs at 20 MHz and its port budgets count from its own
mean, so this costs no slack, but it was not chosen.

What was not done
-----------------

The register skew is 0.36 ns on build c, as on signoff-03. No change aimed
at it was built. Two causes remain open, each with its fix untried:

* The stack of nine buffers at the clock entry and the port gate delay
  together put the pass-through's input stage 0.2 ns after the mean. Aiming
  the port gate delay at the extracted arrival instead of the placement
  estimate might take the added buffer out of those twelve branches.
* A stitch order that keeps neighbouring scan flops on one gate branch where
  it can would remove many of the scan-input hold chains.
