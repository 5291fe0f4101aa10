.. ===========================================================================
.. r047_mutant_answers.rst    Mutant draws of seeds 3 and 4, and new cases
.. ===========================================================================

==================================================
r047: mutant draws of seeds 3 and 4, and new cases
==================================================

Release 1.0 left survivors in the default draws of both levels (run r046)
and in the draws of seeds 1 and 2 (run r045). The mutants group was drawn
again at both levels with seeds 3 and 4 on the bench of release 1.0, each
draw with its own output folder and 4 cores, and every survivor of the
ten draws was then answered by a new bench case, the clock-gate run, a
proof or a listed reason (Johor-MDE Specification, section 11.2).

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants --seed N -j 4 --out DRAWS/LEVEL_sN

1. New cases
============

The RTL did not change. The cases below were added to existing runs, so
the bench still has twelve runs. Each was replayed against the draws'
own mutant builds, and the frozen RTL passes all twelve runs.

The cases and the mutants that they kill are listed below.

+--------------+----------------------------------------------+------------------------+
| run          | added                                        | kills (level seed      |
|              |                                              | mutant)                |
+==============+==============================================+========================+
| pause        | Streams 1, 2 and 3 close CTU 3 by a sequence | top default 2,         |
|              | change, and streams 2 and 3 offer nothing    | partition 2 91, top 3  |
|              | behind their waiting first beats; stream 1   | 98 (partition 2 6      |
|              | closes CTU 4 by a sequence change with the   | stays caught)          |
|              | next source in place                         |                        |
+--------------+----------------------------------------------+------------------------+
| offsets      | CTU 4 starts on a drained engine with three  | partition 1 4, top 2   |
|              | unsplit shares queued on streams 0 to 2, and | 30                     |
|              | a kept third share replaces the first from a |                        |
|              | lower slot                                   |                        |
+--------------+----------------------------------------------+------------------------+
| errors       | a window whose Dn lies two counts below a    | partition 4 9, top 1   |
|              | mantissa step, then 119 empty CTUs so that   | 16                     |
|              | every stream's CTU count passes 127          |                        |
+--------------+----------------------------------------------+------------------------+
| ahead        | stream 3 held 90 cycles behind in CTUs 1 to  | top 1 18, top 2 12     |
|              | 5, and stream 1's shares sent early as well  |                        |
+--------------+----------------------------------------------+------------------------+
| backpressure | a decision port stall from before the last   | top 3 11               |
|              | costs of CTU 4 until its summary waits       |                        |
+--------------+----------------------------------------------+------------------------+
| reset_reg    | a two-edge rst_reg_n pulse with a write in   | top 3 16               |
|              | flight while the next request's address is   |                        |
|              | on the port                                  |                        |
+--------------+----------------------------------------------+------------------------+
| workload     | the run fails when cycles_per_candidate      | top 3 107              |
|              | exceeds 96                                   |                        |
+--------------+----------------------------------------------+------------------------+

The twelve runs simulate about 171,000 cycles (from their end times in
run r049, to the microsecond) instead of 114,803, most of the increase
in the errors run, which now ends after 130 CTUs, 119 of them empty, so
that every stream's CTU count passes 127. Together they took 2.3 s of
wall time at the top in run r049 (2.7 s in run r046). A gate-level
errors run takes about 25 s at the top instead of 5 s. Sign-off's
gate-level group of the top took 332 s in run r049 against 264 s in run
r046, on a machine shared with mutant draws.

2. Draws
========

The seed draws before the new cases are those of run r045 and of the
draws of seeds 3 and 4 above, and the default draws are those of run
r046.

After the new cases, all ten draws were run again on a clean clone of
commit ccabe55, two lanes side by side on 2 and 3 cores. The caught
counts of every draw before and after the new cases are listed below. Caught counts the mutants that a run catches, out of 30
and 20. The clock-gate run is not part of the sign-off bench, so the
mutants that only it catches stay survivors here.

