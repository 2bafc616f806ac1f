Run M4: make release over both revisions in one go from a clean clone
======================================================================

``make release THREADS=8`` in a fresh clone of commit 3672f55 with an empty ``build/`` (a link to a
new folder), alone on the machine, started at 00:45:42 and ended at 05:09:30 with exit status 2. The
make printed ``make signoff: 263 minutes``: 4 hours 24 minutes from the first build to the last
verdict, with nothing run by hand between. At this commit the make graph runs the two slice runs side
by side with the top builds, the two top runs side by side at 8 threads each, and the own checks and
the hand-off checks of both revisions after both top runs. ``release`` is ``make signoff`` with the
release bars on each of the four runs. All figures below come from this clone.

Verdicts
--------

The make's last lines::

    make signoff: 263 minutes
    mcr_slice: passed (SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    mcr_top: passed (SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    mcr_slice-b0: passed (SIGNOFF PASS mcr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults)
    mcr_top-b0: FAILED (SIGNOFF FAIL mcr_top-b0 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults)
    own-a0: passed
    own-b0: passed
    handoff-a0: passed
    handoff-b0: passed
    handoff: passed

The exit status is non-zero for B0's top alone. Its ``frozen`` item, tried again here under the
command's version 1.6d, stops with the same message as in S19, S20 and M3 (the seventh try), and its
'tool:' row in ``signoff/pending`` makes it an error under the release bars::

    ERROR frozen       0 of 1 items passed, 38 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Every other check of the four runs passed, ``goals`` and ``record`` among them.

Timeline
--------

========================  ==================  ========================================================
Part                      Time                Notes
========================  ==================  ========================================================
A0's slice built          00:45:42 - 00:47:31 synthesis to GDS and views
B0's slice built          00:47:31 - 00:48:18 synthesis of the patched RTL, the ECO, its views
A0's and B0's top built   to 00:56:09         beside the two slice runs
mcr_slice run             00:47:31 - 01:35:39 48 minutes
mcr_slice-b0 run          00:48:18 - 01:39:16 51 minutes
mcr_top run               01:35:39 - 04:34:19 2 hours 59 minutes; routing at 3,732 s, DRC at 9,527 s,
                                              the four SDC audits at 10,703 s (the command's times)
mcr_top-b0 run            01:39:16 - 04:29:45 2 hours 50 minutes; routing at 3,095 s, DRC at 9,456 s,
                                              the SDC audits at 10,214 s
own checks of B0          04:34:19 - 05:07:22 (they waited for both top runs)
own checks of A0          04:34:19 - 04:53:35
hand-off SDC checks       04:34:19 - 05:02:23 both revisions side by side
hand-off folders          05:07:22 - 05:09:30
========================  ==================  ========================================================

The two top runs, side by side from the start, took 2 h 59 min and 2 h 50 min (M3, where they
overlapped for 2 hours only: 2 h 43 min and 2 h 53 min). Their two DRCs, at 8 threads each on the
machine's 15 cores, set the length: 2 h 37 min of each run.

Memory
------

A one-minute sample of the machine's used memory (``free``) beside the run: the peak was 44.2 GB of
47.2 GB at 02:11, 36 minutes into the two top runs, when both sign-off processes held about 11 GB each
and their early checks ran their own sessions; from 02:30 on it stayed near 30 GB. The own checks after
the tops peaked at 17.4 GB. The kernel killed nothing. The margin at the peak is 3 GB: a third heavy
job beside the two top runs would not fit, as runs M2 and M3 showed.

Figures against the earlier runs
--------------------------------

The builds give the same layouts as run M3: the DEFs of all four configurations and the netlists of
A0's slice, A0's top and B0's slice are byte for byte those of M3's clone (SHA-256 compared). The
figures equal M3's, and through it S12, S13, S16 and S20:

=====================  ===========  ===========  ===========  ===========
Figure                 mcr_slice    mcr_slice-b0 mcr_top      mcr_top-b0
=====================  ===========  ===========  ===========  ===========
Verdict, release bars  PASS         PASS         PASS         FAIL: frozen
Setup slack (worst)    +33.3 ps     +34.4 ps     +34.6 ps     +34.6 ps
Hold slack (FF)        +8.4 ps      +8.3 ps      +8.8 ps      +8.8 ps
Power                  64.19 mW     64.19 mW     524.21 mW    524.21 mW
IR drop (worst)        0.244%       0.244%       1.360%       1.360%
Die                    19,323 um2   19,323 um2   196,377 um2  196,377 um2
Placed cells           40,659       40,659       39,248       39,248
Timed endpoints        51,122       51,126       35,375       35,375
=====================  ===========  ===========  ===========  ===========

``record`` passed against the rows of S12 (A0's slice), S16 (B0's slice), S13 (A0's top) and S20
(B0's top), and ``goals`` passed at both levels (19,323 <= 19,900 um2 and 196,377 <= 202,000 um2).

Own checks
----------

Each passed; the lines below are from their logs.

A0 (``own-a0``)::

    check-spares         slice 187.8 um2 of 7,394.7 um2 of cells (2.54%); top 196.3 of 4,887.2 (4.02%)
    check-targets        slice 51.5% placed; top 990.900 x 198.180 um, 5.000:1; block SLVT 2.0%
    check-ir-split       0.240% + 1.360% = 1.600% VDD, 0.244% + 1.288% = 1.532% VSS
    flat-timing          func SS +35.9 / +26.6 ps, FF +196.4 / +8.7; shift SS +698.9 / +26.6,
                         FF +799.9 / +8.7; worst port-register skew +25.2 ps (u_slice_4, SS)
    check-netlist-sims   scan shift and four-state reset runs of both routed netlists
    equiv-slice          EQUIVALENT, 11 s
    equiv-top            EQUIVALENT, 18 s
    check-bump-sources

B0 (``own-b0``)::

    b0-equiv             EQUIVALENT, 143 s (6 threads)
    test-b0-equiv        change-2 gate refused with a difference (54 s); change-1 gate refused only
                         with no answer in 600 s (the listed miss)
    b0-scan-sim, b0-xcheck, b0-top-scan-sim, b0-top-xcheck
    b0-gds-compare, b0-top-unchanged
    check-spares-b0      the same figures as A0's
    check-targets-b0     the same figures as A0's
    check-ir-split-b0    1.600% VDD, 1.532% VSS
    flat-timing-b0       func SS +36.4 / +26.6 ps, FF +196.5 / +8.7; shift SS +698.4 / +26.6,
                         FF +801.0 / +8.7; worst port-register skew +25.2 ps (u_slice_4, SS)

Both flat-timing checks rewrote their committed tables byte for byte (F2's and F3's figures).

Hand-off: ``check-handoff-sdc`` and ``check-handoff-sdc-B0`` give sign-off's slack with the hand-off
SDC on every endpoint to 0.00 ps, at SS and FF in both modes, at both levels of both revisions (51,122
and 51,126 endpoints in the slices, 35,368 in func and 35,387 in shift in the tops), and
``test-handoff-sdc`` refused both its kept bad cases. ``make handoff`` wrote the four folders::

    manifest: A0 mcr_slice: 17 files, run mcr_slice (release run, PASS)
    manifest: A0 mcr_top: 17 files, run mcr_top (release run, PASS)
    manifest: B0 mcr_slice: 17 files, run mcr_slice-b0 (release run, PASS)
    manifest: B0 mcr_top: 17 files, run mcr_top-b0 (release run, FAIL)

They say "with uncommitted changes", as in M3: the build redraws the three committed pictures of the
routed layouts, which the clone then holds as changed files, and ImageMagick's compare counts 0
differing pixels in each.

What this run did not do
------------------------

It wrote no record rows (the release bars and ``--record`` do not go together). It ran no CI. Its
``frozen`` item of B0's top fails as the release bars require for an open 'tool:' row; the stand-in
``b0-top-unchanged`` passed.
