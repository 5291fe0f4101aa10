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
reason. Five of the listed survivors have no proof attempt of their own,
and the reasons of several rest on argument, as the table says.

The proofs were run by hand on copies of the RTL, with Yosys and ABC, and
their scripts are not part of the project. The probes were temporary
counters in copies of the RTL, also not kept.