+------------------------+-------------+-------------+--------------------------------+
| draw                   | before (of  | after (of   | survivors after                |
|                        | 30 and 20)  | 30 and 20)  |                                |
+========================+=============+=============+================================+
| mde_partition, default | 29 and 14   | 29 and 14   | 14, 90, 96, 97, 101, 104, 105  |
+------------------------+-------------+-------------+--------------------------------+
| mde_partition, seed 1  | 26 and 19   | 27 and 19   | 12, 17, 21, 97                 |
+------------------------+-------------+-------------+--------------------------------+
| mde_partition, seed 2  | 27 and 16   | 27 and 17   | 11, 12, 25, 94, 103, 109       |
+------------------------+-------------+-------------+--------------------------------+
| mde_partition, seed 3  | 27 and 20   | 27 and 20   | 3, 7, 30                       |
+------------------------+-------------+-------------+--------------------------------+
| mde_partition, seed 4  | 27 and 19   | 28 and 19   | 6, 13, 107                     |
+------------------------+-------------+-------------+--------------------------------+
| mde_top, default       | 29 and 20   | 30 and 20   | none                           |
+------------------------+-------------+-------------+--------------------------------+
| mde_top, seed 1        | 26 and 19   | 28 and 19   | 3, 21, 91                      |
+------------------------+-------------+-------------+--------------------------------+
| mde_top, seed 2        | 27 and 17   | 29 and 17   | 29, 90, 95, 97                 |
+------------------------+-------------+-------------+--------------------------------+
| mde_top, seed 3        | 26 and 17   | 28 and 19   | 5, 6, 109                      |
+------------------------+-------------+-------------+--------------------------------+
| mde_top, seed 4        | 28 and 17   | 28 and 17   | 0, 13, 98, 106, 107            |
+------------------------+-------------+-------------+--------------------------------+

The clock-gate run was applied by hand to the new gate mutants of the
seed draws (partition 2, 25 and 109; partition 3, 7; partition 4, 13;
top 3, 6), each on a copy of the RTL, and failed on each at cycle 150 of
the pause run. On the frozen RTL it passes with the new cases, checking
14,209, 205,850 and 29,080 idle partition cycles in the pause, errors and
mix_a runs.

3. Open
=======

The partition's default draw still catches 14 of its 20 control mutants,
the bar, short of the aim of 17. Its control survivors are the clock-gate
mutants 101 and 104 and four (90, 96, 97, 105) that no legal traffic was
found to reach: each has a probe that never saw its differing case, and
a proof that is decided only at module level under assumptions. The
twelve kills above come from the new cases, and every other survivor of
the ten draws is answered in the Johor-MDE Specification, section 11.2:
ten by the clock-gate run, two by a decided proof and 26 listed with a
reason. Five of the listed survivors had no proof attempt of their own
until the attempts of section 4, and the reasons of several rest on
argument, as the table says.

The proofs were first run by hand on copies of the RTL, with Yosys and
ABC, and the probes were temporary counters in copies of the RTL. Both are
now kept as test inputs and rerun by ``make proofs`` (section 5).

4. Proof attempts
=================

Five listed survivors of the top draws had no proof attempt of their own.
Each was then given one, on copies of the RTL written by hand outside the
repository. Three are miters of a module against its mutated copy. The two
SRAM mutants are checked on the slot manager instead, with a flag on the
word at a free address that a read sets, because the mutated macro writes
it then, and the next fill write of that word clears. Yosys (read_slang)
read the copies with the RTL's assertions removed, or assumed where the
table says so, the combiner's clock gates turned into load enables and
scan_en held at 0. Every run starts from zeros in reset and ran in
SymbiYosys on one core, stopped at 900 s of wall time. The commands had
the form below, with a task for each set of assumptions.

.. code-block:: sh

   taskset -c 14 timeout 900 sby -f CHECK.sby TASK
   taskset -c 14 timeout 900 yosys-abc -c "read_aiger MITER.aig; fold; strash; dprove -v"

The attempts and their results are listed below. Frames are cycles from
the start, and times are those of the engine. Section 5 names the entry of
``make proofs`` that reruns each row.

