Runs C1 to C3: clock tree of the slice and its hold buffers
===========================================================

The clock tree of ``mcr_slice`` is built from BUFx12f (LVT) with ``-max_skew 30`` and clock wires
estimated on M5. The six SRAMs are taken off the clock before the tree is built and hung on the register
tree afterwards, and setup and hold are then repaired with SS and FF loaded together. C1 and C2 ran on the
netlist of run P1 (``PKEY_ENTRIES`` 32), C3 on the netlist with 16 entries.

C1: SRAM clocks on leaf nets
----------------------------

Each SRAM clock pin was joined to the nearest ungated leaf net, 13 to 34 um from its driver, with a hold
margin of 10 ps. The SRAM pins came 35 ps after the latest register, and hold repair stopped at its
buffer limit with the fast corner still failing::

    network latency u_copy_fetch.g_bank[0].u_sram.u_ram/clk   274.30   (registers 194.92 to 240.7, SS)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7018 buffers

C2: SRAM clocks on buffers of their own
---------------------------------------

Each SRAM pin now gets a BUFx12f of its own 3 um from the pin, fed from the net above the nearest leaf,
so the SRAM sits one buffer below that net as the leaf's registers do. The hold margin went down to
5 ps, which covers the 4 to 6 ps by which hold inside a block reads worse in timing across both levels.
Hold then closed, but with 8,757 buffers.

The buffers sat on the scan shift paths. Chains are stitched by location before the tree exists, and
7,129 of the neighbours in a chain hang on different leaves. Such a path (clock-to-QN of about 30 ps at
FF) gets no credit for a common clock path, and the 5% derates on 120 to 150 ps of tree, the 8 ps
uncertainty and the hold time take all of it::

    u_copy_path.u_landing.g_entry[5].stored[478] -> g_entry[2].stored[478]/SI   -1.97 (VIOLATED), FF
    hold cells 10259 at the end of routing: 5765 drive SI pins, 3301 more in chains, 1029 drive D pins

C3: scan order on the clock tree
--------------------------------

After the tree is built, each chain is reordered so that the flops of one leaf follow each other
(``flow/lib/scan_order.tcl``). A chain keeps its ports, its flops, its last flop and that flop's lockup
latch. The leaf changes along the 16 chains fell from 7,266 to 874, and the hold buffers of the tree
stage from 8,980 to 3,182.

.. list-table:: After the clock tree stage
   :header-rows: 1

   * - Run
     - Placed cells
     - Hold buffers
     - Cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - C1
     - 32,551
     - 7,068 (limit)
     - 40,124
     - 7,405
     - +15.4
     - +1.8 / -2.0
   * - C2
     - 32,551
     - 8,980
     - 42,046
     - 7,527
     - +18.0
     - +20.0 / +5.6
   * - C3
     - 31,651
     - 3,182
     - 35,407
     - 6,868
     - +27.8
     - +21.4 / +6.9

Tree of C3 (estimates at SS): 473 buffers in 7 levels, 394 of them leaf buffers, for 12,271 sinks,
latency 216 to 235 ps and 19.5 ps of skew as the builder reports it. With derates, the register and
SRAM clock pins lie 187 to 247 ps apart at SS and 115 to 156 ps at FF. ``scan_en`` has a tree of 229
buffers in 15 levels, with at most 99 loads a net.

The remaining hold buffers sit mostly on input ports (``sb_rd_data`` and the band inputs, whose -min
delay of 0 counts from the tree's mean arrival) and on the SRAM inputs. Not tried: a tree with less
insertion delay, which would shrink what the derates take.
