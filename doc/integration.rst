==================================================
Johor-MDE Mode Decision Engine: Integration Notes
==================================================

1. Block
========

The engine is the mode decision stage of one encoder pipe, delivered as
one hard block, ``mde_top``, with its four partitions inside. The
accelerator places it once in each of its eight pipes. The block has one
supply and two clocks, routes M1 to M7, and carries its power on M8 and
M9. Every figure below names the run that gave it. The runs are listed in
the project's run table. The release runs of releases 1.0 to 1.5 are
r046, r051, r054, r058, r064 and r066, and that of release 1.6 is r068.

The outline is given below.

+------------------------------+----------------------------------------------+
| figure                       | value                                        |
+==============================+==============================================+
| die                          | 797.04 x 132.84 um, 6.000:1, 105,879 um2     |
+------------------------------+----------------------------------------------+
| partitions                   | four, 155.52 x 120.42 um each, along the     |
|                              | south edge; 0 and 1 mirrored (MY)            |
+------------------------------+----------------------------------------------+
| routing layers               | M1 to M7; M8 and M9 carry the supply mesh    |
+------------------------------+----------------------------------------------+
| placed cells                 | 4 x 50,771 in the partitions and 35,774 of   |
|                              | the top's own, with 40 SRAMs (r046)          |
+------------------------------+----------------------------------------------+

2. Placement in the pipe
========================

The block stands between the prediction and transform pipe on its south
side and the loop filter on its north side, with its long side along the
pipe. It is placed unrotated (R0), so that each edge faces the neighbour
listed in section 3.

The block's origin must lie on the chip's reserved M7 grid. The M7 tracks
of the block lie at x = x0 + 0.016 um + k x 0.064 um from its west edge
x0, and every fourth one is reserved (section 6). The block's west edge
must therefore lie a multiple of 0.256 um from the chip's M7 track origin,
so that its open bands fall on the chip's reserved tracks. Its south edge
must lie on the chip's row grid of 0.270 um and its M2 track grid.

3. Pins
=======

All signal pins lie on the edges of the outline, M5 on the north and
south edges and M4 on the west edge. The east edge has no pins. The pins
by edge are listed below, with their span along the edge, measured from
the south-west corner on the routed top of r046.

+------+-------------------------------------------+--------+--------------------+
| edge | pins                                      | count  | span (um)          |
+======+===========================================+========+====================+
| S    | ``cand0_valid``, ``cand0_ready``,         | 194    | x 35.6 to 128.9    |
|      | ``cand0_data[191:0]``                     |        |                    |
+------+-------------------------------------------+--------+--------------------+
| S    | ``cand1_*``                               | 194    | x 201.5 to 294.8   |
+------+-------------------------------------------+--------+--------------------+
| S    | ``src_valid``, ``src_ready``,             | 162    | x 340.5 to 456.8   |
|      | ``src_data[159:0]``                       |        |                    |
+------+-------------------------------------------+--------+--------------------+
| S    | ``cand2_*``                               | 194    | x 502.4 to 595.7   |
+------+-------------------------------------------+--------+--------------------+
| S    | ``cand3_*``                               | 194    | x 668.3 to 761.6   |
+------+-------------------------------------------+--------+--------------------+
| N    | ``dec_valid``, ``dec_ready``,             | 66     | x 337.6 to 372.5   |
|      | ``dec_data[63:0]``                        |        |                    |
+------+-------------------------------------------+--------+--------------------+
| N    | ``recon_valid``, ``recon_ready``,         | 162    | x 373.1 to 459.7   |
|      | ``recon_data[159:0]``                     |        |                    |
+------+-------------------------------------------+--------+--------------------+
| N    | ``clk``, ``rst_n``                        | 2      | x 398.0 and 399.0  |
+------+-------------------------------------------+--------+--------------------+
| W    | register port (``reg_*``), ``clk_reg``,   | 82     | y 53.2 to 128.8    |
|      | ``rst_reg_n``                             |        |                    |
+------+-------------------------------------------+--------+--------------------+
| W    | ``scan_en``, ``scan_in[19:0]``,           | 41     | y 63.5 to 126.5    |
|      | ``scan_out[19:0]``                        |        |                    |
+------+-------------------------------------------+--------+--------------------+

