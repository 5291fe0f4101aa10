.. ===========================================================================
.. r045_mutant_draws.rst    Mutant draws, clock-gate run and proofs
.. ===========================================================================

===================================================
r045: mutant draws, the clock-gate run and proofs
===================================================

The partition's draw of sign-off 1.6d (r041a) left seven survivors: the
clock-gate enables of the window accumulators and the distortion unit
held on (101, 104), the table gate of source bank 0 on the inverted clock
(14), three sequencer admission mutants (90, 96, 97) and the CLOSE guard
(105). The mutants group was drawn again at both levels with seeds 1 and
2, one draw at a time on 4 cores, on the bench of commit d1ecb07:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants --seed N -j 4 --out DRAWS/LEVEL_sN

Sign-off builds mutants from the RTL without its assertions, so only the
bench's own checks catch them.

1. Bench and clock-gate run
===========================

A probe on a copy of the RTL showed that no bench run made a first beat
wait in the candidate port after a sequence change. The pause run now
holds the next CTU's source back until stream 1 has offered that beat,
and sets every tag and rate bit of beats 1 to 95, which the engine must
ignore. On a copy of the sequencer with partition mutant 6 of seed 2
applied, the pause run fails ("beat 1537 of CTU 4 accepted before
quadrant 1 of its source", then no transfer for 6,624 cycles). The frozen
RTL passes all twelve runs in the four-state simulator and in Verilator.

The sign-off bench may not reach inside the design, and no port shows a
gated clock. ``make gatecheck`` compiles a watch into the bench, on the
RTL only, which requires the three gated clocks of every window pipe to
stop once its partition has had no candidate beat for 64 cycles. It ran on
copies of the RTL with each gate-held-on mutant applied by hand:

.. code-block:: text

   frozen RTL    gatecheck: pause passed, 13559 idle partition cycles checked
                 gatecheck: errors passed, 36937 idle partition cycles checked
                 gatecheck: mix_a passed, 29095 idle partition cycles checked
   mutant 101    ERROR [pause cycle 150] partition 0: window pipe clock ran 65
                 cycles after its last candidate beat
   mutant 104, seed 1 mutant 12, seed 2 mutants 11 and 103: the same line

Sign-off's own mutant run does not include the watch, so it still counts
these mutants as survivors.

2. Draws
========

+----------------+------+--------+------------+------------+--------------------------------+
| draw           | seed | caught | all        | control    | survivors                      |
+================+======+========+============+============+================================+
| mde_partition  | 1    | 45     | 86.67%     | 95.0%      | 4, 12, 17, 21; control 97      |
+----------------+------+--------+------------+------------+--------------------------------+
| mde_partition  | 2    | 43     | 90.0%      | 80.0%      | 11, 12, 25; control 91, 94,    |
|                |      |        |            |            | 103, 109                       |
+----------------+------+--------+------------+------------+--------------------------------+
| mde_top        | 1    | 45     | 86.67%     | 95.0%      | 3, 16, 18, 21; control 91      |
+----------------+------+--------+------------+------------+--------------------------------+
| mde_top        | 2    | 44     | 90.0%      | 85.0%      | 12, 29, 30; control 90, 95, 97 |
+----------------+------+--------+------------+------------+--------------------------------+

Each draw holds 30 mutants of all kinds and 20 control mutants; caught
counts the 50 together, less those proved equivalent or set aside by
sign-off and redrawn. The bars are 85% and 70%, so every draw passes.
Before the bench change the partition's draw of seed 2 gave 86.67%, with
mutant 6 still standing.

3. Proofs
=========

Each proof ran on the partition's RTL flattened by Yosys, with every clock
gate turned into the load enable of its registers and ``scan_en`` held at
0. None was decided, so no survivor was answered by a proof.

+----------------------------------+-----------------------------------------------+
| survivors                        | attempt and result                            |
+==================================+===============================================+
| 101, 104 (and seed 1, 12)        | window pipe miter against the frozen RTL,     |
|                                  | signal correspondence and dprove: stopped at  |
|                                  | 1,620 s; 104 by 12-frame induction undecided, |
|                                  | by 30 frames not finished in 1,500 s          |
+----------------------------------+-----------------------------------------------+
| 90, 96                           | PDR on "a waiting first beat always changes   |
|                                  | the sequence bit" under the handshake and     |
|                                  | verdict rules: stopped at 3,000 s             |
+----------------------------------+-----------------------------------------------+
| 105                              | PDR on "no cost arrives while a close entry   |
|                                  | heads the queue unsent": stopped at 3,000 s   |
+----------------------------------+-----------------------------------------------+
| 14, 97                           | not tried                                     |
+----------------------------------+-----------------------------------------------+

Mutant 97 of r041a is reached in legal traffic after a candidate with the
``last`` flag, while the port register is empty, and no output was seen
to change. The specification's reason was corrected to say so.

4. Open
=======

Of the r041a survivors, 101 and 104 are caught by the clock-gate run and
stand as survivors in sign-off. 14, 90, 96, 97 and 105 stay listed with
their reasons. Of the seed draws, mutant 6 of the partition's seed 2 is
killed, the four gate-held-on mutants are caught by the clock-gate run,
and the other nineteen have neither a test nor a proof. The Johor-MDE
Specification, section 11.2, lists each with the first notes on how it
might be reached.

The top's default draw of the release run (r046) has one survivor that
the same draw caught in r043b, before the pause run changed:

.. code-block:: text

   survivor 2 (all): rtl/mde_candidate_sequencer.sv:146: '~first_admit'
   stuck at 1 in 'first_try & ~first_admit', in the logic of
   u_partition_1.u_candidate_sequencer.step_change

The new pause run no longer reaches the case that caught it, so the
bench change traded one catch for another. It stays listed in the
specification until a run that holds both cases is added.
