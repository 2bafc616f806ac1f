Runs F1 and F2: flat timing of the top with its slices, and why F1 is not taken
==============================================================================

Both read the netlists and SPEF that sign-off runs S12 (slice) and S13 (top) wrote, the top's netlist
with the slice's netlist and SPEF read under each of the eight instances, one corner's Liberty a session,
at SS and FF in both modes (``make flat-timing``).

F1, in the place-and-route shell's open counterpart with ``link_design -hier`` (as the flat runs on S5 and
S7 were made), found 30 hold misses at FF, the worst -8.7 ps on ``sb_rd_data[2366]`` into slice 4's
landing register ``rd_data[318]``, while sign-off's timing of the top through the slices' views gave that
path +40.7 ps at the slice pin. The path showed 0.46 fF on the top's buffer that drives the slice pin,
where the view-based run had 17.8 fF. ``report_parasitic_annotation`` in that session found 4,602
drivers partly annotated: the nets that cross into a slice, whose wires lie partly in the top's SPEF and
partly in the slice's, were timed with pin loads only. The same data in OpenSTA alone (``sta``, which
links the hierarchy itself) annotated every such driver fully, and the same path had +35.0 ps of hold.

F2 is that timer on the same data, with a session that now stops if a driver with loads lacks its wires
(the 18,761 drivers left unannotated are those of unloaded nets: spare cells' outputs, full adders'
unused outputs, unread inputs)::

    mode   corner  setup WNS  setup TNS  fails  hold WNS  fails  worst skew (ps)
    ----------------------------------------------------------------------------
    func   SS           35.9        0.0    0.0      26.6    0.0  +25.2 (u_slice_4)
    func   FF          196.4        0.0    0.0       8.7    0.0  +10.0 (u_slice_4)
    shift  SS          698.9        0.0    0.0      26.6    0.0  +24.9 (u_slice_4)
    shift  FF          799.9        0.0    0.0       8.7    0.0  +10.0 (u_slice_4)
    flat timing: PASS

The worst setup path at SS starts at the top's descriptor inputs (``desc_length[6]`` into
``u_desc_in``); the worst hold path at FF lies inside each slice (``ring_out_addr[4]`` to the scan input of
``ring_out_data[16]``, +8.7 ps, as in the slice's own run S12). Slice 4's port registers are clocked
25.2 ps after those of its neighbours at SS, within the 30 ps allowance, since the top's tree gives its
clock pin two buffers to centre its stream ports' hold window. Every figure is in ``runs/flat_timing.csv``.

The figures of F1, and those of the flat runs on S5 and S7 (hold misses of up to 30 ps on ``sb_rd_data``
and slice clocks up to 55.9 ps late), came from the partly annotated link and are not used. Each flat
session takes about 8 minutes in this timer (under 2 in the other), most of it the tracing of the port
registers.
