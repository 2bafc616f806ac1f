Run S13: the top signs off
==========================

A whole ``signoff run signoff/mcr_top.toml --record -j 10`` at commit b42944f, 83 minutes, on the top of
run U8 (the supply grid through M7 to M9, the slice of run U8 under it), with the slice's run S12 as its
level below::

    SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC took 61 minutes of it; the SDC audits (clocks, exceptions, constrained, sdc) ran alongside and ended
last. The stale IR rows that had failed the ir item of the stopped run before it were gone from the
pending list. ``record`` added the top's figures to ``runs/signoff.csv``.

.. list-table:: Figures of run S13
   :header-rows: 1

   * - Figure
     - S13
   * - Setup slack, worst of SS, TT, FF, both modes
     - +34.6 ps (``desc_length[6]`` into ``u_desc_in``)
   * - Hold slack, worst
     - +8.8 ps
   * - Port skew at SS, core_clk / cfg_clk; clock slew at TT (limit 60 ps)
     - 17.3 ps (limit 45.45) / 7.5 ps (limit 250); 28.1 ps
   * - Static IR drop from the 624 VDD and 540 VSS bump points (limit 2.5%)
     - VDD 1.36% at slice 1, VSS 1.29% at slice 7
   * - Power on the workload, TT, the eight slices included
     - 524.2 mW
   * - Mutants caught (all / control)
     - 96.7% / 90%
   * - DRC
     - 258 rules of the deck on 400 of the die's 2,000 windows (the command's sample; another seed draws
       others); no judged marker. 754,438 markers lie in 15 rules that stock blocks break too, which the
       command does not judge
   * - Cells of the top (slices not counted); cell area
     - 39,248; 4,887 um2
   * - Exceptions; excepted endpoints
     - 17; 371

With the slice's run S12, ``make check-ir-split`` reads 0.240% + 1.360% = 1.600% on VDD and 0.244% + 1.288%
= 1.532% on VSS, against 0.5%, 2.5% and 3%: pass.
