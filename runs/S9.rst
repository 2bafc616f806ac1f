Run S9: the top's DRC on layout U4, stopped
===========================================

``signoff run signoff/mcr_top.toml --only drc`` on a copy of layout U4 (the old supply grid), started
alone so that the top's DRC could be seen before the grid changed. The command checks a fifth of the
die's 10 um windows (400). It was stopped after 92 windows (53 minutes), because the machine was needed
for the new layouts, so it has no verdict.

Rules with markers in those windows that are not among the command's stock rules for the kit:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where, and what became of it
   * - V6.S.1-2-3
     - 2,544
     - the cut arrays of the stacks from M9 to M6 (cuts 34 nm apart); the grid of run U7 has no such stack,
       and its V6 cuts stand 46 nm apart
   * - M7.W.2
     - 184
     - the M7 pads of the same stacks (1.576 x 0.266 um); U7 has straps instead
   * - GCUT.AUX.1, ACTIVE.AUX.1, M2.A.1, M3.A.1, M4.W.5, M6.W.5, a rule with an empty name
     - 217, 14, 25, 5, 10, 4, 4,003
     - cell and wire shapes in the band; several lie on a window's edge. Not diagnosed; the whole run of
       the final layout decides them

The stock rules (V2 to V7 enclosure arrays, M4 to M7 spacing and the cells' own rules) had tens of
thousands of markers, as in the slice's runs.
