Design review
=============

The plan was reviewed before design work by working concrete cases through the requirements and the plan:
ordinary operation, limits, errors and mode changes, and the budgets. Each row gives the failing case, its
severity, the fix now in the plan and the test or run that covers it. L is the shared-buffer read latency,
4 to 6 cycles. A "covered by" entry that names a bench run refers to a run of the top-level testbench.
Where the cover is not in place yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Launch waited for a registered "VCRC engine free" flag, and reads start only after launch, so the next
       copy's first beat came L + 4 to L + 6 cycles after the last one: one-beat copies ran at 43 to 63 Gb/s.
     - A first-beat flag travels with each beat and restarts the VCRC state. Launch depends only on the
       partition result, landing space and credits.
     - Bench runs seam at read latency 4 and 6: back-to-back one-beat copies, gap at most 1.
   * - DR-2
     - high
     - With eight landing entries an entry is held L + 4 = 10 cycles at L = 6, so a long copy ran at 8 beats in
       10 cycles (about 450 Gb/s) with idle cycles inside the copy.
     - Ten landing entries.
     - Bench runs seam and workload at read latency 6: long copies at one beat a cycle.
   * - DR-3
     - medium
     - Rewrite fields came only from the fetch's 4-copy look-ahead, freed at launch + L + 3, so one-beat copies
       came 2.5 to 3 cycles apart.
     - Each launched copy's rewrite fields go into a 10-entry FIFO beside the data.
     - Bench runs seam: one-beat copies with distinct DLID, SLID and SL, and a full rewrite FIFO behind MAC stalls.
   * - DR-4
     - medium
     - A fixed-priority free-handle encoder at one descriptor a cycle: low handles with zero-count groups free
       every cycle, and a high handle freed with them is never returned.
     - Round-robin search from the handle after the last one returned, at most 128 cycles of wait.
     - Bench run handles: a high handle freed during zero-count traffic returns within 128 cycles.
   * - DR-5
     - medium
     - The group-table access slot was broadcast 3 to 4 cycles after the request, but the ring takes 8 or more
       cycles to reach slice 7. The slot passed unused and ``cfg_ack`` never rose.
     - The ring stop holds the access until the first slot after it arrives; the master asks for a slot after
       the ring's forward latency, and again every 16 cycles.
     - Bench run cfg_traffic: group-table writes and reads in every slice, slice 7 included, during traffic.
   * - DR-6
     - high
     - A ``cfg_rst_n`` pulse during a slice read, then a write in the first cycle after it: the core's late
       acknowledge answered the write with the old read data, and the write was never made.
     - The core takes address and data when it takes a request and returns busy and done levels through
       synchronizers; the ``cfg_clk`` side forwards only while both read low, after either reset too.
     - Bench run resets: register-port reset in mid-read, then an access in its first cycle.
   * - DR-7
     - high
     - The buffer sent credits as it left reset; the slices left reset later and dropped them for good.
     - Registered ``sb_ready`` per slice; the buffer sends credits only after it sees ``sb_ready``.
     - Bench run resets: core reset in mid-traffic, then full rate with all credits.
   * - DR-8
     - high
     - B0 change 1 needed bit 36 beside each copy through four fetch entries and a pipeline register, at
       least five new flops, where B0 allows one.
     - A0 carries the corrected bit 36 to the launch decision's input register, kept through synthesis, and
       the launch cone keeps room for one more term. See also DR-16.
     - RTL carries the bits to the launch register; the B0 change is not built yet.
   * - DR-9
     - medium
     - A core reset in the middle of a copy: ``axis_tvalid`` falls without ``tlast``, and a MAC that is not
       reset appends the next copy to the fragment.
     - The port MACs are reset with the core domain, as the specification states.
     - Bench run resets: core reset in mid-copy; the MAC model discards the fragment.
   * - DR-10
     - medium
     - Ingress reused a handle three cycles after its first descriptor. ``counted`` is set only at T7, so the
       second descriptor passed the check, and the handle was later freed twice.
     - A ``busy`` bit per handle from acceptance until ``free_handle`` returns it.
     - Bench run handles: reuse at 1, 3 and 7 cycles, while pending and in the cycle of return.
   * - DR-11
     - medium
     - A double-bit error made a group entry read as valid with count 0, which would set the B0 zero-count flag
       on a memory error.
     - A double-bit error makes the entry read as invalid.
     - Bench run ecc: double errors in group entries read as invalid and make no copies.
   * - DR-12
     - medium
     - The slice was sized on synthesized cells, but cells count as placed; repair and hold buffers add 8 to
       24% and took the planned outline to 53 to 58% utilization.
     - The slice is sized on placed area and ``PKEY_ENTRIES`` is chosen against the placed count.
     - Runs P1 and R6: placed cells and utilization in the run table.
   * - DR-13
     - medium
     - With 50 um bumps the SRAMs alone give about 1.5% of drop at the top, and logic takes it to 2.1 to
       2.3%, over a 2.0% share.
     - The 3% is split as 0.5% in the slice and 2.5% at the top.
     - Not yet: no IR result at either level.
   * - DR-14
     - medium
     - A 35 um spare grid reaches 24.75 um only at its nodes; a 3 um cluster puts the flop about 26 um away,
       and the top's channels and margins were 150 um from any spare.
     - A 30 um grid, nodes on SRAMs moved to their edge, hard blockages in the top's channels and margins,
       and a check over every point of the die.
     - Spare check, refusing its kept 35 um case; the top has no spares in the flow yet.
   * - DR-15
     - medium
     - The count return from the far slices (about 430 um of band) and the eight-way sum in one cycle took
       770 to 1,070 ps against 909 ps.
     - A second return register in the middle of the band; the count reaches the reference count at T8.
     - Latency assertions in every bench run; the top misses placed timing by 37.6 ps (run P2).

