Run T7: trial of a taller band
==============================

Runs T4 to T6 showed that the 20.52 um band cannot carry the top's own wiring. To size the band, the
top was floorplanned, placed, clocked and routed globally once more with the die 10.26 um (19 rows)
taller, 955.8 x 201.42 um, which makes the band 30.78 um tall. Everything else, the netlist and the
stage scripts included, was left as it is. This is a trial only: the outline was not changed in
``flow/mcr_top/setup.tcl``, and at 4.75:1 it misses the 5:1 target. A 5:1 die of that height is
1,007.1 um wide, which leaves margins of about 26 um beside the row of slices.

.. list-table:: The same flow on both bands
   :header-rows: 1

   * - Stage
     - Band 20.52 um (T1, T3, T6)
     - Band 30.78 um (T7)
   * - Placement, SS, ideal clocks
     - -156.1 ps
     - +6.5 ps
   * - Global routes on that placement, SS, ideal clocks
     - -403.7 ps, 24 tracks over
     - -75.3 ps, no overflow
   * - Clock tree: setup SS, hold SS / FF
     - +19.0, +0.7 / -7.7 ps
     - +41.8, +16.4 / -3.9 ps
   * - Global route after repair: setup SS, hold SS / FF
     - -415.5, -8.8 / -9.0 ps
     - +40.5, +11.2 / -2.7 ps
   * - Overflow at the end of global route
     - 106 tracks
     - none
   * - Cells, SLVT share
     - 38,645, 25.8%
     - 31,264, 18.3%

In the taller band the tree reached the band's registers at a mean of 474 ps (SS) and 290 ps (FF).
The hold that is left at FF is on ``axis_tready`` of slices 0, 1, 2, 6 and 7 (-2.7 ps at worst),
which meet the top's pins with no cell between; run T3 describes that window.

Detailed route of the trial
---------------------------

The first detailed route of the trial stopped at once: the router found no access point for 1,071
slice pins, the ring and scan pins on the slices' west and east edges (DRT-0073). The slices stand
at y = 1.08 um, half an M4 pitch off the top's M4 tracks, and those pins lie on the slices' own M4
tracks. The floorplan now lays the top's M4 tracks again to continue the slices' tracks (offset
0.036 um in place of 0.012), which applies to the project's outline as well.

With that, the trial was placed again and went through the clock tree, global route and detailed
route of the flow unchanged, with antenna repair, repair on extracted wires and fill, in about
6 minutes (clock tree 39 s, global route 34 s, detailed route and the rest 281 s). The signal routes
were clean after the first detailed route; the 107 markers that remain are all between VDD and VSS on
M8 and M9 (91 spacing, 16 shorts), so they come from the power grid, not from the router::

    violation type: Short   srcs: net:VDD net:VSS   (4.04, 1.071) - (4.44, 200.349) on Layer M9
    violation type: Short   srcs: net:VDD net:VSS   (4.44, 176.84) - (945.64, 177.24) on Layer M8

.. list-table:: Trial with the 30.78 um band, second placement
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS FF (ps)
     - Cells
     - SLVT
   * - Placement, ideal clocks
     - +2.9
     -
     -
     -
     -
   * - Clock tree
     - +26.0
     - -0.5 / -10.6
     - -127
     -
     -
   * - Global route, after repair
     - 0.0
     - -36.3 / -32.5
     - -41,004
     -
     -
   * - Routed and extracted
     - +14.5
     - -0.4 / -10.1
     - -2,301
     - 34,123
     - 20.5%

Hold at global route depends on the draw: the first placement ended that stage at -2.7 ps at FF,
the second at -32.5 ps, where repair on the routes moved setup slack into the tree. Repair on
extracted wires brought it back to -10.1 ps, on the stream ports of slice 0 and ``axis_tready`` of
slice 4.

Power grid markers
------------------

The same markers stand in the project's own outline, by the router's check on the placed top: the
M8 and M9 straps are 1.6 um wide and stood 0.4 um apart, where the kit's table asks 1.0 um along
their length, and the ground rail of the band's first row, which starts on the slices' edge, overlaps
their obstruction on M1 and M2. The straps now stand 1.0 um apart, and the first row above the slices
is left out (``tapcell -halo_width_y``, one row). A third trial with both changes (run T9), on the
slice's new views, routed with no marker:

.. list-table:: Run T9 (30.78 um band), routed and extracted
   :header-rows: 1

   * - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS FF (ps)
     - DRC markers
     - Antenna nets
     - Cells
     - SLVT
   * - +13.2
     - -3.6 / -16.7
     - -332
     - 0
     - 0
     - 36,866
     - 17.7%

The stages took 55 s (placement), 80 s (clock tree), 73 s (global route) and 847 s (detailed route,
repair on extracted wires, fill and checks) on a loaded machine.

Sign-off on the second trial
----------------------------

``signoff run --only slack,electrical,clocks`` on the second trial's DEF (a copy of the top's
configuration that names it) gave these failures, all of which also stand for the project's outline:

- hold at SS, TT and FF in both modes on ``axis_tready`` (-17.6 ps at FF, 67 endpoints), the stream
  window of run T3;
- setup in shift mode from ``u_slice_7/scan_out[2]`` to ``scan_out[2]`` (-695 ps at SS, 16
  endpoints): the flow repairs the functional constraints only, where ``scan_out`` has no setup
  check, so the 900 um wire from slice 7 to the west edge is never buffered;
- slew at SS on 33 pins up to 471 ps against 320 ps, among them ``u_slice_7/ring_out_data[17]``, the
  ring's return along the band;
- port buffers: 5,159 shared-buffer and stream ports meet a slice pin with no buffer between. Below
  the slices there is no row for one, so this needs the check's reading of a hardened block's pin, or
  a change of the slice.
