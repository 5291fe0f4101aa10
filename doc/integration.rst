==================================================
Johor-MDE Mode Decision Engine: Integration Notes
==================================================

1. Block
========

The engine is the mode decision stage of one encoder pipe, delivered as
one hard block, ``mde_top``, with its four partitions inside. The
accelerator places it once in each of its eight pipes. The block is a
6:1 rectangle of about 770 x 128 um, an estimate until the top is placed
(Johor-MDE Specification, section 6.2). It has one supply and two clocks,
and it routes M1 to M7 with its power on M8 and M9.

2. Placement in the pipe
========================

The block stands between the prediction and transform pipe on its south
side and the loop filter on its north side, with its long side along the
pipe. It is placed unrotated (R0), so that each edge faces the neighbour
listed below.

+------+-------------------------------+-----------------------------------------------+
| edge | neighbour                     | pins                                          |
+======+===============================+===============================================+
| S    | prediction and transform pipe | source, over the middle of the block, and     |
|      |                               | candidate stream q, under partition q         |
+------+-------------------------------+-----------------------------------------------+
| N    | loop filter                   | reconstruction and decision, over the middle  |
|      |                               | of the block, and ``clk``, ``rst_n`` at the   |
|      |                               | centre                                        |
+------+-------------------------------+-----------------------------------------------+
| W    | chip control and test         | register port, ``clk_reg``, ``rst_reg_n``,    |
|      |                               | scan                                          |
+------+-------------------------------+-----------------------------------------------+
| E    | none                          | no pins                                       |
+------+-------------------------------+-----------------------------------------------+

The exact pin places are given in the Johor-MDE Specification, section
6.5, and the ports in the Johor-MDE Interface, section 2. The candidate
pins of each stream spread under the partition that scores it, so the
prediction pipe must deliver each stream within that partition's span.

The block's west edge must lie on the chip's M7 track grid (a multiple
of 0.064 um from its origin), so that the block's reserved M7 tracks
(section 6) coincide with chip tracks.

3. Hand-off views
=================

The block is handed over as the views below. ``make handoff`` collects
them from the signed-off databases of both levels into
``build/handoff/``, checks them, and lists each file with its size, its
SHA-256 and the commit it was built from in ``MANIFEST``. The commit is
marked dirty when the tree held uncommitted changes.

+--------------------------------------+----------------------------------------------+
| file                                 | contents                                     |
+======================================+==============================================+
| ``mde_top.gds``                      | the routed block with the four partitions    |
|                                      | merged in; the SRAMs are black boxes         |
+--------------------------------------+----------------------------------------------+
| ``mde_top.lef``                      | outline, pins, and obstructions over M1 to   |
|                                      | M9 that leave every reserved M7 track open   |
+--------------------------------------+----------------------------------------------+
| ``mde_top_SS.lib``, ``_TT.lib``,     | timing of the ports at each corner, with the |
| ``_FF.lib``                          | insertion delay of ``clk`` and ``clk_reg``   |
+--------------------------------------+----------------------------------------------+
| ``mde_top.v``, ``mde_partition.v``   | the final netlists of ``mde_top`` and        |
|                                      | ``mde_partition``                            |
+--------------------------------------+----------------------------------------------+
| ``mde_top_SS_TT_FF.spef``,           | parasitics extracted from each routed level  |
| ``mde_partition_SS_TT_FF.spef``      |                                              |
+--------------------------------------+----------------------------------------------+
| ``mde_top_func.sdc``,                | the block's constraints in the functional    |
| ``mde_top_shift.sdc``                | and the shift mode                           |
+--------------------------------------+----------------------------------------------+
| ``mde_partition.lef``,               | the partition's abstract and timing views,   |
| ``mde_partition_SS.lib``,            | which the block's sign-off reads             |
| ``_TT.lib``, ``_FF.lib``             |                                              |
+--------------------------------------+----------------------------------------------+

The SRAMs (``fakeram_256x128``, ``fakeram7_256x32``) have no layout in the
kit. They stay empty cells in the GDS and are represented by their LEF
pins, so the chip's DRC and LVS must take them as black boxes.

ASAP7 has one set of RC rules, which serves the slow and the fast corner.
Each level therefore has one SPEF, named for the corners SS, TT and FF
that it serves.

Each Liberty view was written in a session of its own corner, because
with several corners loaded the fast view takes slow delays and hides
hold misses at the chip. The views are timed without the port driver of
the block's constraints, since the chip times its own drivers. The SDC
files are the constraints as the timer writes them on the routed block,
with propagated clocks and the port budgets referred to a register clock
pin near the mean clock arrival.

The manufacturability rules script and ``rules.json`` (Johor-MDE
Manufacturability Rules, section 5) and the run records go with the
views.

4. Clocks
=========

``clk`` enters at the centre of the north edge and runs at 709 ps.
``clk_reg`` enters at the west edge, runs at 10 ns, and is asynchronous
to ``clk``. In shift mode both run at 5 ns.

Every register of the block is balanced to one insertion delay of about
600 ps from the ``clk`` pin, at most 650 ps, with at most 120 ps of skew
(Johor-MDE Specification, section 7.2). The chip tree must deliver
``clk`` to the block's pin that much earlier than to the registers of the
neighbouring blocks, so that they are balanced with the pipe's other
blocks. The Liberty view gives the measured figure. The port budgets are
counted from the mean clock arrival at the block's registers (Johor-MDE
Specification, section 10.3), so a neighbour's budget holds once the
trees are balanced.

5. Resets
=========

``rst_n`` and ``rst_reg_n`` are active low and asynchronous at the pins.
They are synchronized inside the block, so the chip needs no reset
synchronizer of its own for them. Their wires are bounded to one ``clk``
period and carry no hold check. At power-on both resets must be held for
at least 4 cycles of each clock. The effect of each reset alone is given
in the Johor-MDE Interface, section 8.

6. Power and reserved tracks
============================

The block has one supply, ``VDD`` and ``VSS``. Its M8 and M9 mesh carries
the current along the block and is fed from the chip's bumps on M9. The
block's share of the static drop is 3% on each rail, from its M9 pins to
its cells (Johor-MDE Specification, section 9.2). Any drop between the
bumps and the block's M9 pins is the chip's own.

Every fourth M7 track over the whole outline is kept free of block metal,
power included, for chip nets that cross the pipe from north to south.
The track positions and the open band around each are given in the
Johor-MDE Manufacturability Rules, section 1.3. The LEF abstract leaves
these bands open, and the rules script checks that the layout does too.

7. Scan
=======

The block has 20 scan chains, with ``scan_en``, ``scan_in[19:0]`` and
``scan_out[19:0]`` on its west edge. Chains 0 to 18 shift on ``clk`` and
chain 19 on ``clk_reg``. The chains, their lengths and their inversion
are given in the Johor-MDE Specification, section 8. ``scan_en`` must be 0
in functional operation. Shift runs at 200 MHz with ``scan_en`` at 1, and
the scan pins have 2 ns budgets in that mode.

8. Register port
================

The register port is a four-phase request and acknowledge handshake on
``clk_reg``, with a 12-bit word address and 32-bit data. The chip's
register host connects to it directly. Its pins have 5 ns budgets from
the mean ``clk_reg`` arrival. The handshake and the register map are given
in the Johor-MDE Interface, section 7.

9. Status
=========

Both levels are routed to GDS and signed off: the partition in run r041a
and the top, with the partition as a hardened block, in run r041b. The
hand-off views of section 3 are collected by ``make handoff``. Every
figure that rests on the typical-only SRAM views, and the power and drop
figures that include the SRAMs, are estimates.