+------------+--------------------------------------+------------+----------------------------+
| mutant     | check and assumptions                | engine     | result                     |
+============+======================================+============+============================+
| top 1, 21  | slot manager, no read of a free      | ABC pdr    | undecided at 900 s (frame  |
|            | address of bank 1 after a read has   |            | 100)                       |
|            | overwritten it, with its assertions  |            |                            |
|            | assumed and fills and READ commands  |            |                            |
|            | in beat order                        |            |                            |
+------------+--------------------------------------+------------+----------------------------+
| top 1, 21  | the same without the read order      | ABC bmc3   | fails at frame 108 (285 s) |
+------------+--------------------------------------+------------+----------------------------+
| top 3, 5   | the same check on bank 0             | ABC pdr    | undecided at 900 s (frame  |
|            |                                      |            | 107)                       |
+------------+--------------------------------------+------------+----------------------------+
| top 2, 95  | queue miter, head compared while     | ABC pdr    | proved (1.4 s)             |
|            | valid, depth at most 3, no overflow  |            |                            |
|            | or underflow                         |            |                            |
+------------+--------------------------------------+------------+----------------------------+
| top 2, 95  | the same with a depth of 4 allowed   | ABC bmc3   | fails at frame 8           |
+------------+--------------------------------------+------------+----------------------------+
| top 2, 95  | head compared in every cycle         | ABC bmc3   | fails at frame 4           |
+------------+--------------------------------------+------------+----------------------------+
| top 4, 106 | west arbiter miter, lane compared    | ABC bmc3   | fails at frame 4, not      |
|            | while ctrl_valid is high, no share   |            | equivalent                 |
|            | and CTU verdict in one cycle         |            |                            |
+------------+--------------------------------------+------------+----------------------------+
| top 4, 107 | combiner miter fed by partition 2's  | ABC pdr    | undecided at 900 s, 2 of   |
|            | event queue, best compare and D      |            | 11 outputs proved          |
|            | valid behind the reset pipeline,     |            |                            |
|            | data compared while valid, rst_n low |            |                            |
|            | at two edges or more                 |            |                            |
+------------+--------------------------------------+------------+----------------------------+
| top 4, 107 | the same check                       | ABC dprove | undecided after 184 s, at  |
|            |                                      |            | its own limits             |
+------------+--------------------------------------+------------+----------------------------+
| top 4, 107 | the same with one low edge allowed,  | ABC bmc3   | fails at frame 8, not      |
|            | the other lanes also cleared by the  |            | equivalent                 |
|            | reset, outputs compared out of reset |            |                            |
+------------+--------------------------------------+------------+----------------------------+

Only the queue mutant is proved, and only at module level under the
depth bound, which rests on the partition proof of top 4, 13 and on E1 to
E8. The arbiter mutant is not equivalent, and neither is the combiner
mutant once rst_n may be low at a single edge. The two SRAM mutants and
the combiner under the longer reset stay undecided, so their rows still
rest on argument. The sign-off text of the two SRAM mutants names pin
we_in of u_high, the 32-bit macro of bits 159:128, so their rows now say
so.

5. Reruns
=========

Every proof attempt and probe of the Johor-MDE Specification, section
11.2, is now kept in the project. Each mutated copy is a patch against the
RTL, and each attempt a SymbiYosys, Yosys or ABC script with its miter or
property and its assumptions written in SystemVerilog beside it.
``make proofs`` copies the RTL for every attempt, applies the patch, runs
the script at its stated bound under ``timeout`` and compares the result
with the one stated. Where no scratch of an attempt had survived, the
check was rebuilt from its description in the table, and only the five
attempts of section 4 were carried over from their scratch. The clock
gates become load enables in a Yosys pass rather than by hand.

.. code-block:: sh

   make proofs                          # all 78 entries on cores 10 to 14
   make proofs PROOF_ONLY=top_2_95      # one entry

The first full run took 51 minutes of wall time with five attempts at
once, and failed on 13 entries. After the index was corrected for two of
them (part_1_21_tool states the equivalence tool's result, and a result of
ABC dprove that ends before its bound counts as undecided), 11 entries
still differ from the stated results. The rerun of each proof attempt is
listed below.

