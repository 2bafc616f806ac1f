Run V1: the own equivalence proof of revision B0's slice
========================================================

``make b0-equiv`` proves B0's routed slice (the ECO of run E1 on A0's routed slice) equal to the
patched RTL, with the equivalence checker that proves A0's netlists (``tools/README.rst``): the
reference is written from B0's sources, the scan outputs are taken off both sides, ``scan_en`` and
``scan_mode`` are held at 0, and the stages of B0's own synthesis (``make b0-synth``) guide the search.
``test-b0-equiv`` runs the same proof on two kept bad cases. Both ran on the layouts that commit
2a3193d builds, rebuilt in this working checkout.

The cause of the earlier undecided proofs
-----------------------------------------

Two earlier tries (record E1) ended with no answer after about 800 s each, reporting that no relation
between the registers was found: the first with A0's synthesis stages as hints, the second with B0's.
Every register of B0's routed netlist keeps the name that synthesis gave it, and the hints pair
registers by those names, except one: the ECO script puts status bit 5 (the zero-count flag) on a
spare scan flop, ``spare_n13_u1_0``, whose name says nothing of the register it holds. B0's synthesis
names that register ``u_slice_regs.status[5]$_SDFF_PP0_``. With one register left unpaired, and the
status register's read path and the launch decision's readers changed around it, the search found no
relation at all.

The proof now reads a copy of the routed netlist in which that flop takes the synthesized name
(``scripts/netlist_edit.py --rename``, which finds the name in B0's synthesized netlist and refuses a
name that is taken). An instance name carries no function, so the copy computes what the routed netlist
computes. The flop is the one that the ECO's log names (``eco: status bit 5 flop ...``).

Result
------

::

    netlist_edit: spare_n13_u1_0 -> \u_slice_regs.status[5]$_SDFF_PP0_
    equiv: mcr_slice, 147 s, exit 0: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    certificate of mode replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0, scan_mode=0; ... boxes, compared at their pins alone: 6

The proof holds with the scan inputs held in functional mode, so it says nothing of shift; the scan
shift of B0's netlist is run separately (``b0-scan-sim``).

Kept bad cases
--------------

Each changes one gate of the ECO in a copy of B0's routed netlist:

- ``tests/cases/mcr_slice_b0_equiv_changed_flag_gate.edit`` (change 2: the inverter of the lookup's
  valid-entry term, read by the zero-count flag's NAND2, becomes a buffer): refused with a difference
  in 70 s, at ``ring_out_data[5]``, the status register's bit 5 as read back::

      equiv: mcr_slice, 70 s, exit 1: Verdict: NOT-EQUIVALENT (exit 1)
      Found difference for PO: ring_out_data[5] (index 0)

- ``tests/cases/mcr_slice_b0_equiv_changed_gate.edit`` (change 1: the inverter of the copy's
  full-only bit, read by the drop term's AOI21, becomes a buffer): refused, but with no answer rather
  than a difference::

      equiv: mcr_slice, 530 s, exit 2: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
      relation used up its share at 528 s; no-proof no relation between the registers was found

  ``b0-equiv`` fails on this netlist, as it must, but the proof does not show why within the test's
  600 s budget. The test prints it as a miss, and it is listed among the known weaknesses in the
  README.
