.. ===========================================================================
.. r059_metal_mutant_draws.rst    Mutant draws of the release 1.3 RTL
.. ===========================================================================

===================================================
r059: mutant draws of the release 1.3 RTL, answers
===================================================

The mutants group of ``signoff/mde_top_metal.toml`` was drawn on the
patched RTL in ``build/metal/src`` of commit 5366669, each seed into an
output folder of its own, on 3 cores, or on 2 for seeds 6 and 15, each of
which ran beside another draw:

.. code-block:: sh

   signoff run signoff/mde_top_metal.toml --only mutants --seed N -j 3 --out DRAWS/sN

Sign-off builds its mutants from the RTL without the assertions, so only
the testbench's own checks catch them. The layout files that the
configuration names did not exist during the draws, and the mutants group
did not need them.

1. Draws
========

Each draw holds 30 mutants of every kind and 20 of control logic, plus
those that sign-off proved equivalent or set aside and redrew. Caught
counts the first 30 and 20, as sign-off does. The changed logic of
release 1.3 is bit 9 of the combiner's ``status_set``, bit 9 of the
register port's ``status``, its clear and its read, and the ID constant.
The draws are listed below.

+------+------+------------+------------+----------------------------+-------------------------------+
| seed | rows | all        | control    | survivors                  | in the changed logic          |
+======+======+============+============+============================+===============================+
| 5    | 50   | 28 of 30   | 20 of 20   | 11, 18                     | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 6    | 51   | 30 of 30   | 15 of 20   | 90, 92, 95, 97, 103        | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 7    | 50   | 29 of 30   | 19 of 20   | 15, 95                     | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 8    | 51   | 28 of 30   | 19 of 20   | 8, 18, 103                 | 26 on the STATUS read line,   |
|      |      |            |            |                            | a bit of its zero padding,    |
|      |      |            |            |                            | caught by offsets             |
+------+------+------------+------------+----------------------------+-------------------------------+
| 9    | 51   | 29 of 30   | 20 of 20   | 20                         | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 10   | 51   | 25 of 30   | 18 of 20   | 7, 15, 23, 28, 30, 91, 104 | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 11   | 53   | 29 of 30   | 19 of 20   | 5, 99                      | 19 on the ID read line, the   |
|      |      |            |            |                            | select of the ID stuck at 1,  |
|      |      |            |            |                            | caught by early               |
+------+------+------------+------------+----------------------------+-------------------------------+
| 12   | 52   | 26 of 30   | 19 of 20   | 5, 17, 18, 30, 100         | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 13   | 51   | 26 of 30   | 19 of 20   | 4, 15, 19, 24, 93          | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 14   | 52   | 27 of 30   | 17 of 20   | 4, 17, 22, 98, 102, 109    | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 15   | 50   | 27 of 30   | 18 of 20   | 2, 6, 29, 90, 95           | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+
| 16   | 52   | 27 of 30   | 19 of 20   | 2, 13, 17, 104             | none                          |
+------+------+------------+------------+----------------------------+-------------------------------+

