Run M7: release 1.2, make release over both revisions from a clean clone
========================================================================

``make release THREADS=8`` in a fresh clone of commit c70069f with an empty ``build/`` (a link to a new
folder), started at 15:29:37 and ended at 19:04:28 with exit status 0. The make printed ``make signoff:
214 minutes``. Nothing was run by hand in the clone between. The clone lay beside the working checkout,
so each run's ``lock`` check compared the locked limits. All figures below come from this clone.

What changed since run M6 (commit 8239279): the two top runs of the make graph take turns through the
lock file ``SIGNOFF_TOP_LOCK``, and the documents and records were brought up to M6 and M6b. No RTL,
constraint, floorplan, layout script or sign-off configuration changed.

CI (``.ci/run`` in another fresh clone of c70069f, with an empty HOME and only the system's PATH in the
environment) passed in 616 s beside the first ten minutes of M7.

Verdicts
--------

The make's last lines::

    make signoff: 214 minutes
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

Every report says ``"release": true``. ``lock`` passed in all four runs ("0 of 2 locked files are
missing or changed"). B0's slice run passed ``frozen`` against A0's routed slice and ``equiv``
(12,351 of 12,351 next states, 538 s). Both top runs passed ``levels`` (each on its own revision's slice report),
``goals`` (3 of 3) and ``record``.

Timeline
--------

========================  =====================  ==================================================
Part                      Time                   Notes
========================  =====================  ==================================================
Builds                    15:29:37 - 15:39:04    slice views at 15:30:27 and 15:31:00; tops beside
mcr_slice run             15:30:44 - 16:17:31    47 minutes, 10 of them beside CI
mcr_slice-b0 run          15:31:23 - 16:18:55    47 minutes
mcr_top run               16:17:36 - 17:24:40    67 minutes, holding the top lock; DRC 3,766 s
mcr_top-b0 run            17:24:47 - 18:43:16    78 minutes, after the lock was freed; DRC 4,412 s
Own checks                18:43:16 - 19:03:46    both revisions side by side
Hand-off SDC checks       18:43:16 - 18:58:58    both revisions side by side
Hand-off folders          19:03:46 - 19:04:27    four manifests, each "commit c70069f90911"
========================  =====================  ==================================================

Used memory, sampled every minute, peaked at 35.4 GB at 15:34:37, while the slices were built and CI
ran beside them. From the first top run on it stayed at or below 23.0 GB (17:45:38). The kernel killed
nothing. Taking turns made the graph 99 minutes longer than M6's (115 minutes).

Figures
-------

=====================  ============  ============  ============  ============
Figure                 mcr_slice     mcr_slice-b0  mcr_top       mcr_top-b0
=====================  ============  ============  ============  ============
Verdict, release bars  PASS          PASS          PASS          PASS
Checks passed          29            30            30            30
Setup slack (worst)    +25.2 ps      +24.7 ps      +46.0 ps      +46.0 ps
Hold slack (FF)        +3.7 ps       +4.3 ps       +8.5 ps       +8.5 ps
Power                  64.30 mW      64.30 mW      524.86 mW     524.87 mW
Static IR drop         0.244%        0.244%        1.363%        1.363%
Die                    19,323 um2    19,323 um2    196,377 um2   196,377 um2
Placed cells           40,806        40,806        39,574        39,574
Timed endpoints        51,470        51,474        35,375        35,375
=====================  ============  ============  ============  ============

These equal M6's and, for B0's top, M6b's. ``make update-runs`` in the clone afterwards found every
routed picture, spare map and flat-timing table byte-equal to the committed ones (copied from M6), and
``git status`` in the clone showed nothing.

Own and hand-off checks
-----------------------

All passed. Flat timing, with each revision's slice in all eight places:

======  ======  ===============  ===============  ===============  ===============  =================
Mode    Corner  A0 setup         A0 hold          B0 setup         B0 hold          Worst skew A0/B0
======  ======  ===============  ===============  ===============  ===============  =================
func    SS      +46.0 ps         +21.8 ps         +46.0 ps         +21.9 ps         +17.0 / +17.1 ps
func    FF      +223.8 ps        +6.4 ps          +224.0 ps        +6.4 ps          -13.8 / -13.8 ps
shift   SS      +679.4 ps        +25.4 ps         +678.9 ps        +25.4 ps         +16.9 / +16.9 ps
shift   FF      +758.3 ps        +7.2 ps          +758.3 ps        +7.2 ps          -13.8 / -13.8 ps
======  ======  ===============  ===============  ===============  ===============  =================

- Spares: 2.53% of the slice's cell area, 4.00% of the top's; the farthest point of the die is 24.23 um
  from a spare flop. The same in B0.
- IR split: VDD 1.602%, VSS 1.534% over both levels (slice 0.240% / 0.244%, top 1.363% / 1.290%), in
  both revisions.
- ``b0-equiv``: EQUIVALENT in 87 s. ``test-b0-equiv`` refused both bad cases with a difference (188 s
  and 32 s).
- The equivalence of the routed netlists: slice 5 s, top 9 s, both EQUIVALENT.
- Hand-off SDC, both revisions and levels, SS and FF in both modes: 0 endpoints or output ports over,
  largest difference 0.00 ps.
- B0's GDS comparisons, ``b0-top-unchanged`` and their bad cases, scan shift and reset runs at both
  levels, bump sources and targets: passed.
