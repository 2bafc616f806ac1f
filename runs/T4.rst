Runs T4 to T6: global route of the top, and why detailed routing was not started
================================================================================

The top was routed globally on M2 to M7 from the clock tree of run T3, with SS and FF loaded and
repair on the routes. Detailed routing waits for no overflow and a setup miss of no more than about
30 ps at SS. Neither was reached, so no detailed route of the top was run.

T4: the slice's reserves
------------------------

With the slice's layer reserves (M2 half, M3 0.3, M4 to M7 0.15) the first routes overflowed by
100,064 tracks, and the overflow stayed above 90,000 after seven rounds. The run was stopped. The
congestion was horizontal, over the whole height of the band, from x = 350 to 650 um::

    violation type: Horizontal congestion   capacity:34 usage:47   (459.42, 190.38) - (459.99, 191.16)
    x 375-475 um: 2,756 gcell edges, x 525-650 um: 3,484, x 475-525 um: 242

That is where the reference counts' logic lies, with the release and descriptor buses along it. In
the 20.5 um band only M2, M4 and M6 run east to west. Trials on the same database:

.. list-table:: Overflow after the router's rounds (tracks)
   :header-rows: 1

   * - Reserves (M2 / M3 / M4-M7)
     - Overflow
   * - 0.5 / 0.3 / 0.15
     - 58,721 (2 rounds)
   * - 0.2 / 0.1 / 0.05
     - 11,074
   * - 0.15 / 0.05 / 0
     - 1,507
   * - 0.1 / 0 / 0
     - 838
   * - none
     - 26

Placement with routability (density 0.6 and 0.45) and a partial blockage of 45% over the middle of
the band did not help: the first gave the same overflow, the blockage pushed the logic out and
missed setup by 1,383 ps at placement. Without M2 for signals, setup at global route went to -1,033 ps.

T5 and T6: no reserve
---------------------

With every track given to the router, 24 tracks were left over on two columns of gcells at x = 401
and 620 um. The routes add about 250 ps to the placement's estimate of the worst path before any
clock tree (-156 ps placed, -404 ps on the routes of the same placement).

In T5 the clock took M2 to M7, and the routed tree came about 150 ps later at the band's registers
than estimated, so hold missed at both corners::

    u_desc_in.in_handle[3] -> u_desc_in.ev_bad_length   -399.28 (VIOLATED), SS, before repair
      clock network delay 640.64 launch, 547.69 capture (estimated 493 mean)
      _24393_/Y (AND4x2) 67.86 fF, slew 282.67

In T6 the clock takes M5 to M7, as its estimate assumed, and hold came back to about -9 ps. Setup
repair on the routes stopped at -415 ps (RSZ-0062, "the miss is over 4 % of the period"). The worst
paths cross the reference counts: the busy check of an incoming handle against all 128 handles, the
release decode into the counts and the gates of the handle state.

.. list-table:: Global route of the top (SS and FF, route estimates)
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - SLVT
   * - T5, before repair
     - 24
     - -399.3
     - -135,294
     - -52.3 / -51.7
     - 32,659
     - 23.1%
   * - T5, after repair
     - 24
     - -253.7
     - -76,734
     - -44.3 / -44.6
     - 41,560
     - 28.1%
   * - T6, before repair
     - 49
     - -519.4
     - -105,579
     - -8.7 / -9.0
     - 32,659
     - 23.1%
   * - T6, after repair (kept)
     - 106 on 91 gcell edges
     - -415.5
     - -93,633
     - -8.8 / -9.0
     - 38,645
     - 25.8%

What failed: the band cannot carry the top's own wiring at this placement. The repairs also took the
SLVT share over the 25% limit (25.8%). The next step belongs to the floorplan: a taller band, which
the 5:1 outline allows only with a wider die and longer margins at its ends, or room for the reference
counts beside the band. Detailed routing, antenna repair, fill, the GDS, the picture of the routed top
and sign-off were not run.

Runs T8 and T10
---------------

The slice's views were written again during this work, and the flow was run again from synthesis:
T8 with the M4 tracks on the slices' grid (run T7), T10 also with the power-grid changes of run T7.
Both stopped at global route for the same reason:

.. list-table:: Global route after repair (SS and FF, route estimates)
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Clock tree: setup SS, hold SS / FF (ps)
     - Global route: setup SS, hold SS / FF (ps)
     - Overflow (tracks)
     - SLVT
   * - T8
     - -318.1
     - +12.6, -6.6 / -15.2
     - -300.9, -22.8 / -27.6
     - 271
     - 30.8%
   * - T10
     - -182.0
     - +17.0, -5.4 / -12.3
     - -492.2, -31.9 / -38.9
     - 164
     - 28.8%
