Crinoline-MCR interface specification
=====================================

Crinoline-MCR takes one descriptor per multicast packet, makes the copies that each of its eight egress
ports must send, enforces the port's partition table on every copy, re-reads the packet from the shared
buffer once per copy, rewrites the copy's LRH and VCRC, and streams it to the port MAC. A reference count
per buffer handle tells ingress when the packet's buffer may be reused. This document states what is seen
at the ports and registers of ``mcr_top``, fully enough to verify the block from. The floorplan, clocking
and budgets are in the Crinoline-MCR plan.

Conventions
-----------

- A transfer on a valid/ready pair happens at a rising edge of ``core_clk`` at which both are high. A
  source that raises valid holds it, and holds its fields stable, until the transfer.
- Per-slice buses are packed ``[7:0]`` outermost, index ``s`` for slice ``s``, slice 0 westmost. Slice
  ``s`` drives egress port ``s`` of the block.
- Packet byte ``p`` travels in beat ``p / 64`` at bits ``[8*(p%64)+7 : 8*(p%64)]`` of the 512-bit data
  bus. Byte 0 is the first byte of the LRH.
- "Cycle" means a ``core_clk`` cycle unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - 1.1 GHz (0.909 ns). Every port except the register port is synchronous to it.
   * - ``cfg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``. The register port is synchronous to it. It may stop
       at any time. Traffic goes on, and an access waits until the clock runs again.
   * - ``core_rst_n``
     - Core reset, active low, asynchronous. Hold low for at least 16 ``core_clk`` cycles.
   * - ``cfg_rst_n``
     - Register-port reset, active low, asynchronous. Hold low for at least 4 ``cfg_clk`` cycles.

Both resets are synchronized inside the block in assertion and in release, so the logic of a domain enters
and leaves reset at one clock edge. Assertion takes effect within 6 cycles of the domain's clock and release
within 10.

Core reset alone
~~~~~~~~~~~~~~~~

- Every reference count, ``busy`` bit and pending free is cleared: after a core reset the block holds no
  handle, and no ``free_valid`` is given for handles taken before it.
- Partition tables, SL-to-VL tables, status registers, counters and the diagnostic register return to zero.
  Copies in progress are abandoned. ``axis_tvalid`` may fall in the middle of a copy, without ``axis_tlast``.
- After reset the block writes every group-table entry of every slice as zero, which is invalid, with
  correct check bits.
  This takes 256 cycles. ``desc_ready`` stays low, and register accesses wait, until it ends. The copy
  tables keep their contents.
- While the core is in reset or initializing, ``desc_ready``, ``free_valid``, ``sb_req_valid`` and
  ``axis_tvalid`` are low, and while it is in reset ``sb_ready`` is low too. No register access is taken
  while the core is in reset or initializing. ``cfg_ack`` can still rise during a core reset for an access
  that the core finished before the reset, with that access's read data. ``desc_ready`` is high no
  later than 300 cycles after ``core_rst_n`` rises, when no slice stalls.
- Ingress, the shared buffer and the port MACs must be reset with the core domain. A MAC must discard a copy
  that was cut short by the reset, and the shared buffer must discard requests and read data of the slices
  in flight at the reset.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- Only the handshake logic on ``cfg_clk`` is reset. Configuration, tables and traffic are untouched.
- ``cfg_ack`` falls. An access that the core had already taken is completed by the core (a write takes
  effect), but it is not acknowledged. An access that the core had not taken is never performed, and never
  performed in part.
- After the reset the port forwards a new request only once the core has finished any access that it held,
  so an acknowledge always belongs to the request that it answers.
- The register master must be reset with the register port and lower ``cfg_req``. A request still high
  after the reset is taken as a new access.

Descriptor interface
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready``
     - out
     - The block can take a descriptor in this cycle.
   * - ``desc_group[9:0]``
     - in
     - Multicast group, 0 to 1,023.
   * - ``desc_handle[6:0]``
     - in
     - Shared-buffer handle of the packet, 0 to 127.
   * - ``desc_length[12:0]``
     - in
     - Packet length in bytes as stored, from the first byte of the LRH through the received two-byte VCRC.
   * - ``desc_pkey[15:0]``
     - in
     - The packet's P_Key, from its BTH.

