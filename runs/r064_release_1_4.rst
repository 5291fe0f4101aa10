.. ===========================================================================
.. r064_release_1_4.rst    Clean build and sign-off of release 1.4
.. ===========================================================================

===================================
r064: clean build of release 1.4
===================================

Commit 5279f51 was cloned into an empty build folder and ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` was run with the layout steps on six
pinned cores (6,057 s). Commit b83f7df then set the spare top's
goal of cells added to 2% of this build's 36,363 cells (727, from 729);
it changes no source of the build. ``make handoff`` and ``signoff run
--release`` for the spare partition and the spare top, each with its
own ``--out``, ran at that commit on the same build folder. A first
attempt at commit 6629088 failed the partition's gate-level runs (below)
and was stopped.

1. Verdicts
===========

The results of every step are listed below.

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| sign-off, partition and top          | SIGNOFF PASS (28 and 29 passed)                |
+--------------------------------------+------------------------------------------------+
| sign-off, spare partition and spare  | SIGNOFF PASS (29 and 30 passed); frozen:       |
| top                                  | 0 changes of ports, pins, pin order, outline,  |
|                                      | placement and clock tree; 688 and 608 cells    |
|                                      | added                                          |
+--------------------------------------+------------------------------------------------+
| rules R1 to R3, SLVT share, start    | PASS at every level; SLVT 15.0% partition,     |
| check, spare report                  | 10.2% top, 14.8% and 10.0% with spares         |
+--------------------------------------+------------------------------------------------+
| scan shift                           | PASS at every level; chains 16 to 18 of the    |
|                                      | top 2,589 flops each, chain 19 130             |
+--------------------------------------+------------------------------------------------+
| four-state reset run, clock-gate run | PASS on the RTL and the netlists               |
+--------------------------------------+------------------------------------------------+
| flat timing                          | PASS; spare top 613.6 ps and 82.5 ps at SS     |
|                                      | (651.9 ps with the late derate), 379.1 ps and  |
|                                      | 51.7 ps at FF; setup +16.5 ps, hold +9.8 ps    |
+--------------------------------------+------------------------------------------------+
| scan enable check                    | PASS at every level; partition 625.2 ps, top   |
|                                      | with partitions 2,617.3 ps of slack within     |
|                                      | 5 ns; hold 33.4 ps and 110.1 ps; spare levels  |
|                                      | 624.8 ps and 2,617.6 ps, hold 33.8 ps and      |
|                                      | 110.1 ps                                       |
+--------------------------------------+------------------------------------------------+
| equivalence with the RTL             | EQUIVALENT for both spare levels (exit 0)      |
+--------------------------------------+------------------------------------------------+
| drop added per rail                  | PASS: 2.122% VDD, 1.828% VSS (limit 3%)        |
+--------------------------------------+------------------------------------------------+
| ``make handoff``                     | PASS: layout, abstract (3,114 of 3,114         |
|                                      | reserved M7 tracks open) and timing views      |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, spare     | SIGNOFF PASS for both (30 and 31 passed),      |
|                                      | record compared with runs/signoff.csv          |
| partition and spare top              |                                                |
+--------------------------------------+------------------------------------------------+

2. Gate-level runs from an all-ones start
=========================================

The first attempt's partition sign-off failed one group:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR
         [workload cycle 15] reg_ack rose on a clk_reg edge that saw reg_req
         low (0 of 0 requests done)

From all ones, ``reg_ack`` was high at the first ``clk_reg`` edge, before
the power-on reset had reached the clk_reg side, and the bench's new
acknowledge check counted it as a rise. The interface defines ``reg_ack``
from the second or third edge after ``rst_reg_n`` falls, so the register
port's checks now start at the third edge that sees ``rst_reg_n`` low
(commit 5279f51). All twelve runs passed on the RTL from all ones, and
the reset_reg run still failed on the release 1.3 RTL. In this run the
group passed 24 of 24 at both levels.

3. Figures
==========

The figures of release 1.4 are listed below beside those of release 1.3.

+-----------------------+----------------------+----------------------+
| figure                | release 1.3 (r058)   | release 1.4 (r064)   |
+=======================+======================+======================+
| setup, SS, partition  | +15.3 ps             | +9.9 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| hold, FF, partition   | +8.9 ps              | +5.8 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| setup, SS, top        | +13.8 ps             | +16.2 ps             |
+-----------------------+----------------------+----------------------+
| hold, FF, top         | +10.0 ps             | +10.2 ps             |
+-----------------------+----------------------+----------------------+
| power of the block    | 323.84 mW            | 324.93 mW            |
+-----------------------+----------------------+----------------------+
| cells, partition with | 51,459               | 52,060               |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| top's own cells with  | 37,010               | 36,971               |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| mutants, default draw | 30 of 30, 20 of 20   | partition 29 of 30,  |
|                       | (top)                | 16 of 20; top 30 of  |
|                       |                      | 30, 20 of 20         |
+-----------------------+----------------------+----------------------+

4. Not run or unchecked
=======================

- DRC judged a fifth of each level's windows, as sign-off does.
- The manifest of ``make handoff`` names commit b83f7df as dirty,
  because the build's clone held the renewed ``runs/signoff.csv`` that
  is committed after it.
- No seed draw of mutants, and no ``make proofs``, ran on this RTL.
- The CI rehearsal of ``.ci/run`` (empty HOME, clean clone) ran at
  commit 6629088, beside this build: 55 steps passed, none failed, in
  3,892 s. Commits 5279f51 and b83f7df were not rehearsed.
