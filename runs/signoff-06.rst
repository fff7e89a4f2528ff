signoff-06: whole run of the layout of signoff-05
=================================================

The whole run of signoff-05 was stopped before its DRC decks and fault
plants had ended. Here it was made again to the end, on the same scripts.
``make signoff RECORD=--record`` ran in a clean checkout of commit d863dce
with an empty build folder and the locked limits beside it. Between 43309eb
(signoff-05) and d863dce only documents changed, so synthesis, the layout,
the fill and the views were rebuilt from the same inputs, and every own
check gave the figures of signoff-05 to the last digit.

The make took 2 h 41 min (01:20 to 04:01 UTC). Synthesis and the layout
took 10 min, the own checks about 55 min (the six activity simulations of
the power check 25 min of it), and the sign-off command's whole run about
97 min with eight jobs. The DRC ended last, 5,802 s into the run, most of
it the hold of the 1.41 million fill shapes and the extra decks.

Verdict
-------

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 5802 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1598.88, 1069.74) in nene_edch [open: tool: ...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 154 s
         note: 2 faults are planted only at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nene_edch (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

The DRC ran the kit's 862 rules with density on the filled GDS, and its one
marker is the global TopMetal2 density rule on the pending list. Every
other density rule passed on the final fill, as did the fill length and
spacing rules that the first stripe fill failed (fill-02). LVS passed 12 of
12 on the filled layout. The five fault plants of a normal run were each
caught, in 154 s. Of the other 28 checks none failed. The bench
took 59 s of runs in all, on a machine that also ran other builds.

Own checks
----------

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 0 mismatches)
   port skew slow: PASS, worst -0.209 ns in cs_in_*
   port skew fast: PASS, worst -0.105 ns in cs_in_*
   reset timing slow: PASS (setup 1.127 ns, hold 2.412 ns)
   reset timing fast: PASS (setup 7.154 ns, hold 0.952 ns)
   PASS idle / sustained 13.2% (at most 15%)
   PASS partial / sustained 36.1% (at most 40%)
   PASS gated flip-flops 99.8% (at least 85%)
   IR PASS straps every 2000 um, 10 um wide: VDD 0.104%, VSS 0.104% (limit 3%)
   PASS liberty nene_edch_slow.lib, _typ.lib, _fast.lib: within 10 ps or 1% at every port
   PASS abutment

Each own check's planted copy failed as it must (scan chain 0 with 523
mismatches, the detoured ``edpcch_valid`` at +1.147 ns, the IR check at a
2,400 um pitch, a timing model with a changed arc, a moved pin).

What the run shows
------------------

* The layout of signoff-05, with the final fill, is clean in sign-off but
  for the pending TopMetal2 row, so its best verdict is SIGNOFF OPEN.
* The own port skew margin of this layout is 91 ps, short of the 100 ps
  goal. Run record skew-03 changes the port fit for it, and signoff-07 is
  the whole run of that change.

Not run
-------

* ``signoff run --release``: a release run takes no ``--only`` and allows
  nothing on ``signoff/pending``, so it must fail on the TopMetal2 row. It
  was started on this build to see sign-off run the two faults that are
  planted only at a release; its outcome is in signoff-07.
