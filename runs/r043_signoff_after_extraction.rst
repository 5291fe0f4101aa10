.. ===========================================================================
.. r043_signoff_after_extraction.rst    Sign-off of the r042 databases
.. ===========================================================================

==============================================
r043: sign-off of both levels after run r042
==============================================

The whole sign-off ran on the databases of run r042, the partition as
r043a at commit 892c011 and the top as r043b at commit f0f628c, each with
8 cores and the lock that now holds the outline goals. Neither run was
recorded into ``signoff.csv``. The project's own checks followed on the
same databases.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS mde_partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   PASS  goals        2 of 2 items passed, 0 s          (mde_top)

+------------------------------+---------------+---------------+
| figure (sign-off)            | r043a         | r043b         |
+==============================+===============+===============+
| setup at SS                  | +15.4 ps      | +13.2 ps      |
+------------------------------+---------------+---------------+
| hold                         | +8.8 ps       | +10.1 ps      |
+------------------------------+---------------+---------------+
| power                        | 67.8 mW       | 323.7 mW      |
+------------------------------+---------------+---------------+
| static drop, VDD and VSS     | 0.71%, 0.82%  | 1.16%, 1.25%  |
+------------------------------+---------------+---------------+
| die area (goal)              | 18,728 um2    | 105,879 um2   |
|                              | (18,730)      | (105,900)     |
+------------------------------+---------------+---------------+

2. Flat timing
==============

The first flat run on r042 failed:

.. code-block:: text

   failure      16 nets without and 0 nets with partial parasitics
   Found 16 unannotated drivers.
    reg_wdata[16] ... reg_wdata[31]

The top leaves ``reg_wdata[31:16]`` unread (the sign-off structure check
lists 16 unread inputs), so these ports have no wire, and OpenRCX writes
no net for them where the layout tool's extractor had written an empty
one. The flat check now counts an input port with no load apart, as
``unread_input_ports``, and still fails on any other driver without
parasitics. With the net of ``src_valid`` taken out of a copy of the
top's SPEF it reported one unannotated net and failed. The flat figures
of r042 are given below, with those of r041 for comparison.

+----------------------------------+------------+------------+
| figure (flat timing)             | r041       | r042       |
+==================================+============+============+
| insertion at SS, latest          | 619.2 ps   | 610.4 ps   |
+----------------------------------+------------+------------+
| skew at SS                       | 82.0 ps    | 68.0 ps    |
+----------------------------------+------------+------------+
| latest clock pin with 5% late    | 658.9 ps   | 649.2 ps   |
| derate at SS                     |            |            |
+----------------------------------+------------+------------+
| insertion and skew at FF         | 367.6 ps,  | 366.2 ps,  |
|                                  | 48.8 ps    | 49.9 ps    |
+----------------------------------+------------+------------+
| boundary setup WNS at SS         | 5.4 ps     | 27.6 ps    |
+----------------------------------+------------+------------+
| boundary hold WNS at FF          | 9.0 ps     | 11.1 ps    |
+----------------------------------+------------+------------+

The derated insertion delay is now within the 650 ps of the
specification as well as the nominal one. The drop of both levels added
per rail is 1.87% on VDD and 2.07% on VSS.
