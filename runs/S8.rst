Run S8: the top after the ECO stage, without DRC and the function checks
========================================================================

``signoff run signoff/mcr_top.toml --only ...`` on the top of run U4 (commit fdbe349), which is U3 with the
ECO stage's repair of the scan enable's buffer tree (one cell resized, two buffers added). It left out the
checks that depend on the RTL alone (design, bench, coverage, mutants, which passed in S7 on the same RTL)
and DRC, which takes about five hours at this size::

    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  crossings    8 of 8 items passed, 236 s
    PASS  placement    4 of 4 items passed, 670 s
    PASS  rtl          7 of 7 items passed, 711 s
    PASS  gatesim      22 of 22 items passed, 721 s
    PASS  grid         7 of 7 items passed, 1155 s
    PASS  parasitics   3 of 3 items passed, 1300 s
    PASS  electrical   13 of 13 items passed, 1305 s
    PASS  slack        42 of 42 items passed, 1306 s
    PASS  corners      11 of 11 items passed, 1306 s
    PASS  macros       7 of 7 items passed, 1309 s
    PASS  power        4 of 4 items passed, 1539 s
    PASS  lvs          7 of 7 items passed, 1867 s
    FAIL  ir           0 of 2 items passed, 2010 s
            fail drop/VDD: 5.43 % (at most 2.5), 38 mV at u_slice_1 (186.489, 85.164)
            fail drop/VSS: 4.6353 % (at most 2.5), 32.4 mV at u_slice_4 (557.145, 84.78)

Routing passed as well (6 items, 2,359 s). The slew miss of S7 is gone. The block draws 520 mW on the
workload, each slice counting with the 63.5 mW of its own run.

The SDC audits behind clocks, sdc, constrained and exceptions had run for 35 minutes on both modes when
the session had to land, as in S7, so those checks and levels did not report; the early run of the top
passes sdc, constrained and exceptions on the synthesized netlist. Flat timing was not run again on U4,
whose change from U3 is two buffers and a resized cell on the scan enable's tree.