The candidate pins of each stream lie under the partition that scores
it, so the prediction pipe must deliver each stream within that span.
The ports and their protocol are given in the Johor-MDE Interface,
section 2. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps.

4. Clocks
=========

``clk`` enters at the centre of the north edge and runs at 709 ps.
``clk_reg`` enters at the west edge, runs at 10 ns, and is asynchronous
to ``clk``. In shift mode both run at 5 ns.

Every register of the block is balanced to one insertion delay from the
``clk`` pin (Johor-MDE Specification, section 7.2). The chip tree must
deliver ``clk`` to the block's pin that much earlier than to the
registers of the neighbouring blocks. The figures below are the flat
timing of both levels linked, on the routed netlists and parasitics of
r046. The derated figure is the latest clock pin with the 5% late
derate of the constraints.

+--------------------------------------+-------------+-------------+--------+
| figure                               | SS          | FF          | limit  |
+======================================+=============+=============+========+
| insertion delay, latest register     | 610.4 ps    | 366.2 ps    | 650 ps |
+--------------------------------------+-------------+-------------+--------+
| insertion delay, earliest register   | 542.3 ps    | 316.3 ps    |        |
+--------------------------------------+-------------+-------------+--------+
| skew                                 | 68.0 ps     | 49.9 ps     | 120 ps |
+--------------------------------------+-------------+-------------+--------+
| latest register with 5% late derate  | 649.2 ps    | 388.9 ps    |        |
+--------------------------------------+-------------+-------------+--------+
| top's own registers                  | 569.1 to    | 341.0 to    |        |
|                                      | 602.1 ps    | 364.5 ps    |        |
+--------------------------------------+-------------+-------------+--------+

The Liberty views of the block give the insertion delay at its clock
pins as the chip's tools read it. The port budgets are counted from the
mean clock arrival at the block's registers (Johor-MDE Specification,
section 10.3), so a neighbour's budget holds once the trees are
balanced.

5. Port budgets
===============

The budgets below are the delays outside the block, counted from the
mean clock arrival at its registers. Every minimum delay is 0. Inputs are
timed with a BUFx2 driver and outputs with a 5 fF load.

+------------------------------------------+-----+-------------+-----------+
| ports                                    | dir | functional  | shift     |
+==========================================+=====+=============+===========+
| ``src_valid``, ``src_data``              | in  | 320 ps      | 320 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``candq_valid``, ``candq_data``          | in  | 280 ps      | 280 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``recon_ready``, ``dec_ready``           | in  | 280 ps      | 280 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``src_ready``, ``candq_ready``,          | out | 280 ps      | 280 ps    |
| ``recon_valid``, ``recon_data``,         |     |             |           |
| ``dec_valid``, ``dec_data``              |     |             |           |
+------------------------------------------+-----+-------------+-----------+
| register port inputs                     | in  | 5 ns        | 2 ns      |
+------------------------------------------+-----+-------------+-----------+
| ``reg_ack``, ``reg_rdata``               | out | 5 ns        | 2 ns      |
+------------------------------------------+-----+-------------+-----------+
| ``scan_in``, ``scan_out``                | in, | 70 ps       | 2 ns      |
|                                          | out |             |           |
+------------------------------------------+-----+-------------+-----------+

