Run S19: the first whole run of revision B0's top
=================================================

``signoff run signoff/mcr_top_b0.toml -j 6 --record`` in the release clone of run M2 (commit a0e3c58),
started at 15:11 on the top that M2 built: A0's top database, DEF and netlist with B0's slice GDS merged,
timed through B0's slice views, with M2's ``mcr_slice-b0`` run as its level below. The release bars
were refused to this configuration until a whole run records its figures (run M2), so this run goes
without them and with ``--record``.

It was stopped at 17:55, before its end, so that the work could be committed: the DRC of the top's 400 windows had
done 254 in about 100 minutes at four to six at a time beside the other runs, and the two SDC audits,
single-threaded, had run over two hours. It gives no verdict and wrote no row to ``runs/signoff.csv``.
The checks that ended::

    PASS  lock  size  structure  design  crossings  equiv  bench (16)  placement  coverage  grid
          parasitics  electrical  slack (42 of 42)  corners  macros  gatesim (24)  rtl  power  mutants
          lvs  ir  routing
    OPEN  frozen       0 of 1 items passed, 52 s
          error run: frozen.start is the final layout itself [open: tool: ...]
    N/A   rebuilt, antenna
    not ended: drc, exceptions, constrained, clocks, sdc, levels, goals, record

``frozen`` stays open as its 'tool:' row in ``signoff/pending`` says: the command stops because B0's
top DEF is A0's byte for byte. It was tried again with the command's version 1.6d, in a run of its own
(``--only frozen``) and in this run, with the same message.

Figures read from the run's own files (its report was never written): worst setup slack at SS
+34.6 ps and hold at FF +8.8 ps in both modes (``timing/*/*/sta.tsv``), equal to A0's run S13; static
drop from the bump points 1.36% on VDD and 1.29% on VSS (``ir/VDD.log``, ``ir/VSS.log``), as in S13.
Its netlists and extraction served the flat timing of run F3.
