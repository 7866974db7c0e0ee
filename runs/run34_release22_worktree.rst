Run 34: release 2.2 rebuilt in a worktree
=========================================

``make release-signoff RELEASE=2.2`` at commit 664d653 checked out release 2.2 (e078f76) into
``build/release/2.2`` and ran its own ``make signoff`` under the release bars, with 8 layout threads
and each pair of configurations side by side on 7 threads. Both final DEFs repeat the release
(release 2.1 62cbbd3f..., revision 2 5bfeaa69...). 30 of 32 steps passed.

The two failures are the routing check of ``los_engine`` (75 MHz) and of ``los_engine_rev2_90mhz``,
each ``openroad exited with -9`` in one of the router checker's tiles. The kernel log shows both
tile processes killed for lack of memory (about 10 GB each), while other runs of this session
(a synthesis and layout trial, two benches and a power run) shared the machine. Every other check
of the four configurations passed, and the other two configurations SIGNOFF PASS
(``los_engine_90mhz`` 30 checks, ``los_engine_rev2`` 30 checks).

The routing check alone was then run again on the same databases on 2 threads, outside the
release bars, since a release run refuses ``--only``: ``los_engine`` passed (``PASS routing``,
wire length 3.7116e+06 um), and so did ``los_engine_rev2_90mhz`` (``PASS routing``, 3.7237e+06 um).
Run 34 is still not a clean release run, though nothing failed that the layouts caused, and
release 2.2 keeps run 33 as its release run.

The database of this run gave release 2.2's drop under the strap-end feed (Microarchitecture,
Supply feed), with the power and ir checks run alone on copies of its files:

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - fed at every met5 pin shape (run 32)
     - fed at both ends of each met5 strap
   * - 90 MHz
     - 161.43
     - 0.047% (0.851 mV)
     - 0.458% (8.247 mV)
   * - 75 MHz
     - 134.85
     - 0.039% (0.709 mV)
     - 0.382% (6.883 mV)

Fix that followed: run a release alone on the machine.
