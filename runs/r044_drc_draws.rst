.. ===========================================================================
.. r044_drc_draws.rst    DRC draws over both routed levels
.. ===========================================================================

=====================================
r044: DRC draws over both levels
=====================================

Sign-off's DRC on ASAP7 runs the deck on a fifth of the die's 10 um
windows in each run, and ``--seed`` draws other windows. The drc group
was drawn again on the routed databases of run r042, each draw with its
own output folder and 3 or 6 cores:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out DRAWS/LEVEL_sN

The partition's GDS is that of r041a, byte for byte in its DEF, so its
default draw of r041a and r043a counts as one draw. The top's default
draw is that of r043b.

1. Results
==========

Every draw passed, with no marker outside the rule classes that stock
blocks also break.

+----------------+-------------+---------+-------------------+------------------+
| level          | draws       | windows | markers outside   | stock markers    |
|                | (seeds)     | a draw  | the stock classes | (not judged)     |
+================+=============+=========+===================+==================+
| mde_partition  | default,    | 42 of   | 0 in every draw   | 17,397 to 18,479 |
|                | 1 to 6      | 208     |                   |                  |
+----------------+-------------+---------+-------------------+------------------+
| mde_top        | default,    | 224 of  | 0 in every draw   | 237,699 to       |
|                | 1, 2, 3, 5, | 1,120   |                   | 243,447          |
|                | 6, 7        |         |                   |                  |
+----------------+-------------+---------+-------------------+------------------+

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2077 s            (mde_top, seed 1)
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 239948 markers lie in 14 rules that stock blocks break too, and are not judged

2. Coverage
===========

The windows that a draw judged are not listed by sign-off. Each window's
GDS in the run's folder was placed on the level's 10 um grid by the
middle of its shapes (``scripts/drc_coverage.py``), and the places of all
draws were counted together:

.. code-block:: text

   drc_coverage: 136 of 208 windows judged (65.4%), grid 16 x 13
   drc_coverage: 562 of 1120 windows judged (50.2%), grid 80 x 14

A few windows of each draw land on the same place (213 to 221 places for
224 windows at the top), where a window holds little but SRAM pins or
long straps, so the counts are close but not exact. The draws overlap at
random, so full coverage would take about 20 draws at the partition and
30 at the top, which is 10 to 17 hours of the deck at the top on this
machine. Seed 4 of the top was stopped unfinished to free the cores for
the release run and is not counted. Every window has therefore not been
judged: 72 of the partition's windows and about 558 of the top's were not
drawn.
