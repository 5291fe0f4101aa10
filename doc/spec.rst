=================================================
Johor-MDE Mode Decision Engine: Specification
=================================================

1. Design
=========

The engine is the mode decision stage of one HEVC/AV1 encoder pipe. It
scores each reconstructed candidate against the source by J = D + λR,
where D is a sum of squared errors scaled by a structural penalty and a
texture-masking weight, both formed from window moments. It then keeps
the best candidate of each 32x32 quadrant, compares the four quadrant
winners with the best unsplit 64x64 candidate, and returns the winning
reconstruction and a decision record for every CTU. The ports, formats,
register map and resets are given in the Johor-MDE Interface.

The engine is built as one hardened partition, ``mde_partition``, placed
four times (``u_partition_0`` to ``u_partition_3``), and the top level,
``mde_top``. Partition q scores the candidates of stream q against
quadrant q of the source. The top holds the CTU source, feeds the
partitions, combines unsplit shares, and emits the results.

The process is ASAP7. The main clock ``clk`` runs at 1.41 GHz (709 ps) at
the SS corner (0.63 V, 100 C) with 5% OCV. The register port clock
``clk_reg`` runs at 100 MHz, asynchronous to ``clk``.

The sizing parameter ``COLUMNS`` is the number of pixel lanes in the
moment product array, 16 by default and 8 to 16 accepted. A 16-pixel beat
takes one cycle at 16 columns and two cycles below.

2. Terms
========

The terms below are used throughout.

+----------------+----------------------------------------------------------+
| term           | meaning                                                  |
+================+==========================================================+
| beat           | 16 pixels of 10 bits, 160 bits                           |
+----------------+----------------------------------------------------------+
| quadrant       | 32x32 luma, 16x16 Cb and 16x16 Cr; 96 beats              |
+----------------+----------------------------------------------------------+
| block          | 4x4 pixels of one plane                                  |
+----------------+----------------------------------------------------------+
| window         | 8x8 pixels of one plane at a stride of 4, four blocks    |
+----------------+----------------------------------------------------------+
| share          | the part of an unsplit 64x64 candidate in one quadrant   |
+----------------+----------------------------------------------------------+
| slot           | 96 beats of reconstruction in the partition's SRAM       |
+----------------+----------------------------------------------------------+

3. Function
===========

3.1 Windows
-----------

A quadrant has 67 windows: 7x7 in luma at pixel offsets 0, 4, ..., 24 in
each direction, and 3x3 in each chroma plane at offsets 0, 4 and 8. A
window w has source pixels x and reconstructed pixels y, and the five
moments below. All quantities are unsigned integers unless stated.

+-----------+------------------------------+-------+
| moment    | definition                   | bits  |
+===========+==============================+=======+
| Sx        | sum of x                     | 16    |
+-----------+------------------------------+-------+
| Sy        | sum of y                     | 16    |
+-----------+------------------------------+-------+
| Sxx       | sum of x*x                   | 26    |
+-----------+------------------------------+-------+
| Syy       | sum of y*y                   | 26    |
+-----------+------------------------------+-------+
| Sxy       | sum of x*y                   | 26    |
+-----------+------------------------------+-------+

The moments of a window are the sums of those of its four blocks.

3.2 Window terms
----------------

Each window gives the terms below, in this order. Widths are exact
bounds for 10-bit pixels.

