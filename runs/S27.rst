Runs S27, S28, F6, F7 and M6: B0's equivalence, the slice clock pins and the release run
=========================================================================================

After runs S21 to S26, two items kept the design from sign-off: B0's slice ``equiv`` left three VCRC next
states undecided, so B0's top ``levels`` could not pass, and flat timing found the port-register skew
over its 30 ps allowance. Both causes were mended in the flow, the tops were laid out again, and the
record rows of both tops were renewed before the release run M6.

B0's equivalence
----------------

Synthesis builds at two efforts and keeps the better by its estimate. For A0's slice the high-effort
build stood; for B0's patched RTL the medium-effort one did, since it rated 0.0% worse::

    A0: Note: [FLOW-047] mcr_slice: the build of effort 3 goal balanced stands; effort 2 goal balanced rates 1.0% worse
    B0: Note: [FLOW-047] mcr_slice: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 0.0% worse

So B0's netlist mapped the VCRC's XOR cones otherwise than A0's, which B0's routed slice keeps outside the
ECO. The thread count of synthesis does not enter: B0 built at 8 threads gave the netlist of 4 threads
byte for byte. Synthesis now writes its operator choices beside every netlist, and B0's synthesis follows
A0's (commits efa0713 and 133b03c)::

    Note: [FLOW-063] 18 of 18 operators are built as the file of -like tells

A0's netlist stays byte for byte as it was. On B0's layout of run S24 with the new netlist,
``signoff run signoff/mcr_slice_b0.toml --only equiv,rtl`` gave::

    PASS  equiv        6 of 6 items passed, 40 s
    PASS  rtl ...
            note: not a full proof: 336 of 38048 compare points rest on 20000 random cycles

``make b0-equiv`` stayed EQUIVALENT (80 s), and ``test-b0-equiv`` refused both kept bad cases with a
difference. The two pending rows were taken out.

The slice clock pins
--------------------

The top's tree builder takes each slice's clock pin as a sink with the insertion delay of the slice's
view, and balances it only within its skew limit of 82 ps. The routed top of run S25 had the pins at
217.2 to 257.2 ps at SS, and flat timing (F5) read 33.2 ps between slice 0's port registers and slice
1's. The flow now steers the pins to one target at SS: the mean arrival at the 342 top registers that
meet any slice pin, less the slice's mean latency from its clock pin to its port registers (199.1 ps at
SS, which the slice's views now carry). Each slice pin already has a buffer of its own from the tree
builder. The tree step feeds that buffer from a tree point three delay buffers ahead of the target and
adds delay buffers (BUFx4f) until the pin is within half a step. The route and ECO stages take delay
buffers out or add them on extracted wires, and the ECO stage then repairs hold.

Every try below was built in a scratch folder from the same placement, which is that of the checkout's
own top (the DEFs equal byte for byte):

=============================  ===================  ===================  ======================================
Try                            Pins against target  Flat skew, worst     Result
                               at SS, routed
=============================  ===================  ===================  ======================================
Tree step only                 +12.6 to +40.7 ps    +42.8 ps (F6)        the routed wires made every pin late
Tree step 25 ps early, reach                         not run              2,145 hold buffers at global route,
200 um                                                                   overflow, 709,103 route violations
Tree step 30 ps early                                not run              2,552 hold buffers after the tree,
                                                                         26,558 tracks of overflow
Three delay buffers in hand,   -7.1 to +20.5 ps     not run              slice 4's six remaining delay buffers
route stage sets them                                                    moved it 10 ps more
Also the ECO stage             -7.7 to +3.2 ps      +15.2 ps (F7)        pass; FF -7.3 to +10.6 ps
ECO stage also repairs hold    -7.7 to +3.2 ps      not run              216 hold buffers, same clock arrivals
=============================  ===================  ===================  ======================================

In the first try, the flow's own figure of each pin against its target came within 3 ps of flat timing's
skew of that slice to the band (flat = flow + 2.8 ps, within 1.3 ps, over the eight slices), so the
flow's report of ``reports/final_figures.txt`` shows what flat timing will read. The routed wires moved
the pins by 17 to 32 ps against the estimates of the tree step, and a delay buffer that was worth 14 ps
by the estimate was worth 22 to 24 ps on extracted wires. Making the pins early at the tree step cost
thousands of hold buffers, which the later steps could not take back, so the tree step keeps delay
buffers in hand instead and aims at the target itself.