The register port and scan chain 19 are timed against ``clk_reg``, all
other pins against ``clk``. ``rst_n`` and ``rst_reg_n`` are bounded to one
``clk`` period and carry no hold check. The scan pins are used in shift
mode only. Their links to partitions 2 and 3 cross the die, so in
functional mode they take 70 ps, short of the 280 ps of the other
outputs. This is a miss: with 280 ps the routed block of run r063 fails
setup at SS by 158.8 ps on ``scan_in`` and by 110.1 ps on ``scan_out``
(Johor-MDE Specification, section 10.3).

``scan_en`` has no budget within one cycle. A change of ``scan_en`` must
be launched at least one shift period, 5 ns, before the first edge of
``clk`` or ``clk_reg`` that depends on the new value, and the chip may
use 280 ps of that to bring it to the block's pin. It must not be
launched before the mean clock arrival of its launching edge, as from a
register on the chip's balanced tree. Launch-on-shift at the functional
period is therefore not possible. A launch-on-capture pattern lowers
``scan_en`` at least 5 ns before its first functional edge, and raises it
again at least 5 ns before the first shift edge. The routed block of run
r063 settles 2.94 ns after the launching edge, the chip's 280 ps
included.

The SDC files of the hand-off (section 8) hold the budgets of the table
as the timer writes them. They hold ``scan_en`` at 0 in the functional
mode and at 1 in the shift mode by case analysis, so they do not time it.
The input delay of 280 ps on ``scan_en`` in them applies only where a
tool lifts that case analysis. The settling time of 5 ns is the
requirement on ``scan_en``, and the chip checks it on its own path to the
block's pin.

6. Reserved tracks
==================

Every fourth M7 track over the whole outline is kept free of block
metal, power included, for chip nets that cross the pipe from north to
south. The figures are given below.

+------------------------------+----------------------------------------------+
| figure                       | value                                        |
+==============================+==============================================+
| M7 pitch                     | 0.064 um, vertical                           |
+------------------------------+----------------------------------------------+
| first track                  | 0.016 um from the west edge, reserved        |
+------------------------------+----------------------------------------------+
| reserved pitch               | 0.256 um (every fourth track)                |
+------------------------------+----------------------------------------------+
| reserved tracks              | 3,114                                        |
+------------------------------+----------------------------------------------+
| open band                    | 0.048 um each side of the track centre       |
+------------------------------+----------------------------------------------+

In the LEF abstract, M1 to M6, M8 and M9 are each one obstruction over
the whole outline. The M7 obstruction is cut into 3,114 pieces, which
leave exactly the open band of each reserved track free, so the chip
router sees the reserved tracks as routable and every other M7 track as
blocked. The rules script checks both the routed block and its abstract
(Johor-MDE Manufacturability Rules, section 1.3), and the hand-off
checks count the open bands again.

7. Power
========

The block has one supply, ``VDD`` and ``VSS``. Its M8 and M9 mesh runs
over the whole outline and is fed from the chip's bumps on M9. The 3%
static drop of the specification covers the block from its M9 pins to its
cells, and is shared as 1.0% in a partition and 2.0% in the top's grid
(Johor-MDE Specification, section 9.2). The figures of the sign-off runs
are given below. The drop is read with ideal supplies on the block's M9
pins.

+--------------------------------+-----------+-----------+-----------+-----------+
| level                          | power     | drop VDD  | drop VSS  | limit     |
+================================+===========+===========+===========+===========+
| partition, each                | 67.8 mW   | 0.71%     | 0.82%     | 1.0%      |
+--------------------------------+-----------+-----------+-----------+-----------+
| top, with its four partitions  | 323.7 mW  | 1.16%     | 1.25%     | 2.0%      |
+--------------------------------+-----------+-----------+-----------+-----------+
| block, the two levels added    |           | 1.87%     | 2.07%     | 3.0%      |
+--------------------------------+-----------+-----------+-----------+-----------+

The power is that of the sustained workload as sign-off computes it.
Of the top's 323.7 mW, 311.1 mW lie in its macros: the four partitions at
67.8 mW each and the top's own eight SRAMs.

