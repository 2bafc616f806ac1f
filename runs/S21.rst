Runs S21 to S26: the layout with the launch's release queue
============================================================

The launch decision's two-place store of drop releases became an 11-entry queue (commit 9dbd3a9), so
A0's slice was synthesized and laid out again, B0's slice made again from it by its ECO script, the top
laid out again on the new slice views, and all four configurations run whole with ``--record``. Every
layout below was built with ``THREADS=8`` in the working checkout, and each run had its own ``--out``.

The bench and the cause
-----------------------

Before the change, the partition run's new case (sixteen one-beat copies, then a descriptor whose four
copies fail the partition check, then one copy, in slices 0 and 7) failed in the simulator::

    BENCH FAIL: 9 errors, first: slice 0 idle 11 cycles between copies with 4 dropped copies between them

With the queue it gives 4 idle cycles there (5 allowed), 4 for four uncorrectable entries, 64 for 64
drops, and in B0 4 for four full-members-only drops and 2 for a full-members-only drop followed by an
uncorrectable entry. Every bench run of A0 and B0 passes in the simulator.

A0's slice: run S21
-------------------

``signoff run signoff/mcr_slice.toml -j 6 --record`` at commit e4ca77c, 01:09 to 01:46::

    SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench still held the drop case as a run of its own (12 runs); it moved into the partition run in
commit 57de77e, which changes no RTL and no layout.

==============================  ======================  ======================
Figure                          Before (M5)             S21
==============================  ======================  ======================
Setup slack, worst corner       +33.3 ps                +25.2 ps (SS)
Hold slack, worst corner        +8.4 ps                 +3.7 ps (FF)
Cells synthesized / placed      30,280 / 40,659         30,613 / 40,806
Cell area                       7,394.7 um2             7,417.9 um2
Power at the workload (TT)      64.19 mW                64.30 mW
Static IR drop, worst rail      0.244%                  0.244%
Mutants caught, all / control   93.3% / 100%            93.3% / 100%
Line / branch coverage          99.7% / 99.6%           99.7% / 99.6%
==============================  ======================  ======================

The two surviving mutants of its draw are the reset value of ``sb_req_handle`` bit 0
(``mcr_read_request``), which no port shows while ``sb_req_valid`` is low, and the select of the counters'
high halves in ``mcr_slice_regs``, which a test could see only after 65,536 events in one counter. Neither
has a better test: the first is not specified, and the second would add about 60 us of simulated time to
a bench whose runs must stay under 40 s together in the simulator that the command repeats for gates and
mutants.

B0's slice: the ECO and runs S22 to S24
---------------------------------------

The ECO script first stopped::

    Error: eco_b0.tcl, 489 eco: the hold feedback of u_copy_path.u_launch.head_match$_DFFE_PP_ was not found on its QN

With the queue, A0 holds a head only while it passes, so synthesis gave the match register a constant
hold value and no feedback. The script now keeps a feedback where there is one (commit d5960ca). It used
12 spare cells (3 for change 1, 9 for change 2) and routed 39 nets again; the status flop
``spare_e05_0`` joins scan chain 5 behind ``gt_req_word[24]``.

B0's own equivalence proof ended with no answer after about 10 minutes with 6 threads, twice. With 4
threads it ended EQUIVALENT in 106 s, and with 8 in about 4 minutes, so the count is pinned to 4 (commit
893a1fe). Both kept bad cases, which now name the ECO's gates by role, were refused with a difference (259 s
and 36 s).

- S22, ``mcr_slice-b0`` at commit e4ca77c, stopped after its ``design`` check failed
  ``bench/runs: 13 runs (at most 12)``: B0's bench is A0's runs and its own. The drop case moved into the
  partition run (commit 57de77e).
- S23, at commit 57de77e, 01:33 to about 02:30: ``SIGNOFF FAIL mcr_slice-b0 (not signed off): 28 passed;
  failed: equiv``. It wrote the configuration's row to ``runs/signoff.csv``::

      ERROR equiv        5 of 6 items passed, 752 s
              error registers: 3 of 12351 registers' next states are undecided:
              u_copy_path.u_vcrc.w_partial[100], u_copy_path.u_vcrc.w_partial[104], u_copy_path.u_vcrc.w_partial[105]

  A run of the check alone gave the same three in 169 s. The check compares B0's routed netlist, which keeps
  A0's synthesized logic outside the ECO, with B0's resynthesized netlist. In the fan-in of
  ``w_partial[100]`` A0's netlist has 12 XOR2, 2 XNOR2 and 5 full adders, B0's 9 XOR2, 3 XNOR2 and 4 full
  adders, so the two CRC cones share few inner points. The item stands in ``signoff/pending`` as a 'tool:'
  row, with ``make b0-equiv`` in its place, and B0's top's ``levels`` follows it.