Second review
-------------

These cases were found by reading the plan and the requirements. Each held for the plan as it stood, and
the plan now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - high
     - The partition match is reduced to one registered bit before launch, and the fetch runs up to four
       copies ahead. A packet with P_Key 0x7FFF and a copy with bit 36 set waits at launch while the fetch
       is on a packet with 0xFFFF, so a gate-only B0 change would see the wrong P_Key and send a copy that
       must be dropped.
     - A0 carries the packet's P_Key bit 15 beside bit 36 to the launch decision's input register, and keeps
       both through synthesis. Until commit 300c802 the RTL only carried them: synthesis removed both bits,
       which nothing in A0 reads, with the registers behind them, so the A0 netlists of runs S5 to S10
       lacked them. They now carry keep.
     - The A0 netlist of run U8 holds both registers; B0's ECO (run E1) builds the drop term on them from
       spare gates, and sign-off's equiv and rtl checks of the B0 configuration pass on it (run S14).
   * - DR-17
     - high
     - The group tables are SRAM and start with random contents. A random 34-bit word decodes as clean or
       correctable with probability 35/128, and half of those are valid, so about 140 unwritten groups per
       slice would send up to 512 copies to random LIDs.
     - Every slice writes all 1,024 group entries as invalid after each core reset (256 cycles), with
       ``desc_ready`` low and group-table accesses waiting meanwhile.
     - Bench run lengths: unwritten groups read invalid and make no copies; every run checks the initialization time.
   * - DR-18
     - high
     - The reset synchronizer's output falls asynchronously into synchronously reset flops. At the edge
       where the register port forwards a write, the request flop can miss the reset and load 1 while some
       address and data flops load 0, and the core then writes wrong data to a wrong address.
     - Reset assertion is synchronized too (two plain flops after the synchronizer), and the ``cfg_clk``
       side's address and data flops have no reset and load only when a request is forwarded.
     - The reset synchronizer and the crossings check; the race itself is not reproducible in zero-delay simulation.
   * - DR-19
     - medium
     - ``desc_length`` did not say whether it counts the VCRC. If it does not, a packet of 64 bytes through the
       ICRC fills its beat and the VCRC needs a beat that was never read; if the RTL and ingress disagree,
       the old VCRC is covered and another appended.
     - ``desc_length`` counts the stored VCRC, is 2 modulo 4, and is checked at the top. The VCRC covers
       bytes 0 to L-3 and replaces bytes L-2 and L-1, always within one beat.
     - Bench run lengths: bad lengths rejected and returned, L of 14, 66, 130 and 4222 with their VCRC.