The block uses 1.87% of VDD and 2.07% of VSS, the two levels' drops
added. The chip's grid from its bumps to the block's M9 pins must
therefore keep within the remaining 1.13% on VDD and 0.93% on
VSS. Power and drop include the SRAMs at 1.5 mW for each
``fakeram_256x128`` and 0.6 mW for each ``fakeram7_256x32``.

8. Hand-off views
=================

The block is handed over as the views below. ``make handoff`` collects
them from the signed-off databases of both levels into
``build/handoff/RELEASE``, checks them, and lists each file with its
size, its SHA-256, the release and the commit it was built from in
``MANIFEST``. The commit is marked dirty when the tree held uncommitted
changes. ``RELEASE`` is 1.6, the only release that this commit builds,
and its views are those of both levels with the spare cells of section
14. The views of an earlier release are built by ``make handoff`` at that
release's own commit: 513a394 for release 1.0, 5043f7a for 1.1, 1102541
for 1.2, 5366669 for 1.3, b83f7df for 1.4 and efb5bb9 for 1.5. Releases
1.0 and 1.1 share the partition's views, and so do releases 1.2 and 1.3,
and releases 1.4 to 1.6.

+--------------------------------------+----------------------------------------------+
| file                                 | contents and how it is made                  |
+======================================+==============================================+
| ``mde_top.gds``                      | the routed block, streamed from its final    |
|                                      | DEF with the partitions' GDS merged in; the  |
|                                      | SRAMs are black boxes                        |
+--------------------------------------+----------------------------------------------+
| ``mde_top.lef``                      | abstract written from the final database:    |
|                                      | outline, pins, and obstructions over M1 to   |
|                                      | M9 that leave every reserved M7 track open   |
+--------------------------------------+----------------------------------------------+
| ``mde_top_SS.lib``, ``_TT.lib``,     | timing model of the routed block at each     |
| ``_FF.lib``                          | corner, each written in a session of its own |
|                                      | corner, with the insertion delay of ``clk``  |
|                                      | and ``clk_reg``                              |
+--------------------------------------+----------------------------------------------+
| ``mde_top.v``, ``mde_partition.v``   | the final netlists of both levels, without   |
|                                      | taps and fill                                |
+--------------------------------------+----------------------------------------------+
| ``mde_top_SS_TT_FF.spef``,           | parasitics of each routed level, extracted   |
| ``mde_partition_SS_TT_FF.spef``      | by OpenRCX with the kit's rules              |
+--------------------------------------+----------------------------------------------+
| ``mde_top_func.sdc``,                | the block's constraints in the functional    |
| ``mde_top_shift.sdc``                | and the shift mode, as the timer writes them |
|                                      | on the routed block                          |
+--------------------------------------+----------------------------------------------+
| ``mde_partition.lef``,               | the partition's abstract and timing views,   |
| ``mde_partition_SS.lib``,            | which the block's sign-off reads             |
| ``_TT.lib``, ``_FF.lib``             |                                              |
+--------------------------------------+----------------------------------------------+
| ``rules.json``                       | the manufacturability rules derived from the |
|                                      | kit, for the chip-level rule check           |
+--------------------------------------+----------------------------------------------+

ASAP7 has one set of RC rules, which serves the slow and the fast corner.
Each level therefore has one SPEF, named for the corners SS, TT and FF
that it serves. The Liberty views are timed without the port driver of
the block's constraints, since the chip times its own drivers. With
several corners loaded in one session the fast view would take slow
delays and hide hold misses at the chip. The hand-off checks hold each
fast view's clock-to-output under 0.9 of the slow one.

The manufacturability rules script and the way chip integration runs it
are given in the Johor-MDE Manufacturability Rules, section 5.

9. Resets and scan
==================

