Crinoline-MCR plan
==================

Crinoline-MCR is the egress multicast replication and partition-enforcement block of a 64-port InfiniBand
router. The router has eight of these blocks, one for each group of eight egress ports. Ingress sends one
descriptor per multicast packet while the packet stays in the central shared buffer. The block looks the
group up in each of its eight egress-port slices, re-reads the packet once for every copy, enforces the
port's partition table, rewrites the LRH and the VCRC, and streams the copy to the port MAC. A reference
count per buffer handle tells ingress when the buffer can be reused.

What is seen at the ports and registers is specified in the Crinoline-MCR interface specification. This
note gives the structure, clocking, floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Instances
     - Cells (plan)
     - SRAMs
   * - ``mcr_slice``
     - one egress port, hardened
     - ``u_slice_0`` to ``u_slice_7``, west to east
     - 26,000
     - 6
   * - ``mcr_top``
     - descriptor broadcast, reference counts, register port
     - 1
     - 16,000 of its own
     - 48, all in slices

The customer's estimate was about 224,000 cells in all. The full RTL places at about 32,000 cells a slice and
25,000 for the top's own logic, about 281,000 in all (see Floorplan). The partition-table depth
``PKEY_ENTRIES`` (16 to 64) is 16, the setting that brings the placed slice nearest 26,000 cells.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - everything except the register-port handshake
   * - ``cfg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - the register-port handshake only

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``scan_mode``
are held at 1, and no chain mixes clocks.

All configuration state is in the core domain. The ``cfg_clk`` domain holds only the handshake, so a reset
of ``cfg_clk`` alone never changes configuration.

Each reset is synchronized in its own domain in assertion and in release (``mcr_rst_sync``): two flops with
asynchronous assertion and synchronous release, then two plain flops. Every other flop has a synchronous
reset from the last of these, because the ASAP7 scan flop has no asynchronous reset. Synchronizing the
assertion too matters because an asynchronous assertion reaches the domain's flops at different times: at
one ``cfg_clk`` edge the request flop could miss the reset and load 1 while some of its address flops saw
it, and the core would then perform a write with a corrupt address. The top passes the synchronized core
reset to the slices through a register pipeline, and takes its own core reset from the same depth of that
pipeline, so the whole core domain, all eight slices included, enters and leaves reset at one edge. The
slice's ``rst_n`` is therefore synchronous. The stall path resets to "stalled", so ``desc_ready`` stays low
until every slice has finished its initialization.

The group tables are SRAM and hold random data after power-up. After every core reset each slice writes
all 1,024 entries as invalid, with correct check bits, four banks in parallel in 256 cycles, and holds
``bcast_stall`` high meanwhile. Without this, about 14% of unwritten groups would decode as valid with a
random count and pointer and send up to 512 copies to random LIDs.

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% OCV, and an
uncertainty of 30 ps for setup and 8 ps for hold on every clock.

Packet length
-------------

``desc_length`` is the stored packet length, LRH through ICRC plus the received two-byte VCRC. InfiniBand
packets are whole 4-byte words through the ICRC, so the length ``L`` is always 2 modulo 4. The slice reads
``ceil(L/64)`` beats, computes the VCRC over bytes 0 to ``L-3`` and overwrites bytes ``L-2`` and ``L-1``.
Because ``L - 2`` is a multiple of 4, the VCRC never straddles two beats. The top rejects any other length
(counted, the handle returned as for no copies) because the VCRC position would be undefined.

Descriptor path and reference counts
------------------------------------

Every slice processes every descriptor in lock step.

.. list-table:: Count path
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - T0
     - top, north middle
     - descriptor accepted into the input register; busy and length checks
   * - T1
     - band
     - broadcast register, one per half of the strip
   * - T2
     - slice
     - ``bcast_*`` input register, group SRAM address
   * - T3
     - slice
     - group SRAM read, SEC-DED decode
   * - T4
     - slice
     - ``cnt_*`` output register
   * - T5
     - band
     - return register at the slice tap
   * - T6
     - top, middle
     - return register
   * - T7
     - top
     - sum of eight counts
   * - T8
     - top
     - reference count updated

