mutants-02: survivors of today's draw, the new SRAM checks and proofs
=====================================================================

Sign-off's mutant check on the RTL of 956e467 (``--only mutants``, 835 s on
four jobs) passed both draws at exactly their bars. Mutants 18 and 23 were
proved equivalent by sign-off, and 92 was set aside by its rule:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 835 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent, 1 set aside)

Each survivor was answered with a better test where the bench can see it, and
otherwise with a proof attempt. The proofs use ``tools/mutant_equivalence.sh``:
the mutated copy of the RTL is synthesized and proved against the unchanged RTL
in mode ``replace``, so that every power-up of the mutant has to act as some
power-up of the RTL under every input sequence. The same job with no mutation
proves equivalent in about 15 s. Mutants 99 and 106 had 300 s, the others
240 s. No proof finished, so no survivor is recorded as equivalent.

.. list-table::
   :header-rows: 1
   :widths: 7 33 60

   * - number
     - mutant
     - what was done
   * - 0
     - delay line ``read_valid`` loses its reset
     - Proof: not equivalent. The first difference found is on the delay
       line macro's ``A_ADDR``. The proof edits the text
       (the reset line taken out of the asynchronous-reset block), which
       synthesis may read otherwise than sign-off's mutant. Whether an output
       can differ was not decided.
   * - 12
     - ``stored_ready`` set at the pass start
     - Proof: inconclusive at 220 s. The reasons of mutants-01 stand.
   * - 19
     - HARQ bank 1 ``read_pending`` inverted
     - Not tried. The mutant sits in one of six instances of the bank
       wrapper, and the proof script edits a module's text, which would change
       all six. The reasons of mutants-01 stand.
   * - 20
     - ``fill_bank`` not swapped when both banks fill at a close
     - Proof: inconclusive at 221 s. The reasons of mutants-01 stand.
   * - 95
     - ``started_next`` stuck at 1
     - Proof: not equivalent. The first difference found is on the delay
       line macro's ``A_ADDR[0]`` (suspect: the data of ``chips_started``). A
       model check that no read comes before the run's first chip 0 did not
       catch it in ``partial`` and was not kept.
   * - 96
     - delay line ``a_enable`` held at 1 in ``a_enable & memory_enable``
     - Caught by the new SRAM models (bench-01): the first clock edge of port
       A without an access stops every run (``port A clock edge with no
       access``). Sign-off's check lists it as caught in
       ``case=register_resets``.
   * - 98
     - decision results load without a lookup request
     - Proof: inconclusive at 217 s. The reasons of mutants-01 stand.
   * - 99
     - table ``busy`` stuck at 1
     - A check that the back-end and control gates stay closed once a run has
       drained caught it in every run, but it needs a bind into the clock-gate
       cell, which sign-off's design check refuses, so it is not kept. Proof:
       inconclusive, the search for a relation used up its budget at 276 s.
   * - 106
     - ``collect_count != 0`` dropped from HARQ ``busy``
     - Proof: inconclusive at 271 s. The unit clock can then stop with a word
       part collected, but only while no value arrives, and a full word always
       meets a ready stored word, because twelve values take at least twelve
       cycles and the read takes four.
   * - 110
     - ``front_busy`` ignored at the pass end
     - Proof: inconclusive at 219 s. The reasons of mutants-01 stand.

With the SRAM models named as the macros' models (a configuration copy with
``model = "tb/nene_edch_sram_models.sv"`` under each ``[[macro]]``), the same
check gave the same draw, with mutant 96 caught. The models of bddf8f8 took
706 s and those of 3e14f02 728 s, with the same result:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 728 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

Weaknesses
----------

* The "all" draw still passes at exactly its bar, and its four survivors are
  neither caught nor proved.
* Mutant 99 shows that the bench cannot see the clock-gate enables, which
  decide the power figures, in the mutant and gate-level runs. A check of them
  needs either a bind, which the design check refuses, or a project model of
  the clock-gate cell, which sign-off allows only for own cells.
* The proofs ran in mode ``replace`` with free power-up states, and one that
  fails may still be a mutant that no reset sequence can show. For mutants 0
  and 95 the first difference found was on a macro pin, and the others ran
  out of time.