Flat timing F7 (``make flat-timing`` on the flow's own SPEF of the ECO-stage try, both corners and modes)::

    func   SS           31.3        0.0    0.0      21.8    0.0  +15.2 (u_slice_7)
    func   FF          219.4        0.0    0.0       6.4    0.0  +11.9 (u_slice_7)
    shift  SS          683.4        0.0    0.0      25.4    0.0  +15.1 (u_slice_7)
    shift  FF          775.4        0.0    0.0       7.2    0.0  +11.9 (u_slice_7)
    flat timing: PASS

Setup at SS fell from +44.6 ps to +31.3 ps in flat timing, because the slices that the old tree clocked
late now take their outputs' paths into the band earlier.

Record runs S27 and S28
-----------------------

``signoff run signoff/mcr_top.toml --only slack,power,routing,size,placement --record`` (S27) and the same
for ``mcr_top_b0.toml`` (S28), side by side at commit 06ec015 with the ECO-stage hold repair in place,
passed every check they ran and renewed the rows of both tops: setup +46.0 ps at SS, hold +8.5 ps at FF,
cell area 4,913.6 um2 (4,974.3 before), wire 520,359 um, and 524.87 mW for B0's top. A0's top's run
counted no slice power (10.46 mW), because no run of A0's slice had judged the slice GDS that the build
had streamed again, and with ``levels`` the command said so::

    fail mcr_slice: no run of its own has judged this GDS; see 'signoff help levels'

So A0's top keeps the power row of S25 (525.07 mW), which B0's renewed 524.87 mW lies within 0.04% of.
A first try of S27 with ``clocks`` among its checks was stopped after 45 minutes in the SDC audits.

Release run M6
--------------

``make release THREADS=8`` in a fresh clone of commit 8239279 with an empty ``build/``, 09:52 to 11:48
("make signoff: 115 minutes"). The clone lay outside the checkout's parent folder, so each run's ``lock``
check said "there is no ../shared/lock, so nothing was compared" (N/A); ``signoff lock`` in the checkout
gave ``LOCK PASS``. CI (``.ci/run`` with an empty HOME in another fresh clone of 8239279) passed in 655 s
beside the first minutes of M6.

- ``mcr_slice``: SIGNOFF PASS, 28 checks. Setup +25.2 ps, hold +3.7 ps, 64.30 mW, IR 0.244%.
- ``mcr_slice-b0``: SIGNOFF PASS, 29 checks, ``equiv`` among them. Setup +24.7 ps, hold +4.3 ps.
- ``mcr_top``: SIGNOFF PASS, 29 checks, ``goals`` and ``record`` (18 of 18 items) among them. Setup
  +46.0 ps at SS, hold +8.5 ps at FF, 524.86 mW, IR 1.363%, 267,193 cells over both levels, mutants 29
  of 30 and 18 of 20.
- ``mcr_top-b0``: killed by the kernel for memory after its ``macros`` check, beside A0's top run
  (memory peaked at 45.2 GB of 47 GB at 10:45). Its ``check-ir-split-b0`` and ``check-handoff-sdc-B0``
  then failed for want of its report, and so did B0's top hand-off folder.

Every other own and hand-off check passed. Flat timing, with each revision's slice in all eight places:

======  ======  ===============  ===============  ===============  ===============  =================
Mode    Corner  A0 setup         A0 hold          B0 setup         B0 hold          Worst skew A0/B0
======  ======  ===============  ===============  ===============  ===============  =================
func    SS      +46.0 ps         +21.8 ps         +46.0 ps         +21.9 ps         +17.0 / +17.1 ps
func    FF      +223.8 ps        +6.4 ps          +224.0 ps        +6.4 ps          -13.8 / -13.8 ps
shift   SS      +679.4 ps        +25.4 ps         +678.9 ps        +25.4 ps         +16.9 / +16.9 ps
shift   FF      +758.3 ps        +7.2 ps          +758.3 ps        +7.2 ps          -13.8 / -13.8 ps
======  ======  ===============  ===============  ===============  ===============  =================

The worst skew is slice 7 against its neighbours at SS (the band: +4.3 ps) and slice 4 at FF, against
33.2 ps in F5. Spares: 2.53% of the slice's cell area and 4.00% of the top's, 24.23 um at worst. IR
split: 1.602% on VDD and 1.534% on VSS over both levels.

B0's top was then run again alone in the same clone, with the release bars, from 12:05 to 13:07
(``signoff run signoff/mcr_top_b0.toml -j 8 --release``, run M6b): ``SIGNOFF PASS mcr_top-b0: 29 passed;
not applicable: lock, frozen, antenna, rebuilt, faults``, with setup +46.0 ps, hold +8.5 ps and 524.87 mW.
``make check-ir-split-b0`` (1.602% / 1.534%) and ``make check-handoff-sdc-B0`` (PASS at both levels)
then passed. B0's top hand-off folder was not made again. The make graph
now lets the two top runs take turns through a lock file, so that ``make signoff`` does not need two
top runs' memory at once.