``rst_n`` and ``rst_reg_n`` are active low and asynchronous at the pins.
They are synchronized inside the block, so the chip needs no reset
synchronizer of its own for them. At power-on both resets must be held
for at least 4 cycles of each clock. A pulse of ``rst_reg_n`` must be at
least 100 ps wide, because its fall clears ``reg_ack`` and ``reg_rdata``
directly. The effect of each reset alone is given in the Johor-MDE
Interface, section 8.

The block has 20 scan chains. Chains 0 to 18 shift on ``clk`` and chain
19 on ``clk_reg``. The chains, their lengths and their inversion are given
in the Johor-MDE Specification, section 8. ``scan_en`` must be 0 in
functional operation. Shift runs at 200 MHz with ``scan_en`` at 1. From
release 1.5 the two flops of the register pin reset synchronizer, which
``rst_reg_n`` clears, are on no chain. A test controls them from
``rst_reg_n`` and observes them at ``reg_ack`` and ``reg_rdata``.

The register port is a four-phase request and acknowledge handshake on
``clk_reg``, given with the register map in the Johor-MDE Interface,
section 7.

10. Estimates
=============

The kit's SRAMs have typical timing views only and no layout. The
figures that rest on them are estimates: every timing figure of a path
that starts or ends at an SRAM (under a 10% derate at SS and FF), the
power and drop figures, which count the SRAMs at their stated power, and
the DRC and LVS of the GDS, in which the SRAMs are black boxes taken by
their LEF pins. The chip's DRC and LVS must also take them as black
boxes until their layout is merged.

11. Release 1.1
===============

Release 1.1 adds the early termination threshold. Firmware writes ETHRESH
at register address 0x005, and bit [44] of every best-update record,
``below``, tells the prediction pipe that the record's cost lies under it
(Johor-MDE Interface, sections 7.2 and 7.4). With ETHRESH at its power-on
value of 0 the block behaves as release 1.0. Ports, pins, outline, pin
order and the partition are those of release 1.0, so the chip's floorplan
and the partition's views need no change. The figures of release 1.1
that differ from release 1.0 are listed below.

+------------------------------+-----------------------+-----------------------+
| figure                       | release 1.0           | release 1.1           |
+==============================+=======================+=======================+
| register map                 | 0x005 unmapped (reads | 0x005 ETHRESH, RW, 32 |
|                              | 0)                    | bits                  |
+------------------------------+-----------------------+-----------------------+
| best-update record bit 44    | reserved, 0           | below (interface 7.4) |
+------------------------------+-----------------------+-----------------------+
| setup at SS, hold at FF      | +13.2 ps, +10.1 ps    | +12.0 ps, +10.0 ps    |
|                              | (r049)                | (r051)                |
+------------------------------+-----------------------+-----------------------+
| top's own placed cells       | 35,774                | 36,418                |
+------------------------------+-----------------------+-----------------------+
| flops of chains 16 and 19    | 2,575 and 98          | 2,612 and 130         |
+------------------------------+-----------------------+-----------------------+
| insertion and skew at SS     | 611.1 ps, 68.7 ps     | 613.8 ps, 71.3 ps     |
|                              | (r050)                | (r051)                |
+------------------------------+-----------------------+-----------------------+
| power of the block           | 323.7 mW (r049)       | 323.8 mW (r051)       |
+------------------------------+-----------------------+-----------------------+

12. Release 1.2
===============

Release 1.2 adds groups of spare cells to both levels, so that a logic fix
found after the base layers are made can be done by a change of the metal
layers alone. The function, ports, pins, outline, pin order, abstracts
and clock tree are those of release 1.1, and every cell of release 1.1
stands where it stood. The chip's floorplan needs no change.

Each group holds two scan flops, two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, an AO22, an XOR2, a BUFx4, a BUFx2 for hold and its own
TIEHI and TIELO, all RVT. The groups lie on a grid of at most 19 um over
the whole core of each partition and over the top region of the top,
never in the channels or the corridor, and no logic cell lies more than
25 um from a group. Their instance names begin with ``spare_``. Every
spare input is tied and every output open, and the spare flops' clocks
are tied low, so the spares change neither the function, the scan chains
nor the clock tree. Placement, count and hookup are given in the
Johor-MDE Specification, section 13.

