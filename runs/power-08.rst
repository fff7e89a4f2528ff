power-08: idle and partial power on known register states
==========================================================

The power stage simulated the routed netlist from X. In the idle workload
27,177 of the 45,591 annotated nets were unknown for more than half the
window (13,357 in partial, 769 in sustained), and the power script counts no
toggle on an unknown net. The idle and partial ratios therefore rested in
part on values that the simulation never knew.

Method
------

Registers and SRAM words without reset may hold any value at power-up, and
the workload definitions leave them open. The gate-level simulation now
starts every register and memory word of the design from random values, with
two fixed seeds (1 and 2). The RTL run that finds the activity window does
not depend on the seed and is kept as it was. The six netlist runs (three
workloads, two seeds) go side by side on one thread each, and each seed's
three reports are timed side by side. The first seed's files keep their names
in ``build/power/final``, and the second seed's lie in
``build/power/final/seed2``. The ratio check reads both folders and fails if
either misses a limit or if any net is unknown for more than half the window.
On the reports from X it fails on all three workloads for that reason.

The run used commit 81f9559 on a copy of the routed build of commit 169cb42,
whose layout equals that of commit a0d13dd. ``make power`` ran with
``THREADS=4`` after ``build/power/final`` was deleted, with the final
netlist, DEF and SPEF held as they were (``-o``), so that the layout was not
redone. It took
23.2 min of wall time, of which the sustained runs took 17.7 min.

Results
-------

Every one of the six netlist runs ended in ``BENCH PASS``, and no net is
unknown for more than half the window in any report. The sustained and idle
SAIFs of both seeds came out the same byte for byte in earlier runs with four
threads each.

.. code-block:: text

   reports build/power/final
   sustained       3.8691      1.5444     0.3668      4.2359        0  build/power/final/sustained.saif
   idle            0.5149      0.2889     0.0096      0.5245        0  build/power/final/idle.saif
   partial         1.4250      0.6887     0.0967      1.5217        0  build/power/final/partial.saif
   PASS idle / sustained 13.3% (at most 15%)
   PASS partial / sustained 36.8% (at most 40%)
   reports build/power/final/seed2
   sustained       3.8690      1.5444     0.3668      4.2358        0  build/power/final/seed2/sustained.saif
   idle            0.5149      0.2889     0.0096      0.5245        0  build/power/final/seed2/idle.saif
   partial         1.4252      0.6887     0.0967      1.5219        0  build/power/final/seed2/partial.saif
   PASS power ratios of every report folder
   PASS gated flip-flops 99.8% (at least 85%)

Standard-cell and SRAM power are in mW. The unknown nets are the reports'
``nets_mostly_unknown``.

.. list-table::
   :header-rows: 1

   * - figure
     - from X
     - random start, seed 1
     - random start, seed 2
   * - unknown nets, sustained / idle / partial
     - 769 / 27,177 / 13,357
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - standard cells, sustained
     - 3.8704
     - 3.8691
     - 3.8690
   * - standard cells, idle
     - 0.5145
     - 0.5149
     - 0.5149
   * - standard cells, partial
     - 1.4021
     - 1.4250
     - 1.4252
   * - SRAM, sustained / idle / partial
     - 0.3668 / 0.0096 / 0.0967
     - 0.3668 / 0.0096 / 0.0967
     - 0.3668 / 0.0096 / 0.0967
   * - idle / sustained
     - 13.3%
     - 13.3%
     - 13.3%
   * - partial / sustained
     - 36.2%
     - 36.8%
     - 36.8%

The unknown nets of idle were held registers. None of them toggles from the
random start, and the idle toggle count changed by 5 of 15.0 million (14
with seed 2). Both ratios meet the specification and the closure goals of
13.5% and 37.5%.

Partial rose by 0.023 mW (0.6 points). Of the 13,357 nets that were unknown,
3,912 now toggle: 389 to 454 in each of the eight unassigned fingers (2 to
9), 85 in the combiner, 264 in the HARQ unit and 119 elsewhere. In the
fingers and the combiner most of them toggle once every 22 cycles. The
finger's operand multiplexer (select ``term_operand``) and its accumulator
sum (select ``mac_subtract``) follow selects that all fingers share, while
their data are the finger's own ``a_re``, ``b_im``, ``edpcch_re`` and result
registers, which have no reset and which partial never loads. The
combiner's multiplexers of the finger results do the same. By module the
fingers gained 1.7 to 2.6 uW each and the combiner 5.8 uW, and no other
module moved by more than 0.5 uW (HARQ +0.49 uW). The RTL is frozen, so
this stays.

Sustained moved by less than 0.1%, because every finger is loaded there.
The IR check (``make ir``) ran on the new sustained activity and passed,
with a worst drop of 0.104% on both rails, while the strap pitch wider than
the block still fails for want of a feed.

Faults
------

Sign-off's two release faults on these files were run as commands on copies
of the project and this build, with the second seed's activity files left
out, as they are not in the faults' lists of files.

* ``idle_activity_of_sustained`` with its present command: the clean copy
  passed and the planted copy printed ``FAIL idle / sustained 100.0%``, when
  the copy kept the files' dates. In a copy whose project files are newer
  than the build's reports, the second seed's reports must be timed again
  and need their activity files. Make's dry run then plans the simulations
  again, which would write over the planted file, so that case was not run
  with the present command. With the second seed's three activity files
  added to the command's ``-o`` list and to its files (and so present in the
  copy), the clean copy passed and the planted copy failed in that case.
* ``straps_wider_than_the_block`` reads only the first seed's sustained
  activity, which keeps its name, and its Makefile section did not change.
  Its command was not run. ``make ir`` fails the same pitch in its own
  wide run, as above.

Not checked
-----------

* Sign-off plants these two faults only in a release run, which takes
  every check and cannot be narrowed, so its faults group was not run with
  these files.
* The power stage was not run on the placed or the synthesized netlist.
* ``make tables`` was not run, because its inner make carries no ``-o`` and
  would redo the layout after the change of the simulator's recipe. The power
  table was written by its generator with the arguments of that rule.
* The simulator's random start is a trial feature. It was checked only
  against the runs from X as above and by the bench's own checks.
