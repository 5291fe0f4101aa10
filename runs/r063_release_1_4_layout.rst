.. ===========================================================================
.. r063_release_1_4_layout.rst    Closure of the release 1.4 layout
.. ===========================================================================

================================================
r063: layout closure of release 1.4, both levels
================================================

The RTL of release 1.4 holds the function of release 1.3, with the
sequence-change close and the register handshake reset repaired, and is
laid out anew at both levels. These runs were made on development builds
of commits 11d7ccd to 6629088, with six threads, and on copies of the
build folder for the experiments. They decided the flow settings of the
release. The clean build and sign-off is run r064.

1. Top: scan links and queue clock gates
========================================

With the flow of release 1.3, the top stopped at its route gate:

.. code-block:: text

   Error: route.tcl, 91 setup WNS -109.6 ps after global route repair, over
   the 50.0 ps that detailed routing may start from

   -109.6 u_partition_3 scan_out[15]
    -91.7 scan_in[13] u_partition_3
    -73.2 u_partition_1 u_combiner.g_queue[2].u_head_gate.u_icg

A copy routed with the gate raised to 130 ps read -56.6 ps after routing
and -54.1 ps after the routed repair. The layout tool's path breakdown
gave the causes:

.. code-block:: text

   scan_out[15]  distance 720.5 um, 18 buffers, 578.0 ps/mm, best 336.1 ps/mm (M6)
   u_combiner.g_queue[1].u_head_gate.u_icg/ENA  setup 87.1 ps (ICGx6p67DC)

The scan links from the west edge to partitions 2 and 3 run along the
corridor, which is fuller than in release 1.0 by the 16 wires of
``reg_wdata[31:16]`` that ETHRESH reads. Repair had made the combiner's
queue gates duty-cycle clock gates, whose enable setup at SS is 86 ps
against 46 ps for the plain ones, and their enables come from partition
1 late in the cycle. Repair at a higher area price on the routed top
gained nothing (-54.1 ps). Two changes followed: long late nets get
spacing on the upper layers in the route stage's repair (a setting of
the layout tool, called from ``tools/layout_hooks.tcl``), and the top
bars ``ICGx*DC_*``.

+-------------------------------+-----------------+-----------------+
| top                           | before          | after           |
+===============================+=================+=================+
| setup, global route repaired  | -109.6 ps       | -16.6 ps        |
+-------------------------------+-----------------+-----------------+
| setup, routed                 | -56.6 ps (gate  | +13.5 ps        |
|                               | raised)         |                 |
+-------------------------------+-----------------+-----------------+
| setup and hold, routed repair | -54.1, +9.4 ps  | +13.1, +10.2 ps |
+-------------------------------+-----------------+-----------------+

2. Partition: candidate valid paths
===================================

The partition's sequencer takes the sequence-change close on the paths
from ``cand_valid``, which also carry the hold buffers of its -45 ps
minimum input delay. It stopped at its 20 ps route gate at -34.8 ps,
and at -38.9 ps with the net spacing of the top. With the gate at 45 ps
it routed to -21.5 ps (``cand_valid`` to ``u_source_banks.loaded[0]``,
three hold buffers of 120 ps on the path). The partition now has the
routed repair stage of the top.

+---------------------------------------+-----------------+
| partition                             | figure          |
+=======================================+=================+
| global route repaired, without and    | -34.8, -38.9 ps |
| with net spacing                      |                 |
+---------------------------------------+-----------------+
| routed, with net spacing              | -21.5 ps        |
+---------------------------------------+-----------------+
| routed repair, without net spacing    | -0.4, +2.7 ps   |
+---------------------------------------+-----------------+
| routed repair at an area price of 20, | -14.3 ps        |
| without net spacing                   |                 |
+---------------------------------------+-----------------+
| routed repair, with net spacing       | +8.4, +1.7 ps   |
+---------------------------------------+-----------------+

The release keeps the net spacing and the default price.

3. Port registers of the partition
==================================

A partial sign-off of that partition failed the clock check:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.037028 ns (at most 0.03545),
         u_return_hop.msg_fwd_data[35]$_DFF_P_/CLK at 0.2774, mean 0.2404;
         23 of 676 port registers over

The twelve ``msg_fwd_data`` registers of leaf ``clkbuf_leaf_83_clk``
(BUFx8, 56 ps) read only 10 ps after the mean in the tree's estimate,
which sizes wires by M5, while the leaf nets run below it. The routed
repair now finds the registers at the ports (668), upsizes the leaf
buffers of those more than 25 ps after the mean at SS to BUFx12 and
fails above 35 ps. It found 35 registers over 25 ps under three leaf
buffers, and none over 35 ps after routing again. Setup and hold read
+10.7 ps and +3.9 ps, and rules R1 to R3 pass.

4. Spare groups of the top
==========================

The spare report failed S-near on the spare top: the register port's
logic, named for the next metal fix, stood 17.75 um from its group. Its
status flops stand east of the SRAMs of source buffer 0 and its read-data
flops west of them, so their common centre fell on an SRAM. Each now has
a bound of its own: 1.57 um and 5.46 um to their groups, 39 groups of
624 spares (1.71% of 36,467 cells of that build).

5. Scan enable and scan pins
============================

The scan enable check (Johor-MDE Specification, section 10.3) ran on the
routed partition and on a copy of the routed top of section 1 (after the
changes). Partition: 7,206 endpoints, 618.7 ps of slack within 5 ns at
SS and 30.3 ps of hold at FF. Top with partitions: 36,761 endpoints,
2,057.5 ps and 118.4 ps. Within one main cycle the top misses by
2,233.5 ps, which is no requirement. The scan pins met their functional
budget of 70 ps (scan_in +51.2 ps, scan_out +99.9 ps) and missed the
280 ps of the other ports (-158.8 ps and -110.1 ps). The check failed on
a bound too small, a missing SPEF, a truncated netlist and a tied SE pin.

6. Not run or unchecked
=======================

- The experiments of sections 1 and 2 are one run each, so the effect of
  each setting alone is not separated: the top's result came with both
  changes at once.
- The scan figures of section 5 come from a copy of the top routed with
  the route gate raised, not from the release build; run r064 gives the
  check's figures of the release.