The chip-level team can ask for a metal fix of the block on these spares.
It rewires spares only, adds, removes, moves or resizes no cell, and
leaves the base layers of release 1.2 as they are. The figures of
release 1.2 that differ from release 1.1 are listed below.

+------------------------------+-----------------------+-----------------------+
| figure                       | release 1.1           | release 1.2           |
+==============================+=======================+=======================+
| spare groups and cells,      | none                  | 43 groups, 688 cells  |
| partition                    |                       | (1.36%)               |
+------------------------------+-----------------------+-----------------------+
| spare groups and cells, top  | none                  | 37 groups, 592 cells  |
|                              |                       | (1.63%)               |
+------------------------------+-----------------------+-----------------------+
| setup at SS, hold at FF,     | +15.4 ps, +8.8 ps     | +15.3 ps, +8.9 ps     |
| partition                    |                       |                       |
+------------------------------+-----------------------+-----------------------+
| setup at SS, hold at FF, top | +12.0 ps, +10.0 ps    | +13.7 ps, +10.0 ps    |
|                              | (r051)                |                       |
+------------------------------+-----------------------+-----------------------+
| insertion and skew at SS     | 613.8 ps, 71.3 ps     | 613.9 ps, 71.5 ps     |
|                              | (r051)                |                       |
+------------------------------+-----------------------+-----------------------+
| power of the block           | 323.8 mW (r051)       | 323.8 mW (r052)       |
+------------------------------+-----------------------+-----------------------+

13. Release 1.3
===============

Release 1.3 is a metal-only fix of the top of release 1.2: STATUS keeps
the saturated-cost flag of summary beat A in bit 9, and ID reads
0x4D44_4502 (Johor-MDE Interface, sections 7.2 and 7.5). It takes two
spare flops and nine spare gates of two groups by rewiring alone; no
cell is added, removed, moved or resized, the fill is that of release
1.2, and M8, M9 and the vias to them are unchanged, so the base layers
and the power grid of release 1.2 stand. The partition, its views, the
ports, pins, abstract and clock tree of the top are those of release
1.2; the top's GDS, netlist, parasitics and timing views are new. Chain
17 is two flops longer (2,577), which the chip's scan patterns must
take into account. The mapping is given in the Johor-MDE Specification,
section 14.

14. Release 1.4
===============

Release 1.4 is a new layout of both levels. The partition and the top
are synthesized, placed, clocked and routed from one RTL that holds the
function of release 1.3, and the spare groups of section 12 are added to
the routed partition and to the top's routed repair as in release 1.2
(Johor-MDE Specification, section 13). A metal fix can be asked for on
these spares as on those of release 1.2. The ports, pins, outline, pin
order, reserved tracks and floorplan rules are those of release 1.3, so
the chip's floorplan needs no change. The GDS, LEF, Liberty views,
netlists and SPEF of both levels are new, and the chip must take every
view of section 8 from the hand-off of release 1.4.

The register map, the ID (0x4D44_4502), the records and the protocol are
those of release 1.3. Two repairs change what the ports show, each in a
fault case only:

* A first beat whose sequence bit closes the open CTU of its stream (a
  missing ``last`` flag) closes that CTU at once, with the sequence error
  flag of its stream, so the CTU is decided without waiting for the next
  CTU's source. Only the new candidate's first beat waits for its own
  conditions (Johor-MDE Interface, sections 4.2 and 4.4).
* Both sides of the register port's handshake act on one synchronized
  copy of ``rst_reg_n``, so a short pulse of ``rst_reg_n`` during an
  access resets both sides together (Johor-MDE Interface, section 8). In
  release 1.3 a pulse across one or two ``clk_reg`` edges could make the
  next access be acknowledged without being performed.