- S24, at commit 689bace, 02:51 to 03:37: ``SIGNOFF OPEN mcr_slice-b0 (not signed off): 28 passed; open:
  equiv``. Setup +24.7 ps (SS), hold +4.3 ps (FF), 64.30 mW, IR 0.244%, ``frozen`` 14 of 14 items against
  A0's routed slice, 40 nets routed again by its count.

The top's clock tree and flat timing: runs F4 and F5
----------------------------------------------------

The first top on the new slice views built its tree with a skew limit of 30 ps. Its sign-off run was
stopped once the parasitics were written, and ``make flat-timing`` on them (run F4) failed::

    func   SS           42.7        0.0    0.0      21.8    0.0  +36.3 (u_slice_7)
    FAIL: func/SS: skew u_slice_6 to top +35.1 ps, over 30 ps
    FAIL: func/SS: skew u_slice_7 to top +36.3 ps, over 30 ps

The tree builder's log said that its reserve for routing (69 ps) took up the whole limit of 30 ps, that
the tree had 80.5 ps of skew, and that a limit of about 82 ps leaves room. With 82 ps (commit 789a5f6)
the tree balanced to 59.9 ps at the tree stage and the routed top gained setup (+34.1 ps against +26.0).
Flat timing on that top (run F5, on the parasitics of its sign-off run) still failed, on other slices::

    func   SS           44.6        0.0    0.0      21.8    0.0  -33.2 (u_slice_0)
    FAIL: func/SS: skew u_slice_0 to neighbour -33.2 ps, over 30 ps
    FAIL: func/SS: skew u_slice_2 to top +30.4 ps, over 30 ps

The slices' clock pins still lay 40 ps apart (217 to 257 ps at SS). Two balancing steps after the tree
were tried in a scratch build and not kept. One moved each pin towards the median of the eight, by
feeding a late pin's leaf buffer from one level higher and putting buffers beside early pins: at the
tree stage the pins lay within 13 ps, but after routing slices 2, 4 and 6 came 30.5 to 34.4 ps after
the band's registers (flat timing on the flow's own parasitics). The other aimed each pin at the top's
mean register arrival less the slice's insertion delay, and made slices 1, 4 and 5 later than before,
since moving one leaf loads its neighbours' branch. Neither converged, so the top stands with the tree
of commit 789a5f6, and the flat skew is an open miss.

The tops: runs S25 and S26
--------------------------

Both tops were started side by side at 03:38, at commit 689bace. About 20 minutes in, with 44 GB of the
machine's 47 GB in use, the kernel killed A0's top run (its command's process, 16 GB). B0's top run went
on alone and ended at 04:54::

    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN mcr_top-b0 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Every other check passed, ``goals`` (3 of 3) among them: setup +44.6 ps at SS, hold +9.3 ps at FF,
525.1 mW, IR 1.363%, 40,362 placed cells of the top and 262,345 over both levels. ``levels`` is open
because B0's slice run is. Its mutant draw caught 29 of 30 and 18 of 20 control mutants.

A0's top ran again alone, at commit 689bace, from 05:02 to 06:18::

    SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of B0's top (setup +44.6 ps, hold +9.3 ps, 525.07 mW, IR 1.363%), and its record
row replaces the one of run M5's layout. DRC ended at 4,000 s and the SDC audits after it; the run took
76 minutes.

Own checks
----------

Run in the working checkout on these runs' layouts and reports, after the tops:

- A0: spares (2.53% of the slice's cell area, 3.95% of the top's, 24.23 um at worst), targets, netlist
  simulations, equivalence of the slice and of the top, bump sources and the IR split (1.603% VDD,
  1.535% VSS together) passed. Flat timing failed on the skew alone::

      func   SS           44.6        0.0    0.0      21.8    0.0  -33.2 (u_slice_0)
      FAIL: func/SS: skew u_slice_0 to neighbour -33.2 ps, over 30 ps
      FAIL: func/SS: skew u_slice_2 to top +30.4 ps, over 30 ps

- B0: ``b0-equiv`` (EQUIVALENT, 70 s), ``test-b0-equiv`` (both cases refused with a difference),
  scan shift and four-state reset runs at both levels, both GDS comparisons with their bad cases,
  ``b0-top-unchanged`` with its bad cases, spares, targets and the IR split passed; flat timing failed
  as A0's did (-33.1 ps and +30.4 ps).
- The hand-off SDC of both revisions and levels gave sign-off's slack on every endpoint (51,470 of A0's
  slice, 51,474 of B0's, 35,368 of the top in ``func``) within 0.01 ps, and ``test-handoff-sdc`` refused
  its bad cases.

CI (``.ci/run`` with an empty HOME in a fresh clone of commit 689bace) passed in 618 s, beside B0's top
run.
