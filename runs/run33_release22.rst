Run 33: release 2.2
===================

One ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` from a clean clone of
commit e078f76, in an empty build folder of its own, on 8 layout threads and each pair of sign-off
configurations side by side on 7 threads each. It built release 2.1 from the sources, signed off
both of its grades and ran its own checks, then built metal revision 2 on that database, signed off
both revision configurations and ran the revision's own checks. All 16 steps passed (the 15 of release 2.1 and ``eco-signoff``, which ran the revision's 15) in 105 min (05:31 to 07:16). Commit e078f76 is
release 2.2.

Release 2.1's final DEF repeats the release (MD5 62cbbd3fc2d0b8a28dcb40ae6d267aa6), and the
revision's repeats run 32's (MD5 5bfeaa696ca237d9e5b9a27d8658ae14), so the figures of run 32
stand for the release.

Release 2.1's configurations::

    SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1's own checks::

    PASS views 198 s
    PASS equivalence-routed 23 s
    PASS signoff-run 2126 s
    PASS check-abstract 1 s
    PASS check-floorplan 1 s
    PASS check-spares 6 s
    PASS check-read-margin 3 s
    PASS check-clocks 15 s
    PASS test-scan-shift 2 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 580 s
    PASS test-clock-switch-sdf 204 s
    PASS test-scan-shift-sdf 128 s
    PASS test-x-after-reset-sdf 81 s
    PASS exception-counts 10 s
    PASS eco-signoff 2932 s
    16 passed, 0 failed

The revision's configurations, excerpt::

    PASS  frozen       11 of 11 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 247 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS los_engine_rev2_90mhz: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS los_engine_rev2: 31 passed; not applicable: rebuilt, levels, faults

The revision's own checks::

    PASS views 109 s
    PASS equivalence-routed 26 s
    PASS signoff-run 1896 s
    PASS check-abstract 1 s
    PASS check-floorplan 1 s
    PASS check-spares 6 s
    PASS check-read-margin 3 s
    PASS check-clocks 17 s
    PASS test-scan-shift 2 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 479 s
    PASS test-clock-switch-sdf 183 s
    PASS test-scan-shift-sdf 116 s
    PASS test-x-after-reset-sdf 75 s
    PASS exception-counts 7 s

CI (``.ci/run``) from a clean clone with an empty HOME passed 8 of 8 steps at 058c9ab, which adds
the revision's lock, design and bench checks to CI, while this run went on.
