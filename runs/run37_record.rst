Runs 37 and 38: release 3.0's record
====================================

Run 37 was ``make signoff SIGNOFF_FLAGS=--record`` of commit c0fc12e in the dev build, both grades
side by side on 7 threads each. It carried the fixes of run 36 (output buffers on ``scan_out``,
the reset trees held through the inverting mux, the FIFO words as registers of their own) and the
extra bench of the gated groups.

.. code-block:: text

   SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ERROR faults       13 of 14 items passed, 350 s
         error read_margin_raised: the command fails without the fault: make[2]: *** [Makefile:375: check-read-margin] Error 1
   SIGNOFF FAIL los_engine_90mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
   FAIL read margin u_slot_pipeline.lane[2].bank_ref.memory.macro: 0.957 ns >= 1.0 ns, estimate

Everything that sign-off judges passed at both grades, the goals included (logic power 64.63 mW at
90 MHz and 54.15 mW at 75 MHz). The own read margin check failed on one macro, and with it the
fault that raises that check's bar, whose clean run must pass. The fences' registers were clocked
from 0.262 ns before to 0.143 ns after their macro's ``clk1`` (``make fence-clocks``), because the
balance had padded the SRAM branches up to the latest register branch, and lane 2's reference macro
had the latest ``clk1`` (3.363 ns). The macros' read clocks now stay out of the balance in the tree
and routed stages (ec7e995). They arrive 0.31 to 0.82 ns ahead of their fences, and the worst read
estimate is +1.564 ns. The address setup into the macros, which pays for the early clock, had more
than 4 ns to spare. The run was stopped in its timed own checks, and its record was not kept.

With the extra bench counted, the mutant draw on 8d253e3's RTL caught 27 of 30 at both grades
(mutant 14 now lies in the tracking loop and is caught by the locked bench's loop run) and 17 of
20 in control logic. The survivors are those of run 36's list but the FIFO's free check, which
left the draw.

Run 38 was the same command at ec7e995, with the read clocks out of the balance, on 5 threads a
grade while CI ran beside it. Both grades passed everything that sign-off judges, and it wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2041 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       15 of 15 items passed
   SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The read estimate rose to +1.564 ns, but the own clock check failed: the specification's skew of
0.7 ns spans the SRAM clock pins as well as the flops, and the unpadded read clocks came 1.105 ns
ahead of the latest register.

.. code-block:: text

   note core_clk flops alone: latest 3.562 ns, spread 0.664 ns
   FAIL core_clk_fast_ss_100C_1v60_skew_ns 1.105 0.7 estimate

So the read clocks must land in a window: no more than 0.7 ns ahead of the latest register, and
no later than about 0.2 ns after their fence's first register, which keeps the read at +1.0 ns.

The survivors of the draw, each traced by hand and with the extra bench of the gated groups
(``tests/gated_loads_tb.sv``), which catches none of them:

- slot flag block 15's compare for row 506 stuck: a clear comes only with a run's first pulse, at
  a multiple of 64 slots plus 0 or 1, so a clear cycle only sets rows at multiples of 16; a hand
  mutant with the same stuck bit on all 32 compares of the block is caught;
- a macro's ``clk0`` inverted: each write lands half a cycle early, and no row is read within 25
  cycles of its write but through the forwarding;
- two constants of the divider's count: the quotient is taken at a fixed cycle after each start,
  which a short formal proof outside the repository showed equal for the cycles that matter;
- the lane 3 write valid and the dump state without reset: the core clock is stopped during a
  core reset, and at its first edge both load values that the reset still holds; a hand mutant
  that holds its value in reset instead is caught by the reset sweep.