The block accepts up to one descriptor per cycle. ``desc_ready`` is low in reset and initialization, while
any slice's work queue is near full, and for single cycles in which the register port uses a broadcast slot
to reach a group table. A group-table access asks for a slot, and asks again 16 cycles later if its response
has not yet returned, so ``desc_ready`` is low for up to two single cycles for each register access to a
group-table entry.

A packet that the block accepts has a length ``L`` with ``14 <= L <= 4222`` and ``L % 4 == 2`` (whole
4-byte words of LRH through ICRC, and the VCRC). It is read as ``ceil(L/64)`` beats, at most 66.

Ingress sends only packets with a GRH (LRH field LNH = 3). The block does not check LNH.

An accepted descriptor is checked in this order:

1. Busy handle. If ``desc_handle`` is busy (taken by an earlier descriptor and not yet returned by
   ``free_valid``), the descriptor is dropped. No copy is made, the handle's state is not changed, the top's
   busy-handle counter counts it and status bit 0 is set. A handle is busy from the cycle after its
   descriptor is accepted until the end of the cycle in which ``free_valid`` returns it, so a descriptor
   accepted in that same cycle is also dropped.
2. Bad length. If ``L`` is outside the rule above, no copy is made, the bad-length counter counts it and
   status bit 1 is set. The handle is taken and returned as for a packet with no copies.
3. Otherwise every slice looks the group up and makes its copies.

Group table and copy table
--------------------------

Each slice has its own group table of 1,024 entries and copy table of 512 entries.

.. list-table:: Group entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - List pointer: index of the group's first copy entry.
   * - ``[18:9]``
     - Copy count, 0 to 512. A value above 512 is taken as 512.
   * - ``[19]``
     - Valid.
   * - ``[26:20]``
     - Reserved, stored as written.

.. list-table:: Copy entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - DLID of the copy.
   * - ``[31:16]``
     - SLID of the copy.
   * - ``[35:32]``
     - SL of the copy.
   * - ``[36]``
     - Full members only. Reserved in revision A0: stored, and ignored.
   * - ``[56:37]``
     - Reserved, stored as written.

The slice's copy count for a descriptor is the entry's count when the entry is valid and reads without an
uncorrectable error, and 0 otherwise. Copy ``i`` (``0 <= i < count``) uses copy entry
``(pointer + i) % 512``. Both tables are protected by SEC-DED (seven check bits). A single-bit error is
corrected, and counted. A group entry with an uncorrectable error reads as invalid. A copy entry with an
uncorrectable error drops that copy. Both are counted.

SEC-DED code
~~~~~~~~~~~~

