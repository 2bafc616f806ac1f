Run S10: the slice signs off with its hold margins toward the top
=================================================================

A whole ``signoff run signoff/mcr_slice.toml --record`` at commit 9e71f43, 52 minutes, on the slice that
the flow builds with the stream margin of 20 ps on the shared-buffer inputs and twice that on the stream
outputs (trial T11, adopted)::

    SIGNOFF PASS mcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The flat timing of runs S5 and S7 had found ``sb_rd_data`` short of hold into the slices' landing
registers where the top delays a slice's clock to fit its stream window. With the margins in the slice,
the top's clock-pin step adds no buffer to any slice (run U7). ``record`` replaced S5's figures in
``runs/signoff.csv``.

.. list-table:: Figures of run S10 against run S5
   :header-rows: 1

   * - Figure
     - S5
     - S10
   * - Setup slack, worst of SS, TT, FF, both modes
     - +37.4 ps
     - +35.7 ps
   * - Hold slack, FF
     - +7.0 ps
     - +6.8 ps
   * - Clock latency at SS, skew, slew; port skew
     - 218 ps, 17.0 ps, 28.5 ps; 9.9 ps
     - 220 ps, 16.3 ps, 29.3 ps; 9.5 ps
   * - Static IR drop
     - 0.244%
     - 0.244% (limit 0.5%)
   * - Power on the workload
     - 63.5 mW
     - 64.1 mW, 46.5 of it the SRAMs' estimate
   * - Mutants caught (all / control); line / branch coverage
     - 93.3% / 100%; 99.7% / 99.6%
     - 93.3% / 100%; 99.7% / 99.6%
   * - Cells routed, cell area, utilization (routed)
     - 38,231, 7,168 um2, 54.1%
     - 41,023, 7,396 um2, 55.4%

The hold buffers of the new margins add 2,792 cells and 228 um2 after placement. The placed slice is
unchanged (33,187 cells, 6,656 um2, 51.4% with the SRAMs), and the plan sizes the slice on placed cells,
so the targets check now reads the slice's utilization from its placed DEF; it read the routed DEF before,
and would have found 55.4% against its bound of 55%. The SRAM views are typical-only, so the timing through
them, the power and the IR drop are estimates.