Review of the changed plan
--------------------------

The changes above (initialization, reset assertion, packet length, the P_Key bit for B0) and the register
crossing, ring and flow-control rules were reviewed again, with only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - high
     - With reset synchronizers for busy and done, a ``cfg_clk`` reset made them read 0 for two cycles while
       the core still held a group-table write during the initialization. A read of 0x0000 in the first
       cycle after the reset was forwarded, and was acknowledged with the write's read data.
     - The busy and done synchronizers have no reset, so the ``cfg_clk`` side sees the core's real state
       right after its own reset.
     - Bench run resets: a group write offered during the initialization, a register-port pulse at three timings, then a read of 0x0000 in its first cycle. The exact stale acknowledge could not be provoked, because the core always finishes the write first; a reset synchronizer on busy and done survives this test.
   * - DR-21
     - high
     - The core raised done for a read and ``core_rst_n`` fell 0.5 ns later. A ``cfg_clk`` edge had already
       sampled done, so the ``cfg_clk`` side captured read data that the reset had cleared.
     - The read-data hold register has no reset. The specification allows the acknowledge of an access
       finished before a core reset to rise during it.
     - Bench run resets: a core reset swept from 0 to 20 cycles after a read of 0x0000; every acknowledge carries the identification.
   * - DR-22
     - medium
     - A copy-table commit repeated after a core reset used a staged lower word that the reset had cleared,
       so a good entry became DLID 0, SLID 0 with correct check bits.
     - The staged lower word has no reset and a commit does not clear it.
     - Bench run resets: a core reset at eight offsets around a copy-table commit, then both words read back.
   * - DR-23
     - medium
     - The top's own logic took its reset two edges before the slices, so ``axis_tvalid`` was still driven four
       cycles into a reset, and ``desc_ready`` could rise while the slices were still initializing.
     - The top takes its core reset from the same pipeline depth as the slices, the stall path resets to
       stalled, and the specification's bounds are 6 cycles for assertion and 10 for release.
     - Bench checks outputs in every reset and initialization; four-state reset check on both netlists.
   * - DR-24
     - medium
     - One-beat copies D1 (passes), D2 (3 copies, all dropped), D3 (passes) left 3 idle cycles between D1's
       and D3's copies, and drop releases could delay a landed release, breaking the free-handle bound.
     - Landed releases go first on the release port. The specification lets each dropped copy cost one
       cycle; the gap bound holds for copies that pass.
     - Bench run partition: D1, three dropped copies, D3 in slices 1 and 6; the gap is 3 cycles against 4 allowed, and D1's handle returns within the bound.
   * - DR-25
     - medium
     - Beside the copy SRAMs, a point in the centre of a 5 um channel was 24.4 um from the nearest spare node
       on a 30 um grid, which left 0.6 um for the cluster.
     - A node pitch of 7.5 um along the inner edges of the SRAM columns (worst case 21.1 um).
     - Spare check on the slice: worst row point 18.8 um (run R6).
   * - DR-26
     - low
     - The specification said that ``cfg_ack`` does not rise during the initialization, but also that only
       group-table accesses wait then.
     - No register access is taken during the initialization, and the specification says so once.
     - specification

The review also worked these cases, which held: the initialization ends about 267 cycles after reset, within
300; the 14% of random group words that decode as valid; the VCRC position for every legal length (the 65
lengths with L = 2 modulo 64 leave a last beat that holds only the VCRC, which needs a directed test); the
length limits against the port widths; the stall loop (five descriptors after a stall, threshold at most 8
free entries); the count, release and free latencies (T8, 4 cycles from release to the free register, at
most 7 cycles from the last ``sb_rd_valid``, 9 for no copies); ten landing entries; a ``cfg_clk`` reset with a
request not yet taken; a slot that passes during the initialization; the two flops for B0 change 1; the
floorplan at 899 um of slices in a 905 x 181 um die; pin pitch on the slice edges; band tracks; and SRAM power
density of 1.66 W/mm2 over a slice.

