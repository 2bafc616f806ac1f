Runs U1 and U2: both levels routed on the revised outline
=========================================================

Run U1 took the slice and the top through the flow on the outline of the plan's "Band height" section:
a 118.098 x 163.62 um slice under a 30.78 um band. The slice's SRAMs first stopped the router with
DRT-0073, since on the new height their 0.024 um M4 pins fell between tracks; the banks now stand on
multiples of 2.16 um, a whole number of rows and of M4 tracks. The slice then routed clean at +39.1 ps
of setup (SS) and +8.2 ps of hold (FF), and signed off whole as run S5.

The top of U1 routed with no marker at +26.2 ps and +0.7 ps in the flow's timer. The sign-off command's
timing checks on it (not a whole run) found two faults::

    fail slew/func/SS: 58 pins over; worst rebuffer564/A 0.5797 ns (at most 0.32), u_slice_7/ring_out_data[14] 0.5545 ns
    fail port_buffers: 4747 ports meet logic with no buffer or pad between: axis_tdata[0], ...
    fail hold/func/FF: -0.001463 ns (at least 0), axis_tready[3] to u_slice_3/axis_tready

The ports that meet only a slice pin had no buffer of the top, and the stream ports had no row to put one
in. Run U2 puts every such port (8,841) through a BUFx2 of its own and stands the slices on a strip of
rows for the stream ports' buffers, and repair keeps a margin of 30 ps of slew and 20% of capacitance.
The strip went through three layouts, judged at detailed route:

.. list-table:: Layouts of the port strip
   :header-rows: 1

   * - Strip
     - Result
   * - Four rows and one empty row, die 989.55 x 197.91 um
     - 1,204 markers after the router's rounds, 537 on M5 at y = 2.3 um between signal wires and the VSS
       stubs of the strip's top rail, and 303 on M6 at the slices' north edge, where an M6 strap lay 0.13 um
       above the edge
   * - The same with the hold repair at global route on the stream nets
     - 4,726 to 13,396 hold buffers at global route; moving the slices' clock pins to the middle of the
       stream window took the shared-buffer inputs' hold instead, so that step stays at the clock tree
   * - Four rows and two empty rows on each side, M6 pair in the middle of the strip, die 990.9 x 198.18 um
     - routed with no marker, the whole flow from the floorplan in about 3 minutes; the stream nets took
       their 4,124 hold buffers in the repair on extracted wires

The review of the strip is DR-33 to DR-37 in the design review; it added the strip's spare clusters,
wider channels (5.454 um) and the blockage of the strip during global placement.

.. list-table:: Run U2, top, routed and extracted (the flow's timer)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at SS / FF
     - +43.4 ps, +22.1 / +9.3 ps
   * - Cells, cell area, SLVT
     - 44,055, 5,290 um2, 13.0%
   * - DRC markers, antenna nets, wiring faults
     - 0, 0, 0
   * - Spares: area share, worst point of the die from a spare flop
     - 3.71% of the top's cell area, 24.23 um at (990.9, 63.0) (1 um sampling)
   * - Outline, channels, SLVT over the whole block
     - 990.9 x 198.18 um (5.000:1), 5.454 um, 2.0%

Run U3: the ECO stage, and the slice clock offsets kept
-------------------------------------------------------

The first whole sign-off run of the top (S6) found one pin 6 ps over the slew limit. U3 is U2 with the
ECO stage on its extracted wires: a repair of slew and capacitance with a margin of 20% resized three
cells, and the changed nets routed with no marker. Its timing figures are those of U2 to the tenth of a
picosecond.

Two other changes were tried on U2 and not taken, both judged at global or detailed route:

- Without the delay buffers that move each slice's clock pin into its stream ports' hold window, the
  clock tree stage repaired the stream outputs' hold with 3,721 buffers in the port strip; global
  routing ended 23,602 tracks over and the first detailed route had 69,573 markers.
- A hold margin of 30 ps on the shared-buffer inputs at the top, for flat timing, took 11,442 hold
  buffers into the band at the clock tree stage, and global routing overflowed by about 49,000 tracks.

Trial T11 moves both margins into the slice instead, where the slice's flow repairs them beside its own
pins: 20 ps on the shared-buffer inputs and 40 ps on the stream outputs (20 ps on ``axis_tready`` as
before). The slice routed clean with 7,205 hold buffers, 41,023 cells and 7,396 um2 of cells (55.3% of
its core), at +37.1 ps of setup at SS and +7.0 ps of hold at FF. With it the top would need no clock
offsets for its stream ports; it is not adopted yet, because it calls for a new sign-off of both levels.
