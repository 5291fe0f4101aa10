.. ===========================================================================
.. r049_release_1_0_1.rst    Release 1.0.1 from a clean checkout
.. ===========================================================================

=====================================
r049: release 1.0.1 at commit ccabe55
=====================================

Release 1.0.1 adds the bench cases of run r047 to release 1.0. The RTL,
constraints, flow and layout are those of release 1.0. Commit ccabe55
was cloned into an empty folder with an empty build folder, and the
release steps ran one after the other on 10 of the machine's cores, with
6 layout threads, while mutant draws of run r047 used the other five:

.. code-block:: sh

   make signoff CPUS=0-5 SIGNOFF_FLAGS=--record
   make handoff CPUS=0-5
   signoff run signoff/mde_partition.toml --release --out RELEASE/mde_partition
   signoff run signoff/mde_top.toml --release --out RELEASE/mde_top

``make signoff`` took 46 minutes from the empty build folder to the last
own check. Both routed DEFs came out byte for byte those of run r042, on
whose GDS the DRC draws of run r048 ran. Its two sign-off runs wrote ``runs/signoff.csv`` (``--record``),
which was set aside before ``make handoff``, so that the hand-off
manifest names a clean commit, and committed after the release. The
partition's recorded figures did not change, and the top's moved from
those of run r041 to those of run r042 and later: setup slack +1.9 to
+13.2 ps, hold +9.7 to +10.1 ps, power 323.5 to 323.7 mW, wire length
382,588 to 389,982 um.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS mde_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check: PASS, zero breaches of every rule             (R1, R2, R3 and R3-abstract, both levels)
   VT SHARE PASS: SLVT 13.8% of 50771 cells, limit 28%
   VT SHARE PASS: SLVT 10.3% of 35774 cells, limit 28%
   SCANSHIFT PASS: mde_partition at final
   SCANSHIFT PASS: mde_top at final
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   GATECHECK PASS
   FLAT PASS: func
   IR TOTAL PASS: every rail within 3.0%
   handoff: PASS                                        (layout, abstract, timing views)
   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

The record check is not applicable in a run that writes the record. The
release runs compared their figures with the record of run r041 and
passed it, since every figure lay within 2%.

2. Figures
==========

The figures equal those of release 1.0 (run r046), since the layouts are
the same.

+-------------------------------+----------------+----------------+
| figure                        | mde_partition  | mde_top        |
+===============================+================+================+
| setup at SS (sign-off)        | +15.4 ps       | +13.2 ps       |
+-------------------------------+----------------+----------------+
| hold at FF (sign-off)         | +8.8 ps        | +10.1 ps       |
+-------------------------------+----------------+----------------+
| static IR drop, VDD and VSS   | 0.71%, 0.82%   | 1.16%, 1.25%   |
+-------------------------------+----------------+----------------+
| power on the workload         | 67.8 mW        | 323.7 mW       |
+-------------------------------+----------------+----------------+
| placed cells                  | 50,771         | 35,774         |
+-------------------------------+----------------+----------------+
| partition utilization         | 61.2%          |                |
+-------------------------------+----------------+----------------+
| mutants caught, all and       | 29 of 30,      | 30 of 30,      |
| control (default draw)        | 14 of 20       | 20 of 20       |
+-------------------------------+----------------+----------------+
| RTL lines and branches        | 100%, 99.7%    | 99.9%, 99.4%   |
+-------------------------------+----------------+----------------+

Flat timing gave 610.4 ps of insertion and 68.0 ps of skew at SS (649.2
ps with the 5% late derate), and 366.2 ps and 49.9 ps at FF. The added
static drop is 1.87% on VDD and 2.07% on VSS. The hand-off check found
3,114 of 3,114 reserved M7 tracks open in the top's abstract, and the
fast timing views at 0.58 and 0.55 of the slow clock-to-output.

3. Not run
==========

The partition's utilization comes from the floorplan check run by hand
on the release build, since ``make signoff`` does not run it. The DRC of
the release runs judged the default windows only; the other draws are in
run r048.
