Run G1: the top's supply grid, judged by its static drop
========================================================

Runs S6 to S8 failed the top's static drop at 5.43% (VDD) and 4.64% (VSS), against 2.5%. We rebuilt
the grid of the routed top of U4 in the place-and-route tool with each variant below, wrote it as DEF,
and ran the same analysis as the sign-off command: its layer resistances, its instance powers of run
S8 (520 mW), and the bump feed points, taken again from the variant's own M9 straps. Signal wires were
taken out first, since the grid builder cannot work around them. The variant of the old grid gave
5.43%, the figure of S8.

The cause was in the old grid's vias. It stacked vias from each M9 strap straight down to every M6
strap that it crossed, and those stacks took the places where the M8 straps cross the M9 straps:
only 368 of the 3,312 M8 to M9 crossings had a via, so M8 spread almost no current. With M7 straps
between M8 and M6, every M8 crossing got its via (3,312), and the drop fell by half.

.. list-table:: Static drop of VDD for each grid (S8's powers, bumps of 16 um at 50 um a rail)
   :header-rows: 1

   * - Grid
     - Drop
   * - Old grid: M8 and M9 1.6 um every 10.8 um, stacks from M9 to M6
     - 5.43%
   * - The same with eight feed points along each strap under a pad, not three
     - 5.20%
   * - M8 and M9 2.0 um wide
     - 4.97%
   * - M7 straps of 0.544 um under the M9 straps (every 10.8 um), joined to M6 and M8
     - 2.91% (VSS 2.89%)
   * - The same with M8 and M9 2.0 um wide
     - 2.62%
   * - M7 straps every 5.4 um, M8 and M9 1.6 um every 10.8 um
     - 2.47%
   * - M7 every 10.8 um, M8 and M9 2.0 um every 6.48 um
     - 1.80%
   * - M7 every 5.4 um, M8 and M9 2.0 um every 6.48 um (adopted, on a 5.376 um pitch)
     - 1.32%

M7 straps of 0.544 um (the kit's widest M7) every 5.4 um for each rail took 2.4% of M7's use at the
top's global route (2.2% before), with no overflow. The adopted pitch is 5.376 um (84 M7 tracks), so
that every strap is centred on a track and blocks 11 tracks, 26% of the layer. Denser M8 and M9 straps
cost no routing track, since they now join M7 only.

The adopted grid, still at 5.4 um, gave 1.32% (VDD) and 1.34% (VSS) again inside the flow, on a trial
top after its global route, with S8's instance powers. The sign-off command's own figure is in the run that signs the top.

What these trials did not check: the kit's design rules on the new vias (the sign-off DRC does), and the
drop with the powers of the new layout.
