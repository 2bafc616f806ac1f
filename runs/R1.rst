Runs R1 to R5: routing of the slice and its first sign-off timing
=================================================================

The slice is routed on M2 to M6 (M1 holds the cells' pins only), globally with capacity cut by half on
M2, 30% on M3 and 15% above, then in detail with 8 threads. Setup and hold are repaired with SS and FF
loaded together at the global routes and again on extracted wires, each with a margin of 5 ps. R1 and
R2 ran on the clock tree of C2, R3 to R5 on that of C3 (see the record of runs C1 to C3).

R1: fillers and unread wires
----------------------------

Detailed routing closed in eight rounds (20 s), with no marker left. The filler step then stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

The SLVT cells have their own implant, so each threshold voltage now gets its own fillers. After that the
figures showed hold misses of 20 to 25 ps at the ``sb_rd_data`` inputs, with a tree 100 ps faster than
before routing. They were read without wires: the router's timer sees an extraction only once the SPEF
is written and read back. The route stage now reads it back, sources the constraints again so that the
port budgets count from the routed tree's mean arrival, and repairs on extracted wires before fill.

R2: repair on extracted wires
-----------------------------

The repair found hold at +1.9 ps on extracted wires and added 722 buffers to reach the 5 ps margin, in
one round that routed 1,424 nets again. Sign-off (slack and electrical) then passed every timing item,
with setup at +30.3 ps and hold at +7.2 ps, and failed one electrical item::

    fail port_buffers: 21 ports meet logic with no buffer or pad between: bcast_slot, bcast_valid,
         ring_in_resp, ring_in_valid, sb_rd_valid and 16 more

R4 and R5: port buffers
-----------------------

Before the tree, a port whose net reaches logic gets a BUFx4f beside its pin
(``flow/lib/port_buffers.tcl``). R4 treated the lockup latches at the scan outputs as registers and
buffered 23 ports, and sign-off then named the 16 scan outputs. R5 counts the latches as logic and
buffers 39 ports. The first R5 netlist joined 39 ports to their nets by ``assign`` statements,
because the new net at each pin had a name of its own, and the project's chain trace stopped at
``scan_out[0]``. The pin's net now keeps the port's name, the netlist has no ``assign``, and the trace
finds the 16 chains with the lengths and polarities of the placed netlist (765 and 766 flops). Sign-off
then passes every item of both groups; what still fails is the pending list::

    FAIL  electrical  13 of 14 items passed
          fail pending/*: nothing fails under the pending row mcr_*:electrical: remove the row
    FAIL  slack       36 of 37 items passed
          fail pending/*: nothing fails under the pending row mcr_*:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.033672 hold_slack_ns=0.008658

.. list-table:: Routed and extracted, SS and FF loaded together
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - DRC
     - Sign-off setup / hold (ps)
   * - R2
     - 43,325
     - 7,653
     - +28.9
     - +21.4 / +8.0
     - 0
     - +30.3 / +7.2
   * - R3
     - 36,820
     - 6,991
     - +30.7
     - +25.6 / +9.1
     - 0
     - not run
   * - R4
     - 36,764
     - 6,992
     - +33.9
     - +25.9 / +9.0
     - 0
     - +32.0 / +8.6
   * - R5
     - 36,774
     - 6,990
     - +33.1
     - +27.4 / +9.0
     - 0
     - +33.7 / +8.7

R5 in figures: global route with 5,518 overflowing tracks at its first routes and none after five
rounds, 27.6% of the capacity used and the tightest gcell at 80% of what detailed routing can fill;
388,000 um of routes, 292,000 um of wire after detailed routing; no router marker, antenna violation or
wiring fault. The clock pins of registers and SRAMs lie 172 to 232 ps from the clock port at SS and 107
to 144 ps at FF, derates included. The critical setup paths start at the scan inputs, whose budget of
680 ps leaves about 200 ps in the slice.

A second sign-off run on R5 took the layout groups (placement, macros, grid, routing, antenna,
clocks). Every item passed, and again only the pending rows of those groups failed::

    routing   0 of 38430 signal nets open, 0 shorts, 0 violations, nothing above M6
    clocks    clock_latency 0.206 ns, clock_skew 0.019 ns, port_skew 0.011 ns (at most 0.045),
              clock pin slew 28.7 ps at TT (at most 60)
    placement check_placement clean, every cell within 12.4 um of a tap

The stages took 25 to 50 s (clock tree), 20 to 35 s (global route), 45 to 60 s (detailed route and
repair), 16 s (GDS) and 8 to 17 s for each timing view, 2.5 minutes in all from the placed database. Not checked here: DRC and LVS of the GDS, power, IR drop and the shift
mode's own repair (it shares the tree and the scan paths with the functional mode and passed sign-off's
timing). The SRAMs are empty cells in the GDS, because the kit ships no layout of them, and their
timing rests on typical-only views.
