Crinoline-MCR integration notes
===============================

``mcr_top`` is one of the router's eight multicast replication blocks. It serves eight egress ports with one
hardened ``mcr_slice`` each (``u_slice_0`` to ``u_slice_7``, west to east). It takes one descriptor per
multicast packet from ingress, re-reads the packet from the shared buffer once for every copy, and streams
the copies to the port MACs. What is seen at its ports and registers is defined in the Crinoline-MCR
interface specification, and the derivations behind the floorplan and budgets are in the Crinoline-MCR plan.
The README says which runs sign off each revision and level, from which commit, and what is still open.

Deliverables
------------

Two revisions are handed over, A0 and B0, each at both levels. ``make signoff`` builds all four from a
clean checkout, runs the sign-off command whole on each, runs the project's own checks, and then gathers
the views into one folder a revision and level (``make handoff`` gathers them again from the runs that
are there):

=========================================  ==================================================================
Folder                                     Contents
=========================================  ==================================================================
``build/handoff/A0/mcr_slice/``            A0's slice
``build/handoff/A0/mcr_top/``              A0's top, with A0's slice in its eight places
``build/handoff/B0/mcr_slice/``            B0's slice: A0's routed slice with the metal-only ECO
``build/handoff/B0/mcr_top/``              B0's top: A0's top layout with B0's slice in its eight places
=========================================  ==================================================================

Each folder holds, for its level ``LEVEL``:

===============================  ========================================================================
File                             Contents
===============================  ========================================================================
``LEVEL.gds``                    the layout; the top's has the slice's GDS merged in
``LEVEL.v``                      the routed netlist
``LEVEL.lef``                    abstract LEF
``LEVEL_ss.lib``, ``_tt``,       timing view at SS, TT and FF, each written in a session of its own with
``_ff``                          only its corner loaded, from the SDC without a driving cell on the inputs
``LEVEL_SS.spef``, ``_TT``,      the SPEF of each corner that sign-off times, from the level's sign-off
``_FF``                          run. ASAP7 has one set of extraction rules, so the three are equal.
``LEVEL_func_SS.sdc`` ...        the standalone SDC of each mode (``func``, ``shift``) and corner
``spares.csv``, ``spares.txt``   the spare-cell map
``MANIFEST.txt``                 generated: every file with its size and hash, the commit, and the
                                 sign-off run that judged the level, with a mark on any file whose hash
                                 differs from what that run read
===============================  ========================================================================

B0's slice views are written from B0's routed slice by the same script as A0's. B0's top is A0's top
database, DEF and netlist unchanged, with B0's slice GDS merged and its views written through B0's slice
views.

Standalone SDC
--------------

The committed SDC (``constraints/LEVEL_MODE.sdc``) finds each clock's reference register, the one nearest
the mean clock arrival at the port registers, with a procedure of the sign-off installation. The hand-off
SDC needs none of it. Each is written after the committed SDC is read on the database and the SPEF that
the level's sign-off run wrote, the SPEF of the folder, one corner a session (``make handoff-sdc``): clocks, uncertainty, derates, drivers, loads, case analysis and
exceptions as plain SDC commands, every object named, each port delay with its reference pin written out,
and the committed file's comments, the reasons of the exceptions among them. Sign-off's session of a corner
takes the register nearest that corner's mean, so there is one file a mode and corner: read the file of
the corner being timed. One register for all three corners put the top's ``cfg_clk`` ports up to 1.23 ps
off sign-off's figures, and files written from the flow's own extraction took another register than
sign-off at some corners (run H1). The reference registers are right for the delivered SPEF: timed with
another extraction of the same layout, the port checks can move by about a picosecond.

``make check-handoff-sdc`` (and ``check-handoff-sdc-B0``) times each level at SS and FF in both modes with
the hand-off SDC on sign-off's own database and SPEF, and with the committed SDC as a control, and
compares every endpoint's slack, the worst setup and hold slack and the output ports' checks with
sign-off's, within 0.5 ps. In run H1 both levels of A0 gave sign-off's slack on every endpoint to
0.00 ps. On the runs of the layouts with the release queue (S21, S24, S25 and S26) the files of both
revisions and levels gave each run's slack on every endpoint within 0.01 ps (51,470 endpoints of A0's
slice, 51,474 of B0's, and 35,368 of the top in ``func``, at SS and FF).

