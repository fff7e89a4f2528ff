faults-01: the scan-enable plant rebuilt over by a second make
================================================================

The whole run of signoff-04 caught the planted fault
``scan_enable_tied_low``, but a later run of the faults check alone, on
the same build and from the checkout after commit 5d229ae, did not:

.. code-block:: text

   FAIL  faults       4 of 5 items passed, 480 s
         fail scan_enable_tied_low: the command exited with 0 and did not print 'SCAN FAIL'

Cause
-----

The plant itself worked. ``set_pin.py`` matched the one instance and tied
its scan enable low, and the flop (``u_back.u_backend.u_derate.sb_valid``,
flop 441 of chain 6) has its functional and scan inputs on different nets,
so the shift does see it. The damaged copy's log shows what happened next:

.. code-block:: text

   set_pin: 1 pins SCE reconnected to 1'b0
   make --no-print-directory scan SCAN_NETLIST=build/layout/results/ihp-sg13g2/nene_edch/base/6_final.v SCAN_DIR=build/scan_routed
   place: new inputs
   rm -rf build/layout
   ...
   finish: new inputs
   ...
   SCAN chain 6: 723 cycles, inverted 0, 2172 bits compared, 0 mismatches
   SCAN PASS

The fault's command is ``make -o .../6_final.v scan-routed``, and the
``scan-routed`` target ran a second make for the ``scan`` target. GNU make
does not pass ``-o`` on to a second make, so that one looked at the routed
netlist's stages again. The build had been made at commit 4b6a4f0, and
5d229ae changed ``flow/spares.tcl``, which the placement stamp hashes. The
second make therefore redid placement, clock tree, routing and finishing in
the copy and wrote a clean netlist over the planted one. In the whole run
of signoff-04 the checkout was the build's own commit, the stamps matched
and nothing was rebuilt, so the plant was caught there.

The same happens in the clean copy. Every faults-only run on such a build
spent about four minutes on four threads rebuilding the layout, and its
clean scan check passed on a netlist built in the copy instead of the one
under sign-off. Our first run on this build (commit 67579fc, before the fix)
rebuilt the layout in the clean copy but not in the damaged one, and caught
the plant. Which state the damaged copy starts from depends on how the
sign-off command makes its copies, which we did not trace. Either way the
outcome rested on the copy's stamps, and the fix removes that.

Fix
---

* ``scan-routed`` now calls the trace, the shift and the two broken-chain
  runs directly, in the make that was given ``-o``, so the routed netlist is
  taken as it is and no stage is looked at.
* The release-only plant ``idle_activity_of_sustained`` had the same
  exposure. Its command left the three activity files to make, whose stamp
  hashes the bench, the RTL, the cases and the netlist. After a change to any
  of them make would simulate all three workloads again in the copy (about
  35 minutes) and write a fresh ``idle.saif`` over the planted one. The
  command now keeps the three activity files with ``-o``. Because ``-o`` also
  stops make from remaking anything on account of a file, the idle power
  report is removed with the log and made again from the planted activity.
* The gated-flop, port-skew, reset-timing, idle-activity and strap plants
  removed their check's log in the plant's build step, so in the clean copy
  make found the log of an earlier run and ran nothing. The clean copy then
  passed on whatever log the build held, even one from an older layout,
  since every built input is kept with ``-o``. The log is now removed by the
  command, so the check runs, and must pass, in the clean copy too.
* The other plants were read for a damaged file that make could rebuild.
  The four-state check is a phony target in one make that clears its own
  folder. The gated-flop, port-skew, reset-timing and strap checks keep
  every built input with ``-o``, and the strap plant damages the Makefile
  alone. None of them was changed beyond the log removal.

Results
-------

All runs are ``signoff run --only faults -j 4`` on the build of signoff-04
(made at 4b6a4f0) or on a copy of it with the same routed netlist and
stamps, so the placement stamp is stale against every checkout below.

.. list-table::
   :header-rows: 1

   * - run
     - checkout
     - scan plant
     - layout rebuilt in the copy
     - faults check
   * - rerun after signoff-04
     - cb4f191 with the plants of 2b3c500
     - not caught (``SCAN PASS``)
     - clean and damaged copy
     - 4 of 5, 480 s
   * - before the fix
     - 67579fc
     - caught, chain 6 with 1,095 mismatches
     - clean copy
     - 5 of 5, 254 s
   * - after the fix, first
     - 6a5123d
     - caught, chain 6 with 1,095 mismatches
     - none
     - 5 of 5, 143 s
   * - after the fix, second
     - 6a5123d
     - caught, chain 6 with 1,095 mismatches
     - none
     - 5 of 5, 122 s
   * - logs removed by the command, first
     - 57b0007
     - caught, chain 6 with 1,095 mismatches
     - none
     - 5 of 5, 123 s
   * - logs removed by the command, second
     - 57b0007
     - caught, chain 6 with 1,095 mismatches
     - none
     - 5 of 5, 129 s

The five plants run in each were the four-state reset, scan enable,
free-running finger clock, loaded port register clock and loaded core reset
net. At 57b0007 each clean copy printed its own check's pass line
(``FOURSTATE PASS``, ``SCAN PASS``, ``PASS gated flip-flops 99.8%``,
``port skew slow: PASS, worst +0.215 ns`` and ``reset timing slow: PASS``),
and each after-fix run caught the plants with these lines:

.. code-block:: text

   FOURSTATE FAIL (2074 failures)
   SCAN FAIL (1095 failures)
   FAIL gated flip-flops 41.2% (at least 85%)
   port skew slow: FAIL, worst +4.310 ns in edpcch_*, 6 failures
   reset timing slow: FAIL

Not run
-------

* The two release-only plants (idle activity and strap pitch) were not run
  by sign-off, which runs them only in a whole ``--release`` run and refuses
  ``--release`` with ``--only``. The idle-activity plant and its new command
  were run by hand in a scratch copy of the build whose activity stamp had
  been made stale by a one-line bench edit. Before the fix a dry run of make
  listed the six simulations of the three workloads. After it no simulation
  ran and the check failed as it should:

  .. code-block:: text

     idle            4.0148      1.6871     0.3668      4.3816  build/power/final/idle.saif
     FAIL idle / sustained 100.0% (at most 15%)

  The clean command, run by hand in the same copy with the stamp still
  stale, made only the idle report again and passed with ``PASS idle /
  sustained 14.3% (at most 15%)``. The strap plant was run by hand in the
  same copy and failed with ``IR FAIL straps every 2400 um``. That run
  removed the log in the plant, as before 57b0007, and its clean command was
  not run by hand.

* No whole sign-off run was made after this change.
