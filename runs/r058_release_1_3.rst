.. ===========================================================================
.. r058_release_1_3.rst    Clean build and sign-off of release 1.3
.. ===========================================================================

========================================
r058: clean build of release 1.3
========================================

Commit 5366669 was cloned into an empty build folder and ``make
signoff`` was run with the layout steps on six pinned cores (8,014 s),
followed by ``make handoff`` for releases 1.3, 1.2, 1.1 and 1.0 and by
``signoff run --release`` for the spare partition and the metal top, each
with its own ``--out``. It is the first clean build that runs ``make
signoff`` through the metal top to its end, with the equivalence of the
metal netlist (run r057) among its checks.

1. Verdicts
===========

The results of every step are listed below.

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| sign-off, partition and 1.0 top      | SIGNOFF PASS (29 and 30 passed)                |
+--------------------------------------+------------------------------------------------+
| sign-off, ECO top of release 1.1     | SIGNOFF PASS (31 passed)                       |
+--------------------------------------+------------------------------------------------+
| sign-off, spare partition and spare  | SIGNOFF PASS (30 and 31 passed)                |
| top of release 1.2                   |                                                |
+--------------------------------------+------------------------------------------------+
| sign-off, metal top of release 1.3   | SIGNOFF PASS (31 passed): frozen 11 of 11      |
|                                      | (base_layers, layers M8, M9, V7, V8), goals 7  |
|                                      | of 7 (cells added, removed, resized, moved 0;  |
|                                      | 31 nets rerouted of at most 31)                |
+--------------------------------------+------------------------------------------------+
| metal check                          | PASS: 0 cells added, removed or moved of       |
|                                      | 494,778 (450,342 fill); 39,950 unlisted nets   |
|                                      | as at the start; 31 listed nets changed        |
+--------------------------------------+------------------------------------------------+
| floorplan, rules, SLVT, start check, | PASS at every level; SLVT 13.6% spare          |
| spare report                         | partition, 10.1% metal top                     |
+--------------------------------------+------------------------------------------------+
| scan shift                           | PASS at every level; chain 17 of the metal top |
|                                      | 2,577 flops, the others as in release 1.2      |
+--------------------------------------+------------------------------------------------+
| four-state reset run, clock-gate run | PASS on the RTL and every netlist              |
+--------------------------------------+------------------------------------------------+
| flat timing                          | PASS at every level; metal top 613.9 ps and    |
|                                      | 71.5 ps at SS, 368.4 ps and 52.1 ps at FF      |
+--------------------------------------+------------------------------------------------+
| equivalence with the RTL             | EQUIVALENT at every level; metal top: the      |
|                                      | resynthesized netlist in 6 s and the metal     |
|                                      | netlist in 21 s                                |
+--------------------------------------+------------------------------------------------+
| drop added per rail                  | PASS: 1.926% VDD, 2.067% VSS (limit 3%)        |
+--------------------------------------+------------------------------------------------+
| ``make handoff`` 1.3, 1.2, 1.1, 1.0  | PASS (layout, abstract and timing views)       |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, spare     | SIGNOFF PASS for both (30 and 31 passed)       |
| partition and metal top              |                                                |
+--------------------------------------+------------------------------------------------+

2. Figures of release 1.3
=========================

The metal top's figures equal those of run r055, before and after the
metal stage, as listed below.

+-----------------------+----------------------+----------------------+
| figure                | spare top (r058)     | metal top (r058)     |
+=======================+======================+======================+
| setup, SS             | +13.7 ps             | +13.8 ps             |
+-----------------------+----------------------+----------------------+
| hold, FF              | +10.0 ps             | +10.0 ps             |
+-----------------------+----------------------+----------------------+
| power                 | 323.84 mW            | 323.84 mW            |
+-----------------------+----------------------+----------------------+
| drop, worst rail      | 1.250%               | 1.250%               |
+-----------------------+----------------------+----------------------+
| cells of the top      | 37,010               | 37,010               |
+-----------------------+----------------------+----------------------+

The spare partition, which release 1.3 takes unchanged, reads setup
+15.3 ps at SS, hold +8.9 ps at FF, 67.81 mW and a drop of 0.82%.

3. Not run or unchecked
=======================

- DRC judged 224 of the metal top's 1,120 windows, as sign-off does at
  every level.
- The layout files of run r055 were not kept, so this build's DEFs were
  not compared with them byte for byte. Every figure above equals that
  of run r055.
- No mutant of the patched RTL fell on the logic that release 1.3 adds
  (run r059). The bench case and proof entries of run r059 were committed
  after this commit and are not part of this build.