The count reaches the reference count at T8, inside the bound of 10 cycles. The second return register
(T6) is needed because the far slices are about 430 um from the middle of the band, and the wire plus an
eight-way sum in one cycle takes 770 to 1,070 ps against 909 ps.

.. list-table:: Release path
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - R0
     - slice
     - ``rel_*`` output register
   * - R1
     - band
     - return register at the slice tap
   * - R2
     - top
     - release input register, one-hot decode
   * - R3
     - top
     - count updated, zero found, free-pending bit set
   * - R4
     - top
     - round-robin encoder, ``free_*`` output register

A handle returns at R4, inside the bound of 6 cycles. Each reference count is a signed 14-bit value with a
``counted`` flag, because releases can arrive before the count. Each count absorbs the summed count and all
eight releases in one cycle: each release is decoded to one-hot, and each handle subtracts the number of
matching releases. A handle is free when ``counted`` is set and the value is zero.

Up to nine handles can become free in one cycle, so a 128-bit free-pending vector holds them and returns
one per cycle, searching round robin from the handle after the last one returned. A fixed-priority encoder
would starve a high handle while low handles with zero-count groups free in every cycle.

Each handle also has a ``busy`` bit from acceptance at T0 until ``free_handle`` returns it. ``counted`` is
set only at T8, so without ``busy`` a handle reused three cycles after its first descriptor would pass the
ingress check and later be freed twice.

Flow control: a slice raises ``bcast_stall`` (registered) when its 16-entry work queue could overflow with
the descriptors still in flight. After the first cycle in which a slice's stall is high, at most five more
descriptors reach it: the one at T1, the one at T0, and up to three accepted before the stall, seen through
the band's register, lowers ``desc_ready``.

Top and slice connections
-------------------------

.. list-table::
   :header-rows: 1

   * - Signals
     - Dir (slice)
     - Edge
     - Behaviour
   * - ``bcast_valid``, ``bcast_slot``, ``bcast_group``, ``bcast_handle``, ``bcast_length``, ``bcast_pkey``
     - in
     - north
     - One descriptor a cycle. ``bcast_slot`` marks an empty cycle that a waiting group-table access may use.
   * - ``cnt_valid``, ``cnt_count[9:0]``
     - out
     - north
     - One count for every descriptor, two cycles after the slice's input register.
   * - ``rel_valid``, ``rel_handle[6:0]``
     - out
     - north
     - One release per copy, at most one a cycle.
   * - ``bcast_stall``
     - out
     - north
     - Flow control, and high during reset and the group-table initialization.
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - west, east
     - Configuration ring: valid, resp, write, ``addr[15:0]``, ``data[31:0]``.
   * - ``sb_*``, ``axis_*``
     - out, in
     - north, south
     - Straight to the top's pins above and below the slice.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west, east
     - 16 chains through the slice.

The configuration ring starts at the ring master at the west end of the band, passes through slices 0 to
7, and returns along the band. Each slice registers the ring at its input and at its output, with the
address compare between the two, so a slice adds two cycles. The master sends one request at a time. The
addressed slice consumes it, performs it and puts the response on the ring, so the band carries no
per-slice read-data buses. A
group-table access waits in its ring stop for the first broadcast slot after it arrived. The master asks
the descriptor input for a slot once the request can have reached slice 7, and again every 16 cycles until
the response returns, because a slot that passes during the initialization is not used.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_clk`` side loads write, address and data into its own flops only in the cycle it forwards a
request, and raises a request level. These flops have no reset, so a ``cfg_clk`` reset cannot change them
half-way. The core takes the request from them once its synchronized request level is high, it is out of
reset, and it is not busy. It performs the access, holds the read data and raises its done level. The
``cfg_clk`` side then captures the read data, raises ``cfg_ack`` and drops the request level at once. The
core clears busy and done together once it sees the level low. The ``cfg_clk`` side forwards a new request
only when the synchronized busy and done levels are both low, after a reset of either domain too, so an
acknowledge always answers its own request. The synchronizers have no reset, so right after a ``cfg_clk``
reset they still show what the core is doing. A core reset before the ``cfg_clk`` side has seen done lets
the core perform the access again after the reset. The result is the same, because the read-data hold
register and the copy table's staged lower word have no reset, and a commit does not clear the staged
word. For the same reason an access that the core finished just before a core reset can be acknowledged
during it, with its own read data. The exception is a group-table write or copy-table commit that used the
diagnostic register's bit 8 or 9: the reset clears that register, so the write performed again stores
check bits computed from its data.