Outside these two cases the block behaves at its ports as release 1.3
does. ``scan_en`` must meet its requirement in section 5, and the SDC
files of the hand-off hold the port budgets given there.

The figures of release 1.4 are compared below with those of release 1.3.

+------------------------------+-----------------------+---------------------------------------+
| figure                       | release 1.3           | release 1.4                           |
+==============================+=======================+=======================================+
| layout                       | metal-only fix on the | new layout of both levels             |
|                              | top of release 1.2    |                                       |
+------------------------------+-----------------------+---------------------------------------+
| setup at SS, hold at FF,     | +15.3 ps, +8.9 ps     | +9.9 ps, +5.8 ps (r064)               |
| partition                    | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| setup at SS, hold at FF, top | +13.8 ps, +10.0 ps    | +16.2 ps, +10.2 ps (r064)             |
|                              | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at SS     | 613.9 ps, 71.5 ps     | 613.6 ps, 82.5 ps (r064)              |
|                              | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at FF     | 368.4 ps, 52.1 ps     | 379.1 ps, 51.7 ps (r064)              |
|                              | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| power of the block           | 323.8 mW (r058)       | 324.9 mW (r064)                       |
+------------------------------+-----------------------+---------------------------------------+
| drop, the two levels added   | 1.93% VDD, 2.07% VSS  | 2.12% VDD, 1.83% VSS (r064)           |
|                              | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| placed cells, partition      | 51,459 (r058)         | 52,060 (r064)                         |
+------------------------------+-----------------------+---------------------------------------+
| top's own placed cells       | 37,010 (r058)         | 36,971 (r064)                         |
+------------------------------+-----------------------+---------------------------------------+
| spare groups and cells,      | 43 groups, 688 cells  | 43 groups, 688 cells (1.34%, r064)    |
| partition                    | (1.36%, r054)         |                                       |
+------------------------------+-----------------------+---------------------------------------+
| spare groups and cells, top  | 37 groups, 592 cells  | 38 groups, 608 cells (1.67%, r064),   |
|                              | (1.63%, r054), 11 of  | none used                             |
|                              | them used             |                                       |
+------------------------------+-----------------------+---------------------------------------+
| flops of chains 16, 17 and   | 2,612, 2,577 and 130  | 2,589, 2,589 and 130 (r064)           |
| 19                           | (r058)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| SLVT share, partition and    | 13.6%, 10.1% (r058)   | 14.8%, 10.0% (r064)                   |
| top                          |                       |                                       |
+------------------------------+-----------------------+---------------------------------------+

15. Release 1.5
===============

Release 1.5 repairs the register port's reset once more. After a pulse
of ``rst_reg_n`` that only one ``clk_reg`` edge sees, an access cut by the
pulse could complete at that edge in release 1.4 and show its
acknowledge in the next cycle, where a request raised in that cycle took
it and was never performed. The fall of ``rst_reg_n`` now clears
``reg_ack`` and ``reg_rdata`` directly (Johor-MDE Interface, section 8). The register map, the records and the protocol
are those of release 1.4.

The partition is that of release 1.4, with the same views. The top is a
new layout from the changed RTL, with the spare groups added again on
its routed repair, so its GDS, LEF, Liberty views, netlist and SPEF are
new. The ports, pins, outline, pin order, reserved tracks and floorplan
rules are unchanged, so the chip's floorplan needs no change. Chain 19
keeps its 130 flops. The figures of release 1.5 are compared below with
those of release 1.4.