Revision B0
-----------

B0 is a metal-only change of the slice, made with its spare cells (``eco/b0.patch`` for the RTL and bench,
``flow/mcr_slice/eco_b0.tcl`` for the layout):

- Change 1, full members only: a copy whose copy entry has bit 36 set is dropped when the packet's P_Key
  is of limited membership (``k[15]`` is 0), counted with the partition drops, and sets status bit 4.
- Change 2, zero-count flag: slice status bit 5 (register ``a = 0x080`` of each slice, write 1 to clear)
  is set when a descriptor's group lookup reads a valid entry with a copy count of 0. It reads 0 in A0.

No port changes, and the die, pins, power grid and placement are A0's; the top is A0's in every layer.
B0 uses 12 of the slice's 1,504 spare cells (3 for change 1, 9 for change 2, among them one flop) and
routes 39 nets again. The new status flop joins scan chain 5 of the slice behind ``gt_req_word[24]``, so
that chain is one flop longer in B0, and the top's chain 5 eight flops longer. The timing views of B0's slice
are its own, and the chip's timing must read B0's views with B0's netlist.

Die and pins
------------

The outline is derived in the plan, sections "Floorplan" and "Band height". The die is 990.9 x 198.18 um
(5:1) with a core margin of 1.08 um. The eight slices, each 118.098 x 163.62 um, stand 2.7 um above the
south edge of the die with 5.454 um channels, so slice ``s`` spans x = 3.888 + 123.552 s to
121.986 + 123.552 s um and y = 2.7 to 166.32 um. The band above them (y = 166.32 to 197.1 um) holds the
top's own logic and the east-west buses, and a strip of four rows below them (y = 1.08 to 2.16 um) holds
one buffer for each stream port and spare cells. The channels and the margins beside the slices carry
hard placement blockages.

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
M3-M4  signals; pins on M3 (north, south) and M4 (west,    signals; pins on M4 (west, east)
       east)
M5     signals, pins (north, south), power straps of       signals, pins (north, south), power straps of
       0.12 um at 2.16 um pitch, also over the SRAMs       0.12 um at 2.16 um pitch in the band
M6     signals, power straps of 0.288 um at 4.32 um        signals, pins (west, east), power straps of
       pitch, which are its supply pins                    0.288 um at 4.32 um pitch
M7     not used                                            signals and pins (north, south) between power
                                                           straps of 0.544 um at 5.376 um pitch
M8     not used                                            power straps of 2.0 um at 6.48 um pitch
M9     not used                                            power straps of 2.0 um at 6.48 um pitch, the
                                                           supply pins
=====  ==================================================  ==================================================

Pitches are those of one rail; VDD and VSS straps alternate. Signals use M2 to M7, and M1 holds the cells'
pins only. M8 and M9 carry power only, over the whole die, so no layer is left free for chip wires over the
block.

Power
-----

The top's supply pins are its M9 straps. The analysis assumes flip-chip bumps of 16 um at a 50 um pitch for
each rail, landing on M9: four rows of 39 bumps, VDD and VSS alternating 25 um apart along each row, centred
on the die (156 bumps). The top's IR analysis feeds the grid at those points only, on the straps under each
bump (``signoff/mcr_top.bumps.toml``, generated from the floorplan by ``make bump-sources``). M7 straps
carry each rail from the M8 and M9 straps down onto the slices' M6 straps and the band's grid. A sparser
bump map than this needs a new IR analysis.

The static drop limit is 3% a rail. Because the drops of the two levels add, it is shared as 0.5% in the
slice, from its M6 supply pins to its cells, and 2.5% in the top, from the bumps to the slice pins and the
band's cells. The SRAM power is an estimate, 4 mW per 256x34 and 6 mW per 256x64. The slice's drop is
0.244% (VSS) in both revisions (S21, S24), and the top's 1.363% / 1.290% from the bump points in both
(S25, S26); together 1.603% on VDD and 1.535% on VSS (``make check-ir-split`` and ``check-ir-split-b0``
on those runs).

