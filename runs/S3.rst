Run S3: whole sign-off run of the slice with spare cells
========================================================

A whole ``signoff run signoff/mcr_slice.toml`` on the routed slice of run R6 (commit aab8848: spare cells,
lockup latches named without brackets), with ``-j 6``, 58 minutes.

Every check passed its own items. The verdict was still SIGNOFF FAIL, for three reasons:

- the pending list still held rows for checks that now pass, which sign-off refuses (``nothing fails
  under the pending row``); those rows are removed;
- ``record`` had no row in ``runs/signoff.csv``, which only a run with ``--record`` writes;
- gate-level simulation of the routed netlist failed one run::

      OPEN  gatesim      21 of 22 items passed
              fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL: 4 errors,
              first: cfg_ack rose while the core was in reset or initializing

The synthesized netlist passed the same run. The cause was the bench, not the netlist: the testbench was
being edited while this run built its gate-level benches, and the routed netlist's bench was compiled from a
copy that already had the new acknowledge sweep of the resets run but still the old check, which flags an
acknowledge during a core reset even for an access that the core finished before the reset took effect.
The specification allows that acknowledge, and the committed bench (42956ce) checks it so. Rebuilt from the
committed bench with the same command lines, the routed netlist passes the resets run from all four starts,
and its per-cycle trace of the slice outputs and the core-side handshake equals the RTL's. The lesson is
to leave the bench alone while a whole run is building.

.. list-table:: Figures of run S3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of SS, TT, FF, both modes
     - +28.5 ps
   * - Hold slack, FF
     - +4.9 ps
   * - Clock latency at SS, skew, slew
     - 208 ps, 17.0 ps, 29.4 ps
   * - Port skew
     - 8.6 ps
   * - Static IR drop
     - 1.71 mV, 0.245% (limit 0.5%)
   * - Power on the workload
     - 63.5 mW, 46.5 of it the SRAMs' estimate
   * - DRC, router violations
     - 0, 0
   * - Mutants caught (all / control)
     - 93.3% / 100%
   * - Line / branch coverage
     - 99.7% / 99.6%
   * - Cells placed
     - 37,985 (7,148 um2)

The SRAM views are typical-only and their power comes from the estimate in the limits, so the timing through
them, the power and the IR drop are estimates. Run S4 repeats the whole run with ``--record`` and the
narrowed pending list.
