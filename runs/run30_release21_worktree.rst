Run 30: release 2.1 rebuilt in a worktree
=========================================

``make release-signoff RELEASE=2.1`` (the target as committed in 7037004), with
``SIGNOFF_RUN_JOBS=4`` so that the ECO's development runs could go on beside it. It checked commit
37bcc12 out into a worktree under ``build/release/2.1`` and ran that commit's own ``make signoff``
under the release bars, from an empty build folder. All 15 steps passed in 53 min (03:05 to 03:58).
The final DEF repeats release 2.1's (MD5 62cbbd3fc2d0b8a28dcb40ae6d267aa6), so the revision 2 ECO
can start from a database that make rebuilds from the sources.

The worktree has no locked limits beside it, so the lock check reads N/A (nothing to compare), as
in run 27::

    SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS los_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks::

    PASS views 163 s
    PASS equivalence-routed 24 s
    PASS signoff-run 2117 s
    PASS check-abstract 0 s
    PASS check-floorplan 2 s
    PASS check-spares 6 s
    PASS check-read-margin 3 s
    PASS check-clocks 12 s
    PASS test-scan-shift 1 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 498 s
    PASS test-clock-switch-sdf 158 s
    PASS test-scan-shift-sdf 122 s
    PASS test-x-after-reset-sdf 86 s
    PASS exception-counts 7 s
    15 passed, 0 failed

Release 2.1's commit still holds the spares' 'tool:' row in its pending list, under which no check
fails; the row is gone from later commits (review row 45).