Spare cells
-----------

Each revision and level has a spare-cell map in its hand-off folder, generated from the routed DEF by
``scripts/spare_map.py`` (``make spare-maps``): ``spares.csv`` lists every spare instance with its master,
kind (gate or flop), placement origin and orientation, and for B0 whether it is used and by which change;
``spares.txt`` gives the totals by kind and master, the share of cell area and the worst distance from any
point of the die to a spare flop and to a spare gate. ``runs/spares_mcr_slice.png`` and
``runs/spares_mcr_top.png`` show them over the layout.

=====================  ==========  ======  =========================  ==================================
Level                  Flops       Gates   Share of cell area         Worst distance to a spare flop
=====================  ==========  ======  =========================  ==================================
``mcr_slice``, A0      166         1,338   2.53%                      20.26 um in the slice
``mcr_slice``, B0      165 free    1,327   2.51% free                 20.44 um in the slice
``mcr_top`` (A0, B0)   165         1,419   3.95% of the top's cells   24.26 um over the die, with the
                                                                      slices' free spares
=====================  ==========  ======  =========================  ==================================

Spares stand in units of one flop, its tie cell and a set of gates (INVx1, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AO22x1, XOR2x1), spread over the rows, with their inputs tied low and their outputs open. A later
metal-only change should take, for each new function, the unit nearest the cells it joins (the map gives
each unit's place), prefer a free flop of the same unit for a new register, take no spare that the map
marks as used, and start from the last revision's routed database, so that the map of that revision is
the one to read. The new flop must be stitched into the scan chain of its neighbours, as B0's was.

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
  while it is low is lost, and the credits given to a slice and not yet used by it never exceed 32.
- The port MACs are reset with the core domain. ``axis_tvalid`` can fall in the middle of a copy without
  ``axis_tlast``, and the MAC must discard that fragment.

Ingress must send only packets with a GRH (LRH field LNH = 3). The block rewrites the LIDs and SL and
passes the ICRC on unchanged, and the ICRC covers the LRH when no GRH is present. The block does not check
LNH.

A register-port reset alone resets only the handshake on ``cfg_clk``. Configuration and traffic are
untouched. The register master must be reset with the register port and lower ``cfg_req``, because a
request still high after the reset is taken as a new access. The rules for an access that meets either
reset are in the interface specification, sections "Core reset alone" and "Register-port reset alone".

Port budgets
------------

The budgets are the top's sign-off limits, written into its SDC as input and output delays. Each counts
from the clock arrival at the reference register nearest the mean of the port registers (see "Standalone
SDC"), with a minimum of 0 ps, a BUFx4 driver on every input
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
to 18 the same way, so chains 0 to 15 hold eight latches each. No chain mixes clocks or ends on a
synchronizer's first stage. Chains are stitched by location after placement, from each flop's inverting
output, so the chain order and polarity must be taken from the delivered netlist of each revision.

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
``a = 0x080``, ``0x081``             slice status (bit 5 in B0), diagnostic                W1C, RW
``a = 0x090`` to ``0x096``           slice counters                                        RO
``a = 0x400 + g``                    group-table entry ``g``                               RW
``a = 0x800 + 2i``, ``0x801 + 2i``   copy-table entry ``i``, lower word staged, upper      RW
                                     word commits
===================================  ====================================================  =======

Figures of the final runs
-------------------------

Each figure names the run that gave it. M7 is the release run of release 1.2, commit c70069f
(``runs/M7.rst``). The outline goals are 19,900 um2 for the slice and 202,000 um2 for the top.

=============================  ==================  ==================  ==================  ==================
Figure                         A0 slice            B0 slice            A0 top              B0 top
=============================  ==================  ==================  ==================  ==================
Sign-off verdict               PASS (M7)           PASS (M7)           PASS (M7)           PASS (M7)
Setup slack, SS (0.909 ns)     +25.2 ps (M7)       +24.7 ps (M7)       +46.0 ps (M7)       +46.0 ps (M7)
Hold slack, FF                 +3.7 ps (M7)        +4.3 ps (M7)        +8.5 ps (M7)        +8.5 ps (M7)
Die area                       19,323 um2 (M7)     19,323 um2 (M7)     196,377 um2 (M7)    196,377 um2 (M7)
Power at the workload (TT)     64.3 mW (M7)        64.3 mW (M7)        524.9 mW (M7)       524.9 mW (M7)
Static IR drop, worst rail     0.244% (M7)         0.244% (M7)         1.363% (M7)         1.363% (M7)
=============================  ==================  ==================  ==================  ==================

Flat timing across the hierarchy, with the slice netlist and SPEF of the revision in all eight places (M7):

======  ======  ===============  ===============  ===============  ===============  =================
Mode    Corner  A0 setup         A0 hold          B0 setup         B0 hold          Worst skew A0/B0
======  ======  ===============  ===============  ===============  ===============  =================
func    SS      +46.0 ps         +21.8 ps         +46.0 ps         +21.9 ps         +17.0 / +17.1 ps
func    FF      +223.8 ps        +6.4 ps          +224.0 ps        +6.4 ps          -13.8 / -13.8 ps
shift   SS      +679.4 ps        +25.4 ps         +678.9 ps        +25.4 ps         +16.9 / +16.9 ps
shift   FF      +758.3 ps        +7.2 ps          +758.3 ps        +7.2 ps          -13.8 / -13.8 ps
======  ======  ===============  ===============  ===============  ===============  =================

The allowance for the skew between a slice's port registers and those of the band or of its neighbours
is 30 ps. The worst is slice 7 against its neighbours at SS (+17.0 ps) and slice 4 at FF. The top steers
each slice's clock pin to one target arrival at SS, so a chip that replaces the top's tree must keep the
slices' pins within a few ps of each other and of the band's registers, less the slice's 199 ps of
latency to its port registers. The chip's flat timing should read the skew of the delivered views and
netlists.

Make targets
------------

Beyond ``make signoff``, ``make release`` and ``make ci``, these targets run one part at a time:

- A flow stage of ``slice`` or ``top``: ``synth-``, ``floorplan-``, ``place-``, ``cts-``, ``groute-``,
  ``route-``, ``gds-`` and ``views-``, and ``eco-top`` for the top's repair stage.
- One configuration's build, run or own checks, as ``make signoff`` runs them: ``build-a0-slice``
  (``-a0-top``, ``-b0-slice``, ``-b0-top``), ``signoff-a0-slice`` and the like, ``own-checks-a0`` and
  ``own-checks-b0``.
- The netlists' equivalence, scan shift and reset runs: ``check-netlists`` and ``check-netlist-sims``
  (``NETLIST_STAGE=final`` for the routed netlists).
- The own checks of the layout: ``check-spares``, ``check-targets``, ``check-ir-split`` and
  ``flat-timing``, each with ``-b0`` for B0, and ``check-bump-sources``.
- Revision B0: ``b0-sources``, ``b0-function``, ``b0-synth``, ``b0-layout``, ``b0-views``, ``b0-equiv``,
  ``b0-scan-sim``, ``b0-xcheck``, ``b0-gds-compare``, ``b0-top-gds``, ``b0-top-views``,
  ``b0-top-scan-sim``, ``b0-top-xcheck`` and ``b0-top-unchanged``.
- Hand-off: ``spare-maps``, ``handoff-sdc`` and ``check-handoff-sdc`` (``-B0`` for B0).
- Run on purpose, never by ``make signoff``: ``update-runs`` copies the routed pictures, the spare maps
  and the flat-timing tables from ``build/`` into ``runs/``, and ``pictures`` draws the placed layouts
  there.

Each own check has a ``test-`` target that shows it refusing its kept bad case.

Open items
----------

The README lists what is closed and what is open, with the run behind each figure, and
``signoff/pending`` lists each sign-off item that is still open, with its figure and cause.
