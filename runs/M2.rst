Run M2: release 1.0, make release over both revisions from a clean clone
========================================================================

``make release SIGNOFF_RECORD=mcr_top-b0 THREADS=8`` in a fresh clone of commit a0e3c58 with an empty
``build/`` (a link to a new folder), started at 13:55. It is ``make signoff`` with the sign-off command's
release bars on each run: the builds of both revisions, the four whole runs, the own checks of both
revisions, the hand-off SDC comparisons and the hand-off folders, four parts at a time with six threads
a sign-off run. Two earlier starts of the same target (commits c8d81be and 33c6320) were stopped within
their first minutes, when the hand-off SDC check was found wrong in the working checkout (run H1).

What went as planned
--------------------

The builds took 13 minutes: A0's slice (synthesis to GDS and views), then side by side A0's top and B0's
slice (synthesis of the patched RTL, the ECO on A0's routed slice, its views), then B0's top. Each
rebuilt database equals the working checkout's byte for byte where compared (A0's slice netlist and
synthesis, B0's synthesis and routed netlist).

Both slices sign off under the release bars::

    SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=30280 die_area_um2=19323 cell_area_um2=7394.7 power_mw=64.189
             setup_slack_ns=0.033264 hold_slack_ns=0.008411 timed_endpoints=51122
    SIGNOFF PASS mcr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=30384 die_area_um2=19323 cell_area_um2=7394.7 power_mw=64.189
             setup_slack_ns=0.034413 hold_slack_ns=0.008255 timed_endpoints=51126

Each took about an hour beside the other (runs S12 and S16 took 20 to 30 minutes alone). Their
figures equal those of S12 and S16, and both pass ``lock`` and ``goals`` (the die of 19,323 um2 against
the goal of 19,900 um2) and ``record``.

What did not
------------

1. ``mcr_top-b0`` under the release bars stopped at once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   ``runs/signoff.csv`` had no row of ``mcr_top-b0``, and the command takes ``--record`` only in a run of
   its own, not beside ``--release``. Its first whole run was made at once in the clone, with
   ``--record`` and without the release bars (run S19, stopped before its end). The Makefile now says so.

2. A0's top under the release bars was killed by the kernel for want of memory after 27 minutes, with
   every check that had ended passing (lock, size, design, structure, equiv, crossings, coverage, bench,
   rtl, placement, gatesim, grid, macros, parasitics, electrical, slack 42 of 42, corners, power)::

       Out of memory: Killed process 3210 (python3) total-vm:20235168kB, anon-rss:16251496kB

   The command's own process of a top run holds about 16 GB; two top runs side by side, with the own
   checks of both revisions, took the machine's 47 GB. It was started again at 15:52 beside S19, with
   the other work held back and a guard that would stop it, not S19, past 43.5 GB; at 16:09, while the
   A0 own checks' gate-level runs and B0's proof ran as well, the guard stopped it. A third try at 16:49
   (four threads) was stopped at 17:09: S19's DRC showed that the 400 DRC windows of a top take over two
   hours with four or six at a time beside another run, so it could not end before this landing. A0's
   top has no verdict under the release bars; its last whole run is S13 (SIGNOFF PASS, commit b42944f),
   which M1 rebuilt with the same figures, and M2 rebuilt the same layout.

3. B0's own equivalence proof (``b0-equiv``) ended with no answer after 994 s::

       equiv: mcr_slice, 994 s, exit 2: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
       relation used up its share at 992 s; no-proof no relation between the registers was found

   Its inputs equal run V1's byte for byte; the proof ran with 8 threads (``THREADS=8``) where V1 had 6.
   Run again in the working checkout with 6 threads, under the same load, it ended EQUIVALENT in 212 s.
   The proof is now pinned to 6 threads (commit 4677ff6).

4. The own checks and the hand-off SDC comparisons that read a top's run failed for want of it
   (``check-ir-split``, ``check-ir-split-b0``, ``check-handoff-sdc-B0``), and the rest of the graph was
   stopped, to be run again once the two top runs had ended.

Own checks that ran to their end on the release's layouts::

    own-a0: check-spares passed
    own-a0: check-targets passed
    own-b0: test-b0-equiv passed      (change-2 case refused with a difference in 114 s;
                                       change-1 case refused with no answer in 554 s, a listed miss)
    own-b0: b0-scan-sim passed
    own-b0: b0-xcheck passed
    own-b0: b0-top-scan-sim passed
    own-b0: b0-top-xcheck passed
    own-b0: b0-gds-compare passed
    own-b0: b0-top-unchanged passed
    own-b0: check-spares-b0 passed
    own-b0: check-targets-b0 passed

The parts run again after the stop
----------------------------------

In the same clone, after its update to commit 731298f (B0's proof pinned to 6 threads; no design or
flow file changed), one at a time or two side by side::

    own-a0: equiv-slice passed        (EQUIVALENT in 15 s)
    own-a0: equiv-top passed          (EQUIVALENT in 33 s)
    own-a0: check-bump-sources passed
    own-a0: check-netlist-sims passed (scan shift through 16 and 19 chains, four-state reset runs)
    own-b0: b0-equiv passed           (EQUIVALENT in 174 s)

and, once S19 had written its netlists, extraction and IR (it was stopped later, before its end)::

    own-b0: flat-timing-b0 passed     (run F3)
    own-b0: check-ir-split-b0 FAILED  (cannot run: S19 had written no report.json; the slice's part
                                       read 0.240% / 0.244%, and S19's IR logs give the top 1.36% / 1.29%)

The hand-off SDC of both slices was written from their release runs and compared with them::

    hand-off SDC of mcr_slice: PASS   (A0: every endpoint of 51,122 equal to 0.00 ps, SS and FF, both modes)
    hand-off SDC of mcr_slice: PASS   (B0: 51,126 endpoints, the same)

and their hand-off folders gathered (``make handoff-A0-mcr_slice handoff-B0-mcr_slice``)::

    manifest: A0 mcr_slice: 17 files, run mcr_slice (release run, PASS)
    manifest: B0 mcr_slice: 17 files, run mcr_slice-b0 (release run, PASS)

The manifests say "with uncommitted changes": the build redraws the committed layout pictures in
``runs/``, which the clone then holds as changed files.

Not run in M2, for want of a top run that had ended when they were due: A0's ``check-ir-split`` and
``flat-timing`` on the release's runs (F2 and S13 give them for the same layout), the hand-off SDC
comparison of both tops (run H1 gives A0's, on the same layout, to 0.00 ps), and the hand-off folder of
A0's top, which needs a sign-off run of its own.

Duration
--------

The builds took 13 minutes and the two slices' runs about an hour more, side by side; the graph then
stopped on memory at 15:41, 106 minutes in. The whole of M2 with its reruns, from 13:55 to the stop of S19 at 17:55,
did not end in one go, so it gives no figure for a ``make signoff`` over both revisions; M1, of A0
alone, took 2 hours 15 minutes. Two top runs side by side need about 32 GB for the command's own two
processes, and each top's DRC takes over an hour at six windows at a time: a ``make signoff`` that is to
end within four hours on this machine must run the two tops one after the other with more threads each,
or the DRC of one beside the other's other checks.

