.. ===========================================================================
.. r051_release_1_1.rst    Release 1.1 from a clean checkout
.. ===========================================================================

===================================
r051: release 1.1 at commit 5043f7a
===================================

Release 1.1 adds the early termination threshold ETHRESH and the flag
``below`` of best-update records as a functional ECO on the routed top of
release 1.0 (run r050). Commit 5043f7a was cloned into an empty folder
with an empty build folder, and the release steps ran one after the other
on 10 of the machine's cores, with 6 layout threads, while a rehearsal of
CI ran on the other five:

.. code-block:: sh

   make signoff CPUS=0-9
   make handoff CPUS=0-9
   make handoff RELEASE=1.0 CPUS=0-9
   signoff run signoff/mde_partition.toml --release --out RELEASE/mde_partition
   signoff run signoff/mde_top.toml --release --out RELEASE/mde_top
   signoff run signoff/mde_top_eco.toml --release --out RELEASE/mde_top_eco

``make signoff`` took 52 minutes from the empty build folder to the last
own check, the three release runs 8, 16 and 16 minutes. The routed
DEFs of the partition, the 1.0 top and the ECO top came out byte for byte
those of run r050, and the partition's and the 1.0 top's figures equal
those of run r049. The CI rehearsal of the same commit, with an empty
HOME, passed 39 of 39 steps in 33 minutes on its five cores.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check: PASS, zero breaches of every rule             (R1, R2, R3 and R3-abstract, both 1.0 levels)
   VT SHARE PASS: SLVT 13.8% of 50771 cells, limit 28%
   VT SHARE PASS: SLVT 10.3% of 35774 cells, limit 28%
   SCANSHIFT PASS: mde_partition at final
   SCANSHIFT PASS: mde_top at final
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   GATECHECK PASS
   FLAT PASS: func
   IR TOTAL PASS: every rail within 3.0%                (partition and 1.0 top)
   SIGNOFF PASS mde_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   floorplan: PASS                                      (ECO top's final DEF)
   check: PASS, zero breaches of every rule             (ECO top)
   VT SHARE PASS: SLVT 10.2% of 36418 cells, limit 28%
   SCANSHIFT PASS: mde_top at final                     (ECO top; chain 16 2612 flops, chain 19 130)
   XCHECK PASS: rtl                                     (patched RTL)
   XCHECK PASS: netlist                                 (synthesized patched RTL)
   GATECHECK PASS                                       (patched RTL and bench)
   FLAT PASS: func                                      (ECO top)
   EQUIV PASS: mde_top, final.odb                       (ECO netlist against the patched RTL)
   IR TOTAL PASS: every rail within 3.0%                (partition and ECO top)
   handoff: PASS                                        (release 1.1 and release 1.0, layout, abstract, timing views)
   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS mde_top_eco: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

The release runs compared their figures with the record of runs r049 and
r050 and passed it. Excerpts of the three release runs are in
``runs/signoff/``.

2. Figures
==========

The figures of the three levels are listed below.

+-------------------------------+----------------+----------------+----------------+
| figure                        | mde_partition  | mde_top (1.0)  | ECO top (1.1)  |
+===============================+================+================+================+
| setup at SS (sign-off)        | +15.4 ps       | +13.2 ps       | +12.0 ps       |
+-------------------------------+----------------+----------------+----------------+
| hold at FF (sign-off)         | +8.8 ps        | +10.1 ps       | +10.0 ps       |
+-------------------------------+----------------+----------------+----------------+
| static IR drop, VDD and VSS   | 0.71%, 0.82%   | 1.16%, 1.25%   | 1.16%, 1.25%   |
+-------------------------------+----------------+----------------+----------------+
| power on the workload         | 67.8 mW        | 323.7 mW       | 323.8 mW       |
+-------------------------------+----------------+----------------+----------------+
| placed cells                  | 50,771         | 35,774         | 36,418         |
+-------------------------------+----------------+----------------+----------------+
| synthesized cells             | 42,580         | 19,716         | 20,662         |
+-------------------------------+----------------+----------------+----------------+
| ECO: added, removed, resized, |                |                | 662, 18, 0, 0, |
| moved cells, nets rerouted    |                |                | 1,391          |
+-------------------------------+----------------+----------------+----------------+

Flat timing of the ECO top gave 613.8 ps of insertion and 71.3 ps of skew
at SS (652.9 ps with the 5% late derate on the clock network), and 368.3
ps and 52.0 ps at FF; for the 1.0 top, by the same script, 611.1 ps and
68.7 ps (650.1 ps derated), and 366.7 ps and 50.4 ps. The added static
drop is 1.87% on VDD and 2.07% on VSS with either top. The hand-off
checks found 3,114 of 3,114 reserved M7 tracks open in the abstract of
either top, and the fast timing views at 0.58 (top) and 0.55 (partition)
of the slow clock-to-output.

3. Not run or unchecked
=======================

- The partition's utilization (61.2%) is from the floorplan check of run
  r049; ``make signoff`` runs the floorplan check on the ECO top only.
- The DRC of the release runs judged the default windows only; the other
  draws of release 1.0 are in run r048. After the release, three more
  draws of the ECO top (``--only drc --seed N`` for N = 1 to 3, each with
  its own output folder) passed, and with the release run's they judged
  483 of its 1,120 windows, with no marker outside the kit's stock
  classes. They took every window of the top region but those inside the
  SRAM bodies and three on the north edge (columns 33, 40 and 45 of row
  13), so every window that holds a new cell was judged.

  .. code-block:: text

     drc_coverage: 483 of 1120 windows judged (43.1%), grid 80 x 14
- With the 5% late derate on the clock network, the latest clock pin of
  the ECO top reads 652.9 ps, 2.9 ps over the 650 ps limit, and that of
  the 1.0 top 650.1 ps by the same script. The project's flat check
  applies the limit to the insertion without derate (613.8 ps).
- The netlist view of the four-state reset check runs on the synthesized
  netlist of the patched RTL, not on the ECO's netlist.
