.. ===========================================================================
.. r042_timing_correlation.rst    Flow timing against sign-off at the top
.. ===========================================================================

===================================================
r042: the flow's timing of the top against sign-off
===================================================

The top of run r041b met setup by +5.1 ps in the flow's final report and
by +1.9 ps in sign-off, and run r038 had found the flow placing a
reference register's clock 30 ps earlier than sign-off did. r042 traced
the worst sign-off path of r041b through both timers, named two causes,
and rebuilt both levels with 6 threads (r042a the partition, r042b the
top) on commit fe58fe6 with the fix of commit bcd8b14 in the working
tree, less a comment.

1. The path, stage by stage
===========================

The worst setup path of r041b in sign-off runs from ``recon_ready`` to
``u_result_emitter.credits[4]``. Its input delay of 280 ps counts from
the clock pin of the register nearest the mean clock arrival, which the
SDC's at_mean_arrival procedure picks when the SDC is read. The same database was timed in
the layout tool four ways, each changing one thing, and compared with
sign-off's own report:

.. code-block:: text

   sign-off (SS.spef, one corner, SDC read after the parasitics)
     0.5949 ^ u_combiner...entry_cost[20]$_DFF_P_/CLK ... 0.6453
     0.2800    0.9253 ^ input external delay
                                        0.0019   slack (MET)
   flow final stage (own extraction, SDC read before the parasitics)
   617.4733 ^ clkbuf_leaf_216_clk/Y
   617.7694 ^ u_result_emitter.return_data[113]$_DFF_P_/CLK
                                        6.5800   slack (MET)

+--------------------------------+-----------------+------------------+-----------+
| timing of the r041b top        | reference clock | credits[4] clock | WNS at SS |
|                                | pin (ps)        | at capture (ps)  | (ps)      |
+================================+=================+==================+===========+
| flow: own extraction, SDC      | 617.8           | 550.1            | +5.1      |
| before parasitics              |                 |                  |           |
+--------------------------------+-----------------+------------------+-----------+
| flow: sign-off's SPEF, SDC     | 641.4           | 571.8            | +4.5      |
| before parasitics              |                 |                  |           |
+--------------------------------+-----------------+------------------+-----------+
| one corner: own extraction,    | 621.9           | 550.1            | +2.5      |
| SDC after parasitics           |                 |                  |           |
+--------------------------------+-----------------+------------------+-----------+
| flow: sign-off's SPEF, SDC     | 646.6           | 571.8            | +0.6      |
| read again after parasitics    |                 |                  |           |
+--------------------------------+-----------------+------------------+-----------+
| sign-off                       | 645.3           | 571.8            | +1.9      |
+--------------------------------+-----------------+------------------+-----------+

Net and cell derates, the SRAM derate, slew propagation and the
partition's Liberty clock pin were the same in both timers: with the same
SPEF and the SDC read at the same point, the two corners of the flow's
session gave the one-corner figure exactly (+0.6 ps). The remaining
1.3 ps is the choice of reference register, which lies 1.3 ps apart.

2. Causes
=========

**Extraction.** The layout tool's own extractor and OpenRCX, which
sign-off runs, read the same routes and rules differently. On the trunk
net ``clknet_5_0__f_clk`` the tool's extraction had 44 resistors of at
most 50 ohm with the capacitance spread along them, and OpenRCX 13, one
of them 1,077 ohm, with the capacitance at their ends. The trunk stage
behind it took 56.7 ps in the flow and 65.8 ps in sign-off, and the
registers' clock arrived 22.6 ps (3.5%) earlier in the flow
(``entry_cost[20]``: 622.8 ps against 645.4 ps). The flow's setup slack
moves little, since launch and capture move together, but every port
budget, every partition clock pin and every repair decision was made on
a clock that sign-off does not see.

**Port reference.** The flow read the SDC before the parasitics, so the
procedure chose its reference register from unextracted arrivals, a register
that is 28 ps earlier than the mean once the parasitics are in. Every
input and output budget of the top was then timed from too early a clock.

