place-01: synchronizers on the first RTL netlist
================================================

The first netlist of the RTL (28,355 cells, 5,278 registers) went through
the flow to detailed placement at 85 MHz with both corners. Its figures were
not read, because the scan swap kept far too many flops out of the chains:

.. code-block:: text

   Scan swap: 5003 flops replaced by scan flops, 275 synchronizer flops kept

Only the five two-flop synchronizers of the RTL (three ``edch_sync`` and two
``edch_reset_sync`` instances, ten flops) should stay out of the chains. The
rest were the core-side holding registers of the ring crossing
(``u_config.cmd_addr``, ``cmd_data``, ``cmd_read``) and every configuration
register loaded from them.

Cause
-----

The swap found a synchronizer's first stage by its D input alone: a flop fed
from another clock with no logic of its own clock in the way. The
configuration block captures the held ring data under a clock gate that the
synchronized request opens, so those flops have no enable multiplexer and
their D input comes straight from ``ring_clk`` flops. Each configuration
register behind them then counted as a second stage.

Fix
---

A first stage must also run on the free clock, with no clock gate between it
and the clock port, as every synchronizer of the architecture does. Data
captured under a synchronized enable always sits behind a gate.

========================  ==========  ==========
figure                    place-01    place-02
========================  ==========  ==========
flops swapped to scan     5,003       5,268
synchronizer flops kept   275         10
core_clk chain length     610 to 611  643 to 644
ring_clk chain length     118         118
========================  ==========  ==========

Timing, congestion and the floorplan check were not read on this run.
