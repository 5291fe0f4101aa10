.. ===========================================================================
.. r068_release_1_6.rst    Clean build and sign-off of release 1.6
.. ===========================================================================

===================================
r068: clean build of release 1.6
===================================

Commit 4661d16 was cloned into an empty build folder and ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` was run with the layout steps on six
pinned cores (7,136 s). Beside it, ``.ci/run`` ran on another clean
clone of the same commit with an empty HOME, on six other cores.
``make handoff`` and ``signoff run --release`` for the spare partition
and the spare top, each with its own ``--out``, ran at commit 32c4a92 on
the same build folder, whose sources and layouts are those of 4661d16.
``make proofs`` ran on the development build, on three cores.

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
|                                      | placement and clock tree; 688 and 592 cells    |
|                                      | added                                          |
+--------------------------------------+------------------------------------------------+
| rules R1 to R3, SLVT share, start    | PASS at every level; SLVT 15.0% partition,     |
| check, spare report                  | 13.6% top, 14.8% and 13.4% with spares         |
+--------------------------------------+------------------------------------------------+
| scan shift                           | PASS at every level                            |
+--------------------------------------+------------------------------------------------+
| four-state reset run, clock-gate run | PASS on the RTL and the netlists               |
+--------------------------------------+------------------------------------------------+
| flat timing                          | PASS; spare top 629.5 ps and 66.2 ps at SS     |
|                                      | (668.7 ps with the late derate), 387.9 ps and  |
|                                      | 47.0 ps at FF; setup +16.5 ps, hold +20.4 ps   |
|                                      | at SS; boundary hold +7.8 ps at FF             |
+--------------------------------------+------------------------------------------------+
| scan enable check                    | PASS at every level; partition 625.2 ps, top   |
|                                      | with partitions 2,758.9 ps of slack within     |
|                                      | 5 ns; hold 33.4 ps and 86.7 ps; spare levels   |
|                                      | 624.8 ps and 2,758.7 ps, hold 33.8 ps and      |
|                                      | 86.8 ps                                        |
+--------------------------------------+------------------------------------------------+
| equivalence with the RTL             | EQUIVALENT for both spare levels (exit 0)      |
+--------------------------------------+------------------------------------------------+
| drop added per rail                  | PASS: 2.134% VDD, 1.842% VSS (limit 3%)        |
+--------------------------------------+------------------------------------------------+
| ``make handoff``                     | PASS: layout, abstract (3,114 of 3,114         |
|                                      | reserved M7 tracks open) and timing views;     |
|                                      | manifest of commit 32c4a92, not dirty          |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, spare     | SIGNOFF PASS for both (30 and 31 passed),      |
| partition and spare top              | record compared with runs/signoff.csv; spare   |
|                                      | top mutants 30 of 30 and 20 of 20              |
+--------------------------------------+------------------------------------------------+
| ``.ci/run``, clean clone, empty HOME | 55 steps passed, none failed, in 79 minutes    |
|                                      | (4,742 s of steps) at commit 4661d16, beside   |
|                                      | the build                                      |
+--------------------------------------+------------------------------------------------+

The partition and the top of this build are byte for byte those of the
development build of run r067 (synthesized netlists, final DEF and
netlist compared), and so are the spare top and the spare partition.

2. Figures
==========

The figures of release 1.6 are listed below beside those of release 1.5.

+-----------------------+----------------------+----------------------+
| figure                | release 1.5 (r066)   | release 1.6 (r068)   |
+=======================+======================+======================+
| setup, SS, partition  | +9.9 ps              | +9.9 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| hold, FF, partition   | +5.8 ps              | +5.8 ps              |
| with spares           |                      |                      |
+-----------------------+----------------------+----------------------+
| setup, SS, top with   | +14.6 ps             | +12.5 ps             |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| hold, FF, top with    | +10.1 ps             | +10.4 ps             |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| clear path of         | 1,268.3 ps           | 1,538.0 ps           |
| ``rst_reg_n``, SS,    |                      |                      |
| slowest of 33 pins    |                      |                      |
+-----------------------+----------------------+----------------------+
| insertion, SS, with   | 651.3 ps             | 668.7 ps             |
| the late derate       |                      |                      |
+-----------------------+----------------------+----------------------+
| power of the block    | 325.09 mW            | 327.52 mW            |
+-----------------------+----------------------+----------------------+
| top's own cells with  | 37,772               | 36,779               |
| spares                |                      |                      |
+-----------------------+----------------------+----------------------+
| top's synthesized     | 20,750               | 20,391               |
| cells                 |                      |                      |
+-----------------------+----------------------+----------------------+
| mutants, default draw | partition 29 of 30,  | partition 29 of 30,  |
|                       | 16 of 20; top 30 of  | 16 of 20; top 30 of  |
|                       | 30, 20 of 20         | 30, 20 of 20         |
+-----------------------+----------------------+----------------------+

The partition's survivors are 14, 97, 101, 104 and 105, as in release
1.5. The clear path is the sign-off timer's, at SS in functional mode
(its slack less than the 5 ns that the exception leaves, worst pin
``reg_rdata[27]``). The new top's clock tree reaches the partition clock
pins about 16 ps later than that of release 1.5 (629.5 ps against
613.2 ps at the latest SRAM clock pin of partition 0), which moves the
derated reading further over 650 ps. The limit holds without derate.

3. Proof attempts
=================

``make proofs`` ran all 86 proof attempts and probes of the mutant
survivors on the RTL of this release, on cores 12 to 14, in 85 minutes.
64 gave the result that the Johor-MDE Specification, section 11.2,
states, and 22 did not, the same 22 as on the release 1.5 RTL (run
r066). The target exits with a failure. One of them gave another answer
than in run r066: ``top_4_13_miter``, undecided at 900 s there, is now
not equivalent at frame 103, against the stated 'proved'.

.. code-block:: text

   top_4_13_miter         not equivalent at frame 103                       50.9 s  DIFFERS from stated 'proved'
   PROOFS FAIL: 22 of 86 attempts erred or differ from the stated result

Those answers of section 11.2 concern the RTL of release 1.3 and were
not renewed.

4. Not run or unchecked
=======================

- DRC judged a fifth of each level's windows, as sign-off does.
- No seed draw of mutants ran on this RTL.
- The scan pins were not timed again at the 280 ps of the other ports.