3. Fix
======

The eco and final stages write the checkpoint's DEF, run OpenRCX on it in
the open database tool with the platform's cut resistances, read that
SPEF for both corners, read the SDC again, and read the SPEF once more.
The partition's views, written from its final SPEF, now also rest on that
extraction. The top's routed repair aims at a setup margin of 12 ps
instead of 5 ps, to keep about 10 ps at sign-off.

+-------------------------------+------------------+------------------+
| figure                        | before (r041)    | after (r042)     |
+===============================+==================+==================+
| top, flow final setup at SS   | +5.1 ps          | +14.6 ps         |
+-------------------------------+------------------+------------------+
| top, sign-off setup at SS     | +1.9 ps          | +13.2 ps         |
+-------------------------------+------------------+------------------+
| top, flow less sign-off       | 3.2 ps           | 1.4 ps           |
+-------------------------------+------------------+------------------+
| top, flow final hold at FF    | +10.1 ps         | +10.1 ps         |
+-------------------------------+------------------+------------------+
| top, sign-off hold            | +9.7 ps          | +10.1 ps         |
+-------------------------------+------------------+------------------+
| partition, flow final setup   | +10.0 ps         | +15.1 ps         |
+-------------------------------+------------------+------------------+
| partition, sign-off setup     | +15.4 ps         | +15.4 ps         |
+-------------------------------+------------------+------------------+
| partition, flow final hold    | +8.0 ps          | +8.9 ps          |
+-------------------------------+------------------+------------------+
| partition, sign-off hold      | +8.8 ps          | see r043         |
+-------------------------------+------------------+------------------+
| top ECO: changed cells, nets  | 1,048, 1,981     | 554, 1,105       |
| routed again                  |                  |                  |
+-------------------------------+------------------+------------------+

The top's sign-off figures after the change come from ``signoff run
--only slack`` on r042b. The routed partition r042a is the DEF of r041a,
byte for byte, since the change acts after its database is written. The
top's routed WNS before its repair read +9.7 ps on the new parasitics,
where the old stage had read -33.9 ps in run r040b, so the repair now
changes half as many cells.

4. Clock pins of the partitions
===============================

Each partition's clock pin was timed against the top's own registers
(7,726 clock pins of ``clk``) in a session of one corner on sign-off's
extraction. The partitions' trees add 273.4 ps at SS and 162.5 ps at FF
in their r042a views.

+-------------------------+-----------------------+-----------------------+
| latest arrival (ps)     | r041b                 | r042b                 |
|                         | SS        FF          | SS        FF          |
+=========================+=======================+=======================+
| top registers, mean     | 644.9     401.5       | 618.6     372.3       |
+-------------------------+-----------------------+-----------------------+
| ``u_partition_0/clk``   | 380.5     228.4       | 354.8     214.6       |
+-------------------------+-----------------------+-----------------------+
| ``u_partition_1/clk``   | 380.7     239.6       | 355.3     214.9       |
+-------------------------+-----------------------+-----------------------+
| ``u_partition_2/clk``   | 347.3     218.6       | 355.2     214.7       |
+-------------------------+-----------------------+-----------------------+
| ``u_partition_3/clk``   | 375.2     227.6       | 336.2     198.2       |
+-------------------------+-----------------------+-----------------------+

With the views' tree delays added, the registers of partitions 0 to 2
lie 9.6 ps after the top's mean at SS and 4.8 ps after it at FF, and
those of partition 3 9.0 ps and 11.6 ps before it. The trunk was left as
it is. Repeaters chosen so that the trunk scales with the corner, and the
top's facing registers clocked from a partition's branch, were not tried,
since both corners now close with margin.

5. Not checked here
===================

The whole sign-off of both levels on r042 is run r043. The cross-corner
figures above are the flow's timer on sign-off's SPEF, not a sign-off
report.
