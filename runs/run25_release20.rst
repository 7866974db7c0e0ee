Run 25: release 2.0
===================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit be37078, in an empty
build folder of its own, on 8 layout threads and both sign-off configurations side by side on 7
threads each. It built the layout at 90 MHz from the sources, wrote the views, proved the routed
netlist equal to the RTL, ran both grades' whole sign-off under the release bars, and ran every
own check. All 11 steps passed in 55 min (wall clock; the largest process 11.5 GB). Commit
be37078 is release 2.0.

The final DEF repeats run 24's exactly (MD5 b7a3f6d9c8f87f4a24e1ea8cbc569775), and so does the
abstract (cmp), so the figures of run 24 stand for the release.

The 90 MHz configuration, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 446 s
        note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 2064 s
        note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    PASS  faults       7 of 7 items passed, 167 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels

The 75 MHz configuration::

    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is open in either: there is no pending list. The lock check compared the project with the
locked files, the 90 MHz limits and the locked bench included. The mutant check caught 26 of 30
and 17 of 20 at 90 MHz and 27 of 30 and 17 of 20 at 75 MHz. The extra bench that catches the
90 MHz survivor does not count under the release bars.

Own checks, as in run 24: routed equivalence 507 of 507 points, the abstract equal to release
1.x's, floorplan and scan (chains 1,157 to 1,158), clock targets (38 items, insertion at ss 3.571
and 3.632 ns), scan shift (2,332 cycles), the four-state reset check, the clock switch check on the
zero-delay routed netlist (5.556 and 6.667 ns) and with routed delays at ss, tt and ff at both
fast periods (5.515 to 5.522 ns and 6.626 to 6.633 ns, 0 timing faults), and the exception counts
(10,330 endpoints).

Releases 1.0 and 1.1 in a worktree
----------------------------------

After the release run, ``make release-signoff RELEASE=1.1`` in the development checkout (at
c37d3a0) checked c28c077 out under ``build/release/1.1`` and ran that commit's ``make signoff``
with ``--release`` for both its configurations. It passed every step of both in 1 h 28 min::

    SIGNOFF PASS los_engine: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS los_engine_eco1: 31 passed; not applicable: lock, rebuilt, levels

The lock check is N/A there, because no locked files lie beside the worktree; each release was
signed off against its own lock at its commit. The final DEFs repeated the released ones (1.0
1b7c135e..., 1.1 fc081574...). ``make release-signoff RELEASE=1.0`` was not run on its own, since
release 1.1's run builds release 1.0 first.
