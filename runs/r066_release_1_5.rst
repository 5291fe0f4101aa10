.. ===========================================================================
.. r066_release_1_5.rst    Clean build and sign-off of release 1.5
.. ===========================================================================

===================================
r066: clean build of release 1.5
===================================

Commit b488ef7 was cloned into an empty build folder and ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` was run with the layout steps on six
pinned cores (5,900 s). Beside it, ``.ci/run`` ran on another clean clone
of the same commit with an empty HOME. The top's default mutant draw left
one survivor, and commit 97133f2 added a bench case for it (Testbench
README, section 4.9), so ``signoff run signoff/mde_top.toml --record``
was run again on the same build at that commit. ``make handoff`` and
``signoff run --release`` for the spare partition and the spare top,
each with its own ``--out``, ran at commit efb5bb9 on the same
build folder, whose sources and layouts are those of b488ef7.

1. Verdicts
===========

The results of every step are listed below.

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| sign-off, partition and top          | SIGNOFF PASS (28 and 29 passed); the top again |
|                                      | at 97133f2: SIGNOFF PASS (29 passed)           |
+--------------------------------------+------------------------------------------------+
| sign-off, spare partition and spare  | SIGNOFF PASS (29 and 30 passed); frozen:       |
| top                                  | 0 changes of ports, pins, pin order, outline,  |
|                                      | placement and clock tree; 688 and 640 cells    |
|                                      | added                                          |
+--------------------------------------+------------------------------------------------+
| rules R1 to R3, SLVT share, start    | PASS at every level; SLVT 15.0% partition,     |
| check, spare report                  | 12.2% top, 14.8% and 12.0% with spares         |
+--------------------------------------+------------------------------------------------+
| scan shift                           | PASS at every level; chains 16 to 18 of the    |
|                                      | top 2,589 flops each, chain 19 130             |
+--------------------------------------+------------------------------------------------+
| four-state reset run, clock-gate run | PASS on the RTL and the netlists               |
+--------------------------------------+------------------------------------------------+
| flat timing                          | PASS; spare top 613.2 ps and 83.1 ps at SS     |
|                                      | (651.3 ps with the late derate), 377.8 ps and  |
|                                      | 58.9 ps at FF; setup +15.0 ps, hold +9.8 ps    |
+--------------------------------------+------------------------------------------------+
| scan enable check                    | PASS at every level; partition 625.2 ps, top   |
|                                      | with partitions 2,388.7 ps of slack within     |
|                                      | 5 ns; hold 33.4 ps and 113.5 ps; spare levels  |
|                                      | 624.8 ps and 2,386.4 ps, hold 33.8 ps and      |
|                                      | 114.4 ps                                       |
+--------------------------------------+------------------------------------------------+
| equivalence with the RTL             | EQUIVALENT for both spare levels (exit 0)      |
+--------------------------------------+------------------------------------------------+
| drop added per rail                  | PASS: 2.122% VDD, 1.828% VSS (limit 3%)        |
+--------------------------------------+------------------------------------------------+
| ``make handoff``                     | PASS: layout, abstract (3,114 of 3,114         |
|                                      | reserved M7 tracks open) and timing views;     |
|                                      | manifest of commit efb5bb9, not dirty          |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, spare     | SIGNOFF PASS for both (30 and 31 passed),      |
| partition and spare top              | record compared with runs/signoff.csv; spare   |
|                                      | top mutants 30 of 30 and 20 of 20              |
+--------------------------------------+------------------------------------------------+
| ``.ci/run``, clean clone, empty HOME | 55 steps passed, none failed, in 67 minutes    |
|                                      | (4,019 s of steps) at commit b488ef7, beside   |
|                                      | the build, and again in 50 minutes (3,062 s of |
|                                      | steps) at commit b68cf1e, after the bench case |
+--------------------------------------+------------------------------------------------+

2. Mutant survivor of the top
=============================

The top's draw at b488ef7 caught 29 of 30 and 20 of 20:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 840 s
         note: survivor 26 (all): rtl/mde_async_reset_sync.sv:16:
         u_host_pin_reset_sync.meta_n stuck at 1

With the first flop held at 1, the pins come back one edge early after
a pulse of ``rst_reg_n`` that no edge sees. After a pulse that an edge
sees, the synchronized reset still holds them low, so no case of the
bench of b488ef7 told the difference. The new case gives such pulses
while ``reg_ack`` of a held read is high and over a write, and fails on
the mutant. Signed off again at 97133f2, the top's draw caught 30 of 30
and 20 of 20, and every other group passed as before.

3. Figures
==========

The figures of release 1.5 are listed below beside those of release 1.4.

+-----------------------+----------------------+----------------------+
| figure                | release 1.4 (r064)   | release 1.5 (r066)   |
+=======================+======================+======================+
| setup, SS, partition  | +9.9 ps              | +9.9 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| hold, FF, partition   | +5.8 ps              | +5.8 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| setup, SS, top with   | +16.2 ps             | +14.6 ps             |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| hold, FF, top with    | +10.2 ps             | +10.1 ps             |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| power of the block    | 324.93 mW            | 325.09 mW            |
+-----------------------+----------------------+----------------------+
| cells, partition with | 52,060               | 52,060               |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| top's own cells with  | 36,971               | 37,772               |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| top's synthesized     | 20,053               | 20,750               |
| cells                 |                      |                      |
+-----------------------+----------------------+----------------------+
| mutants, default draw | partition 29 of 30,  | partition 29 of 30,  |
|                       | 16 of 20; top 30 of  | 16 of 20; top 29 of  |
|                       | 30, 20 of 20         | 30 at b488ef7, 30 of |
|                       |                      | 30 at 97133f2; 20 of |
|                       |                      | 20                   |
+-----------------------+----------------------+----------------------+

4. Proof attempts
=================

``make proofs`` ran all 86 proof attempts and probes of the mutant
survivors on the RTL of this release, on cores 10 to 14, beside the
sign-off runs. 64 gave the result that the Johor-MDE Specification,
section 11.2, states, and 22 did not (in run r061, on the release 1.3
RTL, 11 did not, the listed misses of run r047). The target exits with a
failure. The attempts that differ are listed below.

.. code-block:: text

   part_0_96, part_0_90, part_0_97_events, part_1_97, metal_6_90
                        not equivalent at frame 4 or 5, stated 'proved'
   part_4_107, top_4_13, top_4_13_miter
                        undecided at 900 s, stated 'proved'
   top_1_3_every        undecided at 900 s, stated 'not equivalent'
   top_2_90             error
   top_4_0, top_4_0_cover
                        mutant patch no longer applies to
                        mde_candidate_sequencer.sv
   part_0_90_probe, part_0_97_probe, top_1_3_probe, top_1_91_probe,
   top_2_90_probe, top_2_97_probe, top_4_106_probe, top_4_107_probe,
   metal_6_90_probe, metal_6_103_probe
                        counts differ from the stated ones

The candidate sequencer changed in release 1.4 and the bench's register
runs in releases 1.4 and 1.5, so the probes count over other traffic,
and several mutants of the sequencer no longer meet the RTL as they did.
Those answers of section 11.2 concern the RTL of release 1.3, and were
not renewed.

5. Not run or unchecked
=======================

- DRC judged a fifth of each level's windows, as sign-off does.
- No seed draw of mutants ran on this RTL.
