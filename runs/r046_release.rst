.. ===========================================================================
.. r046_release.rst    Release 1.0 from a clean checkout
.. ===========================================================================

===================================
r046: release 1.0 at commit 513a394
===================================

Commit 513a394 was cloned into an empty folder with an empty build
folder, and the release steps ran one after the other on the machine's
15 cores, with 6 layout threads:

.. code-block:: sh

   make signoff
   make handoff
   signoff run signoff/mde_partition.toml --release --out RELEASE/mde_partition
   signoff run signoff/mde_top.toml --release --out RELEASE/mde_top

``make signoff`` took 30 minutes from the empty build folder to the last
own check. Both routed DEFs came out byte for byte those of run r042.
A first attempt of the release runs with ``--record`` added stopped at
once, since a release compares its figures with the record and may not
write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

They were run again without it. ``runs/signoff.csv`` therefore still holds
the figures recorded by run r041, against which the release compared.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R1 R2 R3 breaches 0 PASS             (rules check, both levels)
   VT SHARE PASS: SLVT 13.8% of 50771 cells, limit 28%
   VT SHARE PASS: SLVT 10.3% of 35774 cells, limit 28%
   SCANSHIFT PASS: mde_partition at final
   SCANSHIFT PASS: mde_top at final
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   GATECHECK PASS
   FLAT PASS: func
   IR TOTAL PASS: every rail within 3.0%
   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

2. Figures
==========

+-------------------------------+----------------+----------------+
| figure                        | mde_partition  | mde_top        |
+===============================+================+================+
| setup at SS (sign-off)        | +15.4 ps       | +13.2 ps       |
+-------------------------------+----------------+----------------+
| hold (sign-off)               | +8.8 ps        | +10.1 ps       |
+-------------------------------+----------------+----------------+
| setup at SS, hold at FF       | +15.1 ps,      | +14.6 ps,      |
| (flow's final report)         | +8.9 ps        | +10.1 ps       |
+-------------------------------+----------------+----------------+
| power                         | 67.8 mW        | 323.7 mW       |
+-------------------------------+----------------+----------------+
| static drop VDD, VSS          | 0.71%, 0.82%   | 1.16%, 1.25%   |
+-------------------------------+----------------+----------------+
| die area (goal)               | 18,728 um2     | 105,879 um2    |
|                               | (18,730)       | (105,900)      |
+-------------------------------+----------------+----------------+
| cells synthesized, placed     | 42,580, 50,771 | 19,716, 35,774 |
+-------------------------------+----------------+----------------+
| cycles per candidate          | 96             | 96             |
+-------------------------------+----------------+----------------+
| mutants, all and control      | 96.7%, 70.0%   | 96.7%, 100%    |
+-------------------------------+----------------+----------------+

Flat timing through the hierarchy gave an insertion delay of 610.4 ps and
a skew of 68.0 ps at SS (649.2 ps for the latest clock pin with the 5%
late derate), and 366.2 ps and 49.9 ps at FF, with no failing path
across a level boundary. The two levels' drops add to 1.87% on VDD and
2.07% on VSS.

3. Hand-off
===========

``make handoff`` built the 16 views and the manifest in
``build/handoff/``, each line naming commit 513a39430a4c with no
uncommitted change, and its checks passed: the merged GDS with
``mde_partition`` inside and the SRAMs empty, 3,114 of 3,114 reserved M7
tracks open in the top's abstract, and each fast Liberty view's
clock-to-output at 0.58 (top) and 0.55 (partition) of the slow one.

4. Not checked or open
======================

The partition's default mutant draw leaves its seven survivors of r041a
and the top's default draw one (run r045). DRC judged a fifth of the
windows in each run (run r044 for the draws). The SRAMs are black boxes
and typical-only, so their figures are estimates.