+------------------------------+-----------------------+---------------------------------------+
| figure                       | release 1.4           | release 1.5                           |
+==============================+=======================+=======================================+
| layout                       | new layout of both    | partition of release 1.4, new top     |
|                              | levels                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| setup at SS, hold at FF, top | +16.2 ps, +10.2 ps    | +14.6 ps, +10.1 ps (r066)             |
| with spares                  | (r064)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at SS     | 613.6 ps, 82.5 ps     | 613.2 ps, 83.1 ps (r066)              |
|                              | (r064)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at FF     | 379.1 ps, 51.7 ps     | 377.8 ps, 58.9 ps (r066)              |
|                              | (r064)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| power of the block           | 324.9 mW (r064)       | 325.1 mW (r066)                       |
+------------------------------+-----------------------+---------------------------------------+
| drop, the two levels added   | 2.12% VDD, 1.83% VSS  | 2.12% VDD, 1.83% VSS (r066)           |
|                              | (r064)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| top's own placed cells       | 36,971 (r064)         | 37,772 (r066)                         |
+------------------------------+-----------------------+---------------------------------------+
| spare groups and cells, top  | 38 groups, 608 cells  | 40 groups, 640 cells (1.72%, r066),   |
|                              | (1.67%, r064)         | none used                             |
+------------------------------+-----------------------+---------------------------------------+
| SLVT share, top              | 10.0% (r064)          | 12.0% (r066)                          |
+------------------------------+-----------------------+---------------------------------------+

16. Release 1.6
===============

Release 1.6 repairs the register port of release 1.5. After a pulse of
``rst_reg_n`` that no ``clk_reg`` edge sees, release 1.5 could show the
acknowledge of a finished access again, once its request had been
lowered, to the request raised behind it. ``reg_ack`` and ``reg_rdata``
are now also gated with the registered sample of ``reg_req``, so an
acknowledge is shown only while its request is up, and ``reg_ack`` falls
at the ``clk_reg`` edge that samples ``reg_req`` low. The bound within
which both pins are low after ``rst_reg_n`` falls is given once, in the
Johor-MDE Interface, section 8. The register map, the records and the
other ports are those of release 1.5.

The partition is that of release 1.5, with the same views. The top is a
new layout from the changed RTL, with the spare groups added again on
its routed repair, so its GDS, LEF, Liberty views, netlist and SPEF are
new. The ports, pins, outline, pin order, reserved tracks and floorplan
rules are unchanged, so the chip's floorplan needs no change. Chain 19
keeps its 130 flops. The figures of release 1.6 are compared below with
those of release 1.5.

+------------------------------+-----------------------+---------------------------------------+
| figure                       | release 1.5           | release 1.6                           |
+==============================+=======================+=======================================+
| layout                       | partition of release  | partition of release 1.4, new top     |
|                              | 1.4, new top          |                                       |
+------------------------------+-----------------------+---------------------------------------+
| setup at SS, hold at FF, top | +14.6 ps, +10.1 ps    | +12.5 ps, +10.4 ps (r068)             |
| with spares                  | (r066)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at SS     | 613.2 ps, 83.1 ps     | 629.5 ps, 66.2 ps (r068)              |
|                              | (r066)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| insertion and skew at FF     | 377.8 ps, 58.9 ps     | 387.9 ps, 47.0 ps (r068)              |
|                              | (r066)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| power of the block           | 325.1 mW (r066)       | 327.5 mW (r068)                       |
+------------------------------+-----------------------+---------------------------------------+
| drop, the two levels added   | 2.12% VDD, 1.83% VSS  | 2.13% VDD, 1.84% VSS (r068)           |
|                              | (r066)                |                                       |
+------------------------------+-----------------------+---------------------------------------+
| top's own placed cells       | 37,772 (r066)         | 36,779 (r068)                         |
+------------------------------+-----------------------+---------------------------------------+
| spare groups and cells, top  | 40 groups, 640 cells  | 37 groups, 592 cells (1.64%, r068),   |
|                              | (1.72%, r066)         | none used                             |
+------------------------------+-----------------------+---------------------------------------+
| SLVT share, top              | 12.0% (r066)          | 13.4% (r068)                          |
+------------------------------+-----------------------+---------------------------------------+
