Release history
===============

The README gives the current release and its verdicts. This page keeps what led to each release: the
tries before it, the items that stayed open and the machine's load. Each run has its own record in this
folder and a row in ``runs.csv``.

Release 1.0
-----------

Release 1.0 stands at commit 3672f55. Its release run is M4, ``make release THREADS=8`` in a fresh clone
with an empty ``build/``, run in one go and alone on the machine: 263 minutes from the first build to the
last verdict. Every own and hand-off check passed, and the exit status was non-zero for B0's top alone.

- ``mcr_slice``: SIGNOFF PASS, 29 checks (M4; M3 and M2 before).
- ``mcr_slice-b0``: SIGNOFF PASS, 30 checks (M4; M3 and M2 before).
- ``mcr_top``: SIGNOFF PASS, 30 checks, with ``goals`` (the die of 196,377 um2 against 202,000 um2) and
  ``record`` against S13's figures (M4, 2 h 59 min beside B0's top; M3 before).
- ``mcr_top-b0``: SIGNOFF FAIL, ``30 passed; failed: frozen`` (M4, 2 h 50 min; M3 before).

B0's top configuration then held a ``[frozen]`` table that started from A0's top DEF. B0's top DEF is
A0's byte for byte, because the ECO changes only the slice, so the command stopped with "frozen.start is
the final layout itself". The item stood in ``signoff/pending`` under a 'tool:' row, which made it an
error under the release bars. It was tried seven times at version 1.6d of the command (alone, in S19,
S20, M3 and M4, from A0's DEF and from a DEF written again from A0's routed database) with the same
message. ``make b0-top-unchanged`` stood in for it. Release 1.1 corrects this: the row described the
configuration's fault, not the command's (see below).

B0's top's first whole run, S20 (``--record``), ended with every check passed but ``frozen``
(``SIGNOFF OPEN mcr_top-b0 (not signed off): 29 passed; open: frozen``). It wrote the configuration's row
to ``signoff.csv`` and was the first completed run to judge the top's outline goal (pass).

The builds of M4 gave the layouts of M3 (the DEFs of all four configurations equal byte for byte), and
every figure equalled M3's and, through it, those of S12, S13, S16 and S20. Earlier tries at the release:

- M2 (commit a0e3c58) gave the slices' verdicts only. The kernel's out-of-memory killer stopped A0's top
  run when two top runs and the own checks ran side by side.
- M3 (commits af31e11 and e920247) gave the same verdicts as M4 but was finished part by part, after one
  slice run was killed for memory beside the builds and S20.

M4's memory, sampled every minute, peaked at 44.2 GB of the machine's 47.2 GB in the first hour of the
two top runs and stayed near 30 GB after that. The make graph has since run the own checks only after
both top runs, and ``make signoff`` needs the machine to itself. The durations in M4: builds 11 minutes,
the slices' runs 48 and 51 minutes beside the top builds, the two top runs 2 h 59 min and 2 h 50 min side
by side (their DRC took 2 h 37 min each, and the command's single-threaded SDC audits most of the rest),
and the own and hand-off checks 35 minutes after them. M1, of A0 alone at an earlier version of the
command, took 2 h 15 min.

Two faults of ``make signoff`` at release 1.0 were found in a clean checkout of a50adc1 and mended for
1.1: its last lines called a configuration that ended in SIGNOFF OPEN "passed", and the build drew the
three committed layout pictures again, so that every clean clone held changed files and every hand-off
manifest said "with uncommitted changes".

Release 1.1
-----------

B0's top configuration has no ``[frozen]`` table from release 1.1 on. The ECO's frozen check belongs to
the level that it changes, and ``mcr_slice-b0`` has it, against A0's routed slice. The top's ``levels``
check requires that run to say PASS on the same GDS and RTL. A table at the top can only compare A0's top
with itself: from A0's DEF the command refuses it, as above, and from A0's routed netlist (keeping ports,
netlist and clock tree) a probe run passed it, comparing that netlist with the DEF it was written from.
The change was reviewed (the design review, "Review of B0's top configuration"), and the review's faults
strengthened ``make b0-top-unchanged``. It now judges B0's top files as they stand, without copying them
again, and compares the slice cells in B0's top GDS with the GDS that B0's slice run signed off.

Release 1.1 stands at commit dd176f2. Its release run is M5, ``make release THREADS=8`` in a fresh clone
with an empty ``build/``, alone on the machine: 103 minutes, exit status 0, and ``git status`` clean
after it. All four configurations said SIGNOFF PASS under the release bars (29, 30, 30 and 30 checks),
every own and hand-off check passed, and the last line said the design is signed off. The DEFs and
netlists equal those of commit 3672f55 built again, and its GDS files do too apart from the stream's
time stamps. The run took 103 minutes against M4's 263 on the earlier machine, with the same versions
of the command and the tools; the two top runs took 65 and 64 minutes, and memory peaked at 43.1 GB.

After release 1.1
-----------------

A bench case showed the launch stalling behind landed releases when dropped copies met one-beat copies
still landing (10 idle cycles where 5 are allowed). The fix, an 11-entry queue of drop releases, changed
A0's RTL after the freeze, so A0's slice and top were laid out again and B0 was made again from A0's new
routed slice by its ECO script. The four configurations were run whole with ``--record`` (runs S21 to
S26, ``runs/S21.rst``); no release run followed. Three things did not close in this round:

- The command's ``equiv`` check of B0's slice leaves three VCRC registers undecided against B0's
  resynthesized netlist, whose VCRC cones synthesis now maps differently from A0's. It stands as a
  'tool:' row with ``make b0-equiv`` in its place, and B0's top is open through ``levels``.
- The top's clock tree leaves the slices' clock pins up to 40 ps apart, and flat timing finds a
  slice's port registers 30 to 36 ps from those of the band or of a neighbour, against 30 ps. Flat setup
  and hold pass.
- Two top runs side by side ran out of memory once, so A0's top was run again alone.

The next round mended the first two (``runs/S27.rst``). B0's synthesis now follows the operator choices
of A0's synthesis, since the two had kept builds of different efforts, and the equiv check of B0's slice
passes. The top steers each slice clock pin to one target through delay buffers, which the route and ECO
stages set again on extracted wires, and flat timing reads at most 17.1 ps of port-register skew. The
release run M6 (commit 8239279, 115 minutes) gave SIGNOFF PASS for A0's slice, B0's slice and A0's top
under the release bars. The kernel killed B0's top run for memory beside A0's (45.2 GB in use), as in
S25, so M6 is not a release; B0's top was run again alone in the same clone, and the make graph now lets
the two top runs take turns.

Release 1.2
-----------

Release 1.2 stands at commit c70069f. Its release run is M7 (``runs/M7.rst``), ``make release THREADS=8``
in a fresh clone beside the working checkout with an empty ``build/``: 214 minutes, exit status 0, and
``git status`` clean after it. The two top runs took turns through the top lock (67 and 78 minutes), and
memory peaked at 35.4 GB, during the builds. All four configurations said SIGNOFF PASS under the release
bars (29, 30, 30 and 30 checks, ``lock`` among them), every own and hand-off check passed, and the last
line said the design is signed off. Its figures, pictures and flat-timing tables equal M6's.
