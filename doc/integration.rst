Crinoline-MCR integration notes
===============================

``mcr_top`` is one of the router's eight multicast replication blocks. It serves eight egress ports with one
hardened ``mcr_slice`` each (``u_slice_0`` to ``u_slice_7``, west to east). It takes one descriptor per
multicast packet from ingress, re-reads the packet from the shared buffer once for every copy, and streams
the copies to the port MACs. What is seen at its ports and registers is defined in the Crinoline-MCR
interface specification, and the derivations behind the floorplan and budgets are in the Crinoline-MCR plan.
Both levels sign off (runs S12 and S13), and the README gives the run behind each figure.

Deliverables
------------

We hand over revisions A0 and B0, each with the views below. B0 changes only metal and via layers of the
slice, so its die and pins are those of A0. ``make`` builds every view of A0, and ``make signoff`` builds
both levels from a clean checkout, runs the sign-off command on each and then the project's own checks.

========  =========================================================  ==========================================
View      ``mcr_slice``                                              ``mcr_top``
========  =========================================================  ==========================================
Netlist   ``final.v`` of ``route-slice``                             ``final.v`` of ``route-top``
GDS       ``gds-slice``                                              ``gds-top``, with the slice's GDS merged
LEF       ``views-slice``                                            ``views-top``
Liberty   ``views-slice``, one view each at SS, FF and TT            ``views-top``, one view each at SS, FF, TT
SPEF      ``final.spef`` of ``route-slice``                          ``final.spef`` of ``route-top``
SDC       ``mcr_slice_func.sdc``, ``mcr_slice_shift.sdc``            ``mcr_top_func.sdc``, ``mcr_top_shift.sdc``
========  =========================================================  ==========================================

Each timing view is written in a session of its own, with only its corner loaded, from the SDC without a
driving cell on the inputs, which the view would otherwise count into every arc. The views and netlists
land in ``build/flow/LEVEL/`` and ``build/flow/LEVEL/views/``. The SDC files are in ``constraints/``. They
source the sign-off installation's procedure for the mean clock arrival at the port registers, so the
chip's timing run must read it as well.

Die and pins
------------

The outline is derived in the plan, sections "Floorplan" and "Band height". The die is 990.9 x 198.18 um
(5:1) with a core margin of 1.08 um. The eight slices, each 118.098 x 163.62 um, stand 2.7 um above the
south edge of the die with 5.454 um channels, so slice ``s`` spans x = 3.888 + 123.552 s to
121.986 + 123.552 s um and y = 2.7 to 166.32 um. The band above them (y = 166.32 to 197.1 um) holds the
top's own logic and the east-west buses, and a strip of four rows below them (y = 1.08 to 2.16 um) holds
one buffer for each stream port and spare cells. The channels and the margins beside the slices carry
hard placement blockages.

=======================================================  ==========================================
View      ``mcr_slice``                                              ``mcr_top``
========  =========================================================  ==========================================
Netlist   ``final.v`` of ``route-slice``                             ``final.v`` of ``route-top``
GDS       ``gds-slice``                                              ``gds-top``, with the slice's GDS merged
LEF       ``views-slice``                                            ``views-top``
Liberty   ``views-slice``, one view each at SS, FF and TT            ``views-top``, one view each at SS, FF, TT
SPEF      ``final.spef`` of ``route-slice``                          ``final.spef`` of ``route-top``
SDC       ``mcr_slice_func.sdc``, ``mcr_slice_shift.sdc``            ``mcr_top_func.sdc``, ``mcr_top_shift.sdc``
========  =========================================================  ==========================================

Each timing view is written in a session of its own, with only its corner loaded, from the SDC without a
driving cell on the inputs, which the view would otherwise count into every arc. The views and netlists
land in ``build/flow/LEVEL/`` and ``build/flow/LEVEL/views/``. The SDC files are in ``constraints/``. They
source the sign-off installation's procedure for the mean clock arrival at the port registers, so the
chip's timing run must read it as well.

Die and pins
------------

The outline was derived again from run P1 (see the plan, section "Floorplan"). The die is 955.8 x 191.16 um
(5:1) with a core margin of 1.08 um. The eight slices, each 114.642 x 168.48 um, stand along the south edge
with 5.022 um channels, so slice ``s`` spans x = 1.728 + 119.664 s to 116.370 + 119.664 s um. The band above
them (y = 169.56 to 190.08 um) holds the top's own logic and the east-west buses. The channels and the
margins beside the slices carry hard placement blockages.

