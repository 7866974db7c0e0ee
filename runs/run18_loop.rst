Run 18: tracking loop after the freeze
======================================

The review of later changes (row 1) found the loop's reset gains, KP 8 and KI 12, unstable at the
reset run of 32,768 pulses, with nothing to recover a loop that had run away. This record covers
the bench runs that showed the fault on the frozen RTL and then judged the fixes. The bench runs
are those of the sign-off command's bench check (Verilator, the twelve runs of ``design.json``).

The fault on the frozen RTL
---------------------------

The failing case went into the bench's loop run first, on the RTL as frozen at ff123c8 (bench
commit 29a91cf): the loop enabled at the reset gains by writing back LOOP with only the enable bit
set, at the reset run length, from 1.5 slots off the set point. It failed::

    loop run 3: reference 1.492 slots from the set point, step 400080, lost 0
    loop run 4: reference -0.124 slots from the set point, step 3ffee7, lost 1
    loop run 5: reference -3.371 slots from the set point, step 3ffed4, lost 1
    ...
    loop run 14: reference -33.445 slots from the set point, step 3ffed4, lost 1
    BENCH FAIL loop: reference result of run 14 lost after the loop settled at 8298643.300 ns

Every record still matched the reference model: the fault was the design's, not the bench's. The
lost results held the runaway step, and the peak drifted about 3 slots a run.

First fix and its review
------------------------

The reset gains became KP 11 and KI 15, and the loop recovers after four lost reference results
in a row, with word 5 bit 31 in the record (RTL 09a0da8, with 4c4ac43 making word 4 the step that
the mapper took). The bench passed all twelve runs, with mutants at 27 of 30 and 17 of 20 and
coverage at 98.1% of lines and 96.1% of branches. A review by a reviewer with no part in the
change then found the rows 7 to 13 of the review table: a recovery to the configured step that
loses a drifted loop, an error not taken round the window, an integrator that rounds small errors
away, and four points of the Interface.

Second fix
----------

The error is taken round the window, the integrator keeps eight fraction bits, and the recovery
goes back to the last good step (RTL 288e7e8). The reload's offset is stored with that step
(a6c1110), because the flow's final setup slack had fallen to +0.018 ns on a ripple adder ahead of
the integrator's reload; it was +0.759 ns after. On the RTL before the second fix the new bench
parts failed, each with its own check::

    reference of run 30 is 0.368 slots from the set point after the loop settled
    reference result of run 20 lost after the loop settled
    run 67 after the recovery has step 3ff800, the last found run 61 had 3fdb85

On the new RTL all twelve runs pass with every record checked against the model, including word 4
and word 5 bit 31. The reset-run test settles within 0.25 slot from 1.5 slots off at the reset
gains, with only the enable written, and again after the true step falls by 12 LSB.

.. list-table::
   :header-rows: 1

   * - RTL
     - loop run
     - lines / branches
     - mutants, all / control
     - synthesized cells
   * - frozen, ff123c8
     - fails (runaway)
     - 98.1% / 96.2%
     - 27 of 30 / 17 of 20
     - 35,478
   * - first fix, 4c4ac43
     - passes
     - 98.1% / 96.1%
     - 27 of 30 / 17 of 20
     - 35,490
   * - second fix, a6c1110
     - passes
     - 98.2% / 96.3%
     - 27 of 30 / 17 of 20
     - from the release run

The six survivors are those of run 12 (runs 10 to 12 record why each is out of reach). Both loop
mutants drawn are caught by the loop run: ``reload_load`` stuck at 1 and ``good_result`` stuck at 0.

Not reached by the bench, and listed as weaknesses: the fourth lost result in the same cycle as a
run start that is itself a reload (review row 10), a found result while the loop is disabled, and
a result that arrives after STOP. The integrator's saturation and the upper step clamp stay
uncovered lines.

The reset-run test writes STEP_FAST 0x400080 rather than the reset 0x400000. At exactly 0x400000
every pulse that a slot takes in a run samples the peak at the same fraction of a slot, so the
fitted position moves only in whole slots and the test's stimulus cannot show a settle to 0.25
slot. Gains, window and frame count stay at their reset values.
