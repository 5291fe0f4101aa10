.. ===========================================================================
.. r069_reciprocal_case.rst    Reciprocal table case and sign-off at 093b732
.. ===========================================================================

===================================================
r069: reciprocal table case and sign-off at 093b732
===================================================

A copy of the RTL with entry 2 of the reciprocal table at 63071 instead
of 63072 passed every bench run. Commit 093b732 adds the reciprocal case
to the tables run (Testbench README, section 4.11). The RTL and the
layout scripts are those of release 1.6.

The layouts were built into an empty build folder at commit 0114e5e,
whose layout inputs are those of 093b732. ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` then ran at 093b732 with the layout
steps on six pinned cores (101 minutes). Beside it, ``.ci/run`` ran on a
clean clone of 093b732 with an empty HOME, on six other cores.

1. Cause and fix
================

A scan of the model with each of the 128 tables that have one entry off
by one, up or down, showed 71 of them changing no summary,
reconstruction beat or best-update record of any case, among them entry
2 one down. In most windows of the cases N' x RT[m] lies far from a
multiple of 2^22, so a step of one in RT[m] leaves P unchanged.

The reciprocal case has two CTUs with one quadrant candidate per stream,
so every cost leaves in a best-update record. Each of its 192 aligned
8x8 windows is drawn for one entry and direction, at which P steps when
RT[m] moves by one. The generator checks the case on the model against
all 128 tables and stops unless each changes a result. With the window
of entry 2 one down replaced by one for entry 2 one up, it stopped with
the line below.

.. code-block:: text

   AssertionError: reciprocal: entry 2 -1 of the reciprocal table changes no result

2. Results
==========

The model and bench results are listed below.

+--------------------------------------+------------------------------------------------+
| check                                | result                                         |
+======================================+================================================+
| tables with one entry off by one,    | 128 of 128 change a result (71 of 128 before   |
| model, all cases                     | the new case)                                  |
+--------------------------------------+------------------------------------------------+
| single-bit flips of the 64 entries,  | 1,024 of 1,024 change a result                 |
| model, reciprocal case alone         |                                                |
+--------------------------------------+------------------------------------------------+
| tables run, RTL of release 1.6       | BENCH PASS, 41,020 cycles (36,140 before)      |
+--------------------------------------+------------------------------------------------+
| tables run, entry 2 at 63071         | BENCH FAIL (passes on the bench of 0114e5e)    |
+--------------------------------------+------------------------------------------------+
| tables run, entry 40 at 40138        | BENCH FAIL                                     |
+--------------------------------------+------------------------------------------------+
| tables run, entry 63 at 32896        | BENCH FAIL                                     |
+--------------------------------------+------------------------------------------------+
| sign-off, partition and top          | SIGNOFF PASS (28 and 29 passed)                |
+--------------------------------------+------------------------------------------------+
| sign-off, spare partition and spare  | SIGNOFF PASS (29 and 30 passed)                |
| top                                  |                                                |
+--------------------------------------+------------------------------------------------+
| own checks of ``make signoff``       | PASS at every level                            |
+--------------------------------------+------------------------------------------------+
| ``.ci/run``, clean clone, empty HOME | 55 steps passed, none failed, in 81 minutes    |
|                                      | (4,876 s of steps) at commit 093b732, beside   |
|                                      | the build                                      |
+--------------------------------------+------------------------------------------------+

The first failure of the tables run with entry 2 at 63071 is below.

.. code-block:: text

   ERROR [tables cycle 40154] unexpected best-update record 40018f0906857922 (CTU 1 stream 2 mode f09 cost 109410594)
   ERROR [tables cycle 40160] summary A of CTU 1: expected 80018000192e5b79 (split 1 flags 000 cost 422468473) got 80018000192e5548 (CTU 1 split 1 flags 000 cost 422466888)

The sign-off bench of the top played the case in its tables run.

.. code-block:: text

   case reciprocal: 2 CTUs, 192/192/192/192 stream beats, 8 best-update records
   BENCH PASS

``--record`` wrote every figure of ``runs/signoff.csv`` as run r068 had
it, so the file is unchanged. The own checks gave the figures of run
r068 (SLVT 15.0%, 13.6%, 14.8% and 13.4%, drop added 2.134% VDD and
1.842% VSS, scan enable slack 2,758.9 ps at the top, latest clock pin
629.5 ps at SS, 668.7 ps with the late derate). The mutant draws
give the same results as in run r068: partition 29 of 30 and 16 of 20
with survivors 14, 97, 101, 104 and 105, and top 30 of 30 and 20 of 20.

3. Not run or unchecked
=======================

- Of the 1,152 table faults above, only the three listed ran on the RTL.
  The rest were judged on the model, whose expected results the bench
  holds the RTL to, beat for beat.
- The bench runs other than tables, offsets and errors were last run by
  hand before a comment was added to the bench. All 12 passed again in
  the sign-off bench.
- ``make handoff``, ``signoff run --release`` and ``make proofs`` were
  not run again, since no view or RTL changed.
- No seed draw of mutants ran on this RTL.