=======================================================  =====  ==================================================
Interface                                                Edge   Position
=======================================================  =====  ==================================================
descriptor, free handle, ``core_clk``, ``core_rst_n``    north  30 um window at the middle, x = 480.45 to 510.45 um
shared buffer of slice ``s``                             north  above slice ``s``, clear of the middle window
AXI4-Stream of slice ``s``                               south  below slice ``s``
register port, ``cfg_clk``, ``cfg_rst_n``                west   along the band, y = 166.82 to 196.6 um
test (``scan_*``) but ``scan_out[15:0]``                 west   along the band, with the register port
``scan_out[15:0]``, the chains through the slices        east   along the band, y = 166.82 to 196.6 um
=======================================================  =====  ==================================================

Pins on the north and south edges are on M5 and M7, and those on the west and east edges on M4 and M6.
Every port that switches has a buffer of its own beside its pin.

Layers
------

=====  ==================================================  ==================================================
Layer  Slice                                               Top
=====  ==================================================  ==================================================
M1     cell pins, follow-pin rails                         cell pins, follow-pin rails
M2     signals, follow-pin rails                           signals, follow-pin rails
M3-M4  signals                                             signals
M5     signals, power straps (also over the SRAMs)         signals, power straps
M6     signals, power straps, which are its supply pins    signals, power straps
M7     not used                                            signals between the power stacks
M8     not used                                            power straps, 1.6 um at 10.8 um pitch
M9     not used                                            power straps, 1.6 um at 10.8 um pitch, supply pins
=====  ==================================================  ==================================================

Signals use M1 to M7, and the router starts signal wires at M2. M8 and M9 carry power only, over the whole
die, so no layer is left free for chip wires over the block.

Power
-----

The top's supply pins are its M9 straps. We assume flip-chip bumps of 16 um at a 50 um pitch for each rail,
landing on M9: four rows of 39 bumps, VDD and VSS alternating 25 um apart along each row, centred on the
die. The top's IR analysis feeds the grid at those points only, on the straps under each bump
(``signoff/mcr_top.bumps.toml``, generated from the floorplan by ``make bump-sources``). Stacked vias take each rail
from M9 through M8 and M7 to the slices' M6 straps and the band's grid. A sparser bump map than this needs a
new IR analysis.

The static drop limit is 3% per rail. Because the drops of the two levels add, it is shared as 0.5% in
the slice, from its M6 supply pins to its cells, and 2.5% in the top, from the bumps to the slice pins and
the band's cells. The SRAM power is an estimate, 4 mW per 256x34 and 6 mW per 256x64, and the SRAMs alone
draw about 1.45 W/mm2 over a slice. The slice's drop is 0.244% (run S12) and the top's 1.36% from the bump points (run S13).

Clocks, modes and resets
------------------------

``core_clk`` runs at 0.909 ns (1.1 GHz) and enters at the middle of the north edge. ``cfg_clk`` runs at
5.0 ns (200 MHz), asynchronous to ``core_clk``, and enters on the west edge. In ``func`` mode ``scan_en``
and ``scan_mode`` are held at 0. In ``shift`` both are held at 1 and both clocks run at 10 ns.

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% OCV and an
uncertainty of 30 ps for setup and 8 ps for hold on every clock. The SRAMs have a typical-corner model only
and take a doubled derate, so slice timing through them is an estimate.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. They must be held low for at least 16
``core_clk`` and 4 ``cfg_clk`` cycles. The block synchronizes each in assertion and in release, so a
reset takes effect within 6 cycles of its clock and ends within 10. After a core reset every slice writes
its 1,024 group entries as invalid in 256 cycles. Register accesses wait until this initialization ends,
and ``desc_ready`` rises no later than 300 cycles after ``core_rst_n`` rises when no slice stalls.
Partition tables, SL-to-VL tables, status and counters return to zero, and the copy tables keep their
contents, so software must write the partition, SL-to-VL and group tables again after every core reset.

The surrounding blocks must do the following on a core reset:

- Ingress is reset with the core domain. The block holds no handle afterwards and never returns, on
  ``free_valid``, a handle that it took before the reset.
