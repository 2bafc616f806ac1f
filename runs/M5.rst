Run M5: release 1.1, make release over both revisions from a clean clone
========================================================================

``make release THREADS=8`` in a fresh clone of commit dd176f2 with an empty ``build/`` (a link to a new
folder), alone on the machine, started at 13:31:35 and ended at 15:15:05 with exit status 0. The make
printed ``make signoff: 103 minutes``. Nothing was run by hand in the clone between. All figures below
come from this clone.

What changed since release 1.0 (M4, commit 3672f55): B0's top configuration has no ``[frozen]`` table
and ``signoff/pending`` is empty (``runs/history.rst``, "Release 1.1"); ``b0-top-unchanged`` judges
B0's top files as they stand and compares the slice cells in B0's top GDS with B0's slice GDS, and it
and ``test-b0-gds-compare`` run with their bad cases among B0's own checks; the build draws its
pictures and tables under ``build/``; the last lines name each run's verdict word and say whether the
design is signed off. No RTL, constraint, floorplan or layout script changed.

Before the run, the changed configuration was read by ``signoff validate`` (valid) and run with
``--only lock,frozen,structure,design`` and an output folder of its own on the working checkout's
build: ``frozen`` N/A ("the configuration freezes nothing"), the other three passed (SIGNOFF PARTIAL).

Verdicts
--------