Slice
-----

Memories, behind wrappers ``mcr_sram_256x34`` and ``mcr_sram_256x64``:

- Group table: 4 x ``fakeram7_256x34``, bank ``group[9:8]``, address ``group[7:0]``. The word is valid,
  copy count (10 bits), list pointer (9 bits), 7 reserved bits and 7 check bits.
- Copy table: 2 x ``fakeram_256x64``, bank ``index[8]``. The word is DLID, SLID, SL, bit 36 (reserved in
  A0, "full members only" in B0), 20 reserved bits and 7 check bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``mcr_group_lookup``
     - ``bcast_*`` register, group SRAMs, SEC-DED, ``cnt_*``, work-queue push, initialization
   * - ``mcr_work_queue``
     - 16 descriptors with a count above 0, ``bcast_stall``
   * - ``mcr_copy_fetch``
     - copy SRAMs, SEC-DED, up to 4 copies ahead of the launch
   * - ``mcr_copy_path``
     - the copy path below, from the copy stream to the MAC
   * - ``mcr_pkey_table``
     - ``PKEY_ENTRIES`` partition keys in flops, match
   * - ``mcr_launch``
     - launch decision, drops and an 11-entry queue of their releases, rewrite fields into a 10-entry
       FIFO beside the data
   * - ``mcr_read_request``
     - per-beat ``sb_req_*``, credits, outstanding reads
   * - ``mcr_landing``
     - 10 x 512-bit entries, clock-gated per entry
   * - ``mcr_lrh_rewrite``
     - DLID, SLID, SL, and VL from the 16-entry SL-to-VL table
   * - ``mcr_vcrc``
     - VCRC over LRH through ICRC, restarted by a first-beat flag, inserted in the last beat
   * - ``mcr_axis_out``
     - two-entry skid buffer, ``axis_*``
   * - ``mcr_slice_regs``
     - ring stop, tables, counters, status (one bit reserved for B0)

A copy releases its handle when its last beat has landed, or when it is dropped. Launch never waits for
the VCRC engine: a first-beat flag travels with each beat and restarts the VCRC state, so copies pass
through one engine back to back. The partition match is registered before the launch decision. The two
critical cones of the slice are that launch decision and the VCRC seam where one copy's last beat is
followed by the next copy's first beat.

Landing depth
~~~~~~~~~~~~~

With ``sb_rd_data`` registered at the slice edge, a landing entry is held from its request to its exit
for the read latency L plus 4 cycles (request register, input register, landing write, rewrite and VCRC
entry). At the largest latency of 6 cycles that is 10 cycles, so one beat a cycle needs ten entries. With
eight, a long copy ran at 8 beats in 10 cycles, about 450 Gb/s with idle cycles inside the copy.

Throughput
~~~~~~~~~~

One 64-byte beat a cycle at 1.1 GHz is 563 Gb/s against a 400 Gb/s port. The gap between copies that pass enforcement is at most
one cycle because launch runs up to four copies ahead and depends only on the registered partition match,
landing space and credits, and because each copy's rewrite fields travel in a 10-entry FIFO beside its data
rather than in the fetch's look-ahead, which would free them only L + 3 cycles after launch.

