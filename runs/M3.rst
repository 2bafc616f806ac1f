Run M3: release 1.0 again, make release over both revisions from a clean clone
==============================================================================

``make release THREADS=8 SIGNOFF_TOP_LOCK=/var/cache/crinoline/top.lock`` in a fresh clone of commit
af31e11 with an empty ``build/`` (a link to a new folder), started at 18:11 beside run S20 (B0's top,
whole, with ``--record``, in the clone of run M2), which held the same top-run lock. At that commit the
make graph ran the two top runs one after the other, each holding the lock. It did not end in one go:
one run was killed for memory and run again by its make target, and the graph was stopped while it
waited for the lock and its remaining parts were run by their own make targets in the same clone, as
below. All figures below come from this clone unless another run is named.

Builds
------

18:11 to 18:27 (16 minutes, beside S20): A0's slice to GDS and views, then A0's top and B0's slice
(synthesis of the patched RTL, the ECO on A0's routed slice, its views), then B0's top. The DEFs of all
four equal those of M2's clone byte for byte; the GDS files of A0's slice and of B0's top equal M2's
record for record but for the dates of the library and structure headers (compared with a short
record-by-record reader, outside the project).

Slices under the release bars
-----------------------------

::

    SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

A0's slice ran from 18:27 to 19:32. B0's slice was killed by the kernel at 18:51, 24 minutes in, when
S20, both slices' runs and the builds' last simulations held the machine's memory::

    Out of memory: Killed process 25599 (python3) total-vm:9738644kB, anon-rss:5422972kB ... oom_score_adj:500

A memory guard started beside the runs had marked the slice runs as the kernel's first choice, so as to
keep S20, and had paused the slice runs twice while less than 3 GB was free (18:36 to 18:37 and 18:39 to
18:54); memory ran out during the second pause all the same. The killed run had passed every check it
had ended (lock, size, structure, design, equiv, crossings, parasitics, electrical, corners, slack 36 of
36, grid). It was run again by its make target (``make signoff-b0-slice SIGNOFF_FLAGS=--release``) from
19:32 to 20:23, once A0's slice run had ended, and passed.

Tops under the release bars
---------------------------

At 20:41 the graph was waiting for S20's lock, and S20's single-threaded SDC audits still had half an
hour to go. A top run now takes about three hours (S20), so run one after the other the two tops
could not have ended within the session. The waiting make was stopped, and the two top runs were
started by their make targets in the same clone, without the lock:

- ``make signoff-a0-top SIGNOFF_FLAGS=--release`` at 20:41, beside S20's last 35 minutes;
- ``make signoff-b0-top SIGNOFF_FLAGS=--release`` at 21:22, once S20 had ended and its record row had
  been committed (e920247) and taken into the clone by a fast-forward (the commit changes only
  ``runs/signoff.csv``, ``runs/runs.csv`` and ``runs/S20.rst``). B0's top's DRC windows were given a
  lower priority, so that A0's run and the four single-threaded SDC audits kept their cores.

(``-o`` told make not to redo the builds and slice runs before them.) Their verdicts::

    SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=22454 die_area_um2=1.9638e+05 core_area_um2=1.9381e+05 cell_area_um2=4887.2
             wire_length_um=5.2887e+05 power_mw=524.21 period_ns=0.909 setup_slack_ns=0.034595
             hold_slack_ns=0.008812 timed_endpoints=35375 ...

A0's top ran from 20:41 to 23:24 (2 hours 43 minutes). It started at commit af31e11; the clone moved
to e920247 during it (B0's record row only). Its figures equal S13's (setup +34.6 ps at SS, hold +8.8
ps at FF, 524.2 mW, 39,248 cells of the top); ``record`` passed 18 of 18 against S13's row, and
``goals`` passed 3 of 3, the top's die of 196,377 um2 against the goal of 202,000 um2. Where its time
went (the command's cumulative times): the checks up to ``routing`` at 64 minutes, DRC of the 400
windows at 149 minutes, and the four SDC audits at 162 minutes.

B0's top (started 21:22 at commit e920247) reported at 46 s, as the release bars allow nothing open::

    ERROR frozen       0 of 1 items passed, 46 s
            error run: frozen.start is the final layout itself [open: tool: ...]

It ran to its end at 00:15 (2 hours 53 minutes)::

    SIGNOFF FAIL mcr_top-b0 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt,
    faults
    figures: ... synth_cells=22454 die_area_um2=1.9638e+05 cell_area_um2=4887.2 power_mw=524.21
             setup_slack_ns=0.034595 hold_slack_ns=0.008812 timed_endpoints=35375 ...

Every check but ``frozen`` passed, ``goals`` and ``record`` (18 of 18, against S20's row) among them;
its figures equal S20's and A0's. Where its time went: the checks up to ``routing`` at 82 minutes, DRC at
161 minutes, and the SDC audits at 173 minutes (its DRC windows at a lower priority until A0's top
ended at 23:24).

Own checks
----------

The own checks that read no sign-off run were run by their make targets at the lowest priority beside
the top runs, from 20:42, one at a time (time in seconds, under that load)::

    A0 check-spares passed 99 s          (worst point of the die 24.23 um from a spare flop)
    A0 check-targets passed 190 s
    A0 check-netlist-sims passed 127 s   (scan shift through 16 and 19 chains, four-state reset runs)
    A0 equiv-slice passed 109 s          (EQUIVALENT in 107 s)
    A0 equiv-top passed 156 s            (EQUIVALENT in 111 s)
    A0 check-bump-sources passed 3 s
    B0 b0-equiv passed 165 s             (EQUIVALENT in 160 s, 6 threads)
    B0 test-b0-equiv passed 656 s        (change-2 case refused with a difference; change-1 case
                                          refused with no answer in 549 s, the listed miss)
    B0 b0-scan-sim passed 6 s
    B0 b0-xcheck passed 2 s
    B0 b0-top-scan-sim passed 24 s
    B0 b0-top-xcheck passed 9 s
    B0 b0-gds-compare passed 28 s        (11 layers differ, all metal or via at or above M1)
    B0 b0-top-unchanged passed 87 s      (DEF and netlist equal to A0's; GDS differs only inside mcr_slice)
    B0 check-spares-b0 passed 49 s
    B0 check-targets-b0 passed 21 s

The first try of A0's flat timing (``flat-timing``, from 20:43 at the lowest priority) was killed by
the kernel at 21:40, when the two top runs, B0's top's early checks and the flat timing's sessions
held the machine's memory::

    Out of memory: Killed process 31277 (sta) total-vm:5487740kB, anon-rss:5327448kB ... oom_score_adj:800
    FAIL: func/FF: session exited with 137, see build/checks/flat/run/func_FF/session.log
    flat timing: FAIL

Its three other sessions had given F2's figures. B0's flat timing passed beside the tops, and so did
A0's when run again after A0's top had ended; both rewrote their committed tables byte for byte::

    flat-timing-b0 passed 3318 s        (F3's figures: func SS +36.4 / +26.6 ps, FF +196.5 / +8.7 ps;
                                         shift SS +698.4 / +26.6, FF +801.0 / +8.7; skew +25.2 ps)
    check-ir-split passed 14 s           (0.240% + 1.360% = 1.600% VDD, 0.244% + 1.288% = 1.532% VSS)
    flat-timing passed 975 s             (F2's figures: func SS +35.9 / +26.6 ps, FF +196.4 / +8.7 ps;
                                         shift SS +698.9 / +26.6, FF +799.9 / +8.7; skew +25.2 ps)

The hand-off SDC files of both revisions and levels were written from the four runs' databases and
extractions while the tops ran (``make handoff-sdc``, 1,824 s at a low priority).

Once each top had ended, by their make targets, the checks that read the tops' runs::

    23:24:22 check-ir-split passed 14 s
    23:52:32 check-handoff-sdc passed 715 s        (A0: every endpoint of 51,122 in the slice and 35,368
                                                    in the top equal to sign-off's to 0.00 ps, SS and
                                                    FF, both modes, and the output ports)
    23:53:35 test-handoff-sdc passed 63 s          (both kept bad cases refused)
    23:55:36 handoff-A0-mcr_slice handoff-A0-mcr_top passed 121 s
    00:15:14 check-ir-split-b0 passed 11 s         (1.600% / 1.532%, as on S20)
    00:28:13 check-handoff-sdc-B0 passed 779 s     (B0: 51,126 and 35,368 endpoints, the same)
    00:28:35 handoff-B0-mcr_slice handoff-B0-mcr_top passed 22 s

The manifests::

    manifest: A0 mcr_slice: 17 files, run mcr_slice (release run, PASS)
    manifest: A0 mcr_top: 17 files, run mcr_top (release run, PASS)
    manifest: B0 mcr_slice: 17 files, run mcr_slice-b0 (release run, PASS)
    manifest: B0 mcr_top: 17 files, run mcr_top-b0 (release run, FAIL)

They say "with uncommitted changes": the build redraws the committed layout pictures in ``runs/``,
which the clone then holds as changed files (ImageMagick's compare counts 0 differing pixels in each of the three).

Duration
--------

From 18:11 to 00:15, when B0's top ended, and 00:28 for the checks after it: about six and a half
hours, beside S20 for its first three. It is not the figure of a ``make signoff`` in one go: one slice
run ran twice, the graph waited 40 minutes on S20's lock before it was stopped, and the own checks ran
at the lowest priority beside the tops. Its parts give the length of one: builds 16 minutes, a slice
run about an hour beside the other, a top run about 2 hours 45 minutes beside the other top, and the
own and hand-off checks about 35 minutes after them, about 4 hours 40 minutes in all. Since M3 the
graph runs the two top runs side by side and the own checks after both, as M3's parts ran; it has not
been run whole.

Against the figures in the README
---------------------------------

Every figure of M3 equals the one it is compared with: the slices' verdicts and figures those of M2,
S12 and S16 (setup +33.3 / +34.4 ps, hold +8.4 / +8.3 ps, 64.2 mW, IR 0.244%, die 19,323 um2), A0's top
those of S13 (setup +34.6 ps, hold +8.8 ps, 524.2 mW, IR 1.360% / 1.288%, die 196,377 um2) and B0's top
those of S20; the flat timing of both revisions F2's and F3's tables byte for byte; the IR split
1.600% / 1.532% in both revisions; the hand-off SDC 0.00 ps on every endpoint as in H1. Two verdicts
are new: A0's top under the release bars (PASS) and B0's top under them (FAIL, ``frozen``).