The make's last lines::

    make signoff: 103 minutes
    mcr_slice: PASS (SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    mcr_top: PASS (SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    mcr_slice-b0: PASS (SIGNOFF PASS mcr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults)
    mcr_top-b0: PASS (SIGNOFF PASS mcr_top-b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
    own-a0: passed
    own-b0: passed
    handoff-a0: passed
    handoff-b0: passed
    handoff: passed
    design signed off: 4 configurations SIGNOFF PASS, 5 own and hand-off check groups passed

Every report says ``"release": true``. In B0's top run ``frozen`` is N/A ("the configuration freezes
nothing"), and ``levels`` (1 of 1), ``goals`` (3 of 3), ``record`` against S20's row (18 of 18) and
``lock`` (1 of 1) passed. B0's slice run passed ``frozen`` against A0's routed slice (14 of 14 items).

Timeline
--------

========================  =====================  ==================================================
Part                      Time                   Notes
========================  =====================  ==================================================
Builds                    13:31:35 - 13:35:44    A0's slice views at 13:32:22, B0's at 13:32:41
mcr_slice run             13:32:22 - 13:52:55    21 minutes
mcr_slice-b0 run          13:32:41 - 13:53:53    21 minutes
mcr_top run               13:52:55 - 14:57:42    65 minutes; DRC reported at 3,735 s
mcr_top-b0 run            13:53:53 - 14:58:14    64 minutes; DRC reported at 3,755 s
Own checks                14:58:14 - 15:14:28    after both top runs; A0's ended at 15:07:06
Hand-off SDC checks       14:58:14 - 15:10:36    both revisions side by side
Hand-off folders          15:14:28 - 15:15:05    four folders with manifests
========================  =====================  ==================================================

The same graph took 263 minutes in M4 on the earlier machine, whose top runs took 2 h 59 min and 2 h
50 min (their DRC alone 2 h 37 min each). The command's version (1.6d) and the tools' versions are
those of M4; this machine has 15 cores and 47 GB as before. Used memory, sampled every minute, peaked at
43.1 GB at 14:06:35, in the first quarter hour of the two top runs; the kernel killed nothing.

Layouts and figures against M4
------------------------------

M4's build folder is not on this machine, so commit 3672f55 was built again in a clone of its own after
M5 had ended (``make build-b0-top THREADS=8``). The DEFs and netlists of all four configurations are
byte for byte those of that build (SHA-256), and so are the GDS files once the stream's time stamps
are set to zero (``scripts/gds_digest.py``; the raw GDS files differ in those stamps alone). M4's record
states that its DEFs and netlists equalled M3's, which were built from the same layout scripts.

=====================  ============  ============  ============  ============
Figure                 mcr_slice     mcr_slice-b0  mcr_top       mcr_top-b0
=====================  ============  ============  ============  ============
Verdict, release bars  PASS          PASS          PASS          PASS
Setup slack (worst)    +33.3 ps      +34.4 ps      +34.6 ps      +34.6 ps
Hold slack (FF)        +8.4 ps       +8.3 ps       +8.8 ps       +8.8 ps
Power                  64.19 mW      64.19 mW      524.21 mW     524.21 mW
Die                    19,323 um2    19,323 um2    196,377 um2   196,377 um2
Timed endpoints        51,122        51,126        35,375        35,375
=====================  ============  ============  ============  ============

Each figure equals M4's. The only verdict that differs is B0's top's, FAIL on ``frozen`` in M4.

Own and hand-off checks
-----------------------

Each passed. Lines from their logs:

A0 (``own-a0``)::

    check-spares         slice 187.8 of 7,394.7 um2 of cells (2.54%); top 196.3 of 4,887.2 (4.02%);
                         worst point of the die 24.23 um from a spare flop (1 um sampling)
    check-targets        slice 51.5% placed; top 990.900 x 198.180 um, 5.000:1; block SLVT 2.0%
    check-ir-split       0.240% + 1.360% = 1.600% VDD, 0.244% + 1.288% = 1.532% VSS
    flat-timing          func SS +35.9 / +26.6 ps, FF +196.4 / +8.7; shift SS +698.9 / +26.6,
                         FF +799.9 / +8.7; worst port-register skew +25.2 ps (u_slice_4, SS)
    check-netlist-sims   scan shift of 16 and 19 chains, reset runs of both routed netlists
    equiv-slice, -top    EQUIVALENT, 5 s and 8 s
    check-bump-sources   156 bumps, 624 points on VDD, 540 on VSS, as committed

B0 (``own-b0``)::

    b0-equiv             EQUIVALENT, 67 s (6 threads)
    test-b0-equiv        change-1 gate refused with a difference in 128 s; change-2 gate refused
                         with a difference in 28 s
    b0-scan-sim, b0-xcheck, b0-top-scan-sim, b0-top-xcheck
    b0-gds-compare       11 layers differ, all metal or via (M1 to M6, V1 to V5)
    test-b0-gds-compare  the extra active shape refused
    b0-top-unchanged     DEF and netlist equal to A0's; 11 layers differ from A0's top GDS, inside
                         mcr_slice only; mcr_slice and the 112 cells below it equal B0's slice GDS
    test-b0-top-unchanged  the M7 box, the moved component and A0's top GDS in B0's place refused
    check-spares-b0, check-targets-b0, check-ir-split-b0  A0's figures
    flat-timing-b0       func SS +36.4 / +26.6 ps, FF +196.5 / +8.7; shift SS +698.4 / +26.6,
                         FF +801.0 / +8.7; worst port-register skew +25.2 ps (u_slice_4, SS)

The change-1 bad case had been refused only with no answer in 600 s in M2 to M4, a listed miss. Here,
with the same proof at the same version and thread count, it was refused with a difference. The miss
stays listed, since the outcome depends on the machine or the run.

Both flat-timing tables under ``build/`` equal the committed ``runs/flat_timing.csv`` and
``runs/flat_timing_b0.csv`` byte for byte. The hand-off SDC gives sign-off's slack on every endpoint to
0.00 ps at SS and FF in both modes, at both levels of both revisions (51,122 and 51,126 endpoints in the
slices, 35,368 in func and 35,387 in shift in the tops), and ``test-handoff-sdc`` refused both its bad
cases. ``make handoff`` wrote the four folders::

    manifest: A0 mcr_slice: 17 files, run mcr_slice (release run, PASS)
    manifest: A0 mcr_top: 17 files, run mcr_top (release run, PASS)
    manifest: B0 mcr_slice: 17 files, run mcr_slice-b0 (release run, PASS)
    manifest: B0 mcr_top: 17 files, run mcr_top-b0 (release run, PASS)

Each manifest gives commit dd176f210eeb with no mark of uncommitted changes, and ``git status`` in the
clone after the run showed nothing.

What this run did not do
------------------------

It wrote no record rows, since the release bars and ``--record`` do not go together, and it ran no CI.
The lock check passed in each of the four runs. The DRC covered the command's
sample of windows, as in every whole run.