- The shared buffer is reset with the core domain and discards the slices' requests and read data in
  flight. It gives a slice credits only while that slice's ``sb_ready`` is high, because a credit given
  while it is low is lost, and it holds at most 32 unused credits per slice.
- The port MACs are reset with the core domain. ``axis_tvalid`` can fall in the middle of a copy without
  ``axis_tlast``, and the MAC must discard that fragment.

A register-port reset alone resets only the handshake on ``cfg_clk``. Configuration and traffic are
untouched. The rules for an access that meets either reset are in the interface specification, sections
"Core reset alone" and "Register-port reset alone".

Port budgets
------------

The budgets are the top's sign-off limits, written into its SDC as input and output delays. Each counts
from the mean clock arrival at the port's registers, with a minimum of 0 ps, a BUFx4 driver on every input
and 4 fF on every output. The last column, the clock period less the budget and the setup uncertainty, is
what the block keeps for its own part of the path.

==================================  ==========  ====================  ====================
Ports                               Clock       In / out, max (ps)    Kept inside (ps)
==================================  ==========  ====================  ====================
``desc_*``, ``free_*``              core_clk    500 / 500             379
``sb_*`` (every slice)              core_clk    410 / 410             469
``axis_*`` (every slice)            core_clk    320 / 320             559
``cfg_*``                           cfg_clk     2000 / 2000           2970
``scan_*`` in ``func``              own clock   300 / 300             579, 4670 on cfg_clk
every port in ``shift``             own clock   4000 / 4000           5970
==================================  ==========  ====================  ====================

The SDC holds three groups of exceptions, each with its reason written beside it. Setup to ``scan_out``
is not timed in ``func``, where the port has no meaning. Paths from ``core_rst_n`` and ``cfg_rst_n`` to
their synchronizers, and the register-port crossings between the two clocks, are bounded at 909 ps with
hold left out.

Test
----

``scan_en``, ``scan_mode``, ``scan_in[18:0]`` and ``scan_out[18:0]`` serve full scan with muxed-D flops.
``scan_en`` selects the scan input of every flop and is the test enable of every clock gate. ``scan_mode``
is held at 1 in shift but is read by no cell. The resets have no test bypass and must stay inactive during
shift.

- Chains 0 to 15 run from ``scan_in[k]`` through slices 0 to 7 in order, each from its west edge to its
  east edge, to ``scan_out[k]``.
- Chains 16 and 17 hold the top's own ``core_clk`` flops, east along the band and back, and chain 18 its
  ``cfg_clk`` flops.

Each slice ends its 16 chains in lockup latches that open at the falling edge, and the top ends chains 16
to 18 the same way, so chains 0 to 15 hold eight latches each. No chain mixes clocks or ends on a synchronizer's first stage. Chains are
stitched by location after placement, from each flop's inverting output, so the chain order and polarity
must be taken from the delivered netlist.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. An access takes about
10 ``cfg_clk`` cycles, and a group-table access waits for a free broadcast slot as well. Every address is
acknowledged, and unmapped addresses read as zero. ``cfg_addr`` counts 32-bit words. The layouts and access
rules are in the interface specification, section "Register port".

===================================  ====================================================  =======
Address                              Contents                                              Access
===================================  ====================================================  =======
``0x0000``                           identification, ``0x4D435200``                        RO
``0x0001``                           top status (busy handle, bad length)                  W1C
``0x0002`` to ``0x0005``             top counters                                          RO
``0x0100 + h``                       state of handle ``h``                                 RO
``0x8000 + 0x1000 s + a``            register ``a`` of slice ``s``, as below
``a = 0x000 + i``                    partition-table entry ``i`` (16 entries)              RW
``a = 0x040 + sl``                   SL-to-VL entry                                        RW
``a = 0x080``, ``0x081``             slice status (bit 5 reserved for B0), diagnostic      W1C, RW
``a = 0x090`` to ``0x096``           slice counters                                        RO
``a = 0x400 + g``                    group-table entry ``g``                               RW
``a = 0x800 + 2i``, ``0x801 + 2i``   copy-table entry ``i``, lower word staged, upper      RW
                                     word commits
===================================  ====================================================  =======

Open items
----------

The README lists what is closed and what is open, with the run behind each figure, and
``signoff/pending`` lists each sign-off item that still fails, with its figure and cause.
