.. ===========================================================================
.. r048_drc_coverage.rst    DRC draws towards every window of both levels
.. ===========================================================================

==============================================
r048: DRC draws towards every window
==============================================

Sign-off's DRC on ASAP7 judges a fifth of the die's 10 um windows in a
run, 42 of the partition's 208 and 224 of the top's 1,120, and ``--seed``
draws others. Run r044 had judged about 136 and 562 of them in seven
draws a level. The drc group was drawn again on the routed databases of
run r042 (the layouts of release 1.0, unchanged since), each draw with
its own output folder and 3 cores, side by side on up to 12 cores:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out DRAWS/LEVEL_sN
   scripts/drc_coverage.py --markers --missing DRAWS/LEVEL_s*/drc

``scripts/drc_coverage.py`` places each window's GDS on the level's grid
by the square that holds most of its small shapes, and counts the
markers of all draws by rule, each place once. Its placing was made exact
for this run: every draw's windows now land on as many squares as the
draw has windows (224 of 224 at the top, where the earlier median method
gave 213 to 221).

1. Draws and verdicts
=====================

Every draw passed, with no marker outside the rule classes that stock
blocks also break, so nothing needed fixing.

+----------------+--------------------------------+---------+-----------------+------------------+
| level          | draws (seeds)                  | minutes | markers outside | stock markers    |
|                |                                | a draw  | stock classes   | (not judged)     |
+================+================================+=========+=================+==================+
| mde_partition  | default, 1 to 22               | 6 to 8  | 0 in every draw | 17,397 to 19,115 |
|                | (23 draws)                     |         |                 | a draw           |
+----------------+--------------------------------+---------+-----------------+------------------+
| mde_top        | default, 1 to 10, 12, 13, 15,  | 18 to   | 0 in every draw | 237,699 to       |
|                | 18 (15 draws)                  | 40      |                 | 244,431 a draw   |
+----------------+--------------------------------+---------+-----------------+------------------+

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2386 s            (mde_top, seed 8)
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 239963 markers lie in 14 rules that stock blocks break too, and are not judged

Top seeds 11, 14, 16, 17, 19 and 20 were not run, and seed 21 was stopped
unfinished to free the cores for the release run (r049), so it is not
counted.

2. Coverage
===========

The windows judged by the union of the draws are listed below.

+----------------+-------------------+---------------------------------------------+
| level          | windows judged    | windows not judged                          |
+================+===================+=============================================+
| mde_partition  | 172 of 208        | 36, all over the bodies of the eight SRAMs  |
|                | (82.7%)           | (rows 4 to 12 of columns 2, 5, 6, 9, 10, 13 |
|                |                   | and 14)                                     |
+----------------+-------------------+---------------------------------------------+
| mde_top        | 872 of 1,120      | 248: 11 of the top region's 196 and 237 of  |
|                | (77.9%)           | the 924 over the four partitions            |
+----------------+-------------------+---------------------------------------------+

.. code-block:: text

   drc_coverage: 172 of 208 windows judged (82.7%), grid 16 x 13
   drc_coverage: 872 of 1120 windows judged (77.9%), grid 80 x 14

The draw favours windows that hold many signal wires of the level's own
database. Over an SRAM, a window holds only the macro's pins and the
straps, since the SRAMs are black boxes in the GDS, and over a partition
the top's database holds only the top's own wires, since the partition's
wiring is in the partition's GDS. Those windows were drawn seldom: the
last 13 partition draws added 17 windows, and the last five top draws
added 127. Judging the rest would take many more draws (several hours of
the deck at the top), so not every window has been judged. The partition
GDS inside the top is the one that the partition's own draws judged.

3. Markers by rule
==================

The markers of the judged windows, each place once, are counted below.
Every rule in the table is one that stock blocks break too, and sign-off
does not judge it.

+---------------------+----------------+-----------+
| rule                | mde_partition  | mde_top   |
+=====================+================+===========+
| GATE.ACTIVE.S.4     | 0              | 1         |
+---------------------+----------------+-----------+
| GATE.S.1            | 33             | 143       |
+---------------------+----------------+-----------+
| LIG.LISD.S.7        | 288            | 2,642     |
+---------------------+----------------+-----------+
| LIG.S.4-5           | 7,109          | 29,602    |
+---------------------+----------------+-----------+
| M1.S.2              | 7,469          | 30,886    |
+---------------------+----------------+-----------+
| M4.S.3              | 46             | 210       |
+---------------------+----------------+-----------+
| M4.S.4              | 16             | 76        |
+---------------------+----------------+-----------+
| M4.S.5              | 2,238          | 8,904     |
+---------------------+----------------+-----------+
| M5.S.5              | 978            | 3,691     |
+---------------------+----------------+-----------+
| V0.S.1              | 77             | 715       |
+---------------------+----------------+-----------+
| V2.M3.AUX.2         | 8,852          | 42,952    |
+---------------------+----------------+-----------+
| V4.M5.AUX.2         | 22,084         | 116,844   |
+---------------------+----------------+-----------+
| V5.M6.AUX.2         | 20,850         | 86,688    |
+---------------------+----------------+-----------+
| V7.M8.AUX.2         | 0              | 590,404   |
+---------------------+----------------+-----------+

4. Not done
===========

Of the partition's windows, 36 and of the top's, 248 have not been
judged by any draw. The window GDS of each finished draw was deleted after
its places had been saved beside its folder, to keep the disk free.
