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

The proofs were run by hand on copies of the RTL, with Yosys and ABC, and
their scripts are not part of the project. The probes were temporary
counters in copies of the RTL, also not kept.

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
the start, and times are those of the engine.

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
