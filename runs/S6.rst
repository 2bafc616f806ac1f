Run S6: the first whole sign-off run of the top
===============================================

``signoff run signoff/mcr_top.toml -j 8 --record`` on the top of run U2 (commit cc8c555), with the slice's
run S5 under ``build/signoff/mcr_slice``. The run was stopped after 45 minutes, during DRC, once the
items below had shown what the next layout had to change; the checks drc, routing, clocks, sdc,
constrained, exceptions, levels and record did not report::

    FAIL  structure    5 of 6 items passed, 82 s
            fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_scan_out_16, scan_lockup_scan_out_17, scan_lockup_scan_out_18
    FAIL  electrical   11 of 13 items passed, 1353 s
            fail slew/func/SS: 1 pins over; worst load_slew5246/A 0.3262 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1354 s
    FAIL  ir           0 of 2 items passed, 2177 s
            fail drop/VDD: 5.43 % (at most 2.5), 38 mV at u_slice_1 (186.489, 85.164)
            fail drop/VSS: 4.6353 % (at most 2.5), 32.4 mV at u_slice_4 (557.145, 84.78)
    PASS  lvs          7 of 7 items passed, 2616 s

Lock, size, design, bench (15 items, the whole hierarchy on the RTL), equivalence, crossings, coverage,
placement, grid, gate-level simulation (22 items, the routed netlist of the top with the slices' RTL),
parasitics, corners, macros, power, rtl and mutants passed as well.

The latches are the lockup latches of the top's own chains 16 to 18, now listed under ``[[allow]]``. The
slew miss is mended by the top's ECO stage (run U3). The drop is open: the supply is fed at 156 bumps
only, the slices draw about 3.3 W/mm2, and M8 and M9 have 0.4 ohm a square. Straps at a 5.4 um pitch on
M8 and M9, or on M8 alone, overflowed global routing by 20,000 to 100,000 tracks in trials (the M6 to M9
stacks and the strip's hold buffers took M7), so the grid of U2 stays.

Flat timing of the same layout (``make flat-timing`` on the outputs of S5 and S6) passed setup at both
corners and both modes (+53.8 ps at SS) but missed hold by up to 30.4 ps at SS and 23.9 ps at FF on
``sb_rd_data`` into the slices' landing registers (75 and 343 endpoints), and the slices' registers
were clocked up to 55.9 ps after the top registers that they talk to, against the 30 ps allowance.