+----------------------+--------------------------------+----------------------------------------------+
| attempt              | stated                         | rerun                                        |
+======================+================================+==============================================+
| part_0_14            | proved, 0.6 s                  | proved, 0.8 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_90            | proved, 2.2 s                  | proved, 1.0 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_96            | proved, 2.1 s                  | proved, 1.1 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_96_held       | proved, 0.5 s                  | proved, 0.5 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_97            | proved, 1.5 s                  | proved, 0.8 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_97_events     | proved, 2.1 s                  | induction fails at depth 6, 1.0 s (differs)  |
+----------------------+--------------------------------+----------------------------------------------+
| part_0_105           | proved, 430 s                  | proved, 0.6 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_1_17            | proved, 947 of 947 cells       | proved (947 of 947 cells), 0.6 s             |
+----------------------+--------------------------------+----------------------------------------------+
| part_1_17_bit10      | 27 cells unproven              | undecided (27 of 947 cells unproven), 2.4 s  |
+----------------------+--------------------------------+----------------------------------------------+
| part_1_21            | undecided at 900 s             | undecided at 900 s                           |
+----------------------+--------------------------------+----------------------------------------------+
| part_1_97            | proved, 2.2 s                  | proved, 0.9 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_1_97_four       | fails                          | difference at frame 8, 1.2 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| part_2_12            | undecided at 900 s             | undecided at 900 s                           |
+----------------------+--------------------------------+----------------------------------------------+
| part_2_94            | undecided at 900 s             | undecided at 900 s                           |
+----------------------+--------------------------------+----------------------------------------------+
| part_2_94_bmc        | no difference in 16 frames,    | undecided at 600 s (frame 23)                |
|                      | 600 s                          |                                              |
+----------------------+--------------------------------+----------------------------------------------+
| part_3_3             | undecided at 900 s (frame 97)  | undecided at 900 s (frame 34)                |
+----------------------+--------------------------------+----------------------------------------------+
| part_3_30            | proved, under 1 s              | proved, 0.6 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| part_3_30_negated    | fails                          | fails at frame 5, 0.6 s                      |
+----------------------+--------------------------------+----------------------------------------------+
| part_4_6             | undecided at 900 s (frame 29)  | undecided at 900 s (frame 16)                |
+----------------------+--------------------------------+----------------------------------------------+
| part_4_107           | proved, 706 s                  | undecided at 900 s (frame 160) (differs)     |
+----------------------+--------------------------------+----------------------------------------------+
| top_1_3              | proved, 0.9 s                  | proved, 1.3 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| top_1_3_every        | difference at frame 2          | undecided at 900 s (differs)                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_1_21             | undecided at 900 s (frame 100) | undecided at 900 s (frame 42)                |
+----------------------+--------------------------------+----------------------------------------------+
| top_1_21_loose       | fails at frame 108             | fails at frame 108, 266.6 s                  |
+----------------------+--------------------------------+----------------------------------------------+
| top_1_91             | difference at frame 2          | difference at frame 3, 0.7 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_29             | proved, 15.2 s                 | proved, 78.4 s                               |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_29_free        | difference at frame 15         | difference at frame 11, 8.5 s                |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_90             | difference at frame 2          | difference at frame 3, 4.6 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_95             | proved, 1.4 s                  | proved, 4.2 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_95_every       | difference at frame 4          | difference at frame 4, 1.0 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_95_four        | difference at frame 8          | difference at frame 8, 0.7 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_2_97             | difference at frame 3          | difference at frame 3, 0.5 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_3_5              | undecided at 900 s (frame 107) | undecided at 900 s (frame 31)                |
+----------------------+--------------------------------+----------------------------------------------+
| top_3_109            | proved, 0.2 s                  | proved, 0.7 s                                |
+----------------------+--------------------------------+----------------------------------------------+
| top_3_109_false      | fails induction to 20 steps    | undecided (induction fails up to 20 steps),  |
|                      |                                | 7.0 s                                        |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_0              | proved, 8 s                    | proved, 35.8 s                               |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_0_cover        | reached                        | reached at frame 5, 1.5 s                    |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_13             | proved, 295 s                  | undecided at 900 s (frame 115) (differs)     |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_13_miter       | proved, 722 s                  | difference at frame 103, 269.2 s (differs)   |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_98             | undecided at 900 s (frame 26)  | undecided at 900 s (frame 17)                |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_106            | difference at frame 4          | difference at frame 4, 2.5 s                 |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_107            | undecided at 900 s             | undecided at 900 s (frame 20)                |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_107_dprove     | undecided after 184 s          | undecided after 150.89 s, 154.8 s            |
+----------------------+--------------------------------+----------------------------------------------+
| top_4_107_one_edge   | difference at frame 8          | difference at frame 8, 7.0 s                 |
+----------------------+--------------------------------+----------------------------------------------+