+--------+----------------------------------------------------+-------+
| term   | definition                                         | bits  |
+========+====================================================+=======+
| E      | Sxx + Syy - 2*Sxy (sum of squared errors)          | 26    |
+--------+----------------------------------------------------+-------+
| Vx     | 64*Sxx - Sx*Sx (64^2 times the variance of x)      | 30    |
+--------+----------------------------------------------------+-------+
| Vy     | 64*Syy - Sy*Sy                                     | 30    |
+--------+----------------------------------------------------+-------+
| N      | 64*E - (Sx - Sy)^2  (equals Vx + Vy - 2*Cxy)       | 32    |
+--------+----------------------------------------------------+-------+
| Dn     | Vx + Vy + C2, with C2 = 2^22                       | 32    |
+--------+----------------------------------------------------+-------+
| e      | position of the leading one of Dn, 22 to 31        | 5     |
+--------+----------------------------------------------------+-------+
| m      | Dn[e-1:e-6], the six bits below the leading one    | 6     |
+--------+----------------------------------------------------+-------+
| N'     | N >> (e - 14)                                      | 16    |
+--------+----------------------------------------------------+-------+
| P      | min(511, (N' * RT[m]) >> 22)                       | 9     |
+--------+----------------------------------------------------+-------+
| k      | min(15, bit length of (Vx >> 12)), 0 for zero      | 4     |
+--------+----------------------------------------------------+-------+
| W      | WT[k], the texture weight                          | 8     |
+--------+----------------------------------------------------+-------+
| F      | (E * W) >> 7                                       | 27    |
+--------+----------------------------------------------------+-------+
| Dw     | (F * (256 + P)) >> 10                              | 27    |
+--------+----------------------------------------------------+-------+

Cxy = 64*Sxy - Sx*Sy is 64^2 times the covariance, so N/Dn is the
structural penalty 1 - (2*Cxy + C2)/(Vx + Vy + C2) of the SSIM index, and
P is that penalty in units of 1/256, between 0 and 2. C2 equals
(0.031*1023)^2 * 4096 to the nearest power of two. N is below 2 * Dn, so
N' fits 16 bits.

RT is the reciprocal table. It has 64 entries of 16 bits, fixed in logic:
RT[m] is 2^23 / (129 + 2m) rounded half up, that is
(2^24 + 129 + 2m) div (2 * (129 + 2m)). RT[0] is 65028 and RT[63] is
32897. RT[m] / 2^16 approximates the reciprocal of the mantissa of Dn at
the middle of its interval, so (N' * RT[m]) / 2^30 approximates N/Dn
without a divider.

WT is the weight table, 16 entries of 8 bits, unsigned 1.7 (128 is 1.0),
written through the register port. Vx >> 12 is the variance of x, so k
grows by one for each doubling of the source's texture and WT can lower
the weight of errors in busy areas.

3.3 Candidate cost
------------------

The distortion and cost of a candidate are given below.

+--------+----------------------------------------------------+-------+
| term   | definition                                         | bits  |
+========+====================================================+=======+
| D      | sum of Dw over the 67 windows                      | 34    |
+--------+----------------------------------------------------+-------+
| L      | (λ * R) >> 4, λ unsigned 12.4, R the rate          | 28    |
+--------+----------------------------------------------------+-------+
| J      | D + L                                              | 35    |
+--------+----------------------------------------------------+-------+
| U      | sum of the J of the four shares of an unsplit      | 37    |
|        | candidate                                          |       |
+--------+----------------------------------------------------+-------+
| S      | sum of the four best quadrant J (split cost)       | 37    |
+--------+----------------------------------------------------+-------+

Each pixel of the luma interior lies in four windows, so D is about the
quadrant's sum of squared errors times W/128 times (1 + P/256), and the
shift by 10 in Dw takes out the fourfold overlap. The rules that choose
the winners are in the Johor-MDE Interface, section 5.

4. Partition
============

4.1 Units
---------

A partition contains the units below, in data-flow order.

+-----------------------+---------------------------------------------------------+
| unit                  | function                                                |
+=======================+=========================================================+
| candidate sequencer   | registers the candidate beat, counts beats, candidates  |
|                       | and CTUs, allocates slots, drives all SRAM addresses    |
+-----------------------+---------------------------------------------------------+
| moment product array  | ``COLUMNS`` lanes forming x*x, y*y and x*y              |
+-----------------------+---------------------------------------------------------+
| window accumulators   | block sums, the pair-sum register set and one window    |
|                       | per cycle                                               |
+-----------------------+---------------------------------------------------------+
| distortion unit       | window terms of 3.2, one window per cycle               |
+-----------------------+---------------------------------------------------------+
| cost unit             | D, L and J                                              |
+-----------------------+---------------------------------------------------------+
| best-candidate compare| J against the best of the CTU; one-cycle pointer swap   |
+-----------------------+---------------------------------------------------------+
| spine and return ports| registered hops toward and from the top region          |
+-----------------------+---------------------------------------------------------+

4.2 Memories
------------

The eight SRAMs form four 160-bit banks. A bank is one
``fakeram_256x128`` (bits [127:0]) beside one ``fakeram7_256x32`` (bits
[159:128]), behind the wrapper ``mde_sram_bank``. The banks are listed
below.

+-------------------+--------------------------------------------------------+
| bank              | use                                                    |
+===================+========================================================+
| source A, B       | quadrant source, double-buffered; beat b at address b  |
+-------------------+--------------------------------------------------------+
| reconstruction 0,1| five slots; beat b of slot s in bank b mod 2 at        |
|                   | address 48*s + b/2                                     |
+-------------------+--------------------------------------------------------+

The active source bank is read whenever a beat can be taken. The idle one is
written from the spine. Each source bank has a loaded flag, set by its
96th write and cleared when the bank is released at the close of its CTU.
Each source bank also has its own copy of λ and the weight table, written
by the table beat that precedes the source on the spine.

A slot is free, filling, pending (cost not yet known, or an unsplit share
waiting for the top's verdict), best quadrant, best share, closed (best of
a CTU that waits for the top's decision), or output (being read out).
A bank serves one access a cycle. The fill write and the output read use
opposite banks, and the output read waits one cycle when they would meet.

4.3 Ports
---------

The partition's own coordinates have its inner edge (toward the top
region) on the west and its outer edge on the east. Partitions 0 and 1
are placed mirrored, so their west edge faces east. The ports are listed
below. Every output is driven by a register and every input is
registered before use. The active source bank is read in every cycle in
which ``cand_ready`` is high, with the address of the next beat, so that
the source beat leaves the SRAM together with the registered candidate
beat without ``cand_valid`` reaching an SRAM pin. A read for a beat that
does not come is not used.

+---------------------+-----+-------+------------------------------------------------+
| port                | dir | width | function                                       |
+=====================+=====+=======+================================================+
| clk                 | in  | 1     | main clock                                     |
+---------------------+-----+-------+------------------------------------------------+
| reset_n             | in  | 1     | synchronous reset from the top, active low     |
+---------------------+-----+-------+------------------------------------------------+
| scan_en             | in  | 1     | scan shift enable                              |
+---------------------+-----+-------+------------------------------------------------+
| scan_in, scan_out   | in, | 4     | scan chains                                    |
|                     | out |       |                                                |
+---------------------+-----+-------+------------------------------------------------+
| cand_valid, _ready, | in, | 1, 1, | candidate stream, south edge                   |
| _data               | out,| 192   |                                                |
|                     | in  |       |                                                |
+---------------------+-----+-------+------------------------------------------------+
| spine_in_valid,     | in  | 1, 1, | wide spine lane from the inner side            |
| _hop, _kind, _data  |     | 1, 160|                                                |
+---------------------+-----+-------+------------------------------------------------+
| spine_out_*         | out | same  | wide spine lane to the outer side              |
+---------------------+-----+-------+------------------------------------------------+
| ctrl_in_valid,      | in  | 1, 1, | narrow spine lane from the inner side          |
| _hop, _kind, _data  |     | 2, 7  |                                                |
+---------------------+-----+-------+------------------------------------------------+
| ctrl_out_*          | out | same  | narrow spine lane to the outer side            |
+---------------------+-----+-------+------------------------------------------------+
| recon_in_valid,     | in  | 1, 160| reconstruction return lane from the outer side |
| _data               |     |       |                                                |
+---------------------+-----+-------+------------------------------------------------+
| recon_out_valid,    | out | 1, 160| reconstruction return lane to the inner side,  |
| _data               |     |       | one register                                   |
+---------------------+-----+-------+------------------------------------------------+
| msg_in_valid, _data | in  | 1, 58 | outer neighbour's own message lane             |
+---------------------+-----+-------+------------------------------------------------+
| msg_own_valid, _data| out | 1, 58 | this partition's messages                      |
+---------------------+-----+-------+------------------------------------------------+
| msg_fwd_valid, _data| out | 1, 58 | outer neighbour's messages, one register       |
+---------------------+-----+-------+------------------------------------------------+

On both spine lanes a message with hop 0 is for this partition. One with
hop 1 is passed on through one register, with hop 0. The outer partition
of a side never receives hop 1, and its outer inputs are tied to 0 at the
top.

The wide lane carries, for each CTU and partition, one table beat (kind 0)
and then the 96 source beats (kind 1) of the quadrant, into the idle
source bank. The table beat holds λ in [15:0] and weight k in
[16+8k+7:16+8k].

The narrow lane carries the commands below in ``ctrl_*_data``.

+------+----------------+-------------------------------------------------------+
| kind | name           | data and action                                       |
+======+================+=======================================================+
| 0    | READ           | [6:0] beat b of the output slot; the beat returns on  |
|      |                | the reconstruction lane, in request order. The read   |
|      |                | of beat 95 frees the output slot. Up to 16 READs may  |
|      |                | be outstanding. They are served in order, one a       |
|      |                | cycle, and one that meets a fill write waits a cycle  |
|      |                | (4.2). Each beat leaves on ``recon_out`` 2 cycles     |
|      |                | after its READ is served.                             |
+------+----------------+-------------------------------------------------------+
| 1    | SHARE_VERDICT  | [0] keep; applies to the oldest unresolved share. A   |
|      |                | kept share becomes the best share of its CTU, and     |
|      |                | the previous one is freed. A dropped one is freed.    |
+------+----------------+-------------------------------------------------------+
| 2    | CTU_VERDICT    | [1:0] 0 unsplit, 1 split, 2 none; applies to the      |
|      |                | oldest closed CTU. The winning slot becomes the       |
|      |                | output slot and the other is freed. With none the     |
|      |                | reads return zero.                                    |
+------+----------------+-------------------------------------------------------+

The message lanes carry the messages below in ``msg_*_data``, kind in
[57:56]. A partition sends its own messages in the order of their events.
The COST of a candidate precedes the CLOSE of its CTU.

+------+-----------+--------------------------------------------------------------+
| kind | name      | payload                                                      |
+======+===========+==============================================================+
| 0    | COST      | [34:0] J, [46:35] mode, [47] unsplit, [48] new best of the   |
|      |           | stream (quadrant candidates only)                            |
+------+-----------+--------------------------------------------------------------+
| 1    | CLOSE     | [34:0] best quadrant J (all ones if none), [46:35] its mode, |
|      |           | [47] empty (no quadrant candidate), [48] sequence error,     |
|      |           | [52:49] unsplit shares in the CTU, saturated at 15           |
+------+-----------+--------------------------------------------------------------+
| 2    | BANK_FREE | none; a source bank was released at a CTU close              |
+------+-----------+--------------------------------------------------------------+

4.4 Pipeline and the 20-cycle bound
-----------------------------------

A candidate's cost must reach the partition's compare at most 20 cycles
after its last beat is accepted. A share's COST must leave the
partition's own message register at most 17 cycles after its last beat,
so that the top can add the inner hop, the running sum and the compare in
3 more. The stage budget is given below, counted from the cycle that
accepts the last beat.

+-----------------------------------------------+--------+------------+
| stage                                         | cycles | cumulative |
+===============================================+========+============+
| port register                                 | 1      | 1          |
+-----------------------------------------------+--------+------------+
| product array, operands and products          | 2      | 3          |
+-----------------------------------------------+--------+------------+
| block close                                   | 1      | 4          |
+-----------------------------------------------+--------+------------+
| pair sums                                     | 1      | 5          |
+-----------------------------------------------+--------+------------+
| last windows, one a cycle                     | 3      | 8          |
+-----------------------------------------------+--------+------------+
| distortion unit                               | 7      | 15         |
+-----------------------------------------------+--------+------------+
| D and J                                       | 2      | 17         |
+-----------------------------------------------+--------+------------+

The distortion unit's seven stages are: squares; Vx, Vy, N, Dn and E;
e, m and k; RT[m], WT[k] and N'; P and F; the two halves of Dw. Products
wider than 16 x 16 bits are split over two stages. Both bounds are
assertions in the RTL.

5. Top
======

The top contains the units below.

+-------------------+-----------------------------------------------------------+
| unit              | function                                                  |
+===================+===========================================================+
| source ingest     | writes the 384 beats of a CTU into two of its four banks: |
|                   | Q0 and Q1 into a west bank, Q2 and Q3 into an east bank;  |
|                   | snapshots the committed tables at the CTU's first beat    |
+-------------------+-----------------------------------------------------------+
| spine feeder      | sends each quadrant's table beat and 96 source beats once |
|                   | the partition has a free source bank, alternating beats   |
|                   | between the two partitions of a side                      |
+-------------------+-----------------------------------------------------------+
| register port     | clk_reg side, four-phase handshake crossing into ``clk``, |
|                   | shadow and committed tables, STATUS and CTU_COUNT         |
+-------------------+-----------------------------------------------------------+
| 64x64 combiner    | sums unsplit shares, keeps the best, sends share and CTU  |
|                   | verdicts, frees unmatched shares                          |
+-------------------+-----------------------------------------------------------+
| result emitter    | reads the winning slots by credit into a 16-beat buffer   |
|                   | and drives the reconstruction and decision ports          |
+-------------------+-----------------------------------------------------------+
| reset synchronizer| for ``rst_n`` and ``rst_reg_n``, behind wrappers          |
+-------------------+-----------------------------------------------------------+

The top starts with two free source banks per partition and counts them
down as it starts a CTU and up on each BANK_FREE.

The emitter reads one partition at a time, Q0 to Q3. It sends the first
READ to the next partition only after the last beat of the previous one
has reached its buffer, so beats of two partitions never meet on a return
lane, whatever read waits occurred.

The combiner tracks at most two CTUs. The k-th share of each stream in a
CTU is added to running sum k. When the fourth share arrives, the sum is
compared with the best unsplit cost of the CTU, and each partition gets a
keep or drop verdict. When a stream closes a CTU with s shares, every
share of that CTU with an index of s or more is dropped and flagged on
its stream. Once all four streams have closed a CTU and its shares are
resolved, the combiner decides the CTU, sends the CTU verdicts, and hands
the summary to the emitter.

6. Floorplan
============

6.1 Partition outline
---------------------

The partition's core is sized from its synthesized cell area at 62%
standard-cell utilization, where utilization is the standard-cell area
over the core area less the SRAMs. Taps, fillers and padding are not
counted. The height cannot go below 118 um of core, because the SRAM
columns are 84 um tall and need logic rows below them. The die width is
then rounded up to a multiple of 1.728 um (32 placement sites and 36 M5
tracks), so that the mirrored copies keep their north and south pins on
the top's tracks, and the height to a multiple of 0.54 um (two rows).

At ``COLUMNS`` = 16 the partition synthesized to 43,234 cells in run
r007, against the estimate of 62,000 instances. The floorplan figures of
that run, which set the outline, are given below. The counts of later
runs are given in 6.8.

+------------------------------------+------------------------+
| figure                             | run r007               |
+====================================+========================+
| cells, synthesized                 | 43,234                 |
+------------------------------------+------------------------+
| standard-cell area, floorplan      | 6,837.3 um2            |
+------------------------------------+------------------------+
| SRAM area                          | 7,022.4 um2            |
+------------------------------------+------------------------+
| core area                          | 18,136.4 um2           |
+------------------------------------+------------------------+
| die                                | 155.52 x 120.42 um     |
+------------------------------------+------------------------+
| utilization, floorplan             | 61.5%                  |
+------------------------------------+------------------------+
| cells, placed                      | 54,864                 |
+------------------------------------+------------------------+
| standard-cell area, placed         | 7,472.9 um2            |
+------------------------------------+------------------------+
| utilization, placed                | 67.2%                  |
+------------------------------------+------------------------+

The area alone would give a core about 115 um tall, so the height is set
by the SRAM columns and the width by the area. Placement adds buffers and
one tie cell for each scan input until the chains are stitched (7,283 tie
cells in run r007). The utilization target is therefore judged at the
floorplan stage, at 62% within 2 points.

6.2 Engine outline
------------------

The engine is a rectangle of width over height 6, within 3%, with its
long side east-west. From west to east it holds partitions 0 and 1, the
top region, and partitions 2 and 3. Partitions 0 and 1 are mirrored
about the vertical axis (MY), so that the inner edge of every partition
faces the top region. Partitions 2 and 3 are placed unmirrored (N). The
partitions stand on the south edge, and an 8 um corridor runs along the
north edge above them.

The outline follows from the partition die. The height is the partition
height plus the corridor, and the width is six times the height. The top
region takes the width that remains after four partitions and four
channels. The estimate from run r007 is given below.

+------------------------------------+-------------------------------+
| figure                             | estimate                      |
+====================================+===============================+
| height                             | 120.42 + 8 = 128.4 um         |
+------------------------------------+-------------------------------+
| width                              | 6 x 128.4 = 770.5 um          |
+------------------------------------+-------------------------------+
| partitions                         | 4 x 155.52 = 622.1 um         |
+------------------------------------+-------------------------------+
| channels                           | 4 x 10 = 40 um                |
+------------------------------------+-------------------------------+
| top region                         | 108.4 x 128.4 um              |
+------------------------------------+-------------------------------+

The 3% tolerance of the ratio allows a top region from about 85 um to
131 um wide at the same height. In 84 um columns like those of the
partition, the top's eight SRAMs take 83.6 um of that width before their
pin channels. The plan's estimate for the top is 25,000 instances of its
own.

The placed top (run r015) adds a margin of 4.32 um along the south edge
for the port buffers, since every port needs its own buffer, and puts the
partitions on the site grid and their pins on the top's tracks. The
measured outline is given below.

+------------------------------------+-------------------------------+
| figure                             | run r015                      |
+====================================+===============================+
| die                                | 797.04 x 132.84 um, 6.000:1   |
+------------------------------------+-------------------------------+
| die area                           | 105,879 um2                   |
+------------------------------------+-------------------------------+
| channels                           | 4 x 10.368 um                 |
+------------------------------------+-------------------------------+
| corridor                           | 8.1 um                        |
+------------------------------------+-------------------------------+
| top region                         | 125.4 um wide                 |
+------------------------------------+-------------------------------+
| top's own cells, synthesized       | 19,067                        |
+------------------------------------+-------------------------------+
| top region utilization             | 49.4% at the floorplan        |
+------------------------------------+-------------------------------+

The top's own logic is smaller than the estimate while the ratio fixes
the width, so the top region is about half filled.

6.3 Channels and corridor
-------------------------

The channels between neighbouring partitions, and between partitions 1
and 2 and the top region, are 10 um wide. None may be wider than 12 um.
The corridor is 8 um high. Channels and corridor contain only top-level
buffers and inverters, that is repeaters and clock buffers.

ASAP7's M7 runs vertically and the partitions own M1 to M6, so the top
cannot route east-west over a partition. Data between levels therefore
travels from neighbour to neighbour. The spine lanes leave the top region
both ways and are registered once in each partition before they go on to
the next, and the return lanes come back the same way. No top-level net
crosses a partition, and every hop spans at most one channel. The
corridor carries the clock trunk, the resets, ``scan_en``, the scan links
from the west edge and the register port wires to the top region.

6.4 SRAM placement
------------------

A partition places its eight SRAMs in two groups of four along the north
edge of its core, in 84 um columns whose tops meet the core's top edge.
A ``fakeram_256x128`` fills a column alone. Two ``fakeram7_256x32`` are
stacked in one column. The SRAM pins lie on the west edge of a macro at
R0 and on its east edge at MY. The columns are listed below from west to
east in the partition's own coordinates.

+--------+--------+-----------------------------------+---------------+
| column | orient | SRAMs, top to bottom              | gap before it |
+========+========+===================================+===============+
| 1      | MY     | reconstruction bank 0, wide       | none          |
+--------+--------+-----------------------------------+---------------+
| 2      | R0     | reconstruction bank 1, wide       | 12 um         |
+--------+--------+-----------------------------------+---------------+
| 3      | MY     | reconstruction banks 0 and 1,     | abutted       |
|        |        | narrow                            |               |
+--------+--------+-----------------------------------+---------------+
| 4      | R0     | source banks A and B, narrow      | 14 um         |
+--------+--------+-----------------------------------+---------------+
| 5      | MY     | source bank A, wide               | abutted       |
+--------+--------+-----------------------------------+---------------+
| 6      | R0     | source bank B, wide               | 12 um         |
+--------+--------+-----------------------------------+---------------+

In each group the two wide SRAMs face one 12 um pin channel, and the two
narrow pairs face the 14 um gap between the groups, where the product
array rises. The pin channels hold the SRAM read registers and the hold
buffers of the SRAM inputs. The row of columns is centred in the core and
leaves about 34 um of logic rows below it. A column after a gap starts on
the site grid, and an abutted column starts at the edge of the one before
it, because the SRAM widths (16.72 and 8.36 um) are off the site grid.
Every SRAM carries a halo of 1.08 um.

The top region holds its own eight SRAMs, the two west source banks that
feed partitions 0 and 1 and the two east banks that feed partitions 2 and
3. Their columns are set with the top's floorplan under the same rules:
every SRAM inside the core with its pin edge facing a strip of at least
5 um free of macros, and no two SRAMs overlapping.

6.5 Pins
--------

Partition pins are given in the partition's own coordinates, with the
inner edge on the west. Horizontal pins are on M4 and vertical pins on
M5. The pin edges of both levels are listed below by interface.

+-----------+----------------------------------+------+-------------------------------+
| level     | interface and ports              | edge | place                         |
+===========+==================================+======+===============================+
| partition | candidate stream, ``cand_*``     | S    | spread in bit order from 20%  |
|           |                                  |      | to 80% of the edge, under the |
|           |                                  |      | product array                 |
+-----------+----------------------------------+------+-------------------------------+
| partition | inner lanes, ``spine_in_*``,     | W    | 3% to 97% of the edge         |
|           | ``ctrl_in_*``, ``recon_out_*``,  |      |                               |
|           | ``msg_own_*``, ``msg_fwd_*``     |      |                               |
+-----------+----------------------------------+------+-------------------------------+
| partition | outer lanes, ``spine_out_*``,    | E    | 3% to 97% of the edge         |
|           | ``ctrl_out_*``, ``recon_in_*``,  |      |                               |
|           | ``msg_in_*``                     |      |                               |
+-----------+----------------------------------+------+-------------------------------+
| partition | ``clk``, ``reset_n``,            | N    | 46% to 54% of the edge, in    |
|           | ``scan_en``, ``scan_in``,        |      | the gap between the SRAM      |
|           | ``scan_out``                     |      | groups                        |
+-----------+----------------------------------+------+-------------------------------+
| top       | source, ``src_*``                | S    | within the top region         |
+-----------+----------------------------------+------+-------------------------------+
| top       | candidate stream q, ``candq_*``  | S    | within the span of partition q|
+-----------+----------------------------------+------+-------------------------------+
| top       | reconstruction and decision,     | N    | over the top region           |
|           | ``recon_*``, ``dec_*``           |      |                               |
+-----------+----------------------------------+------+-------------------------------+
| top       | ``clk``, ``rst_n``               | N    | within 5 um of the centre     |
+-----------+----------------------------------+------+-------------------------------+
| top       | register port, ``reg_*``,        | W    | anywhere on the edge          |
|           | ``clk_reg``, ``rst_reg_n``       |      |                               |
+-----------+----------------------------------+------+-------------------------------+
| top       | scan, ``scan_en``, ``scan_in``,  | W    | anywhere on the edge          |
|           | ``scan_out``                     |      |                               |
+-----------+----------------------------------+------+-------------------------------+

The engine has no pins on its east edge. Every pin lies within 0.05 um of
its level's outline.

6.6 Routing layers
------------------

The layers of each level are given below. M8 and M9 carry power only.

+-----------+---------------------+-----------------+---------------------------+
| level     | signals             | clock trunk     | power                     |
+===========+=====================+=================+===========================+
| partition | M1 to M6, M1 for    | M5 and M6       | M1 and M2 rails, M5 and   |
|           | cell pins only      |                 | M6 straps, pins on M6     |
+-----------+---------------------+-----------------+---------------------------+
| top       | M1 to M7, M1 for    | M6 and M7       | M8 and M9 mesh, M7 stubs  |
|           | cell pins only      |                 |                           |
+-----------+---------------------+-----------------+---------------------------+

A partition has no metal on M7. Over the partitions the top uses M7 for
its power stubs only.

6.7 Manufacturability rules
---------------------------

The three yield rules of the Johor-MDE Manufacturability Rules, section 1,
apply to both levels: one site of padding on each side of every cell with
five or more signal pins (R1), clock trunk nets on their level's two
clock layers (R2), and every fourth M7 track over the whole outline free
of block metal (R3). Padding applies from the first placement, so the
utilization figures of 6.1 already carry it.

6.8 Outline at RTL freeze
-------------------------

The RTL is frozen at commit cd707b2, whose RTL is that of the earlier
freeze of run r026. The outline that it gives, by the rules of 6.1 and
6.2, is listed below. Later RTL changes need a reason from a report, a
review or a failing test.

+------------------------------------+-------------------------------+
| figure                             | at RTL freeze                 |
+====================================+===============================+
| partition cells, synthesized       | 41,616 at COLUMNS = 16        |
+------------------------------------+-------------------------------+
| top's own cells, synthesized       | 19,661, besides its 8 SRAMs   |
|                                    | and the 4 partitions          |
+------------------------------------+-------------------------------+
| partition die                      | 155.52 x 120.42 um,           |
|                                    | 18,728 um2                    |
+------------------------------------+-------------------------------+
| engine die                         | 797.04 x 132.84 um, 6.000:1,  |
|                                    | 105,879 um2                   |
+------------------------------------+-------------------------------+

The cell counts of the levels are given below for the runs that set or
signed off the outline. Synthesized counts are those of the synthesis
report less the SRAMs and partitions, and placed counts are those of the
final stage's report, without taps and fill. ``COLUMNS`` is 16, the
largest accepted value, in every run.

+------------------------------+-----------+-----------+-----------+-----------+
| figure                       | r007      | r036      | r041      | r042      |
+==============================+===========+===========+===========+===========+
| partition, synthesized       | 43,234    | 41,616    | 42,580    | 42,580    |
+------------------------------+-----------+-----------+-----------+-----------+
| partition, placed and routed | 54,864    | 50,688    | 50,771    | 50,771    |
+------------------------------+-----------+-----------+-----------+-----------+
| top's own, synthesized       | 19,067    | 19,661    | 19,716    | 19,716    |
+------------------------------+-----------+-----------+-----------+-----------+
| top's own, placed and routed |           | 34,507    | 35,920    | 35,774    |
+------------------------------+-----------+-----------+-----------+-----------+

Before the freeze, run r007 counted the partition after placement only,
and the top's figure in that column is from its first floorplan (run
r015). Run r036 is the partition at the freeze, and the top's figures in
that column are those of the same RTL (synthesis at the freeze, layout
run r035). The partition of runs r041 and r042 has the RTL of the
freeze, and its synthesis inputs differ. The candidate input budgets of
section 10.4, tightened after the freeze, add 658 cells (42,274 with the
synthesis settings of the freeze), and the synthesis aim per level adds
306. The top's own count grew by 55 cells, 34 of them from its
synthesis aim of 95% of the period and the rest from the post-freeze
change of commit 6aeea4b. In the partition's RTL, the sequencer repair
of commit 7b2c400 is the only change of logic since the freeze (table
below).

The engine of run r042 is therefore 4 x 50,771 + 35,774 = 238,858
placed cells and 40 SRAMs, against the estimate of 273,000 instances
(4 x 62,000 + 25,000). Synthesized, it is 4 x 42,580 + 19,716 = 190,036
cells. That design is 12.5% under the estimate at the largest value of
the sizing parameter, and no function was added or removed to approach
it.

The changes made after the freeze are listed below, each with the report
or need that called for it. None changes the outline.

+---------+-------------------------------------------+----------------------------+
| commit  | change                                    | reason                     |
+=========+===========================================+============================+
| 6aeea4b | The table snapshot gates of the source    | Top setup at SS missed by  |
|         | ingest are enabled from registers only,   | 29.5 ps from src_valid to  |
|         | and the reconstruction buffer count is    | the snapshot gates and by  |
|         | formed ahead of ``recon_ready``.          | 13.7 ps from recon_ready   |
|         |                                           | (run r037).                |
+---------+-------------------------------------------+----------------------------+
| f3f9b74 | The RTL assertions arm after eight cycles | The gate-level simulation  |
|         | of reset instead of one. The netlists are | of the routed top failed   |
|         | unchanged.                                | from one random start      |
|         |                                           | state, whose reset         |
|         |                                           | pipeline showed a short    |
|         |                                           | false reset (run r041).    |
+---------+-------------------------------------------+----------------------------+
| 5043f7a | Release 1.1: the early termination        | The prediction pipe stops  |
|         | threshold ETHRESH and the flag ``below``  | its candidate search for a |
|         | of best-update records (section 12),      | quadrant once a candidate  |
|         | released as ``eco/release_1_1.patch`` and | is good enough. The layout |
|         | a functional ECO on the routed 1.0 top.   | was frozen (run r050).     |
|         | The RTL holds it from release 1.4.        |                            |
+---------+-------------------------------------------+----------------------------+
| 5366669 | Release 1.3: STATUS bit 9, the sticky     | Firmware that polls STATUS |
|         | flag of a saturated winning cost, and ID  | must see a saturated       |
|         | 0x4D44_4502 (section 14), released as     | winning cost. The base     |
|         | ``eco/release_1_3.patch`` and a           | layers of release 1.2 were |
|         | metal-only fix on the spare cells of      | kept.                      |
|         | release 1.2. The RTL holds it from        |                            |
|         | release 1.4.                              |                            |
+---------+-------------------------------------------+----------------------------+
| 7b2c400 | Release 1.4, partition: a first beat that | Without it, a CTU closed   |
|         | changes the sequence bit closes the open  | by a missing ``last`` flag |
|         | CTU on the conditions of a close token,   | is decided only once the   |
|         | and waits in the port register until its  | next CTU's source has      |
|         | own CTU admits it                         | reached the partition. The |
|         | (``mde_candidate_sequencer.sv``).         | pause run's sequence_close |
|         |                                           | case fails (11.2).         |
+---------+-------------------------------------------+----------------------------+
| 7b2c400 | Release 1.4, top: the clk side of the     | Without it, a pulse of     |
|         | register handshake resets from            | ``rst_reg_n`` across one   |
|         | ``host_reset_n`` through                  | or two ``clk_reg`` edges   |
|         | ``u_handshake_reset_sync``, the clk_reg   | lets the clk side carry    |
|         | side is held to the end of the register   | out the cut access again   |
|         | behind its synchronizer, and ``reg_ack``  | and the clk_reg side       |
|         | and ``reg_rdata`` are gated with that     | acknowledge it in the      |
|         | reset (7.4, 10.2). The change is in       | cycle of the next request. |
|         | ``mde_top.sv``, ``mde_register_host.sv``  | The reset_reg run fails    |
|         | and ``mde_register_port.sv``, and         | with ``reg_ack`` high and  |
|         | sign-off's crossing list names            | no request after a write   |
|         | ``u_handshake_reset_sync``.               | cut at edge 4 (11.2).      |
+---------+-------------------------------------------+----------------------------+
| 5a007cf | Release 1.5, top: ``reg_ack`` and         | Without it, an access cut  |
|         | ``reg_rdata`` are also gated with         | at the one edge that sees  |
|         | ``u_host_pin_reset_sync``, which          | a pulse of ``rst_reg_n``   |
|         | ``rst_reg_n`` clears directly (7.4, 8.1,  | shows its acknowledge in   |
|         | 10.2). The change is in ``mde_top.sv``,   | the next cycle, where a    |
|         | ``mde_register_host.sv`` and the new      | request raised then takes  |
|         | ``mde_async_reset_sync.sv``.              | it and is never performed. |
|         |                                           | The reset_reg run fails at |
|         |                                           | edges 5 to 8 (11.2).       |
+---------+-------------------------------------------+----------------------------+
| 1eb3ee0 | Release 1.6, top: ``reg_ack`` and         | Without it, an acknowledge |
|         | ``reg_rdata`` are also gated with the     | hidden by a pulse of       |
|         | registered sample of ``reg_req`` (7.4,    | ``rst_reg_n`` that no      |
|         | 10.2). The change is in                   | ``clk_reg`` edge sees      |
|         | ``mde_register_host.sv``.                 | shows again after the      |
|         |                                           | requester has lowered its  |
|         |                                           | request, and the next      |
|         |                                           | request takes it. The      |
|         |                                           | reset_reg run fails        |
|         |                                           | (11.2).                    |
+---------+-------------------------------------------+----------------------------+

7. Clocks and resets
====================

7.1 Clocks
----------

The engine has two clocks, listed below. In shift mode both run at 5 ns.

+-------------+------------+------------+---------------------------------------+
| clock       | functional | shift      | registers                             |
+=============+============+============+=======================================+
| ``clk``     | 709 ps     | 5 ns       | the partitions, and the top except    |
|             |            |            | the clk_reg side of the register port |
+-------------+------------+------------+---------------------------------------+
| ``clk_reg`` | 10 ns      | 5 ns       | the clk_reg side of the register port |
+-------------+------------+------------+---------------------------------------+

``clk_reg`` is asynchronous to ``clk``. The two domains meet only in the
register port, through the handshake of 7.5.

7.2 Clock trees
---------------

The top's tree runs from the ``clk`` pin at the centre of the north edge
along the corridor to the top region and to the clock pin of each
partition, which stands in the gap between its SRAM groups. Each
partition builds its own tree from its clock pin. Clock trunk nets, those
above the leaf buffers, are routed on M6 and M7 at the top and on M5 and
M6 in a partition. The SRAM clock pins hang on the same tree as the
registers around them.

Every register and SRAM of the hierarchy is balanced to one insertion
delay of about 600 ps. A partition register gets about 300 ps of trunk to
its partition's clock pin and about 300 ps inside the partition. The
top's own registers and SRAMs get the full insertion from the top's tree,
because a register at half the insertion would see about 300 ps of skew
on every path across the boundary. The limits are given below.

+----------------------------------------------+-----------+
| figure                                       | limit     |
+==============================================+===========+
| insertion delay, ``clk`` pin to any register | 650 ps    |
+----------------------------------------------+-----------+
| skew across the hierarchy                    | 120 ps    |
+----------------------------------------------+-----------+

``clk_reg`` reaches only the top region, from the west edge along the
corridor, and is not balanced with ``clk``. Up to run r007 no clock tree
was built, so every timing figure of this specification rests on ideal
clocks.

7.3 Clock gates
---------------

Clock gates are ASAP7 integrated clock gates behind the wrapper
``mde_clock_gate``. Their test enable is ``scan_en``, so in shift mode
every gate passes the clock.

A gate in front of a pipeline is enabled by the OR of the valid bits of
all stages behind it and by the synchronous reset. The valid chain itself
runs on the ungated clock. A pipeline therefore always drains when its
input stops, and a reset always clears it. A gate in front of a register
that loads on an event is enabled by that event and by the reset. The
gates are listed below.

+-----------+---------------------------------+---------------------------------+
| level     | gated registers                 | enable, each with the reset     |
+===========+=================================+=================================+
| partition | product array operands          | candidate beat at the array's   |
|           |                                 | input                           |
+-----------+---------------------------------+---------------------------------+
| partition | product array and window        | any valid bit in the product    |
|           | accumulators                    | array or the accumulators       |
+-----------+---------------------------------+---------------------------------+
| partition | distortion unit                 | a window at its input or any    |
|           |                                 | valid bit inside it             |
+-----------+---------------------------------+---------------------------------+
| partition | table registers of each source  | table beat into that bank       |
|           | bank                            |                                 |
+-----------+---------------------------------+---------------------------------+
| top       | shadow tables                   | write to LAMBDA or a WEIGHT     |
+-----------+---------------------------------+---------------------------------+
| top       | committed tables                | write to COMMIT                 |
+-----------+---------------------------------+---------------------------------+
| top       | table snapshot of each of the   | every cycle in which that       |
|           | two CTU source buffers          | buffer is ready for the first   |
|           |                                 | beat of a CTU, up to and with   |
|           |                                 | the cycle that takes it         |
+-----------+---------------------------------+---------------------------------+
| top       | each entry of the combiner's    | cost pushed into that entry     |
|           | cost queues                     |                                 |
+-----------+---------------------------------+---------------------------------+
| top       | each entry of the emitter's     | reconstruction beat into that   |
|           | 16-beat buffer                  | entry                           |
+-----------+---------------------------------+---------------------------------+

The reset of the shadow and committed tables is the combined reset that
sets their power-on values (Johor-MDE Interface, section 8).

7.4 Resets
----------

``rst_n`` and ``rst_reg_n`` are asynchronous at the pins. They reach the
logic through two-flop synchronizers, ``mde_reset_sync``, whose flops
have no reset, so both the assertion and the release reach the logic
synchronously. Inside the engine every reset is synchronous, because no
ASAP7 scan flop has an asynchronous reset. The one exception is
``u_host_pin_reset_sync``, an ``mde_async_reset_sync`` whose two flops
``rst_reg_n`` clears directly and which gates only the ``reg_ack`` and
``reg_rdata`` pins. The synchronizers are listed below.

+------------------+-------------+----------------------------+--------------------------------+
| input            | clock       | synchronizer               | resets                         |
+==================+=============+============================+================================+
| ``rst_n``        | ``clk``     | ``u_reset_sync``           | the engine, and the partitions |
|                  |             |                            | through their ``reset_n``      |
|                  |             |                            | pins, while register requests  |
|                  |             |                            | wait                           |
+------------------+-------------+----------------------------+--------------------------------+
| ``rst_reg_n``    | ``clk_reg`` | ``u_host_reset_sync``,     | the clk_reg side of the        |
|                  |             | then the register          | register handshake, and        |
|                  |             | ``host_reset_n``           | ``reg_ack`` and ``reg_rdata``  |
+------------------+-------------+----------------------------+--------------------------------+
| ``rst_reg_n``    | ``clk_reg`` | ``u_host_pin_reset_sync``, | ``reg_ack`` and ``reg_rdata``, |
|                  |             | cleared by the pin         | through the clear              |
+------------------+-------------+----------------------------+--------------------------------+
| ``host_reset_n`` | ``clk``     | ``u_handshake_reset_sync`` | the clk side of the register   |
|                  |             |                            | handshake (``u_req_sync``,     |
|                  |             |                            | ``engine_ack``)                |
+------------------+-------------+----------------------------+--------------------------------+
| ``rst_reg_n``    | ``clk``     | ``u_register_reset_sync``  | the table registers, only      |
|                  |             |                            | together with ``rst_n``        |
+------------------+-------------+----------------------------+--------------------------------+

The synchronized ``rst_n`` goes straight to the flops that drive the
valid and ready outputs of both levels, and through one more register to
all other logic. Each partition registers its ``reset_n`` pin once, as
the top does, so both levels leave reset in the same cycle. The cycles
after ``rst_n`` falls are counted below in rising edges of ``clk``.

+------+-----------------------------------------------------------+
| edge | effect                                                    |
+======+===========================================================+
| 1    | first synchronizer stage takes the reset                  |
+------+-----------------------------------------------------------+
| 2    | synchronized reset asserted                               |
+------+-----------------------------------------------------------+
| 3    | every valid and ready output low, so no transfer is       |
|      | accepted from here on                                     |
+------+-----------------------------------------------------------+
| 4    | all other registers cleared                               |
+------+-----------------------------------------------------------+

Transfers that complete at edges 1 and 2 are discarded. The release takes
the same path, so the engine accepts transfers again within 4 cycles of
``rst_n`` rising. The effects of each reset alone are given in the
Johor-MDE Interface, section 8.

The clk_reg side of the register handshake is held in reset from the
output of ``u_host_reset_sync`` to the end of the register behind it,
``host_reset_n``, so its reset lasts one ``clk_reg`` cycle longer than
the synchronizer output. ``host_reset_n`` crosses into ``clk`` to reset
the clk side of the handshake, so both sides follow one ``clk_reg``
sample of ``rst_reg_n``. The clk side is released at least a whole
``clk_reg`` cycle after the clk_reg side has dropped its request, and
never while a request cut by the reset is still up. ``reg_ack`` and
``reg_rdata`` are gated with the clk_reg side's reset, with
``u_host_pin_reset_sync`` and with the registered sample of ``reg_req``
(10.2). The fall of ``rst_reg_n`` clears ``u_host_pin_reset_sync`` at
once, and the path through the clear has one ``clk_reg`` period with the
output budget outside (10.5). Both pins are therefore low at the
requester within one ``clk_reg`` period of the fall, which is the bound
of the Johor-MDE Interface, section 8. The cycles after ``rst_reg_n``
falls are counted below in rising edges of ``clk_reg``.

+------+-----------------------------------------------------------+
| edge | effect                                                    |
+======+===========================================================+
| fall | ``u_host_pin_reset_sync`` cleared                         |
+------+-----------------------------------------------------------+
| 1    | first synchronizer stage takes the reset                  |
+------+-----------------------------------------------------------+
| 2    | synchronized reset asserted                               |
+------+-----------------------------------------------------------+
| 3    | clk_reg side of the handshake cleared, ``host_reset_n``   |
|      | low                                                       |
+------+-----------------------------------------------------------+

Where the fall misses the setup window of edge 1, each step from edge 1
comes one edge later. ``reg_ack`` and ``reg_rdata`` stay low until the
first access after the reset is acknowledged. ``u_host_pin_reset_sync``
is released at the second rising edge of ``clk_reg`` after ``rst_reg_n``
rises, and by then the synchronized reset holds both pins low until the
flops behind them are cleared. An access that completes at edge 1 is
therefore never acknowledged, even where the pulse ends just after that
edge and the requester raises its next request in the same cycle. The
clk side of the handshake is cleared at the third rising edge of ``clk``
after edge 3, or the fourth, which in functional mode lies within the
same ``clk_reg`` cycle. A pulse of ``rst_reg_n`` that is low at one
rising edge of ``clk_reg`` is a full reset of the register port. A pulse
that no rising edge of ``clk_reg`` sees leaves the handshake as it is,
and ``reg_ack`` and ``reg_rdata`` are low until the second rising edge
of ``clk_reg`` after it ends. The pulse can hide an acknowledge that the
requester has already seen, and the requester may then lower its request
and raise the next one while both pins are low. The registered request
keeps that acknowledge hidden from the edge that samples the request low
until the acknowledge flop clears at the next one. Such a pulse alone
resets nothing, and with ``rst_n`` it resets the table registers where
both pins are low at one rising edge of ``clk``. The clear needs a pulse of about 40 ps at
SS, so the Johor-MDE Interface, section 8, asks for 100 ps.

7.5 Clock-domain crossings
--------------------------

The register port crosses between the domains with a four-phase
handshake. The request crosses into ``clk`` and the acknowledge back into
``clk_reg``, each through a two-flop synchronizer, ``mde_sync``. Address,
write data and read data are held stable for the whole handshake and
cross without synchronizers. The reset of the handshake crosses as well.
``host_reset_n``, the clk_reg side's registered sample of ``rst_reg_n``,
enters ``clk`` through ``u_handshake_reset_sync`` and resets the clk side
(7.4), so that both sides follow one sample of the pin. The reset pins
are the only other asynchronous inputs. ``rst_reg_n`` also clears
``u_host_pin_reset_sync`` directly, whose release passes through both
of its flops.

8. Scan and test
================

8.1 Scan flops
--------------

Every flop but two is a scan flop. Synthesis maps registers to DFFHQN,
and the floorplan stage replaces each with the SDFH of the same drive
and threshold flavour, with SE on ``scan_en``. SDFH has a QN output only,
so each flop inverts and every chain inverts once per flop. Resets are
synchronous elsewhere, because no ASAP7 scan flop has an asynchronous
reset. The two exceptions are the flops of ``u_host_pin_reset_sync``
(7.4), which ``rst_reg_n`` clears directly. They are DFFASRHQN cells on
no chain. The first takes the constant 1 and the second the first, so
a test controls them from ``rst_reg_n`` and observes them at
``reg_ack`` and ``reg_rdata``. The floorplan check allows no other
flop without scan. The chains are stitched in the layout flow by placement location,
and every scan input is tied low until then.

From release 1.2 each level also holds spare scan flops (section 13),
named ``spare_*``, whose D, SI, SE and clock are tied low. They stand on
no chain until a metal fix takes them, and the floorplan check counts
them apart from the flops that must be on a chain.

8.2 Chains
----------

The engine has 20 chains. They are listed below.

+---------------+-----------------------+-------------+-----------------------+
| chains        | registers             | clock       | pins                  |
+===============+=======================+=============+=======================+
| 4q to 4q + 3  | every flop of         | ``clk``     | partition             |
|               | partition q           |             | ``scan_in[3:0]``,     |
|               |                       |             | ``scan_out[3:0]``     |
+---------------+-----------------------+-------------+-----------------------+
| 16 to 18      | top, ``clk`` domain   | ``clk``     | top only              |
+---------------+-----------------------+-------------+-----------------------+
| 19            | top, ``clk_reg``      | ``clk_reg`` | top only              |
|               | domain                |             |                       |
+---------------+-----------------------+-------------+-----------------------+

Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]`` of the
top. The partition chains carry nothing but the partition's flops, every
one of them but the tied spare flops of release 1.2. No
chain mixes clock domains, and no chain ends on the first stage of a
synchronizer. A partition holds 7,201 flops (run r007), so its chains are
about 1,800 flops long.

8.3 Modes
---------

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1,
both clocks run at 5 ns (200 MHz), and every clock gate passes the clock.
The constraints cover these two modes. A capture cycle is a functional
cycle with ``scan_en`` at 0. The timing of the scan pins in both modes is
given in section 10.

9. Power
========

9.1 Supply and grid
-------------------

The engine has one supply, ``VDD`` and ``VSS``, in one voltage domain.
The grid of each level is given below.

+-----------+--------+-------------------+-------------------------------------+
| level     | layer  | form              | size                                |
+===========+========+===================+=====================================+
| partition | M1, M2 | rails on the rows | 0.018 um wide                       |
+-----------+--------+-------------------+-------------------------------------+
| partition | M5     | straps            | 0.120 um wide, 4.32 um pitch        |
+-----------+--------+-------------------+-------------------------------------+
| partition | M6     | straps, supply    | 0.288 um wide, 8.64 um pitch        |
|           |        | pins              |                                     |
+-----------+--------+-------------------+-------------------------------------+
| top       | M8, M9 | mesh, fed at the  | set with the top's grid             |
|           |        | chip's bumps on   |                                     |
|           |        | M9                |                                     |
+-----------+--------+-------------------+-------------------------------------+
| top       | M7     | stubs from the    | minimum width, single cuts          |
|           |        | mesh to the M6    |                                     |
|           |        | pins below        |                                     |
+-----------+--------+-------------------+-------------------------------------+

The partition's M5 straps run over its SRAMs and drop vias onto the SRAM
supply bars on M4. Tap cells stand every 25 um along the rows. The top
reaches each partition's M6 supply pins, and the grid of its own rows,
through M7 stubs on free tracks only, because a wide M7 strap does not
fit between two reserved tracks. M8 and M9 carry the current along the
engine.

9.2 Static IR drop
------------------

The static drop limit is 3% on each rail. The drop of a partition and the
drop of the top above it add, so the limit is split as given below.

+-----------+---------------------------------------------+--------+
| level     | path                                        | limit  |
+===========+=============================================+========+
| partition | M6 supply pins to every cell and SRAM       | 1.0%   |
+-----------+---------------------------------------------+--------+
| top       | M9 bump pins to every cell, SRAM and        | 2.0%   |
|           | partition supply pin                        |        |
+-----------+---------------------------------------------+--------+

9.3 Power figures
-----------------

The SRAMs are counted at the fixed figures below.

+-------------------------+-----------+-------+----------+
| SRAM                    | each      | count | per level|
+=========================+===========+=======+==========+
| ``fakeram_256x128``     | 1.5 mW    | 4     | 6.0 mW   |
+-------------------------+-----------+-------+----------+
| ``fakeram7_256x32``     | 0.6 mW    | 4     | 2.4 mW   |
+-------------------------+-----------+-------+----------+

Each level's eight SRAMs thus take 8.4 mW, and the engine's forty take
42 mW. The power of the standard cells is computed on the final netlist
with extracted parasitics, from the switching activity of the testbench's
workload run (11.2) at the functional period. The IR drop of 9.2 is
analysed at that power. Figures that include the SRAM power are
estimates. The measured figures stand in the run records.

10. Timing budget
=================

10.1 Corners
------------

Timing is judged at the corners below, in both modes.

+--------------------+------------------------------------------------------+
| check              | corner                                               |
+====================+======================================================+
| setup              | SS, 0.63 V, 100 C                                    |
+--------------------+------------------------------------------------------+
| hold               | FF, 0.77 V, 0 C                                      |
+--------------------+------------------------------------------------------+
| on-chip variation  | 5% early and late, on cell and net delays            |
+--------------------+------------------------------------------------------+
| uncertainty        | 21 ps for setup, 8 ps for hold                       |
+--------------------+------------------------------------------------------+
| SRAM derate        | 10% early and late on the SRAM cells                 |
+--------------------+------------------------------------------------------+

The kit's SRAM views exist at the typical corner only and serve both
corners under their own derate. Every timing figure that includes an SRAM
path is therefore an estimate.

10.2 Stage budget
-----------------

A register-to-register stage at SS splits the 709 ps period as below.
The SDFH scan multiplexer lies in front of the flop's storage, so its
delay is part of the setup time.

+---------------------------------------------------+---------+
| share                                             | ps      |
+===================================================+=========+
| setup uncertainty                                 | 21      |
+---------------------------------------------------+---------+
| clock to output of the launching scan flop        | 80      |
+---------------------------------------------------+---------+
| setup of the capturing scan flop, with its mux    | 32      |
+---------------------------------------------------+---------+
| OCV on the clock paths that the two flops do not  | 15      |
| share                                             |         |
+---------------------------------------------------+---------+
| logic and wire                                    | 561     |
+---------------------------------------------------+---------+

The flop figures are rounded from the worst placed path of run r007
(81.9 ps clock to output of an SDFHx1, and 31.8 ps setup). About 560 ps of logic
per stage is the design rule, so products wider than 16 x 16 bits take
two stages. Every top-level port, every partition port and every SRAM
output is registered, except ``reg_ack`` and ``reg_rdata``. These leave
their flops through one AND gate with the clk_reg side's reset, with
``u_host_pin_reset_sync`` and with the registered sample of ``reg_req``
(7.4), all from flops on the same clock. Without the gate, an access that
completes on an edge that sees a short ``rst_reg_n`` pulse would show its
acknowledge in the cycle after the pulse, and an acknowledge hidden by a
pulse that no edge sees would show again after the requester had lowered
its request. In both cases the requester would take it for the
acknowledge of its next request. The gate also lowers ``reg_ack`` at the
edge that samples ``reg_req`` low, one edge before the acknowledge flop
clears. Their budgets (10.3) leave 5 ns of the ``clk_reg`` period in
functional mode and 3 ns in shift mode for a flop and one gate, so the
gate costs no timing. The path from the ``rst_reg_n`` pin through the
clear of ``u_host_pin_reset_sync`` has one ``clk_reg`` period, of which
the output budget is outside (10.5).

10.3 Top-level ports
--------------------

Port budgets are counted from the mean clock arrival at the level's
registers, so they hold whatever the insertion delay. The budgets of the
top are listed below. Every minimum delay is 0.

+------------------------------------------+-----+-------------+-----------+
| ports                                    | dir | functional  | shift     |
+==========================================+=====+=============+===========+
| ``src_valid``, ``src_data``              | in  | 320 ps      | 320 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``candq_valid``, ``candq_data``          | in  | 280 ps      | 280 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``recon_ready``, ``dec_ready``           | in  | 280 ps      | 280 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``src_ready``, ``candq_ready``           | out | 280 ps      | 280 ps    |
+------------------------------------------+-----+-------------+-----------+
| ``recon_valid``, ``recon_data``,         | out | 280 ps      | 280 ps    |
| ``dec_valid``, ``dec_data``              |     |             |           |
+------------------------------------------+-----+-------------+-----------+
| ``reg_req``, ``reg_write``,              | in  | 5 ns        | 2 ns      |
| ``reg_addr``, ``reg_wdata``              |     |             |           |
+------------------------------------------+-----+-------------+-----------+
| ``reg_ack``, ``reg_rdata``               | out | 5 ns        | 2 ns      |
+------------------------------------------+-----+-------------+-----------+
| ``scan_in``, ``scan_out``                | in, | 70 ps       | 2 ns      |
|                                          | out |             |           |
+------------------------------------------+-----+-------------+-----------+

The register port pins and the pins of scan chain 19 are timed against
``clk_reg``, all others against ``clk``. Inputs are driven by a BUFx2,
and outputs carry 5 fF. The constraints of both modes and the top's
sign-off configuration hold these budgets.

The chip drives and reads the scan pins in shift mode only. In
functional mode they take 70 ps outside the block, because their links
to partitions 2 and 3 run the length of the corridor. On the routed top
of run r063 the link from ``scan_in[10]`` to its first flop in
partition 2 took 466 ps at SS, 331 ps of it in the top's repeaters. The
70 ps are short of the 280 ps output delay that the other ports keep,
which is a miss. The routed top of run r063 meets 70 ps and misses
280 ps, as listed below.

+-----------------------------+-----------+-----------------------+---------------+
| pins and check              | endpoints | slack at 280 ps       | slack at 70 ps|
+=============================+===========+=======================+===============+
| ``scan_in``, setup at SS    | 20        | -158.8 ps, a miss     | 51.2 ps       |
+-----------------------------+-----------+-----------------------+---------------+
| ``scan_out``, setup at SS   | 20        | -110.1 ps, a miss     | 99.9 ps       |
+-----------------------------+-----------+-----------------------+---------------+
| ``scan_in``, hold at FF     | 20        | 51.2 ps               | 51.2 ps       |
+-----------------------------+-----------+-----------------------+---------------+
| ``scan_out``, hold at FF    | 20        | 108.2 ps              | 108.2 ps      |
+-----------------------------+-----------+-----------------------+---------------+

``scan_en`` has no budget within one cycle. It is quasi-static, and the
constraints hold it at 0 in the functional mode and at 1 in the shift
mode by case analysis, so sign-off does not time it. A change of
``scan_en`` must be launched at least one shift period, 5 ns, before the
first edge of ``clk`` or ``clk_reg`` that depends on the new value,
counted from the mean clock arrival like the port budgets. An at-speed
pattern therefore launches on capture, never on shift, and the first
shift edge comes 5 ns or more after ``scan_en`` rises. The 5 ns are
shared as below.

+-------------------------------------------------------------+---------+
| share                                                       | ps      |
+=============================================================+=========+
| chip, from the launching edge to the top's ``scan_en`` pin  | 280     |
+-------------------------------------------------------------+---------+
| top, from its pin to the ``scan_en`` pins of the partitions | 3,720   |
+-------------------------------------------------------------+---------+
| partition, from its pin to every scan flop and clock gate,  | 1,000   |
| setup and uncertainty included                              |         |
+-------------------------------------------------------------+---------+
| settling time of ``scan_en``                                | 5,000   |
+-------------------------------------------------------------+---------+

A partition's tree spans one partition and is laid out within one main
cycle behind its 300 ps input budget, so 1 ns leaves it ample margin.
The top's tree crosses the die, and layout bounds it by the settling
time alone, so repair builds it from small buffers. On the routed top of
run r063 it reached partition 3 about 2.24 ns after the pin.

The scan enable check (``make scan-enable``) times the settling time on
the routed netlist of a level with its extracted parasitics. The case
analysis on ``scan_en`` is lifted, and every path from the pin must end
within 5 ns at SS. The partition is timed alone, with 4 ns in front of
its pin. The top is timed flat, with the partitions' netlists and
parasitics and 280 ps in front of its pin, so its figure covers the
whole block. The SE pin of each scan flop and the test enable of each
clock gate must be reached. Hold is timed at FF from a change at an edge
of either clock with no delay outside the block. The chip therefore must
not change ``scan_en`` before the mean clock arrival of the edge that
launches the change, which a register on its balanced tree meets. The
figures of run r063 are listed below.

+------------------------------------------+-----------+-------------------------+
| level and check                          | endpoints | worst slack             |
+==========================================+===========+=========================+
| partition, settling in 5 ns at SS        | 7,206     | 618.7 ps                |
+------------------------------------------+-----------+-------------------------+
| partition, hold at FF                    | 7,206     | 30.3 ps                 |
+------------------------------------------+-----------+-------------------------+
| top with partitions, settling in 5 ns at | 36,761    | 2,057.5 ps              |
| SS                                       |           |                         |
+------------------------------------------+-----------+-------------------------+
| top with partitions, hold at FF          | 36,761    | 118.4 ps                |
+------------------------------------------+-----------+-------------------------+
| top with partitions, settling in one     | 36,761    | -2,233.5 ps             |
| main cycle (709 ps) at SS                |           |                         |
+------------------------------------------+-----------+-------------------------+

The last line is no requirement. It shows that a change of ``scan_en``
within one functional cycle reaches none of the block's scan flops and
clock gates in time, the latest by 2,233.5 ps. The routed block settles
2.94 ns after the launching edge, the chip's 280 ps included.

10.4 Partition ports
--------------------

Every partition port is registered. A hop runs from a register in one
partition through a 10 um channel to a register in the next, and the top
region's hop registers keep to the same split. At SS the period of a hop
is split as below.

+-----------------------------------------------------------+-------+
| share                                                     | ps    |
+===========================================================+=======+
| setup uncertainty                                         | 21    |
+-----------------------------------------------------------+-------+
| sending partition, clock to output and wire to its pin    | 318   |
+-----------------------------------------------------------+-------+
| channel wire and pin loads                                | 15    |
+-----------------------------------------------------------+-------+
| clock skew and OCV between the two partition trees        | 37    |
+-----------------------------------------------------------+-------+
| receiving partition, wire from its pin and setup          | 318   |
+-----------------------------------------------------------+-------+
| period                                                    | 709   |
+-----------------------------------------------------------+-------+

The delay outside a partition is therefore 15 + 37 + 318 = 370 ps, on
inputs and outputs alike. For hold at FF the outputs take a minimum delay
of -30 ps, so that a partition holds its outputs 30 ps past the clock
edge for the receiver, and the inputs a minimum of 0.

The candidate stream comes straight from the top's pins. The top counts
its 280 ps from the mean arrival at its own registers, about 600 ps down
its tree, and its late derate on that arrival and the early derate on a
partition register's clock path take about as much as a hop allows
between two partition trees. The candidate inputs therefore have the
hop's 370 ps. With 300 ps and then 337 ps the partition met its budget
while the top missed setup by 21 ps on the tag bits and by 11 ps on the
pixel bits (runs r035 and r039). The trunk to a partition is mostly wire,
whose delay does not scale with the corner, so at FF a partition's
registers are clocked up to 33 ps after the top's, while at SS they are
clocked about 25 ps before them (run r038). The valid and tag bits, which
decide the next ready within the cycle, therefore keep hold from 45 ps
before the clock, with the hold buffers on the short branches inside the
partition rather than in front of the whole port at the top. The pixel
and rate bits reach only the port register and keep a minimum of 0. The
budgets are listed below.

+---------------------------------------------+-----+-----------+-----------+
| ports                                       | dir | maximum   | minimum   |
+=============================================+=====+===========+===========+
| ``spine_in_*``, ``ctrl_in_*``,              | in  | 370 ps    | 0         |
| ``recon_in_*``, ``msg_in_*``                |     |           |           |
+---------------------------------------------+-----+-----------+-----------+
| ``spine_out_*``, ``ctrl_out_*``,            | out | 370 ps    | -30 ps    |
| ``recon_out_*``, ``msg_own_*``,             |     |           |           |
| ``msg_fwd_*``                               |     |           |           |
+---------------------------------------------+-----+-----------+-----------+
| ``cand_valid``, ``cand_data[191:176]``      | in  | 370 ps    | -45 ps    |
+---------------------------------------------+-----+-----------+-----------+
| ``cand_data[175:0]``                        | in  | 370 ps    | 0         |
+---------------------------------------------+-----+-----------+-----------+
| ``cand_ready``                              | out | 370 ps    | 0         |
+---------------------------------------------+-----+-----------+-----------+
| ``reset_n``, ``scan_en``                    | in  | 300 ps    | 0         |
+---------------------------------------------+-----+-----------+-----------+
| ``scan_in``, ``scan_out``, functional mode  | in, | 370 ps    | 0         |
|                                             | out |           |           |
+---------------------------------------------+-----+-----------+-----------+
| ``scan_in``, ``scan_out``, shift mode       | in, | 2 ns      | 0         |
|                                             | out |           |           |
+---------------------------------------------+-----+-----------+-----------+

The worst placed hop output used 284 ps of its 318 ps (run r007).

10.5 Timing exceptions
----------------------

The constraints hold the exceptions below, each for the reason given.
There are no others.

+-------------------------------+-------------------------------+-----------------------------+
| paths                         | exception                     | reason                      |
+===============================+===============================+=============================+
| ``clk_reg`` to ``clk`` and    | maximum delay 709 ps without  | the handshake of 7.5 holds  |
| ``clk`` to ``clk_reg``        | clock latency, no hold check  | address and data, and the   |
|                               |                               | clocks have no phase        |
|                               |                               | relation                    |
+-------------------------------+-------------------------------+-----------------------------+
| ``rst_n``, ``rst_reg_n`` pins | maximum delay 709 ps, no hold | both enter two-flop         |
|                               | check                         | synchronizers (7.4)         |
+-------------------------------+-------------------------------+-----------------------------+
| ``rst_reg_n`` pin to          | maximum delay of one          | the clear of                |
| ``reg_ack`` and ``reg_rdata`` | ``clk_reg`` period without    | ``u_host_pin_reset_sync``   |
|                               | clock latency, with the       | lowers both pins at the     |
|                               | output budget outside         | requester within one        |
|                               |                               | ``clk_reg`` period of the   |
|                               |                               | fall (7.4, 10.2)            |
+-------------------------------+-------------------------------+-----------------------------+

11. Verification
================

11.1 Reference model and cases
------------------------------

A bit-exact reference model in Python (``model/mde_model.py``) computes
the window terms and costs of section 3 and the decisions, records and
reconstruction of the Johor-MDE Interface, sections 5 and 6. A self-test
holds it to hand-worked values. The case generator
(``model/gen_cases.py``) writes the stimulus and the expected results of
every testbench case into ``tests/cases``. Expected results depend only on
the data, tags and tables, never on timing, so the testbench is free to
vary the timing of every port. The file formats are given in the
Johor-MDE Testbench Cases, section 2.

11.2 Testbench
--------------

The self-checking top-level testbench (``tb/mde_tb.sv``) was written from
the specification and the interface. It checks every reconstruction beat
and every summary beat in order against the model, every best-update
record against the expected records of its CTU, the handshake rules of
every port, and STATUS and CTU_COUNT at the end of each run. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``. The runs are listed below.

+--------------+------------------------------------------------------------+
| run          | conditions                                                 |
+==============+============================================================+
| workload     | 10 CTUs, each stream carrying six quadrant candidates and  |
|              | two unsplit shares per CTU, source always valid, outputs   |
|              | always ready, with the throughput figures printed, failing |
|              | when ``cycles_per_candidate`` exceeds 96                   |
+--------------+------------------------------------------------------------+
| backpressure | random ``recon_ready`` and ``dec_ready`` with long stalls, |
|              | gaps on the inputs, then a decision port stall from before |
|              | the last costs of the final CTU until its summary waits,   |
|              | after which only the record held in the port may leave     |
|              | ahead of that summary                                      |
+--------------+------------------------------------------------------------+
| offsets      | streams 40 cycles apart, then one cycle apart in both      |
|              | orders, unsplit shares far apart, then a CTU that starts   |
|              | with every slot free, in which a kept third share replaces |
|              | the first from a lower slot                                |
+--------------+------------------------------------------------------------+
| early        | candidates offered before their source, after reset and in |
|              | mid-run                                                    |
+--------------+------------------------------------------------------------+
| tables       | register map, commits while earlier CTUs are scored,       |
|              | shadow writes that are never committed. Then ``rst_n``     |
|              | alone and a case in which every entry of the reciprocal    |
|              | table off by one either way changes a best-update record   |
+--------------+------------------------------------------------------------+
| reset_main   | ``rst_n`` alone in mid-traffic with a register write in    |
|              | flight, then every port offered a transfer in the first    |
|              | cycle after the reset                                      |
+--------------+------------------------------------------------------------+
| reset_reg    | ``rst_reg_n`` alone with a write in flight, and a read in  |
|              | the first cycle after it, then a pulse of two ``clk_reg``  |
|              | edges with a write in flight while the next request's      |
|              | address is already on the port. Then 88 cuts, a write and  |
|              | a read cut at each ``clk_reg`` edge 1 to 11 of the access  |
|              | by pulses that exactly one and exactly two edges see, each |
|              | followed by a write or a read in the first cycle after the |
|              | pulse and by read-backs. Then 44 cuts by pulses that fall  |
|              | 1 ns before one edge and rise 1 ps after it, each followed |
|              | by a write of LAMBDA and its read-back, or a read of ID,   |
|              | raised 0.65 ns after that edge. Then pulses that no edge   |
|              | sees, over a held read of ID and over a write at each edge |
|              | up to its acknowledge. Then 89 such pulses, 0.1 ns to 9 ns |
|              | wide, in each cycle of a read of ID held 0 to 3 cycles     |
|              | after its acknowledge and of a read or write of LAMBDA     |
|              | raised on the first sample that sees ``reg_ack`` low.      |
|              | ``reg_ack`` must rise only on an edge that saw ``reg_req`` |
|              | high, answer every request once and never a later one, and |
|              | be low with ``reg_rdata`` from the sample at the second    |
|              | edge after ``rst_reg_n`` falls, until the first access     |
|              | after a pulse that an edge sees is acknowledged, or until  |
|              | the second edge after a pulse that no edge sees. A cut     |
|              | write whose acknowledge rose must be in the registers      |
+--------------+------------------------------------------------------------+
| errors       | missing ``last`` flag, extra share, close tokens, empty    |
|              | quadrants and CTUs, no winner, saturated cost, ties, a     |
|              | window whose Dn lies two counts below a step of its        |
|              | mantissa, then 119 empty CTUs, so that the CTU count of    |
|              | every stream passes 127                                    |
+--------------+------------------------------------------------------------+
| pause        | streams that stop after a CTU's last candidate or a close  |
|              | token until its result has left. Streams 1, 2 and 3 then   |
|              | close CTU 3 by a sequence change while stream 1 holds four |
|              | slots, the source of the next CTU follows those first      |
|              | beats, and they wait in the candidate port while streams 2 |
|              | and 3 offer nothing behind them. Stream 1 closes CTU 4 by  |
|              | a sequence change with the next source long in place.      |
|              | Beats 1 to 95 of every candidate carry all tag and rate    |
|              | bits set. The run ends with ``rst_n`` alone and the        |
|              | sequence_close case, in which stream 0 closes CTU 0 by a   |
|              | sequence change while the source of CTU 1 is held back.    |
|              | The summary of CTU 0 must leave within 200 cycles of that  |
|              | close and its 384 reconstruction beats within 616          |
+--------------+------------------------------------------------------------+
| mix_a, mix_b | random CTUs, tables, errors and timing, with a seed        |
+--------------+------------------------------------------------------------+
| ahead        | λ and a weight changed every CTU at full rate, with stream |
|              | 3 held 90 cycles behind the others in CTUs 1 to 5, the     |
|              | shares of streams 1 and 3 far ahead of the others, and a   |
|              | stream stopped while the others run two CTUs ahead with    |
|              | the reconstruction port stalled                            |
+--------------+------------------------------------------------------------+

The workload run prints the figures below in ``FIGURE`` lines, in cycles
of ``clk``. A summary here is summary beat A of a CTU.

+--------------------------+-----------------------------------------------------+
| figure                   | definition                                          |
+==========================+=====================================================+
| ``cycles_per_candidate`` | cycles from the summary of CTU 2, the first after   |
|                          | CTU 1, to that of the last CTU, divided by the      |
|                          | candidates per stream in CTUs 3 to the last         |
+--------------------------+-----------------------------------------------------+
| ``fill_cycles``          | cycles from the first source beat to the summary of |
|                          | CTU 0                                               |
+--------------------------+-----------------------------------------------------+
| ``drain_cycles``         | cycles from the last candidate beat to the last     |
|                          | output beat                                         |
+--------------------------+-----------------------------------------------------+

``cycles_per_candidate`` must be at most 96 at 16 columns. The source of
each CTU leads its candidates as the Johor-MDE Interface, section 3,
requires. In the same run, with ``recon_ready`` held high, the 384
reconstruction beats of each CTU must leave within 416 cycles of the
first. That allows 32 cycles for the three turns between partitions and
the bank waits of the output reads. The workload run also gives the
switching activity for power (9.3).

The sign-off bench does not check the clock-gating function of 7.3. A
gated clock is a net inside the partition that no port shows, and the
sign-off command's rules for benches do not let its bench reach inside
the design. The project's own clock-gate run (11.5) compiles a watch into
the same bench, on the RTL only, that reaches the three gated clocks of
every window pipe. Once a partition has taken no candidate beat, and
started none into its window pipe, for 64 cycles, more than the 20-cycle
cost bound, none of its three gated clocks may pulse until the next beat,
reset or shift. It runs the pause, errors and mix_a runs, which check
14,209, 205,850 and 29,080 idle partition cycles (run r047). Sign-off's
mutant run does not include this watch, so the mutants that only it
catches still count as survivors there.

Sign-off draws 30 mutants of every kind and 20 of control logic at each
level. Besides the default draw, the draws of seeds 1 to 4 were run at
both levels (runs r045 and r047). Every mutant that survived the bench of
release 1.0 in one of these ten draws has one of the answers below.

* Killed: the run named in the table fails on it, with the message
  quoted, and passes on the frozen RTL.
* Clock-gate run: it holds a window pipe gate open, and the clock-gate
  run fails at cycle 150 of the pause run (``window pipe clock ran 65
  cycles after its last candidate beat``) on a copy of the RTL with the
  mutation applied.
* Proved: a decided proof shows that the mutated RTL behaves as the
  frozen RTL, with the command and its result in the table.
* Listed: no legal traffic was found that shows it. The reason is given
  with its probe, a temporary counter on the mutated condition's
  differing case in a copy of the RTL, run over all twelve runs, and
  with the proof tried. A proof under assumptions E1 to E9 (below) is
  decided only for the module named and under those assumptions, so it
  supports the reason and is not counted as a proof of the mutant. A
  reason marked "argument" rests on reasoning over the RTL and the
  Johor-MDE Interface alone.

Sign-off builds mutants from the RTL without its assertions, so only the
bench's own checks catch them. The answers are listed below by draw.
"metal N" names the draw of seed N of the release 1.3 RTL at the top
(``signoff/mde_top_metal.toml``), whose bench holds the queues case
(tests, section 4.4); seeds 1 to 4 of that RTL leave the survivors of
the 1.0 top, and seeds 5 and 6 seven rows near the end of the table
(run r059). The last rows answer survivors of seeds 13 to 21 with the
register port and decision order checks of release 1.3 (tests, section
4.5). "focus N" names the draw of seed N of the configuration that
keeps every module but the combiner, the register port and the top out
of the draw (``signoff/mde_top_metal_focus.toml``, run r061), whose
survivors on the release 1.3 change are answered there too. The default
draws of release 1.6 (run r068) catch 29 of 30 and 16 of 20 in the
partition and every mutant at the top. The partition's survivors, 14,
97, 101, 104 and 105, are the mutations of the rows "partition default"
of the same numbers, at the same lines or, in the sequencer, nine lines
further down. The top's draw left mutant 26, the first flop of
``u_host_pin_reset_sync`` stuck at 1, until the bench's case of pulses
that no edge sees (tests, section 4.9). No seed draw ran on the RTL of
release 1.4, 1.5 or 1.6, and the answers of the other rows concern the
RTL of their own release. On the release 1.6 RTL, 22 of the 86 attempts
of ``make proofs`` do not give the stated result (run r068), so those
rows do not hold as written for it.

+----------------+------------------------------+--------------------------------------------------------+
| draw, mutant   | mutation                     | answer                                                 |
+================+==============================+========================================================+
| partition      | clock of the table gate of   | Listed. The table loads half a cycle early, in the     |
| default, 14    | source bank 0 inverted       | cycle of its table beat. No table beat into bank 0     |
|                | (mde_clock_gate.sv, line 12) | fell in a cycle that loads that table into the pipe (0 |
|                |                              | of 164 beats). Proof under E1 to E6 on the source      |
|                |                              | banks and sequencer, k-induction at depth 6: passes in |
|                |                              | 0.6 s; the half-cycle clocking is not modelled         |
|                |                              | (argument). Rerun by                                   |
|                |                              | ``make proofs PROOF_ONLY=part_0_14``, with probe       |
|                |                              | part_0_14_probe.                                       |
+----------------+------------------------------+--------------------------------------------------------+
| partition      | admit_same stuck at 1 in     | Listed. It needs a first beat with the same sequence   |
| default, 90    | step_change                  | bit held in the port, which only a close token         |
|                | (mde_candidate_sequencer.sv, | withdrawn and replaced by a candidate could give, and  |
|                | line 143)                    | the interface (sections 1 and 4.4) forbids that.       |
|                |                              | Probe: 0. Sequencer miter under E1 to E6, k-induction  |
|                |                              | at depth 6: passes in 2.2 s. Rerun by                  |
|                |                              | ``make proofs PROOF_ONLY=part_0_90``, with probe       |
|                |                              | part_0_90_probe.                                       |
+----------------+------------------------------+--------------------------------------------------------+
| partition      | bit 4 of step_next stuck at  | Listed. A close token is never held in the port.       |
| default, 96    | 0 in the close step          | Probe: 0. Invariant "never a held close" under E2 to   |
|                | (mde_candidate_sequencer.sv, | E6: passes in 0.5 s; miter under E1 to E6: passes in   |
|                | line 217)                    | 2.1 s. Rerun by ``make proofs`` as part_0_96_held and  |
|                |                              | part_0_96, with probe part_0_96_probe.                 |
+----------------+------------------------------+--------------------------------------------------------+
| partition      | 'first_go && !first_close'   | Listed. Reached 117,542 cycles; the candidate bank     |
| default, 97    | stuck at 1 in step_same      | then moves early, but only at a first position with no |
|                | (mde_candidate_sequencer.sv, | beat in the port, and it differs there 0 times. Miter  |
|                | line 188)                    | with free inputs: every output equal except            |
|                |                              | source_bank, which is equal whenever a beat enters the |
|                |                              | pipe (1.5 s); under E1 to E6 equal at every event (2.1 |
|                |                              | s). That the source and table outputs load only with a |
|                |                              | beat or an event is argument. Rerun by ``make proofs`` |
|                |                              | as part_0_97 and part_0_97_events, with probe          |
|                |                              | part_0_97_probe.                                       |
+----------------+------------------------------+--------------------------------------------------------+
| partition      | window accumulator and       | Clock-gate run.                                        |
| default, 101   | distortion gate enables held |                                                        |
| and 104        | on                           |                                                        |
|                | (mde_window_accumulator.sv,  |                                                        |
|                | line 371;                    |                                                        |
|                | mde_window_pipe.sv, line     |                                                        |
|                | 168)                         |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition      | distortion_valid stuck at 0  | Listed. The mutated case is exactly the state that the |
| default, 105   | in send_close                | RTL's own assertion at mde_best_compare.sv, line 252,  |
|                | (mde_best_compare.sv, line   | rejects, so traffic that reached it would fail the     |
|                | 98)                          | frozen RTL too. Probe: 0. Best-compare miter assuming  |
|                |                              | the assertions at lines 252 and 254, k-induction at    |
|                |                              | depth 6: passes in 430 s. Rerun by                     |
|                |                              | ``make proofs PROOF_ONLY=part_0_105``, with probe      |
|                |                              | part_0_105_probe.                                      |
+----------------+------------------------------+--------------------------------------------------------+
| top default, 2 | '~first_admit' stuck at 1 in | Killed by pause: "stream 1 beat 1634 (CTU 5) of a      |
|                | step_change of partition 1   | candidate not accepted at full rate". Partition seed   |
|                | (mde_candidate_sequencer.sv, | 2, mutant 6 stays killed by the same run ("beat 1537   |
|                | line 146)                    | of CTU 4 accepted before quadrant 1 of its source").   |
+----------------+------------------------------+--------------------------------------------------------+
| partition 1, 4 | share queue CTU bit inverted | Killed by offsets: "reconstruction CTU 4 quadrant 0    |
|                | on a shift                   | beat 0: expected 96a78a96... got 95e75a9a...".         |
|                | (mde_slot_manager.sv, line   |                                                        |
|                | 127)                         |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 1,   | test enable of the operand   | Clock-gate run.                                        |
| 12             | gate inverted                |                                                        |
|                | (mde_clock_gate.sv, line 12) |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 1,   | stage6_low[5] stuck at 0     | Proved. Bits [7:0] of stage6_low are added under zero  |
| 17             | (mde_distortion_unit.sv,     | bits of the other terms and shifted out. Yosys         |
|                | line 193)                    | equiv_make, equiv_simple -seq 2, equiv_induct -seq 2   |
|                |                              | and equiv_status -assert on mde_distortion_unit: 947   |
|                |                              | of 947 equivalence cells proven in 0.8 s. With bit 10  |
|                |                              | stuck instead, 27 stay unproven. Rerun by              |
|                |                              | ``make proofs`` as part_1_17 and part_1_17_bit10, with |
|                |                              | equivalence tool part_1_17_tool and                    |
|                |                              | part_1_17_bit10_tool.                                  |
+----------------+------------------------------+--------------------------------------------------------+
| partition 1,   | read queue entry 12, bit 3   | Listed. The top reads each output slot as beats 0 to   |
| 21             | stuck at 1                   | 95 in order, so entry 12 only holds beats 12, 28, 44,  |
|                | (mde_slot_manager.sv, line   | 60, 76 and 92, whose bit 3 is set. Probe: 1,807        |
|                | 247)                         | writes, none with bit 3 low. Yosys equiv_simple and    |
|                |                              | equiv_induct -seq 2 on the partition: undecided at 900 |
|                |                              | s. At the partition's ports the differing case is      |
|                |                              | legal, so the reason rests on the top's reads          |
|                |                              | (argument). Rerun by                                   |
|                |                              | ``make proofs PROOF_ONLY=part_1_21``, with probe       |
|                |                              | part_1_21_probe and equivalence tool part_1_21_tool.   |
+----------------+------------------------------+--------------------------------------------------------+
| partition 1,   | backlog of the port register | Listed. The top holds each CTU verdict until the       |
| 97             | 1, not 2, in room_next       | partition's previous output has been read out, so at   |
|                | (mde_candidate_sequencer.sv, | most one output waits. Probe: output count never above |
|                | line 80)                     | 1, condition reached 0 times. Miter with the output    |
|                |                              | count at most 1: passes in 2.2 s; with at most 4 it    |
|                |                              | fails. Rerun by ``make proofs`` as part_1_97 and       |
|                |                              | part_1_97_four, with probe part_1_97_probe.            |
+----------------+------------------------------+--------------------------------------------------------+
| partition 2,   | front and distortion gate    | Clock-gate run.                                        |
| 11, 25, 103    | enables held on, and pair    |                                                        |
| and 109        | start stuck at 1 in          |                                                        |
|                | window_active, which holds   |                                                        |
|                | the front gate on            |                                                        |
|                | (mde_clock_gate.sv, line 12; |                                                        |
|                | mde_window_pipe.sv, lines 32 |                                                        |
|                | and 168;                     |                                                        |
|                | mde_window_accumulator.sv,   |                                                        |
|                | line 292)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 2,   | message queue entry 3        | Listed. Entry 3 matters only with four events waiting. |
| 12             | written in every cycle       | While a candidate waits at the head for its cost, its  |
|                | (mde_message_queue.sv, line  | stream can add at most two more, since a third needs a |
|                | 37)                          | freed source bank whose BANK_FREE message waits behind |
|                |                              | it. Probe: 1,733 pushes, none into entry 3, depth      |
|                |                              | never 4. Yosys equiv_induct -seq 2: undecided at 900   |
|                |                              | s. Rests on the top's refill order (argument). Rerun   |
|                |                              | by ``make proofs PROOF_ONLY=part_2_12``, with probe    |
|                |                              | part_2_12_probe and equivalence tool part_2_12_tool.   |
+----------------+------------------------------+--------------------------------------------------------+
| partition 2,   | open CTU count bit 1 stuck   | Killed by pause: "reconstruction CTU 4 quadrant 3 beat |
| 91             | at 0 in the idle step        | 0: expected 5495...59 got 0000...".                    |
|                | (mde_candidate_sequencer.sv, |                                                        |
|                | line 187)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 2,   | pair_first loads when the    | Listed. The mutant takes the decode of the beat before |
| 94             | pair does not start          | the closing beat, which is always in the same block    |
|                | (mde_window_accumulator.sv,  | row. Probe: 18,160 first windows, value never          |
|                | line 305)                    | different. Yosys equiv_induct -seq 2: undecided at 900 |
|                |                              | s; ABC bmc3: no difference in 16 frames (600 s), short |
|                |                              | of the 20 cycles to the first pair. Rerun by           |
|                |                              | ``make proofs`` as part_2_94 and part_2_94_bmc, with   |
|                |                              | probe part_2_94_probe and equivalence tool             |
|                |                              | part_2_94_tool.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 3, 3 | write enable of the 32-bit   | Listed. A read of bank 0 also writes the fill data     |
|                | SRAM (bits 159:128) of       | into the word read. The SRAM reads before it writes,   |
|                | reconstruction bank 0 stuck  | and the emitter reads each beat of an output slot      |
|                | at 1 (mde_sram_bank.sv, line | once, while a slot is filled in full before it can be  |
|                | 23)                          | an output again. Probe: 13,690 reads, none of a word   |
|                |                              | again without a write between. PDR on the slot manager |
|                |                              | with the emitter's read order assumed: undecided at    |
|                |                              | 900 s (frame 97). Argument. Rerun by                   |
|                |                              | ``make proofs PROOF_ONLY=part_3_3``, with probe        |
|                |                              | part_3_3_probe.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 3, 7 | reset term of the distortion | Clock-gate run.                                        |
|                | gate enable inverted         |                                                        |
|                | (mde_window_pipe.sv, line    |                                                        |
|                | 168)                         |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 3,   | chip enable of source bank 1 | Listed. The bank also reads in idle cycles, but a      |
| 30             | stuck at 1                   | source beat is used only in the cycle after the        |
|                | (mde_source_banks.sv, line   | sequencer read that bank, and a bank is never read and |
|                | 98)                          | written in one cycle. Probe: 131,284 beats used, none  |
|                |                              | without that read. PDR on "a used beat was read one    |
|                |                              | cycle earlier": passes in under 1 s, and its negation  |
|                |                              | fails. The step from this to equivalence is argument.  |
|                |                              | Rerun by ``make proofs`` as part_3_30 and              |
|                |                              | part_3_30_negated, with probe part_3_30_probe.         |
+----------------+------------------------------+--------------------------------------------------------+
| partition 4, 6 | reset term of the operand    | Listed. The operand registers are read only in the     |
|                | gate enable removed          | cycle after a beat loaded them, in both designs, so a  |
|                | (mde_window_pipe.sv, line    | reset that leaves them loaded changes nothing. Probe:  |
|                | 31)                          | 131,280 operand reads, none before the first load      |
|                |                              | after a reset. Window pipe miter, ABC pdr with resets  |
|                |                              | in mid-run: undecided at 900 s (frame 29). Rerun by    |
|                |                              | ``make proofs PROOF_ONLY=part_4_6``, with probe        |
|                |                              | part_4_6_probe.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 4, 9 | bit 1 of the denominator sum | Killed by errors: "unexpected best-update record       |
|                | stuck at 1                   | 400949d100006ce9 (CTU 9 stream 1 mode 9d1 cost         |
|                | (mde_distortion_unit.sv,     | 27881)".                                               |
|                | line 91)                     |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 4,   | operand gate enable stuck at | Clock-gate run.                                        |
| 13             | 1 (mde_clock_gate.sv, line   |                                                        |
|                | 12)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| partition 4,   | '!distortion_valid &&        | Listed. It differs only if a cost arrives, or the      |
| 107            | head_valid' stuck at 1 in    | queue is empty, between a close entry's CLOSE and its  |
|                | send_free                    | BANK_FREE. Probe: 0 of 304 BANK_FREE steps. Queue and  |
|                | (mde_best_compare.sv, line   | compare miter under the assumptions E1 to E8: PDR      |
|                | 99)                          | passes in 706 s. Rerun by                              |
|                |                              | ``make proofs PROOF_ONLY=part_4_107``, with probe      |
|                |                              | part_4_107_probe.                                      |
+----------------+------------------------------+--------------------------------------------------------+
| top 1, 3       | west read of a source buffer | Listed. The bank reads in idle cycles, and its output  |
|                | stuck at 1                   | is taken into the spine register only the cycle after  |
|                | (mde_spine_feeder.sv, line   | a real read. Probe: 111,515 idle reads, port trace     |
|                | 76)                          | equal to the frozen RTL in all twelve runs. ABC &scorr |
|                |                              | and pdr on the ingest and both feeders, spine data     |
|                |                              | compared while valid: proved in 0.9 s; compared in     |
|                |                              | every cycle bmc finds a difference at frame 2. That    |
|                |                              | the partitions read spine data only while valid is     |
|                |                              | argument. Rerun by ``make proofs`` as top_1_3 and      |
|                |                              | top_1_3_every, with probe top_1_3_probe.               |
+----------------+------------------------------+--------------------------------------------------------+
| top 1, 16      | a stream's CTU count bit 7   | Killed by errors: "best-update record 400045a400e27172 |
|                | cleared on a wrap            | after the summary of its CTU".                         |
|                | (mde_combiner.sv, line 123)  |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 1, 18      | second beat inverted in the  | Killed by ahead: "best-update record 400285e4000c0a99  |
|                | discard term                 | arrived, but 40028c190021d55d before it is missing".   |
|                | (mde_decision_emitter.sv,    |                                                        |
|                | line 195)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 1, 21      | write enable of the 32-bit   | Listed. A read also writes the fill data into the word |
|                | SRAM (bits 159:128) of       | read, the SRAM returns the old word, and each output   |
|                | reconstruction bank 1 of     | word is read once and refilled before it is read       |
|                | partition 1 stuck at 1       | again. Probe: 3,418 reads of that bank, no word read   |
|                | (mde_sram_bank.sv, line 23)  | twice without a write between. A mutated word differs  |
|                |                              | from the frozen one only from such a read until its    |
|                |                              | next fill write, so the check asks that no read of a   |
|                |                              | free address finds it in that state. It ran on the     |
|                |                              | slot manager with its own assertions assumed and, as a |
|                |                              | new assumption, fills and READ commands each counting  |
|                |                              | beats 0 to 95 from a reset. ABC pdr: undecided at 900  |
|                |                              | s (frame 100). Without the read order, bmc3 finds such |
|                |                              | a read at frame 108. Argument. Rerun by                |
|                |                              | ``make proofs`` as top_1_21 and top_1_21_loose, with   |
|                |                              | probe top_1_21_probe.                                  |
+----------------+------------------------------+--------------------------------------------------------+
| top 1, 91      | last outer flag of the west  | Listed. With verdicts from both west partitions in one |
|                | arbiter stuck at 1           | cycle, partition 1 always goes first, which moves each |
|                | (mde_ctrl_arbiter.sv, line   | verdict by one cycle. The interface bounds no such     |
|                | 159)                         | timing. Probe: reached 138 times; ports differ only in |
|                |                              | ahead, where a ready or valid moves by one cycle in 18 |
|                |                              | cycles, and every run passes. Not equivalent: bmc3     |
|                |                              | finds a difference at frame 2. Rerun by                |
|                |                              | ``make proofs PROOF_ONLY=top_1_91``, with probe        |
|                |                              | top_1_91_probe and equivalence tool top_1_91_tool.     |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 12      | combiner queue index bit     | Killed by ahead: "no transfer for 6686 cycles".        |
|                | stuck at 0 (mde_combiner.sv, |                                                        |
|                | line 305)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 29      | east arbiter queue push      | Listed. The write changes only the free entry unless   |
|                | stuck at 1                   | the queue holds eight verdicts, and a partition's five |
|                | (mde_ctrl_arbiter.sv, line   | slots allow at most six (argument). Probe: inner queue |
|                | 82)                          | depth at most 2, never 8. ABC pdr with the depth below |
|                |                              | 8 assumed: every arbiter output equal, proved in 15.2  |
|                |                              | s; without it a difference at frame 15. Rerun by       |
|                |                              | ``make proofs`` as top_2_29 and top_2_29_free, with    |
|                |                              | probe top_2_29_probe.                                  |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 30      | share CTU compare inverted   | Killed by offsets: "stream 1 first beat 2304 of CTU 4  |
|                | in partition 1               | held for no reason of the interface".                  |
|                | (mde_slot_manager.sv, line   |                                                        |
|                | 281)                         |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 90      | summary age test stuck at 1  | Listed. With dec_ready high a summary never finds a    |
|                | (mde_decision_emitter.sv,    | record of its own CTU waiting, and with dec_ready      |
|                | line 158)                    | stalled the interface (6.3) lets the summary go first  |
|                |                              | and drop the record. Probe: 0 cycles in the ten runs   |
|                |                              | with dec_ready high, 16 in each of mix_a and mix_b,    |
|                |                              | port trace equal in all twelve runs. Not equivalent at |
|                |                              | module level (bmc, frame 2). Rerun by                  |
|                |                              | ``make proofs PROOF_ONLY=top_2_90``, with probe        |
|                |                              | top_2_90_probe and equivalence tool top_2_90_tool.     |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 95      | message queue write select   | Listed. As partition 2, 12: entry 3 is never written,  |
|                | of entry 3 inverted in       | and the select differs only there. Probe: depth never  |
|                | partition 1                  | 4. Queue miter against the mutant, head entry compared |
|                | (mde_message_queue.sv, line  | while valid, with no overflow or underflow and a depth |
|                | 37)                          | of at most 3, the invariant that top 4, 13 proves for  |
|                |                              | the partition module under E1 to E8: ABC pdr passes in |
|                |                              | 1.4 s. With a depth of 4 allowed, bmc3 finds a         |
|                |                              | difference at frame 8. Compared in every cycle, the    |
|                |                              | head differs at frame 4 while the queue is empty. The  |
|                |                              | compare then reads the head only into its rate         |
|                |                              | pipeline, which a candidate refills long before its D  |
|                |                              | (argument). Rerun by ``make proofs`` as top_2_95,      |
|                |                              | top_2_95_four and top_2_95_every, with probe           |
|                |                              | top_2_95_probe.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 2, 97      | reset of the second stage of | Listed. A write in flight can act once more, at the    |
|                | the request synchronizer     | fifth clk edge after the rst_reg_n pin instead of the  |
|                | held off (mde_sync.sv, line  | fourth. Repeating a write changes nothing except a     |
|                | 15)                          | STATUS clear of a flag raised within those edges, and  |
|                |                              | the interface gives rst_reg_n no latency. Probe: one   |
|                |                              | cycle in reset_reg. Not equivalent (bmc, frame 3).     |
|                |                              | Rerun by ``make proofs PROOF_ONLY=top_2_97``, with     |
|                |                              | probe top_2_97_probe and equivalence tool              |
|                |                              | top_2_97_tool.                                         |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 5       | write enable of the 32-bit   | Listed. As partition 3, 3, in partition 1. Probe:      |
|                | SRAM (bits 159:128) of       | 3,418 reads, none of a word again without a write      |
|                | reconstruction bank 0 of     | between. The check of top 1, 21 on bank 0, under the   |
|                | partition 1 stuck at 1       | same assumptions, ABC pdr: undecided at 900 s (frame   |
|                | (mde_sram_bank.sv, line 23)  | 107). Argument. Rerun by                               |
|                |                              | ``make proofs PROOF_ONLY=top_3_5``, with probe         |
|                |                              | top_3_5_probe.                                         |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 6       | reset term of the operand    | Clock-gate run.                                        |
|                | gate enable inverted in      |                                                        |
|                | partition 2                  |                                                        |
|                | (mde_window_pipe.sv, line    |                                                        |
|                | 31)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 11      | bit 0 of head_age stuck at 0 | Killed by backpressure: "4 best-update records of CTU  |
|                | (mde_decision_emitter.sv,    | 4 left ahead of its waiting summary".                  |
|                | line 162)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 16      | register host address loaded | Killed by reset_reg: "read 011: expected 0000007c got  |
|                | in every cycle               | 00000083".                                             |
|                | (mde_register_host.sv, line  |                                                        |
|                | 90)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 98      | '~first_admit' stuck at 0 in | Killed by pause: "stream 2 beat 1635 (CTU 4) of a      |
|                | step_idle of partition 2     | candidate not accepted at full rate".                  |
|                | (mde_candidate_sequencer.sv, |                                                        |
|                | line 146)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 107     | 'role[slot] == FREE'         | Killed by workload: "98.12 cycles per candidate, over  |
|                | inverted in alloc_slot of    | 96". Partition 3 never allocates slot 3 and works on   |
|                | partition 3                  | with four slots.                                       |
|                | (mde_slot_manager.sv, line   |                                                        |
|                | 62)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 3, 109     | active stuck at 1 in the     | Proved. The invariant !(inner_done && outer_done &&    |
|                | east feeder's finish         | !active) is 1-inductive on the source ingest and the   |
|                | (mde_spine_feeder.sv, line   | east feeder with every other input free (Yosys sat     |
|                | 70)                          | -tempinduct, 0.2 s), and the mutated term differs only |
|                |                              | where it fails. Every reset clears the done bits, and  |
|                |                              | the registers that read the term give reset priority.  |
|                |                              | The false property !(inner_done && outer_done) fails   |
|                |                              | induction up to 20 steps. Rerun by ``make proofs`` as  |
|                |                              | top_3_109 and top_3_109_false.                         |
+----------------+------------------------------+--------------------------------------------------------+
| top 4, 0       | 'hold ? held_close : close'  | Listed. It differs only while a close token waits in   |
|                | inverted in step_idle of     | the port register, which never happens (as partition   |
|                | partition 3                  | default, 96). Probe: 0 of 3,571 hold cycles. Sequencer |
|                | (mde_candidate_sequencer.sv, | miter under E1 to E8: PDR passes in 8 s; a cover run   |
|                | line 149)                    | reaches a held first beat. Rerun by ``make proofs`` as |
|                |                              | top_4_0 and top_4_0_cover, with probe top_4_0_probe.   |
+----------------+------------------------------+--------------------------------------------------------+
| top 4, 13      | message queue entry bit      | Listed. Entry 3 is written only with four events       |
|                | inverted in partition 2      | queued, which never happens (as partition 2, 12).      |
|                | (mde_message_queue.sv, line  | Probe: depth never 4. Invariant "never four events"    |
|                | 35)                          | under E1 to E8: PDR passes in 295 s; queue and compare |
|                |                              | miter: passes in 722 s. Rerun by ``make proofs`` as    |
|                |                              | top_4_13 and top_4_13_miter, with probe                |
|                |                              | top_4_13_probe.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 4, 98      | reset condition of           | Listed. A pair start sets window_select before any     |
|                | window_select stuck in       | window is issued. Probe: 91,607 windows, none before a |
|                | partition 0                  | pair start after a reset. Window pipe miter, ABC pdr:  |
|                | (mde_window_accumulator.sv,  | undecided at 900 s (frame 26). Rerun by                |
|                | line 283)                    | ``make proofs PROOF_ONLY=top_4_98``, with probe        |
|                |                              | top_4_98_probe.                                        |
+----------------+------------------------------+--------------------------------------------------------+
| top 4, 106     | CTU verdict hold of the west | Listed. It changes only when a verdict frees a slot,   |
|                | arbiter inverted for         | which moves recon_valid by a few cycles in errors and  |
|                | partition 0                  | reset_main, with no data, record or order change. The  |
|                | (mde_ctrl_arbiter.sv, line   | interface bounds no such timing (argument). Probe:     |
|                | 132)                         | reached in 3,922 cycles. Not equivalent at module      |
|                |                              | level. In a miter of the arbiter against the mutant,   |
|                |                              | with the lane compared while ctrl_valid is high, bmc3  |
|                |                              | finds a difference at frame 4 (0.04 s), where a share  |
|                |                              | verdict of partition 0 waits behind its busy output.   |
|                |                              | Rerun by ``make proofs PROOF_ONLY=top_4_106``, with    |
|                |                              | probe top_4_106_probe.                                 |
+----------------+------------------------------+--------------------------------------------------------+
| top 4, 107     | lane 2 valid stuck at 1 in   | Listed. It is reached only by an rst_n that is low at  |
|                | the share decode of the      | exactly one clk edge, which leaves partition 2's       |
|                | combiner (mde_combiner.sv,   | message register holding a share with valid low for    |
|                | line 57)                     | one cycle after the combiner has left reset. Probe: 12 |
|                |                              | times, all during the power-on reset. No run uses a    |
|                |                              | one-cycle rst_n. Combiner miter against the mutant,    |
|                |                              | with lane 2 fed by partition 2's event queue, best     |
|                |                              | compare and D valid register behind the top's reset    |
|                |                              | pipeline, the other lanes free, and data outputs       |
|                |                              | compared while valid. With one low edge allowed, and   |
|                |                              | the other lanes also cleared by the reset, bmc3 finds  |
|                |                              | a difference out of reset at frame 8: the mutant       |
|                |                              | counts the stale share, completes an unsplit sum and   |
|                |                              | sends share verdicts. Assuming rst_n low at two edges  |
|                |                              | or more (new), ABC pdr: undecided at 900 s, with 2 of  |
|                |                              | 11 outputs proved, and ABC dprove stops undecided      |
|                |                              | after 184 s. Rerun by ``make proofs`` as top_4_107,    |
|                |                              | top_4_107_dprove and top_4_107_one_edge, with probe    |
|                |                              | top_4_107_probe.                                       |
+----------------+------------------------------+--------------------------------------------------------+
| metal 5, 11    | bit 2 of count - 1 inverted  | Killed by offsets, with the queues case of release     |
|                | in the write index of        | 1.3: "summary A of CTU 2: expected 8002000000000b29    |
|                | partition 2's message queue  | (split 0 flags 000 cost 2857) got 800200b40000e674". A |
|                | (mde_message_queue.sv, line  | push in the cycle of a pop is lost, and no run had     |
|                | 33)                          | such a cycle before the case.                          |
+----------------+------------------------------+--------------------------------------------------------+
| metal 5, 18    | distortion gate enable of    | Clock-gate run.                                        |
|                | partition 0 stuck at 1       |                                                        |
|                | (mde_clock_gate.sv, line 12) |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 6, 90    | open_loaded stuck at 1 in    | Listed. It differs only while the open CTU's source    |
|                | admit_change of partition 0  | bank is empty and the next one is loaded, which the    |
|                | (mde_candidate_sequencer.sv, | fill order (E7) and the release of a bank (E9)         |
|                | line 84)                     | exclude. Probe: 0 cycles. Sequencer miter under E1 to  |
|                |                              | E7 and E9, ABC pdr: passes in 23 s; under E1 to E6     |
|                |                              | bmc3 finds a difference at frame 3. Rerun by make      |
|                |                              | proofs as metal_6_90 and metal_6_90_free, with probe   |
|                |                              | metal_6_90_probe.                                      |
+----------------+------------------------------+--------------------------------------------------------+
| metal 6, 92    | '|column_update' stuck at 1  | Clock-gate run.                                        |
|                | in the window accumulator's  |                                                        |
|                | busy, partition 2            |                                                        |
|                | (mde_window_accumulator.sv,  |                                                        |
|                | line 371)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 6, 95    | ctu_verdict stuck at 1 as    | Listed. The entry written in every cycle is a free one |
|                | the write condition of       | unless four outputs wait, and the top holds each CTU   |
|                | partition 2's output queue   | verdict until the partition's previous output has been |
|                | (mde_slot_manager.sv, line   | read out (as partition 1, 97). Probe: output count     |
|                | 203)                         | never above 1. Slot manager miter with a CTU verdict   |
|                |                              | only while no output waits, ABC pdr: passes in 61 s;   |
|                |                              | without that bound a difference at frame 11. Rerun by  |
|                |                              | make proofs as metal_6_95 and metal_6_95_four, with    |
|                |                              | probe metal_6_95_probe.                                |
+----------------+------------------------------+--------------------------------------------------------+
| metal 6, 97    | shift of entry 4 into entry  | Killed by offsets, with the queues case of release     |
|                | 3 of partition 0's share     | 1.3: "reconstruction CTU 0 quadrant 0 beat 0: expected |
|                | queue held off               | 89a2689a... got 896278a2...". It shows only with five  |
|                | (mde_slot_manager.sv, line   | shares queued, which no earlier case gave partition 0. |
|                | 129)                         |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 6, 103   | reset term of the front gate | Listed, as partition 4, 6. The front registers have no |
|                | enable removed in partition  | reset, and each is read only after a load that follows |
|                | 0 (mde_window_pipe.sv, line  | the reset, so a reset that leaves them unclocked       |
|                | 32)                          | changes nothing (argument). Probe: the front clock is  |
|                |                              | off in 1,294 of 1,307 reset cycles, and the mutated    |
|                |                              | copy passes all twelve runs in the four-state          |
|                |                              | simulator. Window pipe miter, ABC pdr: undecided at    |
|                |                              | 900 s (frame 17). Rerun by make proofs                 |
|                |                              | PROOF_ONLY=metal_6_103, with probe metal_6_103_probe.  |
+----------------+------------------------------+--------------------------------------------------------+
| metal 13, 19   | '!reg_ack' stuck at 1 in the | Killed by tables, with the slow requester of release   |
|                | host's start of an access    | 1.3: "reg_ack fell while reg_req is high for the       |
|                | (mde_register_host.sv, line  | request to 006".                                       |
|                | 60)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 16, 2    | bit 56 of the shadow weights | Killed by tables, with the weight read-back of release |
|                | stuck at 0 in the register   | 1.3: "read 017: expected 00000087 got 00000086".       |
|                | read (mde_register_port.sv,  |                                                        |
|                | line 189)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 16, 13   | bit 30 of reg_rdata stuck at | Killed by tables, with reg_rdata checked in every      |
|                | 0 after the first            | cycle of reg_ack: "read 004: reg_rdata changed from    |
|                | acknowledge cycle            | 4d444502 to 0d444502 while reg_ack is high".           |
|                | (mde_register_host.sv, line  |                                                        |
|                | 78)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 18, 17   | reset of the host's          | Killed by reset_reg, with rst_reg_n during an ID read  |
|                | acknowledge synchronizer     | of release 1.3: "reg_rdata 4d444502 during             |
|                | removed, which holds         | rst_reg_n".                                            |
|                | reg_rdata through rst_reg_n  |                                                        |
|                | (mde_register_host.sv, line  |                                                        |
|                | 64)                          |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 19, 9    | own_records stuck at 1, so   | Killed by backpressure, with the summary order check   |
|                | every summary is held behind | and stall of release 1.3: "best-update record          |
|                | waiting records              | 4003202c004cb008 of CTU 3 left ahead of the waiting    |
|                | (mde_decision_emitter.sv,    | summary of CTU 2".                                     |
|                | line 181)                    |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| metal 21, 13   | bit 103 of the shadow        | Killed by tables, with the weight read-back of release |
|                | weights inverted in the      | 1.3: "read 01c: expected 000000c3 got 00000043".       |
|                | register read (line 189)     |                                                        |
+----------------+------------------------------+--------------------------------------------------------+
| focus 49, 4    | host_addr[11] stuck at 0 in  | Killed by tables, with the address sweep of release    |
|                | the ID select                | 1.3: "read 804: expected 00000000 got 4d444502".       |
|                | (mde_register_port.sv, line  | Drawn by signoff/mde_top_metal_focus.toml (run         |
|                | 75)                          | r061).                                                 |
+----------------+------------------------------+--------------------------------------------------------+
| focus 59, 22   | host_addr[10] stuck at 0 in  | Killed by tables, as focus 49, 4: "read 404: expected  |
|                | the ID select (line 75)      | 00000000 got 4d444502".                                |
+----------------+------------------------------+--------------------------------------------------------+
| focus 95, 20   | host_addr[5] stuck at 0 in   | Killed by tables, as focus 49, 4: "read 024: expected  |
|                | the ID select (line 75)      | 00000000 got 4d444502".                                |
+----------------+------------------------------+--------------------------------------------------------+

The proofs ran on the RTL read by Yosys, with every clock gate turned
into the load enable of the registers behind it and ``scan_en`` held at
0, from a start of zeros after a reset. The assumptions that some of
them use are listed below.

+------+--------------------------------------------------------------------+
| name | assumption                                                         |
+======+====================================================================+
| E1   | a candidate beat offered and not taken stays offered and unchanged |
|      | (Johor-MDE Interface, section 1)                                   |
+------+--------------------------------------------------------------------+
| E2   | a slot is taken only by the fill of an admitted candidate          |
+------+--------------------------------------------------------------------+
| E3   | a loaded source bank empties only on its own release               |
+------+--------------------------------------------------------------------+
| E4   | the output count rises only with a verdict                         |
+------+--------------------------------------------------------------------+
| E5   | a verdict answers a closed CTU (the RTL assertion at               |
|      | mde_candidate_sequencer.sv, line 353)                              |
+------+--------------------------------------------------------------------+
| E6   | the output count is at most 4, and at most 1 in the top            |
+------+--------------------------------------------------------------------+
| E7   | source banks load in fill order, one load for each free bank, and  |
|      | a bank loads again only after its BANK_FREE message                |
+------+--------------------------------------------------------------------+
| E8   | each D arrives within 16 cycles of its candidate's last beat, the  |
|      | bound that the RTL asserts (4.4)                                   |
+------+--------------------------------------------------------------------+
| E9   | a released source bank is empty in the next cycle                  |
+------+--------------------------------------------------------------------+

E1 is a rule of the interface. E2 to E5 are kept by the partition's own
logic, E6 and E7 by the top, and E8 by the window pipe. They were probed
over the twelve runs and were never broken, but the proofs do not
establish them. E9 is kept by the source banks, which clear a released
bank's loaded flag unless a fill ends in the same cycle, and such a fill
would break the RTL assertion that no spine beat enters a loaded bank.
E9 was not probed on its own.

Every attempt and probe named in the table is kept with its mutated copy
of the RTL as a patch, and ``make proofs`` reruns each at its stated
bound. Where a rerun gives another result than the table, run r047 says
so, and the table keeps the result of the attempt it cites. In the one
full rerun (run r047, section 5), 67 of the 78 entries gave the stated
result and 11 did not, and ``make proofs`` fails on those 11. The eight
entries of release 1.3 (metal_6_90, metal_6_95, metal_6_103 and their
variants and probes) each gave the stated result in their own run (run
r059), and have not yet run in a full rerun. The 11 are listed misses:

* Proof attempts not reproduced: partition default 97 under E1 to E6
  (part_0_97_events: induction fails at depth 6); partition 4, 107
  (part_4_107: undecided at 900 s, frame 160); top 4, 13, both the
  invariant (top_4_13: undecided at 900 s, frame 115) and the queue and
  compare miter (top_4_13_miter: bmc finds a difference at frame 103, with
  four events allowed to queue); and the every-cycle compare of top 1, 3
  (top_1_3_every: no difference within 900 s, where a difference at frame
  2 is stated). Each of these mutants is Listed, so none was counted as
  proved; the reasons of partition default 97, partition 4, 107 and top
  4, 13 now rest on the probe and the argument alone.
* Probe counts that differ: part_0_97_probe (85 cycles with a beat in the
  port, where 0 is stated, so the reason of partition default 97 is in
  doubt until the condition counted is compared with the one first
  probed), top_1_3_probe (130,036 idle reads), top_1_91_probe (144),
  top_2_90_probe (16 also in backpressure, 48 in all), top_4_106_probe
  (50,429 cycles) and top_4_107_probe (0, since the probe runs four-state
  and never counts the unknown power-on state). The larger counts come at
  least in part from the traffic added by later bench cases.

11.3 RTL assertions
-------------------

The RTL carries assertions that every testbench run evaluates. The bounds
of section 4.4 are asserted as below, in cycles of ``clk``.

+-----------+----------------------------------------------------------+--------+
| level     | bound                                                    | at most|
+===========+==========================================================+========+
| partition | a candidate's COST leaves the message register after its | 17     |
|           | last beat is accepted                                    |        |
+-----------+----------------------------------------------------------+--------+
| partition | a quadrant candidate's cost reaches the compare after    | 20     |
|           | its last beat is accepted                                |        |
+-----------+----------------------------------------------------------+--------+
| top       | an unsplit sum reaches the compare after the last beat   | 20     |
|           | of its latest share is accepted                          |        |
+-----------+----------------------------------------------------------+--------+

Further assertions guard queue overflow and underflow, the roles of the
reconstruction slots, reads of a source bank before it is loaded, the
place of the table beat in the spine, collisions on the return lanes, and
the fill of the emitter's buffer.

11.4 Sign-off
-------------

The sign-off command (``signoff run``) is configured for each level. It
runs the checks below. Its limits are the targets of this specification.

+-----------+------------------------------------------------------------------+
| group     | checks                                                           |
+===========+==================================================================+
| function  | every testbench run on the RTL and on the synthesized and final  |
|           | netlists, coverage of the RTL, and mutants that the runs must    |
|           | catch                                                            |
+-----------+------------------------------------------------------------------+
| logic     | size, equivalence of the final netlist with the synthesized one  |
|           | and the RTL, netlist structure, clock-domain crossings           |
+-----------+------------------------------------------------------------------+
| timing    | setup and hold in both modes at SS and FF with extracted         |
|           | parasitics and 5% OCV, propagated clocks, port budgets and skew  |
|           | at the port registers, slew, capacitance and fanout, constraints |
|           | against the limits, unconstrained paths, exceptions              |
+-----------+------------------------------------------------------------------+
| layout    | placement, macros, supply grid, routing, antennas, power on the  |
|           | workload, static IR drop                                         |
+-----------+------------------------------------------------------------------+
| decks     | DRC and LVS on the GDS                                           |
+-----------+------------------------------------------------------------------+
| project   | locked limits, the ``cycles_per_candidate`` goal, and the        |
|           | partition's sign-off at its own level                            |
+-----------+------------------------------------------------------------------+

Until a level is routed the command runs early, on the level's placed
DEF or, before placement, on its synthesized netlist, and judges the
constraints and taps only. Misses that are known stand in the pending
lists of the testbench and of the sign-off configuration, each with its
figure.

11.5 Project checks
-------------------

The project's own checks cover what the sign-off command does not
measure. Those that exist are listed below.

+---------------------------+----------------------------------------------------+
| check                     | what it holds                                      |
+===========================+====================================================+
| rules check               | zero breaches of R1, R2 and R3 on each level       |
|                           | (Johor-MDE Manufacturability Rules, section 3.1)   |
+---------------------------+----------------------------------------------------+
| floorplan check           | utilization, outline, partition placement, pin     |
|                           | edges, SRAMs, keep-outs, layers and chains, with   |
|                           | tied spare flops counted apart from the chains     |
|                           | (Johor-MDE Manufacturability Rules, section 3.2)   |
+---------------------------+----------------------------------------------------+
| spare report              | spare-cell groups of a placed or routed level      |
|                           | against the spare settings of that level           |
|                           | (``scripts/spare_report.py``), as listed below     |
+---------------------------+----------------------------------------------------+
| four-state reset check    | no control output unknown after both resets and    |
|                           | traffic on every port, on the RTL or on the        |
|                           | synthesized netlists (``make xcheck``)             |
+---------------------------+----------------------------------------------------+
| threshold share           | SLVT at most 28% of the standard cells of a placed |
|                           | or routed level, or of a netlist                   |
|                           | (``scripts/vt_share.py``)                          |
+---------------------------+----------------------------------------------------+
| scan shift                | a pattern shifted through every chain of a level's |
|                           | netlist returns with the chain's length and        |
|                           | polarity and no unknown bit (``make scanshift``)   |
+---------------------------+----------------------------------------------------+
| flat timing               | insertion delay and skew through the hierarchy     |
|                           | against 7.2, and setup at SS and hold at FF on     |
|                           | every path across a level boundary (``make flat``) |
+---------------------------+----------------------------------------------------+
| scan enable               | every path from ``scan_en`` of a routed level ends |
|                           | within the 5 ns settling time at SS and meets hold |
|                           | at FF, and reaches every SE pin and clock gate     |
|                           | test enable (10.3, ``make scan-enable``)           |
+---------------------------+----------------------------------------------------+
| equivalence               | the last netlist of a level proved equal to the    |
|                           | RTL with scan held off (``make equiv``)            |
+---------------------------+----------------------------------------------------+
| clock gates               | the gated clocks of every window pipe stop once    |
|                           | its partition has had no candidate beat for 64     |
|                           | cycles, in three bench runs on the RTL             |
|                           | (``make gatecheck``)                               |
+---------------------------+----------------------------------------------------+

The spare report reads a level's DEF and the settings of its spare
stage (``spares.tcl``, and at the top ``place.tcl`` for the fence). A
spare instance is named ``spare_gNN_ROLEK`` after its group, its role in
``spare_cells`` and, where the role has more than one cell, its index.
The report exits 1 with ``SPARES FAIL`` on any breach, and also when an
input is missing, a settings line does not parse or the DEF holds no
group. Otherwise it ends with ``SPARES PASS``. Its items are listed below.

+------------+--------------------------------------------------------------+
| item       | target                                                       |
+============+==============================================================+
| S-groups   | at least one group, and every group holds exactly the roles, |
|            | counts and masters of ``spare_cells``, all placed            |
+------------+--------------------------------------------------------------+
| S-count    | spares below 2% of the placed standard cells, which exclude  |
|            | taps, fillers, end caps and the spares themselves            |
+------------+--------------------------------------------------------------+
| S-place    | every spare on the rows and clear of each SRAM keep-out (the |
|            | SRAM grown by ``spare_macro_halo``) and hold-buffer strip    |
|            | (``spare_hold_strip`` outward from the pin edge, over the    |
|            | SRAM's height grown by the halo). At the top every spare     |
|            | also lies in the top region, between ``fence_inset`` east    |
|            | of ``u_partition_1`` and west of ``u_partition_2``, from the |
|            | core's bottom to the north edge of ``u_partition_1``         |
+------------+--------------------------------------------------------------+
| S-distance | every logic cell within ``spare_pitch`` plus                 |
|            | ``spare_allowance`` (22.5 um), Manhattan, of the centre of   |
|            | its nearest group, the mean of its cells' centres            |
+------------+--------------------------------------------------------------+
| S-near     | top only: the centre of the cells of each ``spare_near``     |
|            | entry within ``spare_near_bound`` of a group centre          |
+------------+--------------------------------------------------------------+
| S-ties     | every spare input on a tie net of its own group, the scan    |
|            | flops' D, SI, SE and CLK on its TIELO net, every other       |
|            | output open, and no tie net reaching outside the group       |
+------------+--------------------------------------------------------------+

A logic cell is a placed standard cell that is neither a spare, a tap, a
filler nor an end cap, and whose master is no buffer, inverter, hold
buffer or tie cell. The pin edge of an SRAM is its west edge at N and its
east edge at FN, as the kit LEFs place every signal pin on the west edge
of the unflipped macro. The report checks this against the placed pin
shapes. Gaps in the group numbers are noted, and are no breach.

The floorplan check passes a scan flop off the chains only when it is
named ``spare_*``, its D, SI, SE and CLK are driven by tie cells and its
QN is open. Such flops are reported as spare flops off the chains.

Both layout checks, the spare report and the start check (13.6) are
tested on good and bad cases of their own by ``scripts/test_checks.sh``.
The spare cases are cut at test time from the final DEF of each spare
level: one group taken out, one spare moved into a hold-buffer strip of
the partition or into the channel between partitions 0 and 1, and, for
the floorplan check, one spare flop with its SI taken off its tie net.
The start check runs on the partition's routed repair
(``build/mde_partition/eco.def``) and on a copy of it with one cell
moved. A missing DEF fails the cases that need it.
``--cases fixed`` runs only the committed cases, which need no build, and
``--cases layouts`` only the cases cut from the built layouts. CI runs
the first before any layout is built. The second needs both spare levels
and is run on its own, since neither CI nor ``make signoff`` runs it.
Each of the other checks but the scan enable check was seen to fail on a
planted fault (run record r027, and run r045 for the clock-gate run).

The scan enable check times the final netlist and parasitics of a
level, at the top with those of the partitions, in one session at SS and
one at FF, and then judges both. It ends with ``SCAN ENABLE PASS`` and
the worst slack and endpoint count of each session, or with
``SCAN ENABLE FAIL`` and exit code 1 on any of the faults below:

* a session that is missing, ends in an error or leaves no complete
  report,
* an endpoint that misses, or an SE pin or clock gate test enable with
  no timed path,
* a driver of the scan enable tree without parasitics,
* a report of worst paths with no path from ``scan_en``.

Spare flops, whose SE is tied low, are counted apart. CI and
``make signoff`` run the check on both levels and on both spare levels.
Tried on a bound too small, a missing parasitics file, a truncated
netlist and a tied SE pin, it fails on each.

12. Release 1.1 ECO
===================

Subsections 12.2 to 12.5 record how release 1.1 was built, by stages
that run at commit 23b8ee8 and are not part of this build.

12.1 Change
-----------

Release 1.1 adds the early termination threshold ETHRESH at register
address 0x005 and the flag ``below`` in bit [44] of best-update records
(Johor-MDE Interface, sections 7.2 and 7.4). The prediction pipe reads
the flag to stop its candidate search for a quadrant. The change uses the
reserved record bit and an unused register address, so no port or pin
changes. The block of release 1.0 was signed off and its layout frozen,
so release 1.1 made the change as a functional ECO on the routed top of
release 1.0 and kept the partition's database and views. The change is
part of the RTL, and release 1.4 lays it out with the rest of both
levels.

The RTL change is confined to three modules of the top, listed below.

+-------------------------+-------------------------------------------------+
| module                  | change                                          |
+=========================+=================================================+
| ``mde_register_port``   | ETHRESH, 32 flops loaded through an enable on   |
|                         | the ungated ``clk``, cleared only by both       |
|                         | resets as the tables are; its read path         |
+-------------------------+-------------------------------------------------+
| ``mde_decision_emitter``| one flag for each waiting record, compared with |
|                         | ETHRESH when the record arrives, and driven     |
|                         | into bit [44] of the record that leaves         |
+-------------------------+-------------------------------------------------+
| ``mde_top``             | ETHRESH wired from the register port to the     |
|                         | decision emitter                                |
+-------------------------+-------------------------------------------------+

A record arrives at the decision emitter after its candidate's last beat,
so its flag is compared with the value of ETHRESH that the interface
requires, or with a later one only where the interface allows either.
The compare was first placed on the record as it leaves, behind the
waiting-record pick, and missed the period by 269 ps at the ECO's routed
stage (run r050). At arrival it has the cycle after the cost leaves the
combiner's register. An unsplit record compares the cost's upper 30 bits
with ETHRESH[29:0], which equals the compare with four times ETHRESH
below the saturation, so no shifted copy of the threshold stands in front
of the compare.

Release 1.0 has no flops behind ``reg_wdata[31:16]``, since no register
was wider than 16 bits and synthesis removed them. ETHRESH brings back 16
flops of the register port's input register and 16 of the request hold
register, both on ``clk_reg``, with the 32 of ETHRESH and the five flags
on ``clk``, 69 flops in all.

12.2 Sources and builds
-----------------------

In release 1.1 the RTL, bench and model of release 1.0 stood unchanged,
and ``make LEVEL=mde_top final`` built the 1.0 top from them. The
changes of release 1.1 stood as one patch, ``eco/release_1_1.patch``,
which ``make eco-source`` applied to a copy of ``rtl``, ``tb``,
``model``, ``sim`` and ``tests`` under ``build/eco/src``
(``scripts/eco_patch.sh`` writes the patch from an edited copy).
``make eco-top`` built the 1.0 levels if needed and then the ECO top in
``build/eco/mde_top``, with the partition and the manufacturability rules
of ``build`` linked in, never rebuilt.

12.3 ECO stages
---------------

The ECO is two layout stages on the routed 1.0 top, followed by the same
final stage and views as every level. Synthesis of the patched RTL uses
the same script and settings as the 1.0 top.

``eco_place`` (flow/eco_place.tcl) takes the 1.0 database with its fill.
The fill is removed, since the final stage places it again and gives the
same names and masters wherever no new cell stands. The patched netlist
is given the start's scan cells and chain links (scripts/eco_netlist.py)
and brought into the database by the layout tool's netlist update, which
keeps every cell that still serves. Registers keep their names, and new
logic cells are named ``eco_cell_N``. The new cells are placed inside the
top region, between the channels beside partitions 1 and 2, as the fence
of the first placement held them, with every start cell locked. Each new
flop is clocked from the nearest leaf buffer of its clock's ungated tree,
and inserted into the top's own scan chain of its clock, 16 to 18 for
``clk`` and 19 for ``clk_reg``, just ahead of the nearest flop of that
chain. No clock gate is added (design review ECO-2).

``eco_route`` (flow/eco_route.tcl) routes the nets that touch new cells,
extracts the layout, and repairs it with every start cell and every net
that does not touch a new cell held. The 16 inputs ``reg_wdata[31:16]``
get the port buffer that every other switching input has. Repair cells
are named ``eco_repair_N``. Start cells that repair shifts by a site go
back to their places before the new cells are legalized again. The
changed nets are then routed once more, and router markers or antenna
violations stop the stage.

12.4 Results
------------

The results of the ECO are listed below (run r050).

+------------------------------------+--------------------------------------------------------------------------+
| figure                             | ECO top                                                                  |
+====================================+==========================================================================+
| cells added                        | 662: 69 flops, 417 logic cells and 176 repair cells, 16 of them the port |
|                                    | buffers of reg_wdata[31:16] (sign-off frozen figure)                     |
+------------------------------------+--------------------------------------------------------------------------+
| cells removed, resized, moved      | 18 removed, all of the changed cones; 0 resized; 0 start cells moved     |
+------------------------------------+--------------------------------------------------------------------------+
| nets rerouted                      | 1,391 (sign-off frozen figure)                                           |
+------------------------------------+--------------------------------------------------------------------------+
| top's own placed cells             | 36,418, against 35,774 in release 1.0                                    |
+------------------------------------+--------------------------------------------------------------------------+
| patched top synthesized            | 20,662 cells, against 19,716                                             |
+------------------------------------+--------------------------------------------------------------------------+
| setup at SS, hold at FF            | +12.0 ps and +10.0 ps at sign-off, against +13.2 ps and +10.1 ps (run    |
|                                    | r049)                                                                    |
+------------------------------------+--------------------------------------------------------------------------+
| new flops' clocks                  | from 28 leaf buffers, the farthest 43.9 um away; no clock gate added     |
+------------------------------------+--------------------------------------------------------------------------+
| scan chains                        | chain 16 holds 2,612 flops (37 new), chain 19 130 (32 new); 17 and 18    |
|                                    | unchanged                                                                |
+------------------------------------+--------------------------------------------------------------------------+
| insertion and skew                 | 613.8 ps and 71.3 ps at SS, 368.3 ps and 52.0 ps at FF, flat timing;     |
|                                    | 611.1 ps and 68.7 ps for release 1.0 by the same script                  |
+------------------------------------+--------------------------------------------------------------------------+
| power                              | 323.8 mW, against 323.7 mW                                               |
+------------------------------------+--------------------------------------------------------------------------+
| static drop of the top             | 1.16% VDD and 1.25% VSS, unchanged; 1.87% and 2.07% with the partition's |
+------------------------------------+--------------------------------------------------------------------------+
| SLVT share                         | 10.2% of the top's own cells                                             |
+------------------------------------+--------------------------------------------------------------------------+
| wire length                        | 407,320 um, against 389,982 um                                           |
+------------------------------------+--------------------------------------------------------------------------+

12.5 Sign-off
-------------

The ECO top has its own sign-off configuration,
``signoff/mde_top_eco.toml``, which includes the top's locked limits. It
judges the patched RTL and its bench (``eco/design.json``) and the
synthesized netlist of the patched RTL, and drops the structure allowance
for ``reg_wdata[31:16]``, which ETHRESH reads. Its ``[frozen]`` table
starts from the routed 1.0 top with its fill and keeps ports, pins, pin
order, outline and placement. Its ``except`` list names the 18 cells of
the changed cones that the netlist update removed, and nothing else. The
comparison reported no fill cell among its changes, so the list names
none, and the start is the database with its fill. The goals are at most
1,500 cells added, and the cells moved and nets rerouted are recorded.

The project's checks of 11.5 ran on the ECO top as on the 1.0 top, after
both 1.0 levels in the ``make signoff`` of release 1.1. The static drops
of the partition and of the ECO top were added per rail as for release
1.0.

13. Spare cells
===============

13.1 Purpose
------------

Groups of spare cells are added to the routed layouts of both levels, so
that a logic fix found after the base layers are made can be done in
metal only. The groups are added as an all-layer ECO on each level's
routed repair (13.6). The function, the RTL, the constraints and every
cell of those databases stay as they are. The hand-off of release 1.4 is taken from
the spare levels. Release 1.2 added the same groups, by the same stages,
to the routed partition of release 1.0 and the routed ECO top of release
1.1, and release 1.3 used two of the top's groups (section 14).

13.2 Group composition
----------------------

Every group holds the 16 cells listed below, all RVT. RVT keeps the
leakage of cells that idle for the life of the part low, and the fixes
that spares serve are short control paths with slack. SLVT is never
used. The composition follows the fixes that a metal change of this
design needs: a sticky status flag or a pipeline flop, a term of a
read-data multiplexer, an enable or clear term, a long wire and a hold
repair.

+---------+---------+-----------------------+----------------------------------------------------+
| role    | count   | master                | serves                                             |
+=========+=========+=======================+====================================================+
| sdfh    | 2       | SDFHx1_ASAP7_75t_R    | a sticky flag or pipeline flop; the chains' scan   |
|         |         |                       | flop, so a used spare can be stitched in; two,     |
|         |         |                       | since SDFH has only an inverted output             |
+---------+---------+-----------------------+----------------------------------------------------+
| inv     | 2       | INVx1_ASAP7_75t_R     | the flop's inverted output, a polarity change      |
+---------+---------+-----------------------+----------------------------------------------------+
| nand    | 2       | NAND2x1_ASAP7_75t_R   | enable terms, a two-input AND with an inverter     |
+---------+---------+-----------------------+----------------------------------------------------+
| nor     | 2       | NOR2x1_ASAP7_75t_R    | clear terms, a two-input OR with an inverter       |
+---------+---------+-----------------------+----------------------------------------------------+
| aoi21   | 1       | AOI21x1_ASAP7_75t_R   | set-or-hold of a sticky bit                        |
+---------+---------+-----------------------+----------------------------------------------------+
| oai21   | 1       | OAI21x1_ASAP7_75t_R   | hold-and-not-clear of a sticky bit                 |
+---------+---------+-----------------------+----------------------------------------------------+
| ao22    | 1       | AO22x1_ASAP7_75t_R    | one more term of a read-data multiplexer           |
+---------+---------+-----------------------+----------------------------------------------------+
| xor     | 1       | XOR2x1_ASAP7_75t_R    | a compare or a controlled inversion                |
+---------+---------+-----------------------+----------------------------------------------------+
| buf     | 1       | BUFx4_ASAP7_75t_R     | a repeater for a wire of 25 um or more             |
+---------+---------+-----------------------+----------------------------------------------------+
| delay   | 1       | BUFx2_ASAP7_75t_R     | a hold delay; the buffer that the flow's own hold  |
|         |         |                       | repair uses                                        |
+---------+---------+-----------------------+----------------------------------------------------+
| tiehi   | 1       | TIEHIx1_ASAP7_75t_R   | the group's logic 1                                |
+---------+---------+-----------------------+----------------------------------------------------+
| tielo   | 1       | TIELOx1_ASAP7_75t_R   | the group's logic 0                                |
+---------+---------+-----------------------+----------------------------------------------------+

The scan flop and the AO22 have five signal pins, so they carry the
padding of rule R1 like every other such cell.

13.3 Grid and placement
-----------------------

The groups stand on a regular grid over the area where the level's own
logic stands: the whole core of the partition, and the top region of the
top, between the channels beside partitions 1 and 2 and below their north
edges. Channels and corridor hold repeaters and clock buffers only (6.3),
so no spare stands there. The grid divides the area into equal steps of
at most 19 um in x and in y, with a grid point at the centre of each
step. Every SRAM with its 1.08 um halo, and the strip of 3.24 um along
its pin edge where the hold buffers of its inputs stand, is kept free.
A grid point that falls there moves to the nearest place where a group's
block fits, within one pitch, and is dropped if it lands within half a
pitch of a group already taken. The pin channels between SRAM columns
therefore carry one column of groups each. At the top, the register
port's status and read-data logic and the combiner's verdict and status
logic each get a group of their own unless one already stands near.

Each cell of a group, the widest first, is put in the nearest free gap to
its grid point that holds it with two sites to spare on each side, and
the legalizer then places every spare with every start cell locked. The
start cells neither move nor change.

The distance from a logic cell to its nearest group is measured along x
plus along y, from the centre of the cell to the centre of the group
(the mean of the centres of its 16 cells). Logic cells are the level's
placed standard cells other than spares, taps, fill, buffers, inverters
and tie cells. The bound is 25 um: the 19 um pitch, whose grid points lie
at most half a step from any point in x and in y, plus 6 um for the shift
of a group by the legalizer in the densest corners.

13.4 Hookup
-----------

Every spare input is on its group's tie cells, and every spare output
other than the ties' is unconnected. Inputs are tied to the value at
which their gate passes its other inputs, so that a fix can take one
input and leave the others tied: both NAND inputs, the AND inputs of the
AOI21 and the OR-gated input of the OAI21 go high, the rest low. The scan
flops' D, SI, SE and clock are tied low. A tied clock leaves the clock
tree exactly as it stands at the start, with no added load on a leaf net,
so insertion delay and skew do not change. A fix clocks the flops it
takes from the nearest ungated leaf net of ``clk``. The tied flops are
off the scan chains, so the chain lengths do not change (8.2). Every
spare is marked ``dont_touch`` and has an instance name of the form
``spare_gNN_ROLE`` (``spare_g07_sdfh1``), by which scripts find it. The
tie nets are named ``spare_gNN_low`` and ``spare_gNN_high``.

13.5 Metal fixes
----------------

A metal fix takes spares by rewiring only. Spare inputs come off their tie
nets and onto the logic, outputs are connected, and no cell is added,
removed, moved or resized, so the base layers stay as they are. A used
spare flop is clocked from the nearest ungated leaf net of ``clk`` and
stitched into the nearest of the top's chains 16 to 18, or of the
partition's own chains. The fix is routed on the level's signal layers
(6.6), off the reserved M7 tracks.

13.6 Stages
-----------

The spare stages of each level start from its routed repair ``eco``
before fill. That stage (flow/eco.tcl, with the settings of
flow/mde_partition/eco.tcl and flow/mde_top/eco.tcl) repairs timing on
extracted parasitics after routing. The final stage of both levels
starts from the same repair and adds nothing but fill, extraction,
netlist and views, so these starts hold every cell of the levels' final
databases but the fill (``scripts/start_check.py``, which fails on a
start that lacks or moves a cell). ``spares`` (flow/spares.tcl) adds the groups and
ties, and ``spares_route`` (flow/spares_route.tcl) routes the tie nets,
the only new nets, with the wires of every other net in place. The usual
final stage follows. The spare top is placed, timed and merged with the
spare partition's views and GDS. Its abstract is the same as that of the
top without spares.

``make spare-partition`` builds the spare partition and
``make spare-top`` both spare levels into ``build/spares``, each after
the levels without spares where those are missing. The synthesized netlists
of the levels are linked in, and their synthesis stages are copied,
since the equivalence checker takes no hints through a symbolic link.

Each spare level has its own sign-off configuration
(``signoff/mde_partition_spares.toml``, ``signoff/mde_top_spares.toml``).
Its ``[frozen]`` table starts from the DEF of the level's start
(``build/mde_partition/eco.def``, ``build/mde_top/eco.def``) and keeps
ports, pins, pin order, outline, placement and clock tree, with every
``spare_*`` cell excepted. Sign-off counts the spare flops as added sinks
of the tree, although their clocks are tied low.

14. Release 1.3 metal-only ECO
==============================

Subsections 14.2 to 14.5 record how release 1.3 was built, by stages
that run at commit 23b8ee8 and are not part of this build.

14.1 Change
-----------

Release 1.3 keeps error bit 9 of summary beat A, the saturated winning
cost, as a sticky flag in bit 9 of STATUS, exactly as bits 0 to 8 keep
theirs, and its ID register reads 0x4D44_4502 (Johor-MDE Interface,
sections 7.2 and 7.5). In the RTL, the combiner's ``status_set`` stage
gains bit 9, ``decision_write && pick_a[41]``, and the register port's
``status`` register, its clear and its read value gain bit 9. No port,
pin, record or other register changes. Release 1.3 made the change at the
top in metal only, on the spare cells of release 1.2, with the base
layers and the partition of release 1.2 unchanged. The change is part of
the RTL, and release 1.4 lays it out with the rest of both levels, so
every spare group of release 1.4 stays tied.

14.2 Sources and builds
-----------------------

In release 1.3 the RTL, bench and reset-check changes stood as
``eco/release_1_3.patch`` (written by ``scripts/eco_patch.sh``), which
``make metal-source`` applied after the release 1.1 patch to a copy in
``build/metal/src``. The patched RTL was synthesized there with the top's
settings. That netlist served the equivalence checks and sign-off
(``files.synth``) only, and the layout did not take it.
``make metal-top`` built the metal top into ``build/metal/mde_top`` from
the final top of release 1.2.

14.3 Mapping onto the spare cells
---------------------------------

The change is mapped by hand onto two groups (flow/mde_top/metal.tcl):
group 17, beside the combiner's ``status_set`` flops and the register
port's ``status`` flops, and group 7, beside the read-data flops
``engine_rdata``. The spare scan flop has only an inverted output, so
``b`` is ``!status_set[9]`` and ``a`` is ``!status[9]``. Every start net
that the mapping takes is named with its driver, and the stage stops if
a rebuilt start names it otherwise.

+---------------------+----------------------------------------+-------------------------------------------+
| spare cell          | function                               | inputs, output                            |
+=====================+========================================+===========================================+
| spare_g17_nor0      | ``status_set[9]`` next state           | _12550_ (!(reset_n && decision_write)),   |
|                     |                                        | _01197_ (!pick_a[41]); D of sdfh0         |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_sdfh0     | ``status_set[9]``                      | QN is b                                   |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_ao22      | clear or not set:                      | net12581 (write && select_status),        |
|                     | ``clear[9] || !status[9]``             | _12500_ (host_wdata[9]), a, a             |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_aoi21     | ``status[9]`` next state               | b, the AO22, net2850 (reset); D of sdfh1  |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_sdfh1     | ``status[9]``                          | QN is a                                   |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_nor1      | ``select_status && status[9]``         | _11522_ (!select_status), a               |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17_buf       | repeater over the 50 um to group 7     | BUFx4                                     |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g07_ao22      | read term of bit 9                     | net6269 (read enable), the repeater,      |
|                     |                                        | eco_net17392, TIEHI; B of eco_cell_455    |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g07_nand0     | ``!(read enable && select_id)``        | net6269, net9678 (select_id)              |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g07_inv1,     | read term of bit 1 with the ID's 1     | eco_net17402, the NAND0; B of             |
| spare_g07_nand1     |                                        | eco_cell_470                              |
+---------------------+----------------------------------------+-------------------------------------------+
| spare_g17 TIEHI     | takes the ID's 1 out of bit 0          | C of OA211 _23373_ (was _11525_,          |
|                     |                                        | !select_id)                               |
+---------------------+----------------------------------------+-------------------------------------------+

Two flops and nine gates are taken, and one tie cell gains a load. Read-
data bits 9 and 1 each end in an OR2 of two terms, and the new term joins
the early one (the ETHRESH term of release 1.1), so the read
multiplexer's paths from ``host_addr``, which cross from ``clk_reg``
under a 709 ps bound, gain no gate. A first mapping that put the new
terms after the OR2s missed that bound by up to 29.8 ps (run r055).

Both used flops are clocked from ``clknet_leaf_204_clk``, an ungated
leaf net of ``clk`` whose buffer stands 4.8 um and 3.0 um from them, and
each goes into chain 17 just ahead of its nearest member, which then
shifts from its output. Chain 17 grows from 2,575 to 2,577 flops; the
other chains are unchanged. The scan enable of each is that of the
member it precedes. Their tie nets keep their tie cells.

14.4 Stage
----------

``metal`` (flow/metal.tcl) reads the final database of release 1.2, fill
included, rewires by the table above, clocks and stitches the two flops,
and lists every net whose pins changed in ``reports/metal_nets.rpt``. It
then holds every other net under ``dont_touch``, which the router keeps
as it lies, destroys the changed nets' wires and routes them alone, on
M2 to M7 (6.6) with the reserved M7 tracks kept, and restores the
start's own ``dont_touch`` flags. ``metal_final`` (flow/metal_final.tcl)
writes the final database, netlist and parasitics without placing or
removing fill. The stage fails on any added, removed, moved or resized
cell, a router marker, an antenna violation or an open changed net.

``scripts/metal_check.py`` compares the final DEF with the start's DEF:
every component, fill included, in its place with its master (M-cells);
every unlisted net with the same pins and wiring (M-held); every listed
net changed (M-listed); the special wiring, the power grid up to M9, the
same (M-special); and no changed wire outside M1 to M7 (M-layers). It
fails on any difference.

14.5 Sign-off and checks
------------------------

``signoff/mde_top_metal.toml`` includes the top's locked limits unchanged,
takes the release 1.3 RTL as its design and its resynthesized netlist as
``files.synth``, and holds a ``[frozen]`` table whose start is the final
DEF of release 1.2. It keeps ports, pins, pin_order, outline, clock_tree
and base_layers, with layers M8, M9, V7 and V8, and lists the spare
flops under except, since the two used ones become sinks of an existing
leaf net while no cell of the tree changes. Its goals hold cells added,
removed, resized and moved at 0 and nets rerouted at the 31 nets that
the stage lists.

The project's own checks on the metal top are the metal check, the
floorplan check, the rules, the SLVT share, scan shift through every
chain, the four-state reset run on the netlist, flat timing, the drop
added per rail, and the equivalence check of both the resynthesized
netlist and the metal netlist with the patched RTL.

The equivalence checker relates registers by name or by behaviour. The
two spare flops that hold ``status_set[9]`` and ``status[9]`` have
neither the RTL's names nor behaviour that random runs reach, and
without help it found no relation for them (run r055). The spare flops
that stand for RTL registers are therefore listed in
``flow/mde_top/metal_registers.tsv``, and for a layout stage of the metal
top the check extends the hints of the resynthesis with one last stage:
the compared netlist with those flops under the names that synthesis
gave the registers. The checker believes no hint and proves every step
of the chain, so the verdict is that of the metal netlist as laid out.
It proves the metal netlist EQUIVALENT to the patched RTL in about 20 s
(runs r057 and r058), and finds a copy whose ``status[9]`` flop has lost its
reset term NOT EQUIVALENT (run r057).
