Run T1: the top placed against the routed slice, and a region in the middle of the band
======================================================================================

The top was synthesized, floorplanned and placed again against the routed slice's abstract and SS
timing view (``views-slice``), in place of the placed slice's, because the slice's pins moved by up to
0.8 um between the two abstracts. The new netlist has 22,447 cells, 3,862 of them registers.

Run P1 had missed setup by 37.6 ps at placement, on the release decode from the middle return registers
into the 128 reference counts and on the handle-state read select, with the reference-count registers
spread over 290 um of band. We tried to hold them near the middle of the band with a region.

Region on the registers
-----------------------

An inclusive region of 200 um centred on the band held the 3,108 registers of ``u_refcount``,
``u_free_return`` and ``u_broadcast.mid_*``. The placer places each region apart from the rest of the
die, so the registers were split from their logic, which it spread over the band::

    u_broadcast.mid_rel_low[22] -> u_free_return.pending[97]   -620.92 (VIOLATED)
      rebuffer5144/Y 153.13, _32950_/Y 241.37 (wire delay across the region's edge)

Region on the registers and their input logic
---------------------------------------------

The region (240 um) then also held every cell whose loads all lie in it, 15,151 cells of input logic.
The paths that leave the region were split in the same way::

    u_refcount.g_handle[124].busy -> u_broadcast.half_valid[0]   -616.15 (VIOLATED)

The region was taken out again.

Placement density
-----------------

Without a region the new netlist missed by 156 ps, now mostly on the read select. A higher target
density, and another seed, gave worse placements; the spread between draws is larger than the effect.

.. list-table:: Global placement of the new netlist, SS, ideal clocks
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
   * - region on 3,108 registers, density 0.60
     - -620.9
     - -565,347
   * - region on registers and input logic
     - -616.1
     - -17,959
   * - no region, density 0.60 (kept)
     - -156.1
     - -18,566
   * - no region, density 0.75
     - -254.1
     - -50,804
   * - no region, density 0.90
     - -190.2
     - -24,323
   * - no region, density 0.60, seed 7
     - -211.0
     - -13,682

Timing repair after the clock tree (run T2) closed the kept placement at SS with 35.8 ps to spare, so
the placement stays as the flow gives it. Placement padding was not tried.
