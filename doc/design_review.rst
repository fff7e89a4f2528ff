Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. The plan was then fixed,
and *nene-edch specification* is the fixed version. Each row names the bench
run (``+case=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The sample port carried only the HARQ process. The long code restarts
       every 38,400-chip frame, so at a TTI start the code generator could not
       tell which fifth of the frame it was in, and in four cases of five every
       finger descrambled noise. The slot-indexed pilot pattern was misaligned
       too.
     - serious
     - ``smp_tti_num`` is the TTI count modulo 40. The generator loads the
       configured state for chip 7,680 x subframe, and pilots are indexed by
       slot 3 x subframe + k.
     - ``sustained`` (subframes 0, 3, 1, 4) and ``harq`` (subframes 3, 4, 0,
       2), each subframe with its own x state, every soft bit compared with
       the model
   * - R2
     - A retransmission combined onto another packet. Process 5 stores packet A;
       new packet B at RSN 0 is lost as DTX or dropped; B comes back at RSN 1
       with the same E-TFCI, and the old rule added B onto A for its whole HARQ
       life. A rewritten table entry had the same effect.
     - serious
     - Each process keeps a stored flag, last RSN, E-TFCI and a count of TTIs
       since the store. A TTI combines only when its RSN is not 0 and equals
       min(last RSN + count, 3) and the E-TFCI is unchanged. A table write to a
       held entry clears the flag.
     - Murphi message model; ``harq`` (a new packet sent in an unprocessed
       TTI and resent at RSN 1 overwrites, a retransmission after a DTX TTI
       combines); ``partial`` (a table rewrite between transmissions turns RSN
       1 into an overwrite)
   * - R3
     - Delay-line reads did not fit. Chip n needs samples 2n to 2n+127, and
       the write of sample 2n+128 overwrites sample 2n 10 cycles after sample
       2n+127 at the minimum spacing. With fixed read slots spread over a chip,
       a delay-0 finger in a late slot read a sample 64 chips newer.
     - serious
     - Chip n is read between the write of sample 2n+127 and the first write
       of sample 2n+128, on both ports, 16 reads in 8 cycles for at most 10
       fingers.
     - ``harq`` (10-cycle spacing, ten fingers, delays 0, 1, 126 and 127 on
       both antennas); assertion in the delay-line wrapper that no read
       address equals a write address in the same cycle, which every bench
       run evaluates
   * - R4
     - During a core reset the ring still accepted table and register writes
       that the core could not take, so about 20 entries written in a 5 us core
       reset were lost without a trace.
     - serious
     - The ring node sees the core reset through a synchronizer and refuses
       frames for core-side addresses, marking them refused.
     - ``resets`` (a frame during the core reset is refused, the host sends
       it again, the next TTI is compared with the model) and the reset
       preamble of every run
   * - R5
     - An unwritten or inconsistent E-TFCI entry asked for up to 65,535 coded
       bits from 11,520 channel bits. The back end hung holding a symbol bank,
       or ran past its process's HARQ region.
     - serious
     - The entry is checked at lookup against the code set's bit count and the
       rate-matching rule, every address is bounded by the code set's count,
       and a failing TTI is reported dropped and clears its process.
     - ``invalid`` (entry inconsistent with its code set, code set outside
       the maximum, a false detection in DTX landing on an all-ones entry)
   * - R6
     - The power plan could not reach the ratios. About 28 coarse gates and up
       to 170 free-running enable and valid flops cost 0.4 to 1.0 mW in every
       workload against 1.7 to 4.9 mW sustained, putting idle at 21 to 51%
       and partial at 36 to 66%.
     - serious
     - Four top gates at the clock entry, only synchronizers and the two
       registered port valids run free, the pass-through on Metal5 without a
       data reset, positions limited to the configured maximum code set.
     - power timed on the placed netlist for ``sustained``, ``idle`` and
       ``partial``; gated-flop share
   * - R7
     - An asynchronous reset cleared output valid flags between clock edges,
       so a neighbour could see a runt on ``cs_out_valid`` or ``sb_valid``. An
       asynchronous ring reset also cleared held write data while the core's
       synchronizer still carried the request.
     - moderate
     - Output-port registers take a reset that asserts at the clock edge.
       Ring-to-core holding registers have no reset, only the request flop.
     - ``resets`` and the reset preamble of every run, with the bench's
       check that outputs change only at clock edges and are low from the
       first edge in reset
   * - R8
     - A finger moved to a new delay kept the old path's channel estimate for a
       slot, and at 180 degrees of phase difference subtracted the new path for
       a third of the TTI.
     - moderate
     - A change of antenna, or of delay by more than one half-chip, is a new
       assignment with zero weight for its first slot.
     - ``harq`` (a move to the path of opposite phase, tracking steps of +1
       and -1 half-chip)
   * - R9
     - A root clock gate that takes a port's valid sits about 1 ns ahead of the
       flops and fails the skew check on port registers.
     - moderate
     - Gates whose enable comes from a port are leaf gates beside that port's
       register.
     - sign-off clocks check (port-register skew)
   * - R10
     - The cell total did not say where it is counted. Ties on SRAM pins, hold
       buffers and clock buffers add about 5,000 cells to the unit total.
     - moderate
     - The figure is the synthesized netlist's logic cells, buffers and ties
       aside, and constant SRAM pins share one tie per macro.
     - cell count at the first synthesis, recorded with ``NUM_FINGERS``

The reviewers also checked these and found that they close: the 2048-word SRAM
read capture, SRAM input hold, the pass-through stages and every port budget,
clock-gate enable setup, the HARQ read-modify-write rate, the drain time,
static IR drop, the floorplan with a band of about 28% cell density, and the
pin counts of the channels.

Review of the clock-gating rework
---------------------------------

The first routed layout missed the partial-load power ratio (57.9% against
40%, run power-03), so the plan's clock-gating structure was reworked. The
rework was reviewed in the same way, by a reviewer who had no part in it and
was given the requirements, the plan, the measured figures and the change:
the back-end gate open only on cycles with work, a gate per finger, operand
isolation at the finger inputs, and the configuration gates moved below the
ring-to-core control gate.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The change still misses in partial. The front-end gate is open on
       every cycle once a finger is assigned, so its trunk out to all ten
       finger gates keeps toggling, and the recomputed ratio is 42 to 46%.
     - serious
     - Confirmed: 45.4% on the first build, 42.2% once the trees lost the
       sixteenfold buffer. The delay-line reads of a chip
       now end after the last slot in use, the read-valid pipeline has its
       own gate, the top gates and the pass-through stages stand where the
       clock channel meets the band, and the trees use no sixteenfold
       buffer. The proposed front-end gate on work cycles alone was not
       taken, because it needs finger gates that open only for their own
       work, which cut the sustained figure more than the partial one.
     - ``make power`` on the routed layout, runs power-04 (38.9%) and
       signoff-02
   * - G2
     - The idle ratio was not recomputed. The back-end change lowers the
       sustained figure by about 0.4 mW, which lowers the idle budget with it.
     - moderate
     - Idle is measured in the same build as partial, and the free-running
       tree was cut as well (configuration gates, drop counter, no
       sixteenfold buffer).
     - ``make power``, run power-04
   * - G3
     - The gate placement rule reaches further than stated. The HARQ unit
       gate, which clocks gates of its own, becomes a middle gate beside its
       loads, and the control gate becomes a top gate, so the plan's four top
       gates no longer hold.
     - minor
     - The specification lists the three top gates and the middle gates. The
       HARQ read capture is timed in sign-off as before.
     - sign-off slack
   * - G4
     - The drop counter's gate stays on the free-running clock, although its
       enable is covered by the control gate.
     - minor
     - Taken: the drop pulse opens the control gate, and the drop counter's
       gate sits below it.
     - bench runs (STATUS with the drop count read back at the end)
   * - G5
     - The change description miscounted the configuration gates that leave
       the free-running tree.
     - minor
     - Corrected: nineteen, and twenty with the drop counter.
     - none needed

The reviewer also worked these cases through and found that they close: a TTI
start and the bank grant, the last symbol write and the bank hand-over, a DTX
TTI whose bank is released without a pass, every gate below the back-end gate
having an enable inside the new one, a finger assigned or moved at a slot
boundary, the finger gate's enable covering its nine gates, a core reset in
mid-traffic, scan shift with ``scan_en`` forcing every gate open, a ring write
to a finger register while the finger runs, and the enable timing and glitch
freedom of a gate behind a gated clock.

Second review of the plan
-------------------------

A second reading of the plan and the requirements, with no simulation,
reported three more cases. Each got a directed test, which was run on the
design as it stood. Cases S1 and S3 passed there, and S2 failed on the SRAM
wrappers' reset assertion (run record rtl-02).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A finger assigned from idle in slot 0 of a TTI, with the window full
       by slot 1. The code generator loads only at a TTI's chip 0, so if the
       finger counted from slot 1 it would run on a stale code through slots
       1 and 2, and the next TTI's slot 0 would be weighted with a false
       estimate. Also, the front-end gate could close at the last finger's
       release before that TTI's last symbols and E-DPCCH sums were out.
     - serious
     - Already handled: a finger counts only from a chip-0 event with the
       window full, so it starts at the next TTI, and the front-end gate
       stays open while a TTI is despread and until every unit has drained.
       No change.
     - ``resets`` (TTI 23 runs its full length with the fingers back after
       its chip 0, and TTI 24 is compared bit-exactly); ``harq`` (every
       finger removed in the last slot of TTI 35, which is delivered whole)
   * - S2
     - A core reset that asserts between clock edges during an E-TFCI table
       write clears the SRAM's input registers inside its setup and hold
       window, and can drop a clock-gate enable as the latch closes. The table
       survives a core reset and is used without a reload, so a damaged entry
       decodes later TTIs wrongly.
     - serious
     - The core reset reaches the logic only at a clock edge: the pin clears
       the first synchronizer flop, the second samples it, a third stops
       every SRAM clock from E3 on and a fourth asserts the reset just after
       E3. The ring node still sees the pin's fall at once. Each SRAM wrapper
       asserts that the reset falls only while its clock is stopped.
     - ``table_resets`` (core resets swept over 60 core cycles after table
       writes, each entry and its word neighbour read back), which failed on
       the wrapper assertion before the fix, and fails again with the SRAM
       stop tied off; ``make reset-timing``
   * - S3
     - Configuration writes across a reset of one domain. With a toggle
       request, a core reset lets the ring accept a frame that the core never
       executes, or makes the core repeat the last write. With a level
       request, a ring reset that clears it before the core samples it loses
       a transfer that the plan said would complete.
     - serious
     - Already handled: the request is a level held until the core
       acknowledges, a frame counts as accepted only then, the core refuses a
       request that it finds up when it leaves reset, and the ring raises a
       new one only after the acknowledge has fallen. The specification now
       says that a ring reset loses the frame in the node, so the host sends
       it again, and a write crossing then is done whole or not at all. The
       model allows either.
     - ``register_resets`` (a frame ending during a 150 ns core reset comes
       back refused and its register reads its reset value; a 150 ns core
       reset after an accepted write does not repeat it; ring resets swept
       over the request's crossing leave the old or the new value whole)

Review of the core reset change
-------------------------------

The change for S2 alters the plan's reset scheme, so it was reviewed in the
same way by a reviewer who had no part in it. The review saw the change before
the testbench had followed it and before the last revision of the reset
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The testbench, the reference model and the four-state check still
       followed the old reset timing, so every run failed at the power-on
       release.
     - serious
     - All three now follow the interface notes: in reset just after E3,
       out of reset just after E4, outputs judged from E4.
     - every bench run; ``make fourstate``
   * - C2
     - RTL assertions fired at power-up in the four-state simulation, since
       the core reset is unknown until E3 and a ``disable iff`` on an unknown
       reset does not disable.
     - serious
     - The assertions are disabled unless the reset is known high.
     - ``make bench``, ``make fourstate``
   * - C3
     - With ``core_clk`` stopped at power-up, the ring node saw no core reset
       and waited for an acknowledge that never came, so the ring stopped.
     - moderate
     - The ring node's view of the core reset is the pin and the internal
       reset together, so it refuses core-side frames from the pin's fall.
     - a four-state probe with ``core_clk`` stopped and the ring running
       (three frames back, the core-side one refused, run record rtl-02);
       not a bench run
   * - C4
     - No bench run put a core reset on an SRAM access, so the change's
       purpose was untested.
     - moderate
     - ``table_resets`` lands core resets on table writes; a copy with the
       SRAM stop tied off must fail it.
     - ``table_resets``
   * - C5
     - The change follows the last sign-off, so every figure in the README
       predates it.
     - moderate
     - The whole sign-off and the own checks were run again (run record
       signoff-03).
     - ``make signoff``
   * - C6
     - That no gate enable falls as its latch closes rests on paths through
       the flops' clear arcs, which timing leaves out.
     - minor
     - An own check times those paths to every clock-gate enable and SRAM
       pin at the slow and the fast corner.
     - ``make reset-timing``
   * - C7
     - A core reset can change the refused flag while the ring node is still
       taking the acknowledge of a frame.
     - minor
     - The interface notes allow either answer for that frame. Its write was
       done either way.
     - none needed
   * - C8
     - The refusal window was understated: a write can also be done up to
       two core edges after the pin falls.
     - minor
     - Reworded in the interface notes.
     - none needed
   * - C9
     - A constraints comment still said that both resets assert at any time
       in the same way.
     - minor
     - Reworded.
     - none needed

Reading of the signed-off layout
--------------------------------

A reading of the first signed-off layout (run record signoff-03) as a
production hand-off, with nothing run, found nine cases. Each was entered
here before the closure work and is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The partial ratio passed at 38.8% of 40%, while builds that differ
       only in a few gates' placement moved it by about 1.5 points, so an
       unrelated rebuild could fail it.
     - serious
     - Finger gates and distant front-end unit gates stand beside the
       front-end gate, so their branches toggle only when they are open.
       Spare clock gates hang below the back-end gate. The sample counter,
       its port registers and the core reset synchronizer are placed at the
       clock entry, so the free-running tree stays short, and ring-clock
       port gates get no delay cells inside their wider limit.
     - ``make power`` on three builds that differ in placement density
       (run record power-05), on three after the placement region
       (power-06, power-07) and on the final layout (signoff-06)
   * - L2
     - The pass-through gates' clock-pin delay was fitted on the placement
       estimate. Routed wires move it by up to 0.1 ns against a 69 ps
       margin.
     - moderate
     - The delay cells of port gates and early output registers are fitted
       again on the extracted routed wires after detailed routing. Chains
       that end in a fourfold buffer fill the step between two lighter
       chains.
     - ``make port-skew`` at both corners (run records skew-02, skew-03,
       signoff-06)
   * - L3
     - No maximum transition was set. Data slews near 2 ns at the slow
       corner passed only Liberty's 2.5 ns.
     - moderate
     - The constraints set 1.2 ns on data nets and 0.4 ns on clock nets,
       and sign-off's slew bar is tightened to 1.2 ns.
     - sign-off electrical (run records route-06, signoff-04)
   * - L4
     - The core_clk latency spread from 1.45 to 2.62 ns, and routing added
       307 hold buffers.
     - moderate
     - Read: the SRAM clock pins are the earliest and the pass-through
       input registers the latest. The early SRAM clocks are kept, as they
       give the read capture and the SRAM input hold their margin.
     - ``make clock-report`` (run record clock-01)
   * - L5
     - No fill, and density never checked. A chip fill around the block
       cannot mend an empty band or channel below the minimum density.
     - serious
     - ``make fill`` adds fill to the final GDS, with stripes between the
       routes and Activ in rows left without filler cells, and sign-off's
       DRC runs the kit's density rules in the ``nene_edch-density``
       configuration. TopMetal2 stays empty for the chip, which fills it
       over the block, so its rule stands open there, as sign-off allows
       no waiver on IHP. ``make check-top-layers`` stands in for it.
     - sign-off drc in ``nene_edch-density`` and ``make check-top-layers``
       (run records fill-01, fill-02, signoff-08)
   * - L6
     - Static IR assumed a feed at every TopMetal1 pin, while the chip
       feeds only where its TopMetal2 straps cross.
     - moderate
     - Own analysis with a stated strap pattern and the widest pitch.
     - ``make ir``, which also fails at a pitch wider than the block (run
       record ir-01)
   * - L7
     - No spare cells, so no metal-only ECO after release.
     - moderate
     - 340 spare cells in 20 groups over the band and beside the SRAM
       capture registers, and a scripted metal-only ECO stage.
     - the ECO stage on trial changes (run records eco-01, eco-02), and
       ``make eco1-layout`` on the change of release 1.1 (signoff-10)
   * - L8
     - Both mutant draws passed at their bar, the delay-line clock-enable
       survivor was untested power intent, the bench near 40 s left RSN 3
       out, the ring clock was never asynchronous in the bench, two
       outcomes were unspecified, and CI neither ran the model self-check
       nor regenerated the cases.
     - moderate
     - Bench SRAM models that check macro clocks and the delay-line read
       window, new runs, the outcomes settled, two CI stages.
     - sign-off bench and mutants; runs ``sustained`` (RSN 0 to 3),
       ``cut_reset``, ``ring`` at 50 ns and 200 ns; CI stages
       ``model-check`` and ``cases-check`` (run records bench-01, bench-02,
       mutants-02)
   * - L9
     - The hand-off views were written only into the build folder, and the
       abutment of the chip-sum pins between copies was unchecked.
     - moderate
     - Committed LEF and timing models with a rebuilt check, an own check of
       the models against the extracted layout, and facing chip-sum pins.
     - sign-off rebuilt; ``make check-liberty``, ``make check-abutment``

Review of functional ECO 1
--------------------------

Release 1.1 changes the handling of early start markers as a metal-only ECO
on release 1.0's layout. The plan of that change was reviewed by a reviewer
who had no part in it and was given the requirements, the plan, the released
specification, interface and integration notes, run record eco-01 and the
RTL. The plan was then fixed, and the specification (*TTI cut short*) was
written from the fixed plan. Rows E1 to E4 are defects of release 1.0 that the
scenarios of run record bench-03 show, and E5 is a trap of the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - E1
     - The spare flops sit behind group gates clocked from the back end's
       gated clock, which opens for about 8 cycles in 440 while a TTI
       fills, and an early marker is visible for one cycle. A marker in a
       processed TTI would be missed about 98% of the time, and the TTI
       decided as in release 1.0, where a cut TTI at the normal DTX_THRESHOLD
       can be delivered and combined onto its process's stored packet.
     - serious
     - Every new register gets an edge in every cycle where it can change.
       The three cut registers of the sample input run on the sample
       counter's clock, rebuilt in the change file from the free-running
       clock and the sample strobe, and the decision's cut register has a
       group gate of its own enabled by the hand-over. The RTL patch has the
       same clocking, and equivalence proves the two equal.
     - scenarios ``early_harq`` (marker while the back end is idle),
       ``early_tail`` and ``early_no_bank`` of the case ``early_markers``
       on the 1.1 RTL and the ECO netlist (run records bench-03 and
       signoff-10, whose gate-level check runs it on the ECO netlist)
   * - E2
     - A marker after the last TTI's chip 7,679 and before the next chip 0
       (at half-chip 126 of TTI T+1) restarted ``p`` with ``chips_started``
       still set, so T's chips 7,617 to 7,679 were despread again over its
       own bank words, T was decided and reported twice, and its process
       stepped twice.
     - serious
     - A TTI is in flight from its chip-0 event to its chip-7,679 event, and
       chip events with ``p`` < 127 occur only while one is in flight.
       ``chips_started`` became the in-flight register.
     - scenarios ``early_next`` (half-chips 126, 127 and 128) and ``early_tail``
       (1 and 125); message model with early markers, where each TTI is
       decided once
   * - E3
     - The TTI that starts at an early marker weighted its slot 0 with the
       cut slot's partial pilot sums, unscaled before symbol 7 and saturated
       towards 45 degrees, and was still delivered on its sound E-DPCCH
       symbols.
     - serious
     - Every finger is fresh at the first slot boundary after an early
       marker, so that slot carries zero weight.
     - scenarios ``early_estimate`` (markers before and after symbol 7) and
       ``early_harq``
   * - E4
     - A cut TTI's bank stayed full until its decision, about 620 cycles
       after its last chip. With T-1's pass still holding the other bank the
       new TTI found none, was dropped and cleared its process's stored flag.
     - moderate
     - A cut TTI's bank is freed when it ends, and becomes free instead of
       full at its hand-over, before the next TTI can ask for one.
     - scenarios ``early_pass`` and ``early_next`` (marker at half-chip 128
       during the previous pass)
   * - E5
     - One register cannot hold the cut state: the chip-7,679 event, the
       hand-over 19 to 25 cycles later, and markers at half-chips 126 and
       128 of the next TTI fall within a few cycles, and the decision comes
       about 620 cycles later.
     - moderate
     - In flight, the cut of the TTI in flight, the cut of the TTI that
       ended last and the cut of the TTI being decided are separate
       registers, and the specification states the same-cycle cases.
     - message model run with one cut register, which fails; scenario
       ``early_next`` (half-chip 128) on the 1.1 RTL and the ECO netlist

Review of the 3GPP coding change
--------------------------------

The specification had defined the DPCCH pilot pattern, the E-DPCCH code and
the E-DCH rate matching and bit collection by tables of its own, so a user
equipment that follows 3GPP was not received. Rows G1 to G3 are those faults,
and G4 a fault of the hand-off constraints found with them. The changed plan
was reviewed by a reviewer who had no part in it and was given the
requirements, the specification and the interface notes. Rows G5 to G11 are
that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The pilot table was not the six-pilot pattern of TS 25.211: slot by
       slot the two patterns correlate 2, 0, -2, -2, 2, 4, -2, -2, -4, 2, -2,
       -2, 6, 2, 4 out of 6, so the estimate is zero in frame slot 1 and has
       the wrong sign in 8 of 15 slots. A standard user on two paths was
       decoded as DTX or with a wrong E-TFCI in each of four TTIs.
     - serious
     - The 15 pilot words of TS 25.211 for six pilot bits.
     - ``standard_user``; model self-test of the table
   * - G2
     - The E-DPCCH used masks of its own. Every sum of them has rank 4 but
       the sum of all four, which has rank 2, so the code has minimum
       distance 8 over 32 bits and 7 over the 30 sent. It is not the code of
       TS 25.212, so a standard user's control word is decoded wrongly or as
       DTX.
     - serious
     - The (32,10) TFCI basis and the information-bit order of TS 25.212,
       coding for E-DPCCH. The decoder's transforms stay, with the received
       values placed by the basis's first five columns and the masks and
       output bits taken from the same table.
     - ``standard_user`` with the control words E-TFCI 0x44, RSN 3, happy 1
       and E-TFCI 0, RSN 0, happy 0; model self-test of distance 12 over 32
       bits and 10 over 30
   * - G3
     - The pass punctured parities with one ``e`` over both streams and took
       the channel bits triplet by triplet. TS 25.212 gives each parity
       stream its own ``e`` (parity 1 loses ``ceil(np / 2)`` with ``a`` = 2,
       parity 2 ``floor(np / 2)`` with ``a`` = 1) and collects the systematic
       bits first and then the parity bits alternately, parity 2 first. Every
       delivered soft bit of a standard user came from the wrong channel bit.
     - serious
     - The pass reads channel bit ``k``, ``nt + 2 i1 + 1`` or ``nt + 2 i2``
       for each value and keeps the HARQ store and the output in triplet
       order.
     - every delivered TTI of every bench run; runs with odd and even ``np``
       on each code set; model self-test of the counts and the fill
   * - G4
     - The hand-off SDC of each mode was written before the clock tree: no
       propagated clock, and the port budgets, which count from the mean
       clock arrival, reduced to the clock alone. Timed with propagated
       clocks, every budget moved by the mean insertion delay (2.24 ns slow,
       0.95 ns fast).
     - serious
     - The recipe sets the clock tree as built and reads the parasitics
       before the mode's constraints.
     - own check of the written SDC, seen to fail on release 1.0's
   * - G5
     - An entry was accepted only with ``np`` <= ``nt``, a code rate of at
       most 1/2. At 2xSF2+2xSF4 a block of 11,484 bits gives ``nt`` = 11,520
       and ``np`` = 23,040, so the peak rate of the largest code set was
       dropped.
     - moderate
     - Entries with ``np`` <= 2 ``nt`` are accepted. The pass, the HARQ
       region and the output need no other change, since the values stay
       ``Nch`` and the triplets at most 11,520.
     - run with ``np`` > ``nt``
   * - G6
     - The decoder was given at most 1,200 cycles, and the decision within
       about 620, of which decoding is the first step.
     - moderate
     - One figure for the decoder and one bound for the decision.
     - bench timing of every report
   * - G7
     - Code sets were not nested. A user whose largest set is 2xSF2 sends
       smaller blocks on 1xSF4 or 2xSF4, but ``CODE_SET_MAX`` = 2 wrote only
       positions 0 and 1, so such a TTI was dropped.
     - moderate
     - Every code set up to ``CODE_SET_MAX`` is accepted, and the positions
       of all of them are written.
     - run with ``CODE_SET_MAX`` = 2 and 1xSF4 and 2xSF4 entries
   * - G8
     - XSTATE1 to XSTATE4 reset to the subframe-0 state of code 0, which is
       right only for subframe 0.
     - minor
     - The interface says that the host writes all five.
     - none needed
   * - G9
     - The pass did not say whether a triplet carries the new or the combined
       value.
     - minor
     - The specification says the stored values after the update.
     - ``harq``
   * - G10
     - The pilot pattern holds only for a DPCCH slot format with six pilot
       bits, and the interface did not say so.
     - minor
     - The interface states the slot format.
     - none needed
   * - G11
     - The layout of an E-TFCI entry stood only in the specification.
     - minor
     - The interface gives it in the register table.
     - none needed

Review of repeated E-DCH blocks
-------------------------------

A user sends blocks that the HARQ rate matching stage of TS 25.212 fills by
repetition, and no entry could describe them, so their TTIs were dropped.
Row H1 is that fault. The changed specification, model and RTL were reviewed
by a reviewer who had no part in them, working cases through the RTL in unit
simulation and through an independent reading of the standard's rules. Rows
H2 to H5 are that review's findings. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A block of 1,200 coded bits on 1xSF4 (1,920 channel bits) needs
       ``np`` = -720, which no entry could hold, so each such TTI was reported
       dropped (0x605) and its data lost.
     - serious
     - The entry holds ``np`` modulo 2^15 and is accepted for 1 <= ``nt`` <=
       ``Nch``. One rate matching sequence, used by both the pass front
       and de-rate-matching, gives each stream's copies, and the copies of a
       bit are summed exactly and saturated once.
     - ``standard_user`` (three 1xSF4 TTIs with ``nt`` = 400, 2xSF4 with
       ``nt`` = 1,000), ``harq``; both fail on the RTL before the change
   * - H2
     - Every repeated entry in the bench had ``nt`` a multiple of 4 and at
       most about four copies a bit, so an ``e_ini`` taken with ceilings, or
       a copy sum of 8 bits, passed the bench.
     - moderate
     - Repeated TTIs with ``nt`` = 1 on 2xSF2+2xSF4 (3,840 copies a bit),
       ``nt`` = 5 on 1xSF4 and ``nt`` = 2,559 on 2xSF2, and ``nt`` = 1,278 on
       2xSF4 in ``harq``.
     - ``standard_user``, ``harq``; both mutants fail them
   * - H3
     - An entry with ``nt`` = 0 (1xSF4, field 0x7880) or ``nt`` = 1,921 on
       1xSF4 (field 0x0F03) passes the field check, and only the bounds on
       ``nt`` reject it. No run needed them, and without them the pass never
       ends.
     - moderate
     - Both entries in ``invalid``, each reported dropped.
     - ``invalid``; fails without the bounds
   * - H4
     - The interface notes did not say what a repeated bit's soft value is.
     - minor
     - They give the saturated exact sum of its copies.
     - none needed
   * - H5
     - The field was called a 15-bit two's complement, but ``np`` runs from
       -11,517 to 23,040, so 23,040 would read as -9,728.
     - minor
     - The field is ``np`` modulo 2^15, and its sign follows from ``nt``
       against ``Nch / 3``.
     - model self-test of acceptance over every entry

Where the rows stand
--------------------

The status of each covering run is in the README's results table and in
``runs/``.