Both tables use a Hsiao code. Check bit ``j`` is the XOR of the data bits selected by mask ``j``. The
syndrome is the stored check bits XOR those computed from the stored data. A zero syndrome is no error. A
syndrome equal to the column of a data bit (the bit's value in masks 6 to 0) corrects that bit, and one with
a single bit set is an error in a check bit. Both are corrected errors. Any other syndrome is uncorrectable.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Group entry mask (27 bits)
     - Copy entry mask (57 bits)
   * - 0
     - ``0x4A53295``
     - ``0x103FFF800007FFF``
   * - 1
     - ``0x3294CA5``
     - ``0x17C1FF801FF801F``
   * - 2
     - ``0x4CA5329``
     - ``0x1BDE1F87E0781E1``
   * - 3
     - ``0x15294AA``
     - ``0x1DEEE3B8E388E22``
   * - 4
     - ``0x62CA54A``
     - ``0x1EF76CDB2C93244``
   * - 5
     - ``0x1932952``
     - ``0x1F7BB56D5525488``
   * - 6
     - ``0x254CA54``
     - ``0x1FBDDA769A46910``

Copies and partition enforcement
--------------------------------

Each slice handles the descriptors in acceptance order, and each descriptor's copies in list order. Nothing
orders one slice's copies against another's.

A copy passes enforcement when some valid entry ``e`` of the slice's partition table matches the packet's
P_Key ``k``: ``e[14:0] == k[14:0]``, ``k[14:0] != 0``, and ``e[15]`` or ``k[15]`` is 1 (at least one full
member). A copy that fails enforcement, or whose copy entry has an uncorrectable error, is dropped: no read
is made for it, its counter counts it, and it releases its share of the handle. Each copy releases its share
once, either when dropped or when its last beat has been received from the shared buffer.

Every copy's entry is read and checked, also for a copy that fails enforcement. A copy whose entry has an
uncorrectable error counts only as a copy-table drop (``0x092`` and status bit 3).

In revision B0 a copy whose entry has bit 36 set is also dropped when ``k[15]`` is 0, and counted with the
partition drops. Bit 36 is taken after SEC-DED correction. Such a drop also sets status bit 4 and is counted
once at ``0x091``. A copy entry with an uncorrectable error is counted as a copy-table drop whatever its bit 36.

Shared-buffer read interface (per slice)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``sb_ready[s]``
     - out
     - Registered. High while slice ``s`` is out of reset, the initialization included.
   * - ``sb_credit[s]``
     - in
     - One request credit in each cycle that it is high.
   * - ``sb_req_valid[s]``
     - out
     - A read request in this cycle, one beat.
   * - ``sb_req_handle[s][6:0]``
     - out
     - Handle of the packet.
   * - ``sb_req_beat[s][6:0]``
     - out
     - Beat index within the packet, 0 to 65.
   * - ``sb_rd_valid[s]``
     - in
     - A beat of read data in this cycle.
   * - ``sb_rd_data[s][511:0]``
     - in
     - The beat.

- The buffer gives no credit while ``sb_ready`` is low, and a credit given then is lost. Credits given to a
  slice and not yet used by it never exceed 32. The slice sends a request only against a credit.
- A copy's requests ask for beats 0 to ``ceil(L/64) - 1`` in order, and a slice's copies are requested in the
  order they are sent.
- The buffer returns read data in request order, at most one beat per cycle, with no back-pressure. The slice
  never has more reads outstanding than it can land (ten), whatever the read latency.
- The stated throughput assumes one read latency from ``sb_req_valid`` to ``sb_rd_valid``, from 4 to 6
  cycles and the same for every read, and a credit in every cycle. A latency that varies from read to read
  can leave idle cycles inside a copy and between copies.

AXI4-Stream output (per slice)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``axis_tvalid[s]``
     - out
     - A beat is offered.
   * - ``axis_tready[s]``
     - in
     - The MAC takes it.
   * - ``axis_tdata[s][511:0]``
     - out
     - The beat.
   * - ``axis_tkeep[s][63:0]``
     - out
     - Byte ``b`` of the beat is part of the copy. All ones but in a copy's last beat, where bits 0 to
       ``(L-1) % 64`` are set.
   * - ``axis_tlast[s]``
     - out
     - The copy's last beat.

A copy is the packet as read, with these changes:

- LRH byte 0 bits ``[7:4]`` (VL) become ``sl2vl[SL]`` of the slice's SL-to-VL table, for the copy's SL.
- LRH byte 1 bits ``[7:4]`` become the copy's SL.
- LRH bytes 2 and 3 become the copy's DLID, most significant byte first. Bytes 6 and 7 become its SLID.
- Bytes ``L-2`` and ``L-1`` become the new VCRC, low byte first. The VCRC is computed over bytes 0 to
  ``L-3`` of the copy as sent. The ICRC, and every other byte, is passed on unchanged, including bytes beyond
  ``L`` in the last beat.

The VCRC is the CRC-16 with polynomial 0x100B, taken least significant bit first:

.. code-block:: text

   crc = 0xFFFF
   for each byte b of bytes 0 .. L-3:
       crc = crc ^ b
       repeat 8 times:
           crc = (crc >> 1) ^ 0xD008   if crc bit 0 is 1
           crc = crc >> 1              otherwise
   vcrc = crc ^ 0xFFFF         byte L-2 = vcrc[7:0], byte L-1 = vcrc[15:8]

Throughput: while the MAC holds ``axis_tready`` high and the buffer grants a credit each cycle with one
latency of 4 to 6 cycles for every read, each slice sends one beat in every cycle of a copy, and at most one
idle cycle between two copies when the second copy's descriptor was accepted at least 30 cycles before the
last beat of the first. A copy that is dropped may add one idle cycle. Descriptors between them that have no
copy in the slice add no idle cycle. Beats held while ``axis_tready`` is low keep their values.

Free-handle interface
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``free_valid``
     - out
     - A handle is returned in this cycle. There is no back-pressure.
   * - ``free_handle[6:0]``
     - out
     - The handle.

A handle is returned once all copies of its descriptor, in every slice, have released it. This is known once
the top has added all eight slices' counts (within 10 cycles of acceptance) and the releases have met the
count. Releases may arrive before the count. A descriptor with no copies returns its handle with no release.

- The block returns at most one handle per cycle. Handles that become free together wait in a pending set,
  searched round robin from the handle after the last one returned, so no handle waits more than 128 cycles.
- When no other handle is pending, a handle is returned within 6 cycles of its last release leaving a slice.
  A slice sends one release a cycle. A copy's release for its last landed beat goes first, and releases of
  dropped copies wait for a free cycle.
  Seen at the ports, ``free_valid`` rises no more than 9 cycles after the ``sb_rd_valid`` that carried the
  last beat of its last copy, and no more than 14 cycles after acceptance for a descriptor with no copies.
- A handle whose last copy was dropped returns within the same bounds counted from the drop; a drop is not
  seen at the ports.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cfg_req``
     - in
     - Request, four-phase handshake on ``cfg_clk``.
   * - ``cfg_write``
     - in
     - 1 for a write.
   * - ``cfg_addr[15:0]``
     - in
     - Register address, in 32-bit words.
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_ack``
     - out
     - Acknowledge.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid while ``cfg_ack`` is high after a read.

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them
until ``cfg_ack`` rises. The block raises ``cfg_ack`` once the access is done. The master then lowers
``cfg_req``, the block lowers ``cfg_ack``, and the master may raise ``cfg_req`` again once ``cfg_ack`` is
low. Every address is acknowledged. Unmapped addresses read as zero and ignore writes, as do reserved bits.

An access takes about 10 ``cfg_clk`` cycles for top registers and slice registers, more for a group-table
entry, which waits for a free broadcast slot.

Address map
~~~~~~~~~~~

``cfg_addr[15]`` 0 selects the top's registers. 1 selects slice ``cfg_addr[14:12]``, with the slice's own
address in ``cfg_addr[11:0]``.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Access
     - Description
   * - ``0x0000``
     - RO
     - Identification, ``0x4D435200``.
   * - ``0x0001``
     - W1C
     - Status. Bit 0: a descriptor was dropped for a busy handle. Bit 1: a descriptor had a bad length.
   * - ``0x0002``
     - RO
     - Descriptors dropped for a busy handle.
   * - ``0x0003``
     - RO
     - Descriptors with a bad length.
   * - ``0x0004``
     - RO
     - Descriptors accepted, including those dropped.
   * - ``0x0005``
     - RO
     - Handles returned by ``free_valid``.
   * - ``0x0100 + h``
     - RO
     - State of handle ``h``: ``[13:0]`` signed reference count, ``[14]`` counted, ``[15]`` busy, ``[16]``
       free pending. 0 while the handle is not taken.

.. list-table:: Slice registers (slice address)
   :header-rows: 1

   * - Address
     - Access
     - Description
   * - ``0x000 + i``
     - RW
     - Partition-table entry ``i``, ``i < PKEY_ENTRIES`` (16): ``[15:0]`` P_Key, ``[16]`` valid.
   * - ``0x040 + sl``
     - RW
     - SL-to-VL entry for SL ``sl``: ``[3:0]`` VL. An SL must not be mapped to VL 15. The block does not
       check it.
   * - ``0x080``
     - W1C
     - Status. Bit 0: group-table corrected error. Bit 1: group-table uncorrectable error. Bit 2: copy-table
       corrected error. Bit 3: copy-table uncorrectable error. Bit 4: a copy was dropped by the partition
       check. Bit 5 (revision B0; reads 0 in A0): a descriptor's group lookup read a valid entry with a copy
       count of 0. Only descriptors that pass the busy-handle and length checks look groups up, and register
       reads do not set it. An entry with an uncorrectable error reads as invalid and leaves it clear.
   * - ``0x081``
     - RW
     - Diagnostic. ``[6:0]`` check bits, ``[8]`` store them with the next group-table write, ``[9]`` store
       them with the next copy-table commit. Bits 8 and 9 clear when used.
   * - ``0x090``
     - RO
     - Copies sent.
   * - ``0x091``
     - RO
     - Copies dropped by the partition check.
   * - ``0x092``
     - RO
     - Copies dropped by a copy-table uncorrectable error.
   * - ``0x093``
     - RO
     - Group-table corrected errors.
   * - ``0x094``
     - RO
     - Group-table uncorrectable errors.
   * - ``0x095``
     - RO
     - Copy-table corrected errors.
   * - ``0x096``
     - RO
     - Copy-table uncorrectable errors.
   * - ``0x400 + g``
     - RW
     - Group-table entry ``g``, 0 to 1,023, in the group-entry layout.
   * - ``0x800 + 2i``
     - RW
     - Copy-table entry ``i``, bits ``[31:0]``. A write is staged and takes effect with the next write of an
       upper word. The staged word is kept until the next lower-word write, across a core reset too.
   * - ``0x801 + 2i``
     - RW
     - Copy-table entry ``i``, bits ``[56:32]`` in ``[24:0]``. A write commits the whole entry with the
       staged lower word.

Counters are 32 bits wide and wrap. Status bits are set by events and cleared by writing 1. A read returns
table data after SEC-DED correction, and counts no error. An entry with an uncorrectable error reads as
stored. Errors are counted only by traffic. The check bits
of a written entry are computed from its data, unless the diagnostic register supplies them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write to a table entry (group, copy, partition, SL-to-VL) while traffic uses it
     - A descriptor accepted after ``cfg_ack`` rises for the write sees the new value. One accepted before
       may see either value (per descriptor for the group table, per copy for the others); the order is
       free.
   * - Event and W1C write on one status bit in one cycle
     - The bit stays set.
   * - Event and read of a counter in one cycle
     - The read returns the old or the new value; the order is free.
   * - Releases of one handle from all eight slices in one cycle
     - All are counted in that cycle.
   * - A release that arrives before the handle's count
     - The count goes negative and the handle is not returned until the count has been added and the sum
       is zero.
   * - A descriptor for a busy handle, including one pending return and one in the cycle of its return
     - Dropped and counted; the handle's state is unchanged.
   * - Several handles freed in one cycle
     - Returned one per cycle, round robin from the handle after the last one returned.
   * - Core reset in the middle of a copy, with reads outstanding
     - The copy is cut short. The buffer and the MAC are reset with the core and discard what is in flight.
       After reset every slice sends full-rate copies with all its credits.
   * - Core reset during a register access not yet acknowledged
     - The access is performed after the reset and the initialization end,
       against reset values, and then acknowledged. An access that the core had performed but not yet acknowledged may be
       performed again. The result is the same, except for a group-table write or copy-table commit that
       used the diagnostic register's bit 8 or 9: the reset clears that register, so when performed again
       it stores check bits computed from its data. A staged copy-table lower word is kept across the
       reset, and a commit does not clear it.
   * - Register-port reset during an access
     - See "Register-port reset alone".
   * - An access in the first cycle after either reset ends
     - It is performed and acknowledged normally.
   * - A descriptor in the first cycle after the core's initialization ends
     - ``desc_ready`` is already high; it is accepted normally.

Test ports
----------

``scan_en``, ``scan_mode``, ``scan_in[18:0]`` and ``scan_out[18:0]`` serve full scan. In functional use
``scan_en`` and ``scan_mode`` are held at 0, and ``scan_out`` carries no meaning. Chains 0 to 15 pass
through the eight slices in series, chains 16 and 17 hold the top's core-clock flops, and chain 18 its
register-port flops.
