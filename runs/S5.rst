Run S5: the slice signs off on the revised outline
==================================================

A whole ``signoff run signoff/mcr_slice.toml -j 8 --record`` on the routed slice of run U1, the
118.098 x 163.62 um outline under the 30.78 um band, at commit d79bf5b, 47 minutes::

    SIGNOFF PASS mcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``, replacing those of run S4, which was on the
outline of run P1.

.. list-table:: Figures of run S5 against run S4
   :header-rows: 1

   * - Figure
     - S4 (114.642 x 168.48 um)
     - S5 (118.098 x 163.62 um)
   * - Setup slack, worst of SS, TT, FF, both modes
     - +28.5 ps
     - +37.4 ps
   * - Hold slack, FF
     - +4.9 ps
     - +7.0 ps
   * - Clock latency at SS, skew, slew; port skew
     - 208 ps, 17.0 ps, 29.4 ps; 8.6 ps
     - 218 ps, 17.0 ps, 28.5 ps; 9.9 ps
   * - Static IR drop
     - 0.245%
     - 0.244% (limit 0.5%)
   * - Power on the workload
     - 63.5 mW
     - 63.5 mW, 46.5 of it the SRAMs' estimate
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught (all / control); line / branch coverage
     - 93.3% / 100%; 99.7% / 99.6%
     - 93.3% / 100%; 99.7% / 99.6%
   * - Cells placed, cell area, utilization
     - 37,985, 7,148 um2, 54.1%
     - 38,231, 7,168 um2, 54.1%

The flow keeps 20 ps of extra hold on ``axis_tready``, while sign-off reads its budget of 0. The slice has
164 SLVT cells (0.4%). The SRAM views are typical-only, so the timing through them, the power and the IR
drop are estimates.
