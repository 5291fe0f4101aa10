.. ===========================================================================
.. r057_metal_equivalence.rst    Equivalence of the metal netlist decided
.. ===========================================================================

=============================================
r057: equivalence of the metal netlist
=============================================

Commit 79253c0 was built from an empty build folder with ``make
metal-top`` on six cores (19 minutes to the final metal top), and the
equivalence of the metal netlist with the patched RTL was run on it.
The layout figures equal those of run r055: setup +13.8 ps at SS, hold
+10.0 ps at FF, 37,010 cells.

1. Empty build folder
=====================

The first call stopped before any layout stage: ``make spare-top``
copied the synthesis stages of the released levels into the spare build
before ``make eco-top`` had made them (``rsync: change_dir
build/mde_partition/synth_stages failed``). Earlier clean builds ran
``make signoff``, which builds the released levels first. Commit 79253c0
makes the copy after those levels are built.

2. Cause of the undecided proof
===============================

Run again as in run r055, the check ended with no answer (``no relation
between the registers was found``, 900 s budget). The two spare flops
that hold ``status_set[9]`` and ``status[9]`` keep their spare names,
and nothing else in the netlist resembles them, so the checker finds no
partner for them and cannot relate read-data bit 9. A copy of the
compared netlist with those two flops under the names that synthesis
gave the registers (``u_combiner.status_set[9]$_DFF_P_`` and
``u_register_port.status[9]$_DFF_P_``) proved EQUIVALENT at once, and
so did the metal netlist itself with that copy as the last stage of the
hints. Both flops hold the register's true value, as the synthesized
ones do, so no complement had to be allowed.

3. Fix
======

``flow/mde_top/metal_registers.tsv`` lists each spare flop that stands
for an RTL register. For a layout stage of the metal top the equivalence
check looks up each register's synthesized name in the synthesis stages,
renames the flop in a copy of the compared netlist, and adds that copy
as the last stage of the hints. The checker believes no hint, so the
verdict stays that of the metal netlist.

+----------------------------------------+---------------------------------------+
| netlist checked                        | result                                |
+========================================+=======================================+
| metal netlist, resynthesis hints       | no answer at 900 s                    |
+----------------------------------------+---------------------------------------+
| metal netlist, hints with the renamed  | EQUIVALENT, 18 s                      |
| last stage                             |                                       |
+----------------------------------------+---------------------------------------+
| copy without the reset term of         | NOT EQUIVALENT                        |
| ``status[9]`` (AOI21 B tied low)       |                                       |
+----------------------------------------+---------------------------------------+
| copy with the ETHRESH term of read     | no answer (fails)                     |
| bit 9 tied off (AO22 B2 tied low)      |                                       |
+----------------------------------------+---------------------------------------+

The first faulty copy is a case of ``scripts/test_checks.sh --cases
layouts``, which passed with it (16 of 16). ``make signoff`` and CI now
run the check on the metal netlist as well as on the resynthesized one.

4. Not run
==========

No sign-off run was made on this build; the clean build of the release
follows in its own run.
