Run S2: first whole sign-off run of the slice
=============================================

A whole ``signoff run signoff/mcr_slice.toml`` on the routed slice of run R5 (commit 9065ca2 and the
lockup-latch allowance of a4091e4), with ``-j 6``. It was stopped after 50 minutes, once every check but the
slice's mutants had reported, because its result had already called for a new layout.

Every check whose items were all judged passed, apart from the pending rows that the run no longer needed:
lock, design, size, bench, coverage, gate-level simulation from random starts, equivalence with the
synthesized netlist and the RTL, crossings, placement, macros, grid, routing, antennas, DRC, LVS, the
timing of both modes at SS, TT and FF (slack, clocks, electrical, constraints, exceptions). Earlier
``--only`` runs on the same layout had read +33.7 ps of setup at SS and +8.7 ps of hold at FF, 18.7 ps of
clock skew, 10.6 ps of port skew and 28.7 ps of clock slew.

Three checks could not judge the layout::

    OPEN  parasitics   0 of 3 items passed
            fail SS: 39 of 37692 loaded nets have no or partial parasitics (unrouted or open?): _01883_, ...
    OPEN  power        0 of 1 items passed
            error run: the parasitics do not fit the layout (net scan_lockup_scan_out\[10\] not found)
    OPEN  ir           0 of 1 items passed

Each of the 39 nets touches one of the 16 lockup latches, which were named after their scan output bit
(``scan_lockup_scan_out[3]``). The brackets in an instance name were read as a bus bit, so extraction gave
those nets no parasitics and the power analysis could not find them. The latches are now named
``scan_lockup_scan_out_3`` and so on (run R6). Structure also listed the lockup latches and the two low
bits of ``bcast_length`` (fixed at 2 by the length rule) as unexpected; both are now allowed with reasons.

.. list-table::
   :header-rows: 1

   * - Check
     - S2 (R5 layout)
   * - parasitics, power, ir
     - could not run: lockup-latch net names
   * - structure
     - lockup latches and two length bits not listed
   * - every other check
     - passes, but for pending rows to remove

Not run to the end: the slice's own mutant draw. The next whole run (S3) is on the R6 layout with spares.
