Run S12: the slice signs off with the B0 bits kept
=================================================

A whole ``signoff run signoff/mcr_slice.toml --record -j 6`` at commit b42944f, 32 minutes, on the slice
that the flow builds from the RTL with the P_Key's full-member bit and the copy's full-only bit kept
through synthesis (run U8)::

    SIGNOFF PASS mcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Without keep, synthesis had removed those two bits of the launch decision's input register, and with
them the spare and carried registers behind them, so revision B0's drop term had nothing to read. With
keep, the ten registers stay. ``record`` replaced S10's figures in ``runs/signoff.csv``.

.. list-table:: Figures of run S12 against run S10
   :header-rows: 1

   * - Figure
     - S10
     - S12
   * - Setup slack, worst of SS, TT, FF, both modes
     - +35.7 ps
     - +33.3 ps
   * - Hold slack, FF
     - +6.8 ps
     - +8.4 ps
   * - Port skew at SS (limit 45.45 ps); clock slew at TT (limit 60 ps)
     - 9.5 ps; 29.3 ps
     - 7.8 ps; 28.5 ps
   * - Static IR drop, VDD / VSS (limit 0.5%)
     - 0.244%
     - 0.240% / 0.244%, at the first copy-table SRAM
   * - Power on the workload, TT
     - 64.1 mW
     - 64.2 mW
   * - Mutants caught (all / control); line / branch coverage
     - 93.3% / 100%; 99.7% / 99.6%
     - 93.3% / 100%; 99.7% / 99.6%
   * - Cells synthesized; routed; cell area
     - 30,323; 41,023; 7,396 um2
     - 30,280; 40,659; 7,395 um2

DRC ran on 41 of the slice's 204 windows (the command's sample), with the SRAMs as their LEF pins; the
33,918 markers in 11 rules that stock blocks break too are not judged. The only uncovered lines are the two of ``mcr_slice_regs`` that the coverage check names (a branch of the
register port's decode). The SRAM views are typical-only, so the timing through them, the power and the IR
drop are estimates.