Review of the band-height revision
----------------------------------

The 31 um band with a wider, lower slice (see the plan, "Band height") was
reviewed with the requirements, the plan and the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - medium
     - 118.1 x 163.5 um is 2,187.04 sites by 605.56 rows, and a slice pitch of 123.122 um is not a multiple of
       the 0.432 um step of sites, M3 and M5, so slice 7's pins would sit 0.014 um off the top's tracks.
     - A slice of 118.098 x 163.62 um (2,187 sites, 606 rows) and the 30.78 um band of T7; the row of
       slices starts at x = 3.888 um, also on the 0.432 um step.
     - The top's floorplan stops on a slice pitch or row start off the step; the routed top of run U2 has
       no marker
   * - DR-28
     - low
     - In the lower slice the copy banks' keep-out starts at 32.94 um, inside the 2 to 36 um window of the ring
       and scan pins, so about 6 of the 69 west-edge pins face the bank's M4 obstruction.
     - Take the window's top from the lowest bank's keep-out by query.
     - The slice's floorplan takes the window from the placed SRAMs (2 to 30.32 um in runs U1 and U2)
   * - DR-29
     - low
     - Slice 7's ``scan_out`` reaches the west-edge test pins over about 1,110 um: 4,000 + 777 + 30 = 4,807 ps
       against the 4,700 ps shift budget; only the lockup latch's early launch covers it.
     - Put ``scan_out[15:0]`` at the east end of the band.
     - The top's floorplan pin groups; the top's shift timing in its sign-off run
   * - DR-30
     - low
     - The ``sb_*`` allowance of 40 ps assumed 25 um of wire from top pin to slice pin; the taller band makes it
       32.1 um, about 5 ps more.
     - 45 ps, a slice budget of 485 ps in and out.
     - The slice's constraints and sign-off configuration
   * - DR-31
     - medium
     - The slice's spare grid starts 2.81 and 2.16 um inside the die, so its south-west corner is 23.3 um and
       a channel's south end 23.9 um from a node, which leaves about 1 um for the cluster.
     - Spare nodes at the slice's south corners, or the outer grid rows within 10 um of the core edge.
     - Spare check on the routed top of run U2, which samples corners and channel ends: the worst point of
       the die is 24.2 um from a spare flop (1 um sampling)
   * - DR-32
     - medium
     - Trial T7 ran on a die 27 um narrower, so each half-band path grows by about 10 ps against 0 ps of slack
       after repair, and T7 also ended at -10.1 ps of hold at FF with 107 supply markers on M8 and M9.
     - Route and extract the revised outline at both corners before adopting it.
     - Run U2 (the outline with the port strip): the top routed with no marker at +43.4 ps of setup at SS
       and +9.3 ps of hold at FF in the flow's timer, and every slack item of sign-off run S7 passes
       through the slices' views; flat timing misses hold on the shared-buffer inputs, which is open


Review of the port strip
------------------------