Seeds 5 and 6 give the same survivors as in the earlier build. Seed 10
fails the bar of all kinds (``83.333 % (at least 85), 25 of 30 caught``),
and every other draw passes both bars. Two mutants sit on lines that the
release 1.3 patch changed, but neither on the bits that release 1.3
added: mutant 26 of seed 8 inverts bit 14 of the constant in
``read_value = {22'd0, status}``, and mutant 19 of seed 11 holds
``select_id`` at 1 as the condition of ``read_value = 32'h4D44_4502``.
No draw of the twelve put a mutant on ``status_set[9]``, ``status[9]``,
its clear, bit 9 of its read, or bits 0 and 1 of the ID constant.  The
draws stopped at seed 16. The changed
logic is checked by the errors and tables checks of release 1.3, which
were seen to fail on planted faults (tests/README.rst, section 4.3, of
the patched copy), but no drawn mutant has tested them.

2. Bench change
===============

Mutant 97 of seed 6 keeps entry 3 of partition 0's share queue when a
verdict should shift entry 4 into it, which matters only with five shares
queued. The cases never gave partition 0 more than three, while
partition 3 reaches five in the ahead run, and the same mutant applied to
partition 3 is killed there (``reconstruction CTU 8 quadrant 3 beat 0``).
Mutant 11 of seed 5 inverts bit 2 of ``count - 1`` in the write index of
partition 2's event queue, so a push in the cycle of a pop is lost. A
probe over the twelve runs found no such cycle in any partition. The
earlier description, that it shows only with five events queued, was
wrong.

The offsets run now goes on, after ``rst_n`` alone, to a new case
``queues`` of four CTUs with five shares on every stream. Each CTU starts
on one stream while the others wait, so that its partition holds five
unresolved shares at the first verdict, and every last beat is followed
by a gap of 10 to 17 cycles in turn (tests/README.rst, section 4.4, of
the patched copy, now in ``eco/release_1_3.patch``). The probe then counts 5 queued shares in every
partition and 1 or 2 pushes in the cycle of a pop in each.

The frozen RTL of release 1.3 passes all twelve runs in Verilator, with
assertions, and in the four-state simulator. The bench of each draw was
rebuilt from sign-off's own mutant netlist with the new testbench and
rerun on every mutant of seeds 5 and 6, and on the survivors of seeds 7
to 16, with the twelve runs in order until one fails. The results are
listed below.

+------+--------------------------------------------+----------------------------------------------+
| seed | before                                     | after                                        |
+======+============================================+==============================================+
| 5    | 48 caught, survivors 11, 18                | 49 caught, survivor 18; 11 caught by offsets |
|      |                                            | ("summary A of CTU 2: expected               |
|      |                                            | 8002000000000b29 ... got 800200b40000e674")  |
+------+--------------------------------------------+----------------------------------------------+
| 6    | 45 caught, survivors 90, 92, 95, 97, 103   | 46 caught; 97 caught by offsets              |
|      |                                            | ("reconstruction CTU 0 quadrant 0 beat 0:    |
|      |                                            | expected 89a2689a... got 896278a2...")       |
+------+--------------------------------------------+----------------------------------------------+
| 10   | survivors 7, 15, 23, 28, 30, 91, 104       | 7 caught by offsets ("stream 3 does not      |
|      |                                            | close CTU 3 of case queues alone"), so 26    |
|      |                                            | of 30, the bar                               |
+------+--------------------------------------------+----------------------------------------------+
| 14   | survivors 4, 17, 22, 98, 102, 109          | 22 caught by offsets (bit 0 of the constant  |
|      |                                            | in ``count - 1`` of partition 2's event      |
|      |                                            | queue inverted, the same summary A error)    |
+------+--------------------------------------------+----------------------------------------------+
| 7-9, | survivors as in section 1                  | unchanged                                    |
| 11-  |                                            |                                              |
| 13,  |                                            |                                              |
| 15,  |                                            |                                              |
| 16   |                                            |                                              |
+------+--------------------------------------------+----------------------------------------------+

With no mutant selected, every run passes in each rebuilt bench. Every
mutant that the old bench caught in seeds 5 and 6 is still caught. On
copies of the RTL with the mutant applied by hand to the one partition,
the offsets run fails on 97 and on 11 and passes on the frozen copy.

3. Clock-gate run
=================

The clock-gate run (the simulator command of ``make gatecheck``, pause,
errors and mix_a with ``GATE_CHECK``) ran on the release 1.3 RTL and
bench, and on copies with each gate mutant applied by hand to its one
partition. The frozen copy passes, checking 14,209, 556,014 and 29,306
idle partition cycles. The errors run now holds the STATUS replays of
release 1.3, hence the larger count. Each mutant copy below fails at
cycle 150 of all three runs with ``window pipe clock ran 65 cycles after
its last candidate beat``.

+----------------+-------------------------------------------------------------+
| draw, mutant   | mutation                                                    |
+================+=============================================================+
| 5, 18          | distortion gate enable of partition 0 stuck at 1            |
+----------------+-------------------------------------------------------------+
| 6, 92          | ``|column_update`` stuck at 1 in the accumulator's ``busy``, |
|                | partition 2                                                 |
+----------------+-------------------------------------------------------------+
| 10, 15         | test enable of partition 3's distortion gate inverted       |
+----------------+-------------------------------------------------------------+
| 10, 91         | distortion unit ``busy`` stuck at 1, partition 0            |
+----------------+-------------------------------------------------------------+
| 12, 100        | ``product_busy`` stuck at 1 in the front enable, partition  |
|                | 2                                                           |
+----------------+-------------------------------------------------------------+

Mutant 103 of seed 6, and 17 of seed 12, the same mutation, remove the
reset term of partition 0's front gate enable. The gate then opens less,
not more, and the clock-gate run passes on it.

4. Proof attempts and probes
============================

The attempts are kept as tests/cases/proofs entries ``metal_6_90``,
``metal_6_95`` and ``metal_6_103`` and ran through
``scripts/proof_attempts.py`` on one core. The three mutated modules are
the same in the RTL of release 1.0 and of release 1.3, so the entries run
on the checkout's RTL as the others do. Probes of the project's entries
use the release 1.0 bench, and were also run on the release 1.3 RTL and
bench. The results are listed below.

+-------------------+---------------------------------------------+----------------------------------------+
| entry             | check                                       | result                                 |
+===================+=============================================+========================================+
| metal_6_90        | sequencer miter under E1 to E7 and E9       | proved, 23.3 s (29 s by hand)          |
|                   | (new: a released source bank is empty in    |                                        |
|                   | the next cycle), abc pdr                    |                                        |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_90_free   | the same under E1 to E6, abc bmc3           | not equivalent at frame 3              |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_90_probe  | cycles with the open bank empty and the     | 0 (10,461 cycles with admit_change;    |
|                   | next loaded, partition 0                    | 10,545 on release 1.3)                 |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_95        | slot manager miter, SRAMs reading their     | proved, 61.1 s (43 s by hand)          |
|                   | address, a CTU verdict only with no output  |                                        |
|                   | waiting, abc pdr                            |                                        |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_95_four   | the same without that bound                 | not equivalent at frame 11             |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_95_probe  | output count of partition 2, cycles with    | maximum 1, 0 cycles with 4             |
|                   | four outputs                                |                                        |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_103       | window pipe miter of part_4_6 with this     | undecided at 900 s (frame 17); by hand |
|                   | mutant, abc pdr                             | stopped at 960 s at frame 15           |
+-------------------+---------------------------------------------+----------------------------------------+
| metal_6_103_probe | reset cycles of partition 0, and those with | 1,294 of 1,307 (1,920 of 1,944 on      |
|                   | the front clock off under the mutant        | release 1.3)                           |
+-------------------+---------------------------------------------+----------------------------------------+

The first run of metal_6_90 under E1 to E7 alone failed at step 8: the
environment let a released bank stay loaded, so that the open bank was
empty while the next one held a stale load. The source banks clear a
released bank's flag and assert that no spine beat enters a loaded bank,
which is E9.

The copy with mutant 103 applied passes all twelve runs in the
four-state simulator, whose bench checks that no output is unknown after
the resets.

5. Open
=======

- No mutant fell on the bits that release 1.3 added, in twelve draws
  (seeds 5 to 16).
- Seed 10 fails the bar of all kinds with the bench of the patch; the new
  case brings it to 26 of 30.
- Survivors of seeds 7 to 16 have no answer, except the gate mutants of
  section 3 and those the new case kills: seed 7, 15 and 95; seed 8, 8,
  18 and 103; seed 9, 20; seed 10, 23, 28, 30 and 104; seed 11, 5 and 99;
  seed 12, 5, 18 and 30; seed 13, 4, 15, 19, 24 and 93; seed 14, 4, 17,
  98, 102 and 109; seed 15, 2, 6, 29, 90 and 95; seed 16, 2, 13, 17 and
  104. Seed 12, 17 is the mutation of seed 6, 103, and seed 16, 104 that
  of partition 1, 97, in partition 3.
- The new case runs only in the release 1.3 bench. The bench reads its
  cases from the working folder, so the case's files, generated by the
  release 1.3 model (``model/gen_cases.py queues`` in the patched copy),
  are committed in ``tests/cases/queues`` of the checkout.
- Proofs 90 and 95 are decided only at module level under their
  assumptions, so both mutants stay Listed.

6. Sign-off groups with the new bench
=====================================

At commit bc723f7, whose release 1.3 patch holds the queues case, the
groups that read the bench were run on the development build of run
r057 (``signoff run signoff/mde_top_metal.toml --only
lock,design,bench,coverage,mutants,gatesim``). All six passed: the
twelve runs each give BENCH PASS, the offsets run now takes 11,175 cycles
(0.19 s), the default draw catches 30 of 30 and 20 of 20, coverage reads
99.87% of lines and 99.43% of branches, and the gate-level runs on the
metal netlist pass. The layout of release 1.3 does not change with the
bench, and no whole sign-off was run at this commit.

7. Seeds 17 to 24
=================

Eight more draws were made at commit e960ad1, whose bench holds the
queues case, four at a time on 3 cores each. The counts are those that
sign-off reports for its bars.

+------+------+------------+------------+----------------------------------+
| seed | rows | all        | control    | survivors                        |
+======+======+============+============+==================================+
| 17   | 51   | 27 of 30   | 18 of 20   | 12, 17, 29, 101, 105             |
+------+------+------------+------------+----------------------------------+
| 18   | 50   | 26 of 30   | 19 of 20   | 10, 16, 17, 26, 92               |
+------+------+------------+------------+----------------------------------+
| 19   | 51   | 24 of 30   | 18 of 20   | 9, 10, 12, 19, 20, 28, 99, 107   |
+------+------+------------+------------+----------------------------------+
| 20   | 51   | 27 of 30   | 15 of 20   | 8, 13, 18, 99, 102, 106, 108,    |
|      |      |            |            | 109                              |
+------+------+------------+------------+----------------------------------+
| 21   | 52   | 28 of 30   | 16 of 20   | 5, 13, 93, 97, 100, 109          |
+------+------+------------+------------+----------------------------------+
| 22   | 50   | 28 of 30   | 18 of 20   | 4, 21, 97, 105                   |
+------+------+------------+------------+----------------------------------+
| 23   | 51   | 25 of 30   | 19 of 20   | 1, 6, 14, 21, 27, 107            |
+------+------+------------+------------+----------------------------------+
| 24   | 51   | 27 of 30   | 16 of 20   | 4, 12, 19, 93, 96, 99, 104       |
+------+------+------------+------------+----------------------------------+

Seeds 19 and 23 fail the bar of all kinds (80% and 83.3%, against 85%),
and every other draw passes both bars. No mutant of these draws lies on
a line that release 1.3 changed. Over the default draw and seeds 1 to
24, no drawn mutant has touched the logic that release 1.3 adds.
