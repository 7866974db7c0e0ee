Run 29: release 2.1
===================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 37bcc12, in an empty build
folder of its own, on 8 layout threads and both sign-off configurations side by side on 7 threads
each. It built the 2.1 layout from the sources, wrote the views, proved the routed netlist equal to
the RTL, ran both grades' whole sign-off under the release bars, and ran every own check. All 15
steps passed in 47 min (wall clock). Commit 37bcc12 is release 2.1.

The final DEF repeats run 28's exactly (MD5 62cbbd3fc2d0b8a28dcb40ae6d267aa6), and so does the
abstract (cmp), so the figures of run 28 stand for the release.

The 90 MHz configuration, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        69 of 69 items passed, 646 s
        note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  faults       12 of 12 items passed, 139 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels

The 75 MHz configuration::

    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks::

    PASS views 172 s
    PASS equivalence-routed 27 s
    PASS signoff-run 1856 s
    PASS check-abstract 0 s
    PASS check-floorplan 2 s
    PASS check-spares 5 s
    PASS check-read-margin 3 s
    PASS check-clocks 12 s
    PASS test-scan-shift 1 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 449 s
    PASS test-clock-switch-sdf 145 s
    PASS test-scan-shift-sdf 93 s
    PASS test-x-after-reset-sdf 61 s
    PASS exception-counts 6 s
    15 passed, 0 failed

The mutant check caught 27 of 30 and 17 of 20 at both grades, with no extra bench; the same six
mutants survive as in release 2.0 (three in the sequential divider's step count, the FIFO's free
test and the divider's clock into a macro, and three control mutants). The pending list holds one
row of the project's own, the spares' ``[[allow]]`` with a 'tool:' reason, under which no check of
the sign-off command fails; the release bars passed with it.

CI (``.ci/run``) at 37bcc12 from a clean clone with an empty HOME passed 7 of 7 steps in 13.8 min,
while this run went on.
