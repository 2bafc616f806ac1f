Run P1: first full-size placement
=================================

The first synthesis and global placement of both levels, at commit fcf20a6, with ideal clocks at SS. The
slice was synthesized alone with ``PKEY_ENTRIES`` at 32, and the top with the slice as a black box, timed
through the placed slice's slow-corner view.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Cells placed
     - Cell area (um2)
     - Utilization
     - WNS / TNS (ps)
   * - ``mcr_slice``
     - 30,989
     - 32,551
     - 6,676
     - 51.6%
     - +35 / 0
   * - ``mcr_top``
     - 21,720
     - 25,423
     - 3,646 (band)
     - n/a
     - -107 / -11,096

What it decided:

- The slice outline is re-derived from this synthesis (114.642 x 168.48 um, die 955.8 x 191.16 um), see the
  plan's Floorplan section.
- The slice is far above the planned 26,000 cells at any partition-table depth. A trial synthesis at 16
  entries gave 30,327 cells (662 fewer), so ``PKEY_ENTRIES`` is set to 16.
- The top misses by 107 ps. The worst paths are the register read multiplexer of the top registers and the
  count sums of the reference counts, and synthesis left the 32-bit counters as ripple chains. These are
  fixed in the RTL before the next placement.

Not run: clock tree, routing, sign-off. Slice hold before repair was -7 ps.
