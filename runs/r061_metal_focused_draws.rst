.. ===========================================================================
.. r061_metal_focused_draws.rst    Focused mutant draws of release 1.3
.. ===========================================================================

================================================================
r061: mutant draws on the release 1.3 change, full proof rerun
================================================================

In the default draw and seeds 1 to 24 of ``signoff/mde_top_metal.toml``
(runs r055 and r059), no mutant fell on the logic that release 1.3
changed, because a draw of 30 and 20 mutants over 26 modules seldom lands
on a handful of bits. The draws below keep every module out of the draw
except the three that hold the change, so that the same sign-off mutants
group draws only there.

1. Configuration
================

``signoff/mde_top_metal_focus.toml`` includes the metal top's sign-off
configuration unchanged and adds one ``[[mutants.keep]]`` entry for each
of the 23 other modules, which are then simulated as written. The
combiner, the register port and the top stay in the draw. The
configuration signs nothing off: its draws judge only how the bench meets
the changed logic, and the bars of sign-off stay those of the draw of
``signoff/mde_top_metal.toml``. The draws ran on the patched RTL in
``build/metal/src`` of commit 57a8ea6 (bench with the queues case), four
at a time on 2 cores each:

.. code-block:: sh

   signoff run signoff/mde_top_metal_focus.toml --only mutants --seed N -j 2 --out DRAWS/sN

The default draw and seeds 1 to 100 were run, 101 draws and 5,066
mutants, in about two minutes each.

2. Results
==========

The table gives the spread of the first 30 and 20 mutants of each draw,
counted as sign-off counts them. These draws hold only the combiner and
the register port, so their figures are not comparable with the bars.

+-----------------------+------------+------------+
| figure                | all        | control    |
+=======================+============+============+
| caught, all draws     | 2,585 of   | 1,725 of   |
|                       | 3,030      | 2,020      |
+-----------------------+------------+------------+
| caught, least         | 20 of 30   | 13 of 20   |
+-----------------------+------------+------------+
| caught, mean          | 25.6       | 17.1       |
+-----------------------+------------+------------+
| draws at 26 or 14     | 52 of 101  | 100 of 101 |
+-----------------------+------------+------------+

3. Mutants on the changed logic
===============================

Twenty mutants fell on the logic of the change: bit 9 of ``status`` and
of its clear in the register port, the ``pick_a[41]`` term of
``status_set`` in the combiner, bit 9 of the read path, and the ID's
select and constant. Seventeen are caught. They are listed below.

+------+--------+-------------------------------------------------------+----------------+
| seed | mutant | change                                                | verdict        |
+======+========+=======================================================+================+
| 7    | 29     | bit 9 of ``~status_clear`` stuck at 1 (STATUS bit 9   | caught, errors |
|      |        | never clears)                                         |                |
+------+--------+-------------------------------------------------------+----------------+
| 61   | 24     | ``status[9]`` stuck at 1                              | caught, pause  |
+------+--------+-------------------------------------------------------+----------------+
| 68   | 16     | ``status[9]`` inverted                                | caught, mix_b  |
+------+--------+-------------------------------------------------------+----------------+
| 70   | 22     | ``decision_write && pick_a[41]`` inverted             | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 82   | 17     | ``decision_write && pick_a[41]`` inverted             | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 83   | 5      | ``pick_a[41]`` inverted in that term                  | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 66   | 15     | ``engine_rdata[9]`` stuck at 0                        | caught, tables |
+------+--------+-------------------------------------------------------+----------------+
| 100  | 2      | bit 9 of the read value inverted after the CTU count  | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 11   | 1      | ID select stuck at 1 as the condition of the ID read  | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 13   | 15     | ``select_id`` stuck at 1                              | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 25   | 27     | ``select_id`` stuck at 1                              | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 71   | 13     | ``select_id`` inverted                                | caught, early  |
+------+--------+-------------------------------------------------------+----------------+
| 93   | 18     | ``select_id`` inverted                                | caught, pause  |
+------+--------+-------------------------------------------------------+----------------+
| 66   | 1      | bit 1 of the constant in ``host_addr == 12'h004``     | caught, tables |
|      |        | inverted                                              |                |
+------+--------+-------------------------------------------------------+----------------+
| 72   | 15     | bit 0 of the same constant inverted                   | caught, tables |
+------+--------+-------------------------------------------------------+----------------+
| 91   | 27     | ``host_addr[11]`` stuck at 1 in the ID compare        | caught, tables |
+------+--------+-------------------------------------------------------+----------------+
| 77   | 16     | bit 13 of the ID constant inverted                    | caught, tables |
+------+--------+-------------------------------------------------------+----------------+
| 49   | 4      | ``host_addr[11]`` stuck at 0 in the ID compare        | survived       |
+------+--------+-------------------------------------------------------+----------------+
| 59   | 22     | ``host_addr[10]`` stuck at 0 in the ID compare        | survived       |
+------+--------+-------------------------------------------------------+----------------+
| 95   | 20     | ``host_addr[5]`` stuck at 0 in the ID compare         | survived       |
+------+--------+-------------------------------------------------------+----------------+

Every mutant on the new bits (STATUS bit 9, its clear, its raise term and
its read) is caught. The three survivors make the ID answer at a second
address (0x804, 0x404 or 0x024). The Johor-MDE Interface, section 7.2,
requires reads of any address outside the map to return 0, and no bench
run read such an address. The tables run of the release 1.3 bench now
reads every unmapped address one bit away from a single register, and
fails on all three (run r062). No mutant fell on bits 0 and 1 of the ID
constant themselves.

The other survivors of these draws lie in the combiner and the register
port outside the change, the same logic as survivors of runs r059 and
r060. They were not examined here.

4. Full proof rerun
===================

``make proofs`` ran all 86 entries on cores 10 to 14 in 56 minutes (wall
time), the eight entries of release 1.3 among them for the first time in
a full run. It ended in ``PROOFS FAIL: 11 of 86 attempts erred or differ
from the stated result``. The 75 others match, the eight of release 1.3
included (metal_6_90 proved in 22.8 s, metal_6_95 proved in 279.8 s,
metal_6_103 undecided at 900 s as stated). The 11 that differ are those
of the first full run in run r047, five proof attempts (part_0_97_events,
part_4_107, top_1_3_every, top_4_13, top_4_13_miter) and six probe counts
(part_0_97, top_1_3, top_1_91, top_2_90, top_4_106, top_4_107), which
are listed misses in the Johor-MDE Specification, section 11.2.

5. Open
=======

The bars of sign-off are judged only on the draws of the sign-off
configuration. The survivors of these draws outside the change were not
examined.
