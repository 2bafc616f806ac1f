Run E1: revision B0's slice, metal-only, from A0's routed database
==================================================================

``make b0-layout`` at the commit that adds ``flow/mcr_slice/eco_b0.tcl``, on the routed A0 slice of run U8,
with both changes of revision B0 (``B0_CHANGES = 1 2``, four threads, under a minute). Then ``make b0-synth``
(the patched RTL, for sign-off's equivalence), ``make b0-scan-sim b0-xcheck b0-gds-compare
test-b0-gds-compare``, and ``signoff run signoff/mcr_slice_b0.toml --only
frozen,structure,electrical,slack,routing,equiv,rtl -j 4`` (run S14).

What the script drew
--------------------

Change 1, full members only: the launch decision's match is ANDed with (full member or not full only)
from three spare gates beside the input register (an inverter for the full-only bit, an AOI21 for the
term, an inverter for the readers of the register's QN). The hold feedback of the match register's
enable mux and the scan chain keep the stored match; its two other readers take the new one.

Change 2, zero-count flag: status bit 5 in a spare flop near the five A0 status bits, set by a lookup
that finds a valid entry with a zero count, cleared by a write of 1, held over an event in the cycle of
the clearing write; eight spare gates, a read path through an OAI21 into the read data register of bit 5,
and the flop inserted into scan chain 9 (``scan_in[9]`` to ``scan_out[9]``) behind ``entry_key[41]``.

::

    eco: 12 spare cells used, 37 nets rerouted
    drc_markers 0, antenna_nets 0, wiring_faults 0
    setup_wns_ps_ss 33.1, hold_wns_ps_ff 8.9 (the flow's timer, as A0's)

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off frozen (ports, placement, base layers, pins, outline, pin order, clock tree, V6 to V9)
     - pass, 14 of 14 items, no change
   * - Sign-off equiv (routed B0 against the patched RTL's synthesis) and rtl (that synthesis against the
       patched RTL)
     - pass: 12,264 registers; rtl proves 11,979 next states and rests 285 on 64 random runs of 20,000
       cycles, as A0's run does
   * - Sign-off electrical, slack (both modes, SS, TT, FF), routing, structure
     - pass; setup +34.4 ps, hold at FF +8.3 ps
   * - Scan shift through the 16 chains of B0's routed netlist (12,264 flops)
     - pass
   * - Four-state reset run on B0's routed netlist
     - pass, 9 control outputs known
   * - GDS layers against A0's
     - pass: 11 layers differ, all metal or via from M1 to M6; the test with one more active box is refused

The top's GDS with this slice (``make b0-top-gds``, at commit 013bb23, on the top of run U8, whose DEF
stands because the slice's abstract is unchanged) differs from A0's top GDS on the same 11 layers, all
inside the slice cell (``make b0-top-gds-compare``). No sign-off run judges that top GDS. The top's
routed netlist with B0's slice netlist in its eight places passes the scan shift through its 19 chains
(``make b0-top-scan-sim``; top chain 9 is 6,144 flops long, eight more than with A0's slices, and A0's
expectation fails on it there) and the four-state reset run with 27 control outputs known
(``make b0-top-xcheck``).

Whole runs of the B0 configuration followed (``signoff run signoff/mcr_slice_b0.toml -j 8``): run S15
passed 28 checks, among them the bench with the B0 test, coverage, mutants, gate-level simulation, DRC,
LVS, IR and the frozen check, and failed only ``record``, since ``runs/signoff.csv`` had no row for
``mcr_slice-b0`` yet; run S16 is the same with ``--record``, which writes that row::

    SIGNOFF PASS mcr_slice-b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

B0's whole run gives the figures of A0's run S12 but setup +34.4 ps and hold +8.3 ps (FF), 30,384
synthesized cells (the patched RTL) and 51,126 timed endpoints; IR 0.240% / 0.244%, 64.2 mW, coverage
99.7% / 99.6%, mutants 28 of 30 and 20 of 20. The top's function checks of B0 (``make b0-function``)
passed on B0's sources before commit 300c802, whose regenerated patch gives the same patched tree, and
were not run again.

An own equivalence proof of B0's routed netlist against the patched RTL, run as the A0 netlists' own
proof is, ended undecided twice (about 800 s each: no relation between the registers was found, first with
A0's synthesis stages as hints and then with those of the patched RTL), while the same proof of A0's routed
netlist ends in 8 s. It is not kept as a check; B0's equivalence rests on sign-off's equiv and rtl checks
above.