A dropped copy takes one launch cycle, so it adds at most one idle cycle. The slice sends one release a
cycle and a landed release goes first, so the releases of dropped copies wait in a queue of 11 entries.
While drops wait, each landed release comes from a copy sent before the first of them or from one sent
since, in a launch cycle that dropped nothing. The first kind are at most ten, because a copy's entry in
the 10-entry rewrite FIFO is freed only when its last beat leaves the landing buffer. So at most 11
releases of drops ever wait, and a drop never waits for room in the queue. The queue is one entry deeper
than the FIFO, so the two change together.

Floorplan
---------

The requirement counts cells as placed, so the slice is sized on placed cell area. Scan, hold buffers on the
SRAM inputs and repair add 8 to 24% to the synthesized area. The first estimate was 5,600 um2 of placed
cells and a slice of about 108 x 156 um. The first synthesis of the full RTL (run P1 in the run table) gave
30,989 cells and about 5,520 um2 of standard cells, well above the planned 26,000 cells, so the outline is
derived again from that run:

.. list-table:: Outline from run P1, with the band of 30.78 um
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area, synthesized, times 1.15 for scan, hold buffers and repair
     - 5,520 x 1.15 = 6,350 um2
   * - SRAM area per slice
     - 4 x 8.93 x 42 + 2 x 16.72 x 42 = 2,905 um2
   * - Slice core at 50% utilization
     - (6,350 + 2,905) / 0.5 = 18,510 um2, placed on an 18,719 um2 core
   * - Slice outline
     - 118.098 x 163.62 um (2,187 sites by 606 rows), core 115.938 x 161.46 um
   * - Die
     - 8 x 118.098 + 7 x 5.454 = 983.0 um of slices, 990.9 x 198.18 um at 5:1
   * - Band
     - 30.78 um between the north edge and the slices
   * - Port strip
     - four rows (1.08 um) below the slices, and two empty rows between them and the slices

Run P1 placed 32,551 cells in the slice (6,676 um2, 51.6% of the core with the SRAMs). The partition
table moves the slice least of its parts: 16 entries in place of 32 saved 662 of 30,989 synthesized cells.
Every setting from 16 to 64 leaves the slice above 26,000 cells, so ``PKEY_ENTRIES`` is 16, the setting
nearest the plan, and the planned size is corrected to about 32,000 placed cells a slice. Most of the slice
is the 512-bit datapath: the edge register, ten landing entries, the head register, three VCRC stages, the
skid buffer and the output register hold about 8,700 of its 12,500 flops. The top's own logic is about
25,400 placed cells, against 16,000 planned, most of it in the 128 reference counts that each absorb eight
releases a cycle.

The block is a strip between the shared buffer (north) and the MAC column (south). The slices sit side by
side along the south edge with channels of 5 um (at most 10 um). The band between the north edge and the
slices holds the top's logic and carries the east-west buses: the descriptor broadcast, the count and
release returns, the ring return and the reset pipeline. Only the band can carry them, because the slices
use M1 to M6 and M7 runs north-south. The reference counts and the descriptor and free-handle pins sit at
the middle of the band, so no slice is more than about 450 um away. The register port sits at the west end.
Each slice's shared-buffer wires cross the band on M5 and M7 to pins directly above it, and its AXI4-Stream
pins lie directly below it.

Inside the slice the SRAMs line the west and east edges, three a side with their pins facing the centre
(the west column mirrored), group banks nearest the north edge. The 512-bit datapath runs down the middle
from the landing buffer at the north edge to the skid buffer at the south edge. The top's channels and
margins carry hard placement blockages.

Band height
~~~~~~~~~~~

