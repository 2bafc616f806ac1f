Run M1: make signoff from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit f5f06b2, with an empty ``build/``, in one go (about 2 hours
15 minutes on 8 threads): synthesis, layout and GDS of the slice, its whole sign-off run, synthesis, layout
and GDS of the top, its whole sign-off run, and the project's own checks on the routed layouts
(``own-checks``)::

    SIGNOFF PASS mcr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mcr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    spares: PASS / targets: PASS / ir split: PASS / flat timing: PASS /
    scan shift: PASS (16 and 19 chains) / x check: PASS (both levels) / bump sources match

Every figure that the two runs print equals that of runs S12 and S13 (synthesized cells, cell area, wire
length, power, setup and hold slack, timed endpoints), and the flat timing equals run F2, so the committed
files rebuild the signed-off layouts. In the clone the lock check has no locked limits beside the
checkout to compare and is not applicable; runs S12 and S13, made in the working checkout, passed it.