Several proofs that the table states as passed at depth 6 needed lemmas
of the frozen copy to close the induction: the position stays at most 95,
the undecided CTUs stay a thermometer code, a first beat waits in the
port only with a sequence change, and BANK_FREE follows CLOSE. The lemmas
are asserted with the miter, so they are proved too. The sequencer miters
also assert that the registers of both copies stay equal.

Five proof attempts differ from the table, and the table keeps its stated
results until they are reviewed.

* part_0_97_events: k-induction at depth 6 fails from a state in which
  the mutant's candidate bank already differs at a first position with no
  beat. No lemma was found that excludes it.
* part_4_107 and top_4_13_miter: the rebuilt queue and compare miter models
  E1 to E8 on the events (one candidate at a time, its last beat at least
  95 cycles after its first, D within 16 cycles) but lets four events
  queue. PDR stays undecided at 900 s for part_4_107, and for top 4, 13
  bmc finds a difference at frame 103 with entry 3 shifted into the head.
  The stated passes depend on a depth of at most 3.
* top_4_13: the partition under E1 and E5 to E8, with the SRAMs reading a
  word made from their address, stays undecided at 900 s (frame 115).
* top_1_3_every: with both copies reading the same word for the same
  address, the first spine beat comes only after a whole source buffer,
  and bmc3 finds no difference within 900 s. The scratch model of the
  SRAMs that gave frame 2 did not survive.

The watched word of the SRAM checks (top 1, 21, top 3, 5 and partition 3,
3) was an input free in every cycle in the scratch. It is now held for the
whole run, and the loose check still fails at frame 108.

The equivalence tool runs the plain miters as a second check (tools
README, section 5). It proves partition 1, 17 and shows bit 10 instead of
bit 5 not equivalent, where Yosys left 27 cells unproven. At the
partition's ports it shows partition 1, 21 not equivalent, as the table's
reason says, and gives no answer for partition 2, 12 and 2, 94.

The probes count the differing case of each mutant over the twelve runs
on the frozen RTL. The counted totals (beats, reads, windows) are larger
than the stated ones in most probes, because the new cases of section 1
add traffic. Six probes differ from the stated counts:

+----------------------+-----------------------------+--------------------------------+
| probe                | stated                      | rerun                          |
+======================+=============================+================================+
| part_0_97_probe      | differs 0 times             | 85 cycles with a beat in the   |
|                      |                             | port                           |
+----------------------+-----------------------------+--------------------------------+
| top_1_3_probe        | 111,515 idle reads          | 130,036 idle reads             |
+----------------------+-----------------------------+--------------------------------+
| top_1_91_probe       | reached 138 times           | reached 144 times              |
+----------------------+-----------------------------+--------------------------------+
| top_2_90_probe       | 16 cycles in each of mix_a  | 16 also in backpressure, 48 in |
|                      | and mix_b                   | all                            |
+----------------------+-----------------------------+--------------------------------+
| top_4_106_probe      | reached in 3,922 cycles     | 50,429 cycles, 49,957 of them  |
|                      |                             | in errors                      |
+----------------------+-----------------------------+--------------------------------+
| top_4_107_probe      | 12 times, in the power-on   | 0                              |
|                      | reset                       |                                |
+----------------------+-----------------------------+--------------------------------+

The probe of top 4, 107 runs four-state, where the power-on state is
unknown and never counts, so it cannot see the twelve cases that the
two-state sign-off bench saw. The condition counted for part_0_97 and
top_4_106 may be wider than the one first probed, and needs review with
them. The port trace comparisons of top 1, 3, top 1, 91 and top 2, 90 were
not rebuilt, so these probes check counts only.

