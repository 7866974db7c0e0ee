Run 27: release 2.0 rebuilt in a worktree
=========================================

``make release-signoff RELEASE=2.0 SIGNOFF_RUN_JOBS=4`` at 65bbda2 checked release 2.0 (commit
be37078) out into a worktree under ``build/release/2.0`` and ran that commit's own ``make signoff
SIGNOFF_FLAGS=--release`` there, from an empty build folder, with both grades' sign-off runs side by
side on 4 threads each. It ran in the background while the 2.1 layout was being worked on, and all
11 steps passed in 54 min::

    los_engine: SIGNOFF PASS los_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    los_engine_90mhz: SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS views 152 s
    PASS equivalence-routed 14 s
    PASS signoff-run 2243 s
    PASS check-abstract 1 s
    PASS check-floorplan 2 s
    PASS check-clocks 18 s
    PASS test-scan-shift 1 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 582 s
    PASS test-clock-switch-sdf 202 s
    PASS exception-counts 10 s
    11 passed, 0 failed

The 90 MHz configuration, excerpt::

    PASS  slack        69 of 69 items passed, 1490 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  faults       7 of 7 items passed, 175 s
    PASS  record       16 of 16 items passed, 0 s

The final DEF repeats the release's (MD5 b7a3f6d9c8f87f4a24e1ea8cbc569775), so the figures of run
24 stand. The lock check is not applicable in the worktree, which has no locked files beside it,
as in run 25's worktree runs of releases 1.0 and 1.1. The zero-delay scan shift (2,332
cycles, every chain in order) and the reset check took about a second each. The steps that release 2.1 adds (the spare check and the scan shift and reset check with
routed delays) are not part of release 2.0's ``make signoff`` and did not run here.
