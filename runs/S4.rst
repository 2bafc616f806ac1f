Run S4: the slice signs off
===========================

A whole ``signoff run signoff/mcr_slice.toml --record`` on the routed slice of run R6, at commit 12983d5
(the committed bench of 42956ce, the pending list narrowed to the top), with ``-j 6``, 47 minutes::

    SIGNOFF PASS mcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Antennas are not applicable because the kit has no antenna rules, and ``record`` wrote its 15 figures to
``runs/signoff.csv``, which later runs are held to. Gate-level simulation of the routed netlist passed all
22 items, which confirms that the failure in run S3 came from a bench copy taken while the bench was being
edited.

.. list-table:: Figures of run S4
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of SS, TT, FF, both modes
     - +28.5 ps
   * - Hold slack, FF
     - +4.9 ps
   * - Clock latency at SS, skew, slew; port skew
     - 208 ps, 17.0 ps, 29.4 ps; 8.6 ps
   * - Static IR drop
     - 0.245% (limit 0.5%)
   * - Power on the workload
     - 63.5 mW, 46.5 of it the SRAMs' estimate
   * - DRC, router violations
     - 0, 0
   * - Mutants caught (all / control); line / branch coverage
     - 93.3% / 100%; 99.7% / 99.6%
   * - Cells placed, cell area
     - 37,985, 7,148 um2

The SRAM views are typical-only, so the timing through them, the power and the IR drop are estimates. The
slice's outline is the one of run P1; the proposed band revision would change it and call for a new run.