The top's own logic places at about 26,000 cells and reaches 30,000 to 40,000 after its clock tree and
repair. The first outline had a 20.52 um band (a slice of 114.642 x 168.48 um), which could not carry the
band's wiring: global routing overflowed in runs T4 to T6 and T8, and setup ended 250 to 415 ps short. The
same netlist in a band of 30.78 um (trial run T7, with the die made taller) routed with no overflow and
+14.5 ps of setup at SS. The band therefore needs about 31 um.

A taller die at 5:1 would also be wider and leave margins of about 26 um beside the row of slices, where
no cell may stand and the spare-flop reach fails. Instead the slice is wider and lower at the same area.
With the slice die kept at about 19,315 um2, the die width 8w + 38.6 um must equal five times its
height h + 31 + 2.16 um:

- 8w - 5 x 19,315 / w = 127.2, so w = 118.1 um and h = 163.5 um;
- on the placement grid (0.054 um sites, 0.27 um rows) that is a slice of 118.098 x 163.62 um (2,187 sites by
  606 rows) under a 30.78 um band, a die of 982.8 x 196.56 um before the port strip below;
- the slice pitch, 118.098 + 5.454 = 123.552 um, is a multiple of the 0.432 um step of sites, M3 and M5,
  and the row of slices starts on that step too (x = 3.888 um), so every slice's pins meet the top's tracks
  alike;
- each SRAM column (two group banks and a copy bank, 126 um of SRAM) still fits. The banks stand on
  multiples of 2.16 um, a whole number of rows and of M4 tracks, so that their 0.024 um pins lie on M4
  tracks; the copy banks then start at y = 32.4 um;
- the ring and scan pins on the west and east edges of the slice run from 2 um up to 1 um below the lowest
  bank's keep-out, 30.32 um in this outline;
