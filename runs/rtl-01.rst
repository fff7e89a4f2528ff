rtl-01: HARQ stored flags against the RTL
=========================================

The whole sign-off run on the layout of route-04 failed only the comparison of
the final netlist with the RTL:

.. code-block:: text

   FAIL  rtl   17 of 5878 registers' next states differ from the RTL:
               u_back.u_backend.u_decision.outcome_combine,
               u_back.u_backend.u_decision.stored[0] ... stored[7],
               u_config.core_rdata[16] ... core_rdata[23]

The 17 registers are the eight HARQ stored flags and the two registers that
read them (the combine decision and the STATUS read of bits 23:16). A layout
rebuilt from the same checkout failed the same way, so the layout was not
older than the RTL. Synthesis kept the flags by name and polarity, and the
synthesized netlist's next-state function of the flags, evaluated cell by cell
over 160,000 random states (unused state encodings included), equals the
RTL's. The flags were an unpacked array written from nine places (the commit
and eight clears of the table-write rule) and read by index, and the RTL
reader used for the comparison turns such an array into a memory.

We declared the flags as a packed 8-bit vector. Behaviour is unchanged: the
bench passes with the same figures and the equivalence of the final netlist
with the synthesized one still holds.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - rtl
     - fail, 17 registers
     - pass, 7 of 7 items (292 of 19,933 points on 20,000 random cycles)
   * - equiv
     - pass
     - pass
   * - bench
     - pass, drain 13,579
     - pass, drain 13,579

Not settled: why the reader's memory form of the array gave a different next
state. The netlist was shown equal to the RTL's function by our own
evaluation, not by a proof.
