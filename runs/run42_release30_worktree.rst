Run 42: release 3.0 rebuilt in a worktree
=========================================

``make release-signoff RELEASE=3.0`` at 9db847d checked release 3.0 (cdd781c) out into
``build/release/3.0`` and ran its own ``make signoff`` under the release bars, with 8 layout
threads and both grades' configurations side by side on 7 threads each, alone on the machine
during its sign-off step. It passed all 18 steps in 51.2 min, and its final DEF repeats the
release (MD5 5ce693004bbf98983cc7fa7a9050baac)::

    SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS los_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  faults       15 of 15 items passed, 184 s
    PASS  record       17 of 17 items passed, 0 s

    PASS signoff-run 1975 s
    PASS check-gate-enables 9 s
    PASS check-clocks 13 s
    PASS test-enables-known 1 s
    PASS signoff-clock-switch 423 s
    PASS test-x-after-reset-sdf 89 s
    18 passed, 0 failed

The worktree lies in the build folder, which has no locked limits beside it, so the lock check
reads N/A here; runs 39 and 40, from clean clones beside the lock, compared it and passed. Every
figure of both sign-off reports equals run 40's but the simulation time.
