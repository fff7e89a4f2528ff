handoff-01: hand-off constraints on the built tree, and CI on the delivered RTL
================================================================================

Since ea69084 the delivered RTL in ``rtl/`` and ``tb/`` holds release 1.1's
changes, and the next release is a new layout of it. We took release 1.1's
ECO stages out of ``make signoff``, ``make ci`` and the sign-off
configurations (its files stay in ``eco/eco1/``), and built the layout of
ea69084's RTL on a developer's build folder to look at the hand-off
constraints and the timing views.

Hand-off SDC
------------

``make handoff`` writes each mode's SDC by reading the mode's constraints
on the routed DEF and writing them out whole. The session neither marked
the tree as built nor read parasitics, so ``at_mean_arrival`` in the
constraints found no tree and gave ``-clock`` alone, and the
``set_propagated_clock`` line of the constraints never ran. The SDC that
chip integration got therefore timed the block with ideal clocks, and every
port budget counted from the clock edge, although sign-off and the flow
count them from the mean clock arrival at the registers.

The script now reads the sign-off run's slow-corner SPEF first and sets
``::clock_tree_built`` before it reads the mode's constraints, as the port
skew, reset timing and power scripts do. For this run the SPEF came from
``signoff run signoff/nene_edch.toml -D build=build --only parasitics --out
build/signoff/parasitics_only`` (3.7 minutes), since no whole run was made.
The old and the new script ran on the same routed DEF. Functional mode,
before:

.. code-block:: text

   create_clock -name core_clk -period 11.7600 [get_ports {core_clk}]
   set_clock_uncertainty -setup 0.3500 core_clk
   set_clock_uncertainty -hold 0.0500 core_clk
   create_clock -name ring_clk -period 50.0000 [get_ports {ring_clk}]
   ...
   set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {sb_valid}]
   set_output_delay 4.7000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {sb_valid}]

After:

.. code-block:: text

   create_clock -name core_clk -period 11.7600 [get_ports {core_clk}]
   set_clock_uncertainty -setup 0.3500 core_clk
   set_clock_uncertainty -hold 0.0500 core_clk
   set_propagated_clock [get_clocks {core_clk}]
   create_clock -name ring_clk -period 50.0000 [get_ports {ring_clk}]
   ...
   set_propagated_clock [get_clocks {ring_clk}]
   set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_front.u_combiner.fe_ec_soft[233]$_DFF_P_/CLK}] [get_ports {sb_valid}]
   set_output_delay 4.7000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_front.u_combiner.fe_ec_soft[233]$_DFF_P_/CLK}] [get_ports {sb_valid}]

The ring_clk budgets take ``u_ring.in_data[4]$_DFF_P_/CLK``. Apart from
the two ``set_propagated_clock`` lines and the reference pins, the two files
are the same line for line. Writing both modes takes 80 s, most of it
reading the SPEF.

.. list-table::
   :header-rows: 1

   * - each mode SDC (func, shift)
     - before
     - after
   * - clocks propagated
     - none of 2
     - 2 of 2
   * - core_clk budgets with a reference pin
     - 0 of 568
     - 568 of 568
   * - ring_clk budgets with a reference pin
     - 0 of 40
     - 40 of 40

Check of the hand-off SDC
-------------------------

``make check-handoff-sdc`` runs after ``make handoff`` in ``make signoff``.
``scripts/handoff/check_sdc.py`` fails a mode SDC that does not propagate
core_clk and ring_clk, or that has a set_input_delay or set_output_delay on
either clock without a reference pin, or has no such budget at all. A
budget line whose clock it cannot read fails too. On the SDC that the old
script wrote it failed:

.. code-block:: text

   FAIL build/handoff_test_before/constraints/nene_edch_func.sdc: core_clk is not propagated
   FAIL build/handoff_test_before/constraints/nene_edch_func.sdc: ring_clk is not propagated
   build/handoff_test_before/constraints/nene_edch_func.sdc: core_clk: 0 of 568 port budgets from a reference pin
   build/handoff_test_before/constraints/nene_edch_func.sdc: ring_clk: 0 of 40 port budgets from a reference pin
   ...
   HANDOFF SDC FAIL: 1220 faults in 2 files
   FAIL build/handoff_test_before/constraints/nene_edch_func.sdc:14: set_input_delay [get_ports {cs_in_data[0]}] counts from the edge of core_clk, with no reference pin
   budgets without a reference pin: 1216

