Run S20: B0's top, whole, with its record
=========================================

``signoff run signoff/mcr_top_b0.toml -j 8 --record`` (version 1.6d) in the release clone of run M2, at
commit af31e11, on the top that M2 built from commit a0e3c58 (A0's top database, DEF and netlist with
B0's slice GDS merged, timed through B0's slice views, with M2's ``mcr_slice-b0`` run as its level
below). Started at 18:11, ended at 21:17: 3 hours 6 minutes, beside the first hours of run M3 (two
slice runs and the builds, then A0's top). It is the first whole run of this configuration to end::

    SIGNOFF OPEN mcr_top-b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt,
    faults, record
    figures: bench_egress_gbps=563.3 bench_copy_gap_cycles=0 bench_cycles=17977 synth_cells=22454
             die_area_um2=1.9638e+05 core_area_um2=1.9381e+05 cell_area_um2=4887.2 wire_length_um=5.2887e+05
             power_mw=524.21 period_ns=0.909 setup_slack_ns=0.034595 hold_slack_ns=0.008812
             timed_endpoints=35375 ...

Every check passed but ``frozen``, open under its 'tool:' row in ``signoff/pending`` with the same
message as in S19 and the runs before it::

    OPEN  frozen       0 of 1 items passed, 56 s
            error run: frozen.start is the final layout itself [open: tool: ...]

``goals`` passed (3 of 3): the top's die of 196,377 um2 against the goal of 202,000 um2, the first
completed run to judge the top's outline goal. ``levels`` passed with M2's ``mcr_slice-b0`` run.
``record`` wrote the configuration's 16 figures to ``runs/signoff.csv``; they equal A0's row of run S13
(setup +34.6 ps, hold +8.8 ps, 524.2 mW, 39,248 cells of the top, 528,867 um of wire), as B0's top is
A0's with B0's slice.

Where the time went (the command's cumulative times): the checks up to ``routing`` at 77 minutes, DRC
of the 400 windows at 169 minutes, and the four SDC audits (``clocks``, ``exceptions``,
``constrained``, ``sdc``) at 186 minutes. The audits ran single-threaded from minute 25, one session a
mode, going through the top's 9,057 ports twice; they, not DRC, set the length of a top run at this
version of the command. Run S13 of A0's top took 83 minutes at an earlier version.

With this run's report and M2's ``mcr_slice-b0`` run, ``make check-ir-split-b0`` (run in the same
clone) reads::

    ir split: mcr_slice VDD 0.240% over 321045 points (limit 0.50%)
    ir split: mcr_slice VSS 0.244% over 321045 points (limit 0.50%)
    ir split: mcr_top VDD 1.360% over 938834 points (limit 2.50%)
    ir split: mcr_top VSS 1.288% over 938834 points (limit 2.50%)
    ir split: VDD total 1.600% (limit 3.00%)
    ir split: VSS total 1.532% (limit 3.00%)
    ir split: PASS