- every port of the top that meets a slice pin gets a buffer of its own (sign-off wants a buffer or pad at
  each port that switches). The shared-buffer ports' buffers stand in the band under their pins. The
  stream ports (579 a slice) have no row below the slices, so the slices stand on a strip of four rows
  for their buffers. Two rows next to the slices stay empty, below and above them, because a rail on
  the slices' edge would overlap their obstruction and the next row's M5 supply stubs would end within
  0.13 um of their pins (run U2's first route had 1,204 markers there). The M6 strap pair stands in the
  middle of the strip, which puts the next pair above the slices 3.6 um clear of their north edge. That
  adds 1.62 um to the die's height, and 5:1 then gives 990.9 x 198.18 um. The channels grow to 5.454 um
  (101 sites), the next pitch on the 0.432 um step, so that the margins beside the row of slices stay
  below 3 um and every point of the die's edge within 25 um of a spare flop (DR-34). A
  0.27 um BUFx2 a port fills 2.4 of the strip's four rows under each slice's 65 um of stream pins, and
  the strip also takes hold buffers and a spare cluster every 30 um (DR-33). The strip is blocked during
  global placement, which would otherwise pull the band's registers for the slices' side pins into it
  (DR-35);
- the chains that run through the eight slices leave slice 7 at its east edge, so their outputs
  (``scan_out[15:0]``) take the east end of the band, and the shift budget of the slice's ``scan_out`` holds
  without the lockup latch's early launch.

The review of this revision is DR-27 to DR-32 in the design review, and of the port strip DR-33 to DR-37.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed on its own against port budgets that we derive from the top's budgets and from the
band's wiring. A slice that meets them leaves the top able to meet its own. The budgets are not part of the
locked limits, so they stand in the slice's sign-off configuration and in its SDC, and they move with the
floorplan.

Every budget is an external delay against the mean clock arrival at the slice's registers, with a minimum
of 0 ps. The slice keeps the clock period less the budget and the 30 ps setup uncertainty for its own part
of the path. Each budget must cover the top's budget or the band's part of the path, plus:

- 40 ps from a top pin to the slice pin below or above it: the top's port buffer and up to 25 um of wire
  across the band or the die margin;
- 30 ps for the difference between the slice's mean clock arrival and the top's, which is the port-skew
  allowance that sign-off gives ASAP7.

The top's clock tree keeps that difference near zero. The tree builder balances the slices' clock pins only
within its own skew limit, which left them 40 ps apart, so each slice pin has a clock buffer of its own, fed
from the tree through delay buffers. All eight pins have one target arrival at SS: the mean arrival at the
342 top registers that meet any slice pin, less the slice's own mean latency from its clock pin to its port
registers (199 ps at SS, written with the slice's timing views). After the tree, each slice buffer is fed
from a tree point three delay buffers ahead of the target, and delay buffers make up the rest on estimated
wires. The route and ECO stages set the delay buffers again on extracted wires, where a delay buffer is
worth about 23 ps, so every pin ends within half a delay buffer of the target. Flat timing judges the
result with OCV, at both corners and in both modes.

For the wiring in the band we use the slow-corner figures of the kit: 54 ps from clock to output of an LVT
flop, and about 0.7 ps/um for a wire repeated with BUFx4 about every 100 um.

Functional mode
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Budget in / out (ps)
     - Left in the slice (ps)
   * - ``sb_*``
     - Top pin above the slice, 410 ps outside
     - 485 / 485
     - 394
   * - ``axis_*``
     - Top pin below the slice, 320 ps outside
     - 390 / 390
     - 489
   * - ``bcast_*`` (in), ``slice_id``
     - Broadcast register of the strip's half (T1)
     - 600
     - 279
   * - ``cnt_*``, ``rel_*``, ``bcast_stall``
     - Return register at the slice tap (T5, R1)
     - 600
     - 279
   * - ``ring_in_*`` / ``ring_out_*``
     - The neighbouring slice, the ring master (slice 0) or the ring's return register (slice 7)
     - 600 / 600
     - 279
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - Reset register of the strip's half; test pins
     - 350
     - 529
   * - ``scan_in`` / ``scan_out``
     - The neighbouring slice's lockup latch; top test pins
     - 680 / 250
     - 199 / 629

The ``sb_*`` and ``axis_*`` budgets are the top's budgets plus the two allowances (410 + 45 + 30 = 485,
320 + 40 + 30 = 390); under the 30.78 um band the wire from a top pin to a slice pin above it is about
32 um, which takes 5 ps more than the 40 ps allowance (DR-30). Both are registered at the slice edge, so the slice needs far less than it keeps.

The band's registers get the larger share of the cycle on the other ports, because their wires are longer
than the slice's. A broadcast register sits in the middle of its half of the strip and drives four slices,
at most about 200 um away. That costs about 54 + 140 + 30 ps for the branch to the far slice, 225 ps in
all, against 570 ps once the skew is taken off 600. The count, release and stall returns go to a register
at the slice tap (under 100 ps). The reset comes from one register per half of the strip as well, so it
takes about the same 225 to 250 ps as the broadcast, against 320 ps once the skew is taken off 350.
``rst_n`` still has the smallest budget, because in the slice it fans out to every flop, which takes a
buffer tree of three or four levels.

The ring runs from slice to slice through the 5 um channel, so the output budget of one slice and the input
budget of the next must add up to at least the period less the uncertainty, plus the channel and the skew
(879 + 10 + 30 = 919 ps). 600 + 600 ps leaves 281 ps to spare. The return from slice 7 is registered in
the middle of the band, about 450 um away, which takes about 315 ps of wire and 25 ps of setup time, well
inside 570 ps. A return straight to the ring master at the west end (about 850 um) would not fit.

Each chain leaves a slice through a lockup latch that opens at the falling edge, 454 ps into the cycle.
With about 80 ps through the latch and the output buffer, ``scan_out`` is at the pin by about 535 ps, and
the 250 ps budget allows 629 ps. The next slice's ``scan_in`` budget makes the pair add up to 930 ps, which
is above 919 ps, and leaves 199 ps from the pin to the first scan flop. The top's own ``scan_in`` budget of
300 ps reaches slice 0 well inside 680 ps. In functional mode the top's ``scan_out`` is not timed for setup,
because it carries no meaning there and chains 0 to 15 reach it from the east end of the strip.

Scan shift
^^^^^^^^^^

Both clocks run at 10 ns, and the top's budget is 4.0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in / out (ps)
     - Reason
   * - ``scan_in`` / ``scan_out``
     - 5400 / 4700
     - The lockup latch puts ``scan_out`` at the pin about 5,080 ps into the cycle, inside the 5,270 ps
       that a 4,700 ps budget allows. The pair adds up to 10,100 ps, above the 10,010 ps that
       slice-to-slice paths need. Slice 7 drives the top's ``scan_out`` over about 900 um of band, and
       4,000 + 630 + 30 ps fits in 4,700 ps.
   * - Every other port
     - 5050 / 5050
     - Both halves of a slice-to-slice path add up to 10,100 ps, and each covers the top's 4,000 ps with
       the two allowances.

Checks
^^^^^^

- The slice's sign-off run holds its SDC to these budgets, and its own timing to them.
- The top's run times the slices through their timing views, so a slice that misses its budget shows up
  at the top as well.
- The estimates for the band are replaced by the placed figures of the top once the band is placed. If
  the band's part grows past its share, the budget moves towards the slice, and both configurations change
  together.

Power
-----

- Slice: M1 and M2 follow-pin rails, M5 and M6 straps, M5 straps across the SRAMs' M4 supply pins, supply
  pins on M6.
- Top: M9 and M8 straps of 2.0 um (the kit's widest) every 6.48 um for each rail over the whole die, and
  M7 straps of 0.544 um every 5.376 um (84 tracks) for each rail, centred on M7 tracks. Each M7 strap is
  joined to every M8 strap and every M6 strap that it crosses, the slices' supply pins included. The M7
  straps block 22 of every 84 tracks (26%), and M7 carries signals between them. M6 stays 0.3 um clear of
  the slices' sides.
- A first grid stacked vias from M9 straight down to M6 and had no M7 straps. Its stacks took the M8
  crossings, so that only 368 of 3,312 M8 to M9 crossings had vias, and the drop reached 5.4% at a slice
  (run S7). Joining M8 through M7 straps brought it to 1.3% in the same analysis (run G1).
- The grid is fed from flip-chip bumps on M9, taken as 16 um pads at a 50 um pitch for each rail, VDD and
  VSS alternating 25 um apart along rows 50 um apart. A pad joins only the M9 straps of its own rail under
  it (through V9 from the pad layer), so the top's IR analysis feeds those straps under each pad and
  nothing else.
- The static drop limit of 3% per rail is split as 0.5% inside the slice (its M6 pins to its cells) and 2.5%
  from the bumps to the slice pins and band cells, because the drops of the two levels add. The SRAMs alone
  draw about 1.45 W/mm2 over a slice (28 mW on 19,323 um2), at the estimated 4 mW per 256x34 and 6 mW per 256x64, so the top's
  share is the larger one. The sign-off command's power analysis of the workload counts 46.5 mW of a
  slice's 63.5 mW for its SRAMs (run S5), and the IR analysis of both levels takes those figures, which
  are the more pessimistic ones.

Layers and threshold voltages
-----------------------------

Slices route on M1 to M6 and the top adds M7. M8 and M9 carry power only. LVT is the main threshold voltage.
SLVT is kept to at most 25% of cells and used only on paths that need it.

Test and spare cells
--------------------

- Full scan with muxed-D flops and clock gates whose test enable is ``scan_en``. A slice has 16 chains from
  its west edge to its east edge, each ending in a lockup latch. The top links the eight slices' chains in
  series (chains 0 to 15), and adds two chains for its own core flops and one for its ``cfg_clk`` flops. No
  chain ends on a synchronizer's first stage.
- Spare clusters (scan flops and a mix of gates, inputs tied) are placed after global placement on a grid of
  30 um in the slice and along the band, for at least 2% of each level's cell area. A node that falls on an
  SRAM moves to its edge. A 30 um grid leaves every point within 21.2 um of a node, which leaves about
  3.8 um for the cluster's own size inside the 25 um reach. Beside the SRAM columns the nodes that move to
  the edge leave a point in a channel up to 24.4 um away, so along the inner edges of the SRAM columns the
  node pitch is 7.5 um, which brings the worst case to 21.1 um. The project's check measures every point of
  the die against the spare flops of both levels.

Revision B0
-----------

Both changes are in the slice, so one metal-only ECO on the slice's routed database serves all eight copies.

1. "Full members only": a copy whose entry has bit 36 set is dropped when the packet's P_Key bit 15 is 0.
   The term joins the launch decision right behind the partition match. A0 already carries, with each copy
   through the copy fetch to the launch decision's input register, both the corrected bit 36 and the
   packet's P_Key bit 15, and keeps both through synthesis. Carrying only bit 36 would not do: the fetch
   runs up to four copies ahead, so the P_Key in the launch stage's neighbourhood can belong to a later
   packet, and the ECO could only add flops there.
2. A sticky per-slice status bit (bit 5), set when a valid group entry reads a zero copy count and cleared
   by writing one. A0 already decodes the valid and zero-count terms and has the status register's
   write-one-to-clear strobe and read select. The new flop is a spare scan flop on its local clock leaf and
   scan chain.

The RTL change is a patch in ``eco/``. B0 is proved equivalent to the patched RTL, signed off again at slice
and top, and compared with A0's GDS layer by layer. Its ``[frozen]`` table stands in the configuration of the
level that the ECO changes, B0's slice, and compares B0's routed slice with A0's. B0's top is A0's top
layout with B0's slice merged into its GDS: the ECO changes no cell, pin or wire of the top, so a frozen
table there could only compare A0's top with itself. B0's top configuration has none; its ``levels``
check requires B0's slice run to say PASS on the same GDS and RTL, and an own check shows that B0's top
DEF and netlist equal A0's and that its GDS differs from A0's only inside the slices.

Verification
------------

- The specification and a transaction-level reference model in SystemVerilog come first. The model computes
  every expected copy, count, drop, counter and free handle.
- One self-checking top-level testbench, written from the specification by an author other than the RTL's,
  with a shared-buffer model (latency, credits) and MAC models (back-pressure). A sustained workload run
  gives the activity for power and prints ``egress_gbps`` and ``copy_gap_cycles``.
- The handle life cycle is model-checked in Murphi, with one model of the messages and one of the
  reference-count pipeline cycle by cycle, at two slices and two handles.

RTL freeze
----------

The RTL is frozen as of the sign-off runs of both levels on the revised outline (run S5, whole, and run
S7, stopped in DRC with every function and logic check passed). The frozen RTL is that of commit b9d2778, its last change, with the testbench of commit 42956ce; no
report, review or test of these runs called for an RTL change, and line and branch coverage stand at
99.7% and 99.6% in the slice's run. From here an RTL change needs a reason from a report, a review or a
failing test, stated in its commit. Revision B0 changes the RTL only through the patch in ``eco/``, which
make applies to a copy.

RTL changes after the freeze:

- Commit 300c802 puts keep on the launch decision's copies of the P_Key's full-member bit and the copy's
  full-only bit. Reason: the A0 netlist lacked both (synthesis removes registers that nothing reads), so
  revision B0's drop term had nothing to read (design review, DR-16). The change adds ten registers and
  no logic; the slice signs off with it (run S12).
- Commit 9dbd3a9 replaces the launch's two-place store of drop releases by an 11-entry queue. Reason: a
  failing test. Sixteen one-beat copies, four dropped copies and one more copy left 10 idle cycles where
  the specification allows 5, because the store filled behind landed releases and stopped the launch
  (the run of drops at the end of bench run partition; design review, DR-50 to DR-52).

