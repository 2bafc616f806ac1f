Run H1: the standalone hand-off SDC timed against sign-off
==========================================================

The committed SDC of each level and mode sources a procedure of the sign-off installation that finds
each clock's reference register, the one nearest the mean clock arrival at the port registers. The
hand-off SDC (``make handoff-sdc``) is written from the routed database after the committed SDC is read,
with every object and reference pin written out, so that it stands alone. ``make check-handoff-sdc``
times each level at SS and FF in both modes with it, on sign-off's own database and SPEF, and with the
committed SDC as a control, and compares every endpoint's slack, the worst setup and hold slack and the
output ports' checks with sign-off's report and endpoint list, within 0.5 ps.

These runs were made in the working checkout on the layouts that commit 2a3193d builds, against the
``--only slack`` sign-off runs of A0's slice and top on those layouts (setup +33.3 / +34.6 ps, hold
+8.4 / +8.8 ps, as runs S12 and S13). Each finding below was fixed at its cause before the next run.

1. The timing session itself
----------------------------

The first comparison timed the top with the committed SDC in a session that read the netlist and the
wires once, before the constraints. It differed from sign-off on 8,946 endpoints at SS (up to 1.02 ps
on ``sb_rd_data`` into the slices) and 17,910 at FF: the SDC's port loads came after the wires were
read, and a net's reduced model is kept from the first query on. The session now follows the order of
sign-off's own session: the kit's Liberty with sign-off's copies of the sequential files, sign-off's
database, the SPEF, the constraints, every clock propagated, on-chip variation, and the SPEF read again.
With the committed SDC the top's 35,368 endpoints then equal sign-off's to 0.00 ps at SS and FF in
``func``.

2. One reference register for all corners
-----------------------------------------

The first hand-off SDC named one reference register a clock for all three corners, the one whose early
and late arrivals lay nearest the means at every corner at once. For ``cfg_clk`` at the top no register
came nearer than 2.11 ps, and sign-off's session of each corner takes that corner's own register::

    FAIL: mcr_top handoff func/SS: worst hold 30.69 ps, sign-off 31.92 ps (-1.23 ps)
    FAIL: mcr_top handoff func/SS: 9048 of 35368 endpoints (4813 output ports) differ from sign-off by
          more than 0.5 ps, up to 1.23 ps

The hand-off SDC is now written once a mode and corner, each with the register that the committed
SDC's session of that corner takes.

3. The flow's extraction against sign-off's
-------------------------------------------

The per-corner files were first written from the flow's routed database and SPEF. The slice's SS
register, chosen there, was not sign-off's: a few tenths of a picosecond of extraction move the choice.
The slice missed sign-off's port slacks by up to 1.27 ps::

    FAIL: mcr_slice handoff shift/SS: 3551 of 51122 endpoints (1362 output ports) differ from sign-off
          by more than 0.5 ps, up to 1.27 ps

The recorder now reads the database and the SPEF of each corner that the level's sign-off run wrote,
which are the SPEF that the hand-off folder carries, and the run's Liberty copies, in sign-off's timer.
The slice then gives sign-off's figures exactly::

    level      SDC        mode   corner compared          count      over largest  (ps)
    mcr_slice  handoff    func   SS     endpoints         51122         0    0.00
    mcr_slice  handoff    func   FF     endpoints         51122         0    0.00
    mcr_slice  handoff    shift  SS     endpoints         51122         0    0.00
    mcr_slice  handoff    shift  FF     endpoints         51122         0    0.00
    hand-off SDC of mcr_slice: PASS

4. The recorder in sign-off's timer
-----------------------------------

In that timer the top's SS session stopped at the SDC's first exception (``list element in braces
followed by "$args]"``): the timer finds an exception's SDC line by reading each caller's command as a
Tcl list, which the recorder's wrapper line did not. The wrapper now builds its call with ``linsert``.

Result
------

With all four fixes both levels give sign-off's figures exactly, in every mode at SS and FF::

    level      SDC        mode   corner item              timed  sign-off    diff  (ps)
    mcr_top    handoff    func   SS     setup             34.59     34.59   +0.00
    mcr_top    handoff    func   SS     hold              31.92     31.92   +0.00
    mcr_top    handoff    func   FF     hold               8.81      8.81   +0.00
    mcr_top    handoff    func   FF     output_hold       65.91     65.91   +0.00
    mcr_top    handoff    shift  SS     setup            699.13    699.13   +0.00
    level      SDC        mode   corner compared          count      over largest  (ps)
    mcr_top    handoff    func   SS     endpoints         35368         0    0.00
    mcr_top    handoff    func   SS     output ports       9607         0    0.00
    mcr_top    handoff    func   FF     endpoints         35368         0    0.00
    mcr_top    handoff    shift  SS     endpoints         35387         0    0.00
    mcr_top    handoff    shift  FF     endpoints         35387         0    0.00
    hand-off SDC of mcr_top: PASS

The slice's worst slacks likewise equal its run's (setup +33.26 ps at SS, hold +8.41 ps at FF, output
hold +33.92 ps at FF). The release run M2 repeats the comparison for both revisions on its own sign-off
runs.

The kept bad cases: ``test-handoff-sdc`` refuses a copy of the slice's functional SDC without the shared
buffer's setup input delay (512 endpoints that sign-off times are not timed) and an SDC that still
sources the sign-off procedures (refused before it is timed: it sources a file, names ``/opt``, uses a
variable, and calls a procedure that is no SDC query).