On the new SDC it passed:

.. code-block:: text

   build/handoff_test/constraints/nene_edch_func.sdc: core_clk: 568 of 568 port budgets from a reference pin
   build/handoff_test/constraints/nene_edch_func.sdc: ring_clk: 40 of 40 port budgets from a reference pin
   build/handoff_test/constraints/nene_edch_shift.sdc: core_clk: 568 of 568 port budgets from a reference pin
   build/handoff_test/constraints/nene_edch_shift.sdc: ring_clk: 40 of 40 port budgets from a reference pin
   HANDOFF SDC PASS: 2 files, clocks propagated, every port budget of core_clk, ring_clk from a reference pin

``check-handoff-sdc-edited`` makes a copy of the functional SDC without its
``set_propagated_clock`` lines and with the reference pin taken off
edpcch_valid's two budgets, and passes only when the check fails on both:

.. code-block:: text

   FAIL .../nene_edch_func.sdc: core_clk is not propagated
   FAIL .../nene_edch_func.sdc: ring_clk is not propagated
   FAIL .../nene_edch_func.sdc:548: set_output_delay [get_ports {edpcch_valid}] counts from the edge of core_clk, with no reference pin
   FAIL .../nene_edch_func.sdc:549: set_output_delay [get_ports {edpcch_valid}] counts from the edge of core_clk, with no reference pin
   HANDOFF SDC FAIL: 4 faults in 1 files

The hand-off folders above are scratch folders that hold only the two
SDCs, checked with ``make check-handoff-sdc HANDOFF_DIR=FOLDER -o
FOLDER/MANIFEST.sha256``, since ``make handoff`` itself needs the whole
run's parasitics at all three corners and the routed power figures.

Timing views
------------

``make views`` already writes each corner's timing model in a session of
its own, with only that corner's Liberty loaded (``run_views`` calls
``flow/views.tcl`` once a corner), so nothing changed there. The
committed models are release 1.0's, and their fast figures are fast-corner
figures. At ``sb_valid`` the clock-to-output at the smallest load is
3.315 ns slow, 2.089 ns typical and 1.384 ns fast. On this layout the
models built by ``make views`` passed ``make check-liberty
LIBERTY_MODELS=build/views`` at all three corners, the fast one within
4.8 ps:

.. code-block:: text

   sb_*         output_max  core_clk     18   1.2321   1.2360    -3.9p
   edpcch_*     output_max  core_clk     13   1.4405   1.4446    -4.1p
   PASS liberty nene_edch_fast.lib: within 10 ps or 1% at every port

The committed models fail the same check against this layout (555 ports
at slow, 520 at fast), because the layout is new (``sb_*`` output_max at
fast: 1.456 ns in the committed model, 1.297 ns on the layout). They are
committed again with the next release's layout.

CI
--

We timed ``make ci`` from an empty build folder twice, as CI runs it on 4
threads: first with the function stage at 4 jobs, then, after the change
below, at 8. Other builds shared the machine (load 3 to 8), so a stage can
differ by some seconds between the runs. Both ended ``11 passed, 0 failed``.

==================  ===========  ===========
stage               4 jobs (s)   8 jobs (s)
==================  ===========  ===========
model-check         16           21
cases-check         15           19
configs             4            4
function            978          569
fourstate           25           19
place               97           85
check-placed        57           63
equivalence         18           22
early               70           83
check-floorplan     24           24
scan                28           23
total (minutes)     22.3         15.6
==================  ===========  ===========

The mutants are most of the function stage (975 s at 4 jobs, 566 s at 8,
with the same 8 surviving mutants, which sign-off lists as notes), so that
stage now runs with 8 jobs. The ECO's stages ``eco1-src`` and ``eco1-function`` left CI. The first
would now fail, since the ECO's patches no longer apply to ``rtl/``, and the
second ran the bench on the same RTL a second time.

Not run
-------

``make signoff`` was not run, so neither the whole sign-off run nor the
whole ``make handoff`` target has run with these changes. The new script's
SDC and the check were exercised as described above.
