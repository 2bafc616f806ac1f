Runs T2 and T3: clock tree of the top against the slice's insertion delay
=========================================================================

The top's clock tree is built by the tree builder from BUFx12f (LVT), ``-max_skew 30`` and clock wires
estimated on M5, with the eight slice clock pins as sinks. The builder takes each slice's insertion
delay from its timing view (``min_clock_tree_path`` and ``max_clock_tree_path``, 171 to 233 ps at SS),
so the slice pins are reached earlier than the band's registers. The constraints are then read again
with the tree built, and setup and hold are repaired with SS and FF loaded together.

T2: the tree builder alone
--------------------------

The tree reached the band's registers at a mean of 493 ps (SS) and 315 ps (FF), and the slice pins
at 263 to 280 ps (SS) and 169 to 185 ps (FF), which with the views' insertion delay puts the slices'
registers within about 10 ps of the top's mean at both corners. Setup repair closed the placement's
-156 ps at SS.

Hold repair then put 4,514 buffers on the nets between the top's stream pins and the slice pins.
Those nets have no room for a cell below the slices, so each buffer stood in the band up to 170 um
away, with a slew of 280 ps at the pin::

    u_slice_6/axis_tdata[437] -> hold28780/Y (BUFx4) -> axis_tdata[3509]   slew 279.13 at the port

The stream pins meet the slice with no cell between, so their hold is set by the slice's clock
alone. A later slice clock helps the outputs and hurts ``axis_tready``. At FF the two slacks add up to
about +8 to +12 ps in slices 0 to 3 and to about -4 ps in slices 4 to 7::

    slice 6  ff  tready -6.2  axis_out  1.7  sb_in -12.8
    slice 4  ff  tready  0.3  axis_out -4.1  sb_in  -6.3

T3: slice pins in the middle of their window
--------------------------------------------

The stream nets (4,632) are now kept as they are (``set_dont_touch``). After the tree, each slice
whose stream outputs have less hold slack at FF than its ``axis_tready`` gets BUFx4f cells beside
its clock pin, one for each 16 ps of difference. Slices 6 and 7 got two and one. The shared-buffer
nets cross the band, so their hold buffers stand on their way.

.. list-table:: After the clock tree stage (placement estimates)
   :header-rows: 1

   * - Run
     - Cells
     - Hold buffers
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS FF (ps)
     - SLVT
   * - T2
     - 32,600
     - 4,514
     - 0.0
     - -5.1 / -16.0
     - -4,611
     - 21.7%
   * - T3
     - 32,659
     - 5,181
     - +19.0
     - +0.7 / -7.7
     - -205
     - 23.1%

What stays open: the stream ports of slices 4 to 7 miss hold at FF by up to about 5 ps whatever
the clock, and ``axis_tready`` of slices 0 and 1 by up to 4 ps. The slice's output budgets have a
minimum of 0 ps, against the mean of its own registers. At the top the reference is a band register
whose late latency at FF carries 5% of about 330 ps of tree, so the slice needs a hold allowance on
those ports as it has one for setup. The tree is deep (19 levels, 287 to 517 ps at SS) because the
band's registers wait for the slices' insertion delay. The repairs turned the 128 RVT clock gates of
the reference counts into LVT ones.
