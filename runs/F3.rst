Run F3: flat timing of revision B0's top with B0's slice in all eight places
=============================================================================

``make flat-timing-b0`` in the release clone (run M2, commit 731298f, the layouts of commit a0e3c58):
the top's netlist and SPEF from B0's top run S19 with B0's routed slice netlist and SPEF from M2's
``mcr_slice-b0`` run read under each of the eight instances, one corner's Liberty a session, at SS and
FF in both modes, in the same timer and session as F2. S19 had written its netlists and extraction
(its parasitics check passed) though it was stopped before its end::

    mode   corner  setup WNS  setup TNS  fails  hold WNS  fails  worst skew (ps)
    ----------------------------------------------------------------------------
    func   SS           36.4        0.0    0.0      26.6    0.0  +25.2 (u_slice_4)
    func   FF          196.5        0.0    0.0       8.7    0.0  +10.0 (u_slice_4)
    shift  SS          698.4        0.0    0.0      26.6    0.0  +24.9 (u_slice_4)
    shift  FF          801.0        0.0    0.0       8.7    0.0  +10.0 (u_slice_4)
    flat timing: PASS

Against F2 (A0 on S12 and S13): setup at SS +36.4 ps against +35.9 ps, the worst path again from the
descriptor inputs (``desc_length[6]`` into ``u_desc_in``); hold at FF +8.7 ps, the same scan path inside
each slice; the worst skew between port registers 25.2 ps at SS, slice 4 against its neighbours, as in
A0, within the 30 ps allowance. Every figure is in ``runs/flat_timing_b0.csv``, which the run writes.