The first whole sign-off run of the top's timing found its ports without buffers, because 8,841 of them
meet only a slice pin, and the stream ports have no row below the slices. The plan then put the slices on
a strip of four rows (and one empty row) for those buffers, with a die of 989.55 x 197.91 um. That change
was reviewed with the requirements, the plan and the placed top of the first strip layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-33
     - high
     - The top's spares stood in the band only, so the strip's rows, which hold about 4,600 port buffers,
       were up to 172 um from a top spare flop (the spare check's worst point at 988.0, 2.0 um).
     - A small spare cluster every 30 um along the middle of the strip.
     - The spare check on the placed and routed top
   * - DR-34
     - medium
     - With 5.022 um channels the margins beside the row of slices grew to 4.75 and 4.90 um, and the point
       (989.55, 62.5) of the east edge lay 25.06 um from the nearest spare flop, inside slice 7. The check's
       1 um sampling read 24.99 um there.
     - Channels of 5.454 um (101 sites, the next slice pitch on the 0.432 um step), so the margins are
       2.81 and 2.97 um on the die of 990.9 x 198.18 um.
     - The spare check on the placed and routed top
   * - DR-35
     - medium
     - Global placement put 189 of the band's cells into the strip, among them three ring-return registers
       at y = 1.89 um, drawn to the slices' side pins.
     - The strip is blocked during global placement; the spare step lifts the blockage before the port
       buffers, the tree and repair.
     - The top's placement picture and placed cells in the strip
   * - DR-36
     - low
     - The plan's strip fill used 76 um of stream pins a slice; the slice's stream pins span 65.1 um, so
       579 buffers of 0.27 um fill 2.4 of the four rows under them.
     - The figure in the plan is corrected; the density under the pins is read from the routed top.
     - The routed top's detailed route and placement check
   * - DR-37
     - low
     - The committed bump feed points were those of the earlier die, so the top's IR analysis would be fed
       at the old points and check-bump-sources would fail.
     - The points are generated again with each change of the top's floorplan.
     - check-bump-sources


Review of the top's supply grid
-------------------------------

Runs S6 to S8 failed the top's static drop at 5.43%. The plan then replaced the stacks from M9 to M6
with M7 straps every 5.4 um for each rail (5.376 um after DR-39), joined to every M8 and M6 strap that
they cross, and M8 and M9 straps of 2.0 um every 6.48 um (run G1). That change was reviewed with the
requirements and the plan. The review's own mesh model of one rail gave 0.97% (VDD) and 1.49% (VSS), the
worst at slice 0's west SRAM column, about 40 um from the nearest VSS bump.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - high
     - The committed bump feed points were still those of the old 10.8 um straps: of the 370 VDD points only
       108 lay on a VDD strap of the new grid, 132 on VSS straps and 130 on none, so the sign-off analysis
       would feed the wrong metal.
     - The points are generated again from the new floorplan (624 on VDD, 540 on VSS) and committed with
       the grid.
     - check-bump-sources; the top's sign-off run
   * - DR-39
     - medium
     - The M7 straps were off M7's track grid (tracks at 0.016 um plus a multiple of 0.064 um): a pitch of
       5.4 um is 84.375 tracks, so only one strap in eight was centred on a track, and an off-track strap
       blocks one track more. The plan's "a fifth of the tracks" was also short; on-grid straps block 22
       of every 84 tracks.
     - Pitch 5.376 um (84 tracks), the pair 2.56 um apart (40 tracks), the first centre on a track; the
       plan states 26%.
     - The top's floorplan DEF (every M7 strap centre on a track) and its detailed route
   * - DR-40
     - low
     - In one channel an M7 strap overlapped the channel's VSS M6 piece by 0.028 um, less than one V6 cut
       with its enclosure (0.054 um), so that piece got no via there.
     - The strap offsets moved with DR-39. The grid builder now warns of 38 such overlaps (PDN-0110), all
       at slice 7's west pins, where a strap overlaps a pin by 0.024 um and gets no via; each of those pins
       crosses about 20 other M7 straps of its rail, with vias.
     - The sign-off grid check (supply connectivity) on the routed top
   * - DR-41
     - low
     - The plan gave the SRAMs 28 mW a slice (1.45 W/mm2), while the IR analysis takes the sign-off
       power analysis's 46.5 mW of a slice's 63.5 mW.
     - The plan says which figures the analysis takes, the more pessimistic ones.
     - The plan's "Power" section
   * - DR-42
     - low
     - The plan put the bumps on M9 without saying how a 16 um pad avoids the other rail's straps under it.
     - The plan states that a pad joins only its own rail's M9 straps, through V9 from the pad layer, as
       the analysis feeds them.
     - The plan's "Power" section

Review of B0's top configuration
--------------------------------

The plan's section on revision B0 was changed: the ECO's ``[frozen]`` table stands in the configuration of
the level that the ECO changes, B0's slice, and B0's top configuration has none, since B0's top is A0's
top layout with B0's slice merged into its GDS. That change was reviewed with the requirements, the
changed plan, both B0 sign-off configurations and the make rules that build and check B0's top, before any
B0 run of the changed configuration; no build or report was read. Seven cases were worked; those that held
were a change to the slice's RTL or netlist between the two runs (both read the same patched copy, and
``levels`` requires the same RTL) and a spare flop that changed the slice's ports or views (the slice's
frozen check keeps its ports, pins and pin order, and the top is timed through B0's views). The faults:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-43
     - high
     - The requirements give the ECO "its own sign-off configuration with the same limits, a [frozen] table
       and its own targets". With the table taken out of B0's top configuration, only B0's slice
       configuration has one.
     - Not changed. The ECO's own configuration is B0's slice's, which has the table (against A0's routed
       slice). At the top, a table was tried from A0's routed top netlist, keeping ports, netlist and clock
       tree: the command passed it (3 of 3 items, a probe run with its own folder, not kept), but it compares
       A0's routed netlist with the DEF that it was written from, since B0's top DEF is A0's. The plan and
       the configuration say so; B0's top is judged whole under the release bars.
     - mcr_slice-b0's frozen check; make b0-top-unchanged; the release run of B0's top
   * - DR-44
     - medium
     - The own check that stood in compared B0's top DEF and netlist with A0's only after copying A0's files
       over them again, so its DEF and netlist comparison could not fail, and judged files copied after the
       run rather than those that the run read.
     - ``b0-top-unchanged`` no longer copies: it judges B0's top files as they stand. A kept bad case moves
       one component of B0's top DEF by one site.
     - test-b0-top-unchanged (the moved component is refused)
   * - DR-45
     - medium
     - Nothing compared the slice cells inside B0's top GDS with the GDS that B0's slice run signed off: the
       layer comparison with A0's top accepts any metal difference inside the slice.
     - ``b0-top-unchanged`` also compares the ``mcr_slice`` cell and every cell below it in B0's top GDS with
       B0's slice GDS, allowing no difference. It showed that the merge reads the kit's cells twice (from
       the kit's GDS and from the slice's), so each of their texts stands twice at one place; a text counts
       once there. A kept bad case gives A0's top GDS, which holds A0's slice, in place of B0's.
     - test-b0-top-unchanged (A0's top GDS is refused with 11 layers differing in mcr_slice)
   * - DR-46
     - low
     - The layer comparison lets M7 to M9 and V6 to V9 differ inside the slice, although the slice keeps
       them empty.
     - Not changed: the comparison follows the requirement (metal and via layers only). The slice's routing
       check holds it to M6 in both revisions, and the slice cells in B0's top now equal B0's slice GDS.
     - The routing check of mcr_slice-b0; make b0-top-unchanged
   * - DR-47
     - low
     - ``test-b0-top-unchanged`` and ``test-b0-gds-compare`` stood in neither the own checks of B0 nor CI.
     - Both are among B0's own checks in ``make signoff``.
     - make signoff (own-b0)
   * - DR-48
     - low
     - B0's top copies whichever A0 top is built; if A0's top were rebuilt after B0's run, B0's hand-off
       files would change with it.
     - Not changed: listed as a weakness. ``make signoff`` builds both from one checkout in one make, and
       ``b0-top-unchanged`` runs after both top runs.
     - Listed in the README
   * - DR-49
     - low
     - The README and the integration notes still said that B0's top fails ``frozen`` under a pending row.
     - Rewritten with the change.
     - README; the integration notes

Review of the launch's release queue
------------------------------------

The plan's throughput section was changed: the releases of dropped copies wait in an 11-entry queue in
place of a two-place store, so that the launch never waits for room. The change was reviewed with the
requirements and the changed plan only; no RTL, test or report was read. The reviewer worked launch
choices by hand and with two small search models of its own (one-beat copies, reads in order, latencies of
4 to 6 cycles and longer), which were not kept. Overflow, loss and duplication of releases, the three kinds
of drop, MAC back-pressure, withheld credits, a core reset in mid-traffic, the throughput rule and the
6-cycle return bound held; the largest queue found was 8 at latencies of 4 to 6 and 11 at 9 or more,
never 12. The faults:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-50
     - medium
     - One-beat copies are sent every cycle at latency 6, a copy is dropped in cycle 100, and every read
       from cycle 101 on returns at latency 5. The gap in the landings that the drop left closes, a
       landed release takes the port in every cycle, and the drop's release waits as long as the traffic
       lasts. The two-place store had the same wait for one entry.
     - Not changed: the wait comes from a latency that varies from read to read, which is outside the
       specification's throughput figures, and it was there before the queue. Holding back a send to let
       a waiting release out would be a new feature. Listed as a weakness.
     - Listed in the README
   * - DR-51
     - low
     - The plan's argument for 11 counts the copies that have not landed their last beat in the rewrite
       FIFO, but also says elsewhere that rewrite fields freed by a look-ahead would leave L + 3 cycles
       after launch, which reads as if the FIFO frees them before the last beat lands. The bound also
       holds through the ten landing entries.
     - The plan now says that a FIFO entry is freed when the copy's last beat leaves the landing buffer,
       and that the queue is one entry deeper than the FIFO, so the two change together.
     - Assertion a_drop_room in the launch, in every bench run
   * - DR-52
     - medium
     - The plan's section on the RTL freeze listed only one change after the freeze, and the sign-off
       runs and B0's ECO predate the queue. The handle life-cycle models do not hold the queue.
     - The section lists the change with its reason. A0's slice and top are laid out and signed off again,
       and B0 is made again from A0's new routed slice by its ECO. The models are not changed: a slice in
       them may release any copy it holds in any cycle, which includes the queue's order.
     - Release run M7: all four configurations SIGNOFF PASS under the release bars in one make release

Review of the slice clock pins
------------------------------

The plan's section on the slice port budgets was changed: each slice's clock pin has a buffer of its own,
fed from the top's tree through delay buffers that bring the pin to one target arrival, and the route and
ECO stages set the delay buffers again on extracted wires. The change was reviewed with the requirements
and the changed plan only; no script, layout or report was read. The reviewer worked the port budgets of
every interface at SS and FF in both modes, hold on the paths between slices and between a slice and the
top, scan shift through the lockup latches, B0's top and the spare grid. B0, the spares, scan shift and the
band's own paths held. The faults:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-53
     - high
     - Read as a target for each slice from the top registers that meet that slice, the eight targets can
       differ by the band's own spread. The shared-buffer and stream budgets keep 0 ps once the 30 ps
       allowance is counted (485 = 410 + 45 + 30), so the targets would have to agree within 7 ps.
     - The flow already takes one target for all eight pins, over the 342 top registers that meet any
       slice pin; the plan now says so. That set's mean lies 5 ps before the mean of all the top's
       registers, from which the top's budgets count (410.1 against 415.5 ps at SS in the flow of run F7).
     - make flat-timing: skew of each slice to the band and to its neighbours at SS and FF
   * - DR-54
     - medium
     - The tree point lies three delay buffers (69 ps) ahead of the target, so the paths that the two levels
       do not share are about 268 ps long on each side, and 5% OCV on them with half a delay buffer of
       error uses 28 of the 30 ps.
     - Not changed in the method. The flat check measures the mean of early and late arrival at the port
       registers, and times every crossing path with the derates; the worst skew in release run M7 was
       +17.0 ps at SS and -13.8 ps at FF, and the crossing paths met setup and hold.
     - make flat-timing, both corners and modes
   * - DR-55
     - medium
     - The ECO stage sets the delay buffers after the route stage's hold repair. A slice pin taken one
       delay buffer earlier (about 11 ps at FF) can turn a slice-to-top path repaired to +2 ps into a miss.
     - The ECO stage repairs hold again, with the route stage's margin, after it sets the delay buffers.
     - The top's sign-off slack check; make flat-timing
   * - DR-56
     - medium
     - The flow closes on the arrival at the slice pin, at SS. A slower edge at the pin raises the slice's
       latency in every slice alike, and the FF corner is not steered, so neither shows at the pin.
     - Not changed in the flow. Flat timing reads each slice's own netlist and parasitics behind the
       top's wires, so it sees the latency at the real edge and at FF.
     - make flat-timing at FF (worst skew -13.8 ps in run M7)
