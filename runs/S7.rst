Run S7: the top's whole sign-off run on run U3, stopped in DRC
==============================================================

``signoff run signoff/mcr_top.toml -j 8 --record`` on the top of run U3 (commit 70dc2b8), with the slice's
run S5 under ``build/signoff/mcr_slice``. The run was stopped after 75 minutes. By then 21 checks had
passed and two had failed; DRC had finished 62 of its 400 windows of the top's GDS, which at that rate
takes about five hours, and the SDC audits behind clocks, sdc, constrained and exceptions had run for 50
minutes. Those checks, levels and record did not report, so the run has no verdict::

    PASS  structure    7 of 7 items passed, 100 s
    PASS  bench        15 of 15 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  crossings    8 of 8 items passed, 297 s
    PASS  gatesim      22 of 22 items passed, 766 s
    PASS  rtl          7 of 7 items passed, 800 s
            note: not a full proof: 2 of 21476 compare points rest on 20000 random cycles (u_refcount.sum_count[10], u_refcount.sum_count[11])
    FAIL  electrical   11 of 13 items passed, 1424 s
            fail slew/func/SS: 1 pins over; worst load_slew5246/A 0.3262 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1425 s
    PASS  power        4 of 4 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1896 s
    FAIL  ir           0 of 2 items passed, 2256 s
            fail drop/VDD: 5.43 % (at most 2.5), 38 mV at u_slice_1 (186.489, 85.164)
            fail drop/VSS: 4.6353 % (at most 2.5), 32.4 mV at u_slice_4 (557.145, 84.78)
    PASS  lvs          7 of 7 items passed, 2708 s
    PASS  routing      6 of 6 items passed, 3465 s

Lock, size, design, parasitics, corners, placement, grid and macros passed as well. The slack items are
timed through the slice's Liberty views, not flat. Each slice counts in the power check with the
63.51 mW of its own run.

The slew miss lies on the scan enable's buffer tree, which the flow's repair passed over because the
enable is constant in each mode; the ECO stage now repairs it (run U4), and run S8 judges that layout.
The drop is open: see run S6.

Flat timing on the outputs of S5 and S7 (``runs/flat_timing.csv``) gave the same picture as on U2:

.. list-table:: Flat timing, runs S5 and S7 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS (endpoints)
     - Worst skew, slice to top registers
   * - func, SS
     - +54.3
     - -30.0 (73)
     - +55.9 (u_slice_1)
   * - func, FF
     - +209.8
     - -23.8 (342)
     - +25.9 (u_slice_1)
   * - shift, SS
     - +717.9
     - -30.8 (78)
     - +56.0 (u_slice_1)
   * - shift, FF
     - +813.8
     - -24.3 (357)
     - +25.9 (u_slice_1)

Every hold miss is on ``sb_rd_data`` into a slice's landing register. Flat, the derates act on the whole
clock path, from the top's root through the slice, so a slice register's late clock lies further from
the input's reference than the slice's view shows; the slices whose clock pins took the delay buffers of
the stream window are clocked later still. ``make test-flat-timing`` refused its bad case (slice 3's clock
buffers slowed) on these outputs.
