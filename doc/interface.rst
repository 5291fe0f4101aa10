===============================================
Johor-MDE Mode Decision Engine: Interface
===============================================

1. Overview
===========

The engine receives the source of each 64x64 CTU and four streams of
reconstructed candidates, one for each 32x32 quadrant, scores every
candidate, and returns the winning reconstruction and a decision record
for each CTU. All streams are valid/ready on ``clk``. A transfer happens
on a rising edge of ``clk`` at which both valid and ready are high.
Valid must not depend on ready, and data must be held while valid is high
and ready is low. The engine keeps each valid output high until its
transfer, unless ``rst_n`` clears it first (section 8).

Pixels are 10-bit unsigned. A beat carries 16 pixels, pixel ``i`` in bits
``[10i+9:10i]``, pixel 0 leftmost. Arithmetic is defined in the
specification, section 3.

This document describes release 1.4 of the engine, whose ID register
reads 0x4D44_4502 (7.2).

2. Ports
========

The ports of ``mde_top`` are listed below. Directions are seen from the
engine.

+-------------------+-----+-------+----------+-----------------------------------------------+
| port              | dir | width | clock    | function                                      |
+===================+=====+=======+==========+===============================================+
| clk               | in  | 1     |          | main clock, 709 ps                            |
+-------------------+-----+-------+----------+-----------------------------------------------+
| rst_n             | in  | 1     | async    | main reset, active low                        |
+-------------------+-----+-------+----------+-----------------------------------------------+
| clk_reg           | in  | 1     |          | register port clock, 10 ns, asynchronous      |
+-------------------+-----+-------+----------+-----------------------------------------------+
| rst_reg_n         | in  | 1     | async    | register port reset, active low               |
+-------------------+-----+-------+----------+-----------------------------------------------+
| src_valid         | in  | 1     | clk      | source beat valid                             |
+-------------------+-----+-------+----------+-----------------------------------------------+
| src_ready         | out | 1     | clk      | source beat accepted                          |
+-------------------+-----+-------+----------+-----------------------------------------------+
| src_data          | in  | 160   | clk      | 16 source pixels                              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| candq_valid       | in  | 1     | clk      | candidate beat valid, stream q = 0..3         |
+-------------------+-----+-------+----------+-----------------------------------------------+
| candq_ready       | out | 1     | clk      | candidate beat accepted                       |
+-------------------+-----+-------+----------+-----------------------------------------------+
| candq_data        | in  | 192   | clk      | tag, rate and 16 reconstructed pixels         |
+-------------------+-----+-------+----------+-----------------------------------------------+
| recon_valid       | out | 1     | clk      | winning reconstruction beat valid             |
+-------------------+-----+-------+----------+-----------------------------------------------+
| recon_ready       | in  | 1     | clk      | reconstruction beat taken                     |
+-------------------+-----+-------+----------+-----------------------------------------------+
| recon_data        | out | 160   | clk      | 16 reconstructed pixels                       |
+-------------------+-----+-------+----------+-----------------------------------------------+
| dec_valid         | out | 1     | clk      | decision record beat valid                    |
+-------------------+-----+-------+----------+-----------------------------------------------+
| dec_ready         | in  | 1     | clk      | decision record beat taken                    |
+-------------------+-----+-------+----------+-----------------------------------------------+
| dec_data          | out | 64    | clk      | decision record beat                          |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_req           | in  | 1     | clk_reg  | register request                              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_ack           | out | 1     | clk_reg  | register acknowledge                          |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_write         | in  | 1     | clk_reg  | 1 for a write, 0 for a read                   |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_addr          | in  | 12    | clk_reg  | word address                                  |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_wdata         | in  | 32    | clk_reg  | write data                                    |
+-------------------+-----+-------+----------+-----------------------------------------------+
| reg_rdata         | out | 32    | clk_reg  | read data, valid while reg_ack is high        |
+-------------------+-----+-------+----------+-----------------------------------------------+
| scan_en           | in  | 1     |          | scan shift enable, 0 in functional mode       |
+-------------------+-----+-------+----------+-----------------------------------------------+
| scan_in           | in  | 20    |          | scan chain inputs                             |
+-------------------+-----+-------+----------+-----------------------------------------------+
| scan_out          | out | 20    |          | scan chain outputs                            |
+-------------------+-----+-------+----------+-----------------------------------------------+

``scan_en`` must be 0 in functional operation. Scan is described in the
specification, section 8.

3. Source stream
================

The source of a CTU is 384 beats in raster order: 64 luma rows of four
beats, then 32 Cb rows of two beats, then 32 Cr rows of two beats. The
first beat after ``rst_n`` ends starts CTU 0, and each block of 384 beats
is one CTU. CTU indices count from 0 after every ``rst_n`` and wrap at
2^14.

Quadrant q of a CTU is Q0 top left, Q1 top right, Q2 bottom left and Q3
bottom right. Its source is 96 beats in quadrant order: 32 luma rows of
two beats (left beat first), then 16 Cb rows of one beat, then 16 Cr rows
of one beat. The candidate stream q and the reconstruction output use the
same order.

The engine holds up to four CTUs of source, two in the top and two in the
partitions. ``src_ready`` is low while the top's two are full, and during
reset.

Full rate needs the source ahead of the candidates. The last source beat
of CTU n must be accepted at least 256 cycles before the first candidate
beat of CTU n is offered on any stream, or that stream waits for it. This
lead gives full rate while every CTU lasts at least 384 cycles on every
stream, from its first beat to its close. After a shorter CTU the first
beat of the next one can wait for its source, because a partition takes a
CTU's source only once its stream has closed the CTU before the previous
one. Candidates offered before their CTU's source has reached the
partition are held by ``candq_ready`` low. They are never scored against
another CTU's source.

4. Candidate streams
====================

4.1 Beat format
---------------

Each beat of ``candq_data`` has the layout below.

+-----------+---------+---------------------------------------------+
| bits      | field   | meaning                                     |
+===========+=========+=============================================+
| [191]     | close   | close token, see 4.3                        |
+-----------+---------+---------------------------------------------+
| [190]     | last    | last candidate of this CTU on this stream   |
+-----------+---------+---------------------------------------------+
| [189]     | unsplit | this candidate is one quadrant share of an  |
|           |         | unsplit 64x64 candidate                     |
+-----------+---------+---------------------------------------------+
| [188]     | seq     | CTU sequence bit, toggles every CTU         |
+-----------+---------+---------------------------------------------+
| [187:176] | mode    | mode identifier, returned in the record     |
+-----------+---------+---------------------------------------------+
| [175:160] | rate    | rate estimate R, unsigned                   |
+-----------+---------+---------------------------------------------+
| [159:0]   | pixels  | 16 reconstructed pixels                     |
+-----------+---------+---------------------------------------------+

Bits [191:160] are the tag and rate. They are read from the first beat of a
candidate only and ignored on its other 95 beats.

4.2 Candidates and CTUs
-----------------------

A candidate is 96 beats in quadrant order. The first candidate after
``rst_n`` belongs to CTU 0, whose sequence bit is 0. The open CTU of a
stream is closed by one of these events:

* the last beat of a candidate whose ``last`` bit is 1,
* a close token (4.3),
* the first beat of a candidate whose ``seq`` bit differs from the open
  CTU's. The open CTU is then closed with the sequence error flag of this
  stream, and the candidate is the first of the next CTU.

The stream then moves to the next CTU, whose sequence bit is the inverse.

An unsplit 64x64 candidate is sent as four shares, one on each stream,
each with ``unsplit`` set and the quadrant's 96 beats. The k-th unsplit
share of a CTU on each stream belongs to the k-th unsplit candidate of
that CTU. The shares may arrive at different times.

4.3 Close token
---------------

A single beat with ``close`` = 1 carries no candidate. It closes the open
CTU of its stream without an error, so that a prediction pipe that stops
early can end a CTU after the candidate it last sent. Its other fields are
ignored. A CTU closed by a close token with no candidate in it is empty on
that stream.

4.4 Acceptance
--------------

Beats 1 to 95 of a candidate are accepted at full rate, one per cycle at
16 columns and one every second cycle at 8 to 15 columns. The first beat
of a candidate, and a close token, are held by ``candq_ready`` low until
all of these hold:

* the source of the candidate's CTU, with its tables, is loaded in the
  partition,
* a reconstruction slot is free (not needed by a close token),
* the partition has received the decision of every CTU older than the
  previous one, so that at most two CTUs are open or undecided,
* at most three CTUs of the stream are closed and wait for their decision
  or for their reconstruction to be read out,
* the engine is not in reset.

A close token offered while a first beat would wait only for a slot is
taken in the next cycle.

The ready of a first beat is decided before the beat's own tag can be
seen. The first beat of a candidate whose seq bit closes the open CTU (a
missing ``last`` flag) closes it, with the sequence error flag, once a
close token would be taken. The beat is then held in the partition until
the conditions of its own CTU hold, and is never scored against another
CTU's source.

A stream whose unsplit shares run more than about 75 cycles ahead of
another stream's can be slowed by these rules. It is never stopped for
good.

5. Scoring and decision
=======================

Every candidate gets a cost J = D + λR (specification, section 3), from
λ and the weight table that its CTU took when its first source beat was
accepted (7.3).

* The best quadrant candidate of stream q in a CTU is the one with the
  lowest J. Of equal costs, the earlier one is kept.
* The cost of an unsplit candidate is the sum of its four shares' J. The
  best unsplit candidate is the one with the lowest sum. Of equal sums,
  the earlier one is kept.
* The split cost is the sum of the four best quadrant costs. It exists
  only if every stream had at least one quadrant candidate in the CTU.
* The unsplit candidate wins if it exists and either no split cost exists
  or its cost is strictly lower. Otherwise the split wins if its cost
  exists. Otherwise the CTU has no winner.

An unsplit share that can never be matched is freed, and flagged in the
record and in STATUS, as soon as any other stream closes the CTU with
fewer unsplit shares than the share's index needs.

The cost of a quadrant candidate reaches the compare at most 20 cycles
after the candidate's last beat is accepted. The cost of an unsplit
candidate reaches its compare at most 20 cycles after the last beat of its
latest share is accepted.

6. Outputs
==========

6.1 Reconstruction
------------------

For each CTU, in CTU order, 384 beats leave on ``recon_data``: the winner
of Q0, then Q1, Q2 and Q3, each 96 beats in quadrant order. With a split
decision each quadrant's beats are its best quadrant candidate. With an
unsplit decision they are the four shares of the best unsplit candidate.
With no winner all 384 beats are zero. ``recon_ready`` may fall in any
cycle.

6.2 Decision records
--------------------

Three kinds of 64-bit beats leave on ``dec_data``, told apart by bits
[63:62]. Each CTU ends with a summary of two beats, A then B. Best-update
records report progress during the CTU.

Summary beat A has the layout below.

+---------+----------+---------------------------------------------------+
| bits    | field    | meaning                                           |
+=========+==========+===================================================+
| [63:62] | kind     | 2'b10                                             |
+---------+----------+---------------------------------------------------+
| [61:48] | ctu      | CTU index                                         |
+---------+----------+---------------------------------------------------+
| [47]    | split    | 1 for a split decision, 0 for unsplit or none     |
+---------+----------+---------------------------------------------------+
| [46:32] | errors   | error and status flags, table below               |
+---------+----------+---------------------------------------------------+
| [31:0]  | cost     | winning J, saturated at 2^32-1; all ones for none |
+---------+----------+---------------------------------------------------+

Summary beat B has the layout below.

+---------+----------+---------------------------------------------------+
| bits    | field    | meaning                                           |
+=========+==========+===================================================+
| [63:62] | kind     | 2'b11                                             |
+---------+----------+---------------------------------------------------+
| [61:48] | ctu      | CTU index                                         |
+---------+----------+---------------------------------------------------+
| [47:36] | mode3    | mode of the Q3 winner                             |
+---------+----------+---------------------------------------------------+
| [35:24] | mode2    | mode of the Q2 winner                             |
+---------+----------+---------------------------------------------------+
| [23:12] | mode1    | mode of the Q1 winner                             |
+---------+----------+---------------------------------------------------+
| [11:0]  | mode0    | mode of the Q0 winner                             |
+---------+----------+---------------------------------------------------+

With an unsplit decision each mode field is that of the winning share on
its stream. With no winner the mode fields are zero.

A best-update record has the layout below.

+---------+----------+---------------------------------------------------+
| bits    | field    | meaning                                           |
+=========+==========+===================================================+
| [63:62] | kind     | 2'b01                                             |
+---------+----------+---------------------------------------------------+
| [61:48] | ctu      | CTU index                                         |
+---------+----------+---------------------------------------------------+
| [47:46] | quadrant | stream of the new best (0 for unsplit)            |
+---------+----------+---------------------------------------------------+
| [45]    | unsplit  | 1 for a new best unsplit candidate                |
+---------+----------+---------------------------------------------------+
| [44]    | below    | cost under the early termination threshold (7.4)  |
+---------+----------+---------------------------------------------------+
| [43:32] | mode     | mode of the new best (stream 0's share if unsplit)|
+---------+----------+---------------------------------------------------+
| [31:0]  | cost     | its J, or the unsplit sum, saturated at 2^32-1    |
+---------+----------+---------------------------------------------------+

The error and status flags of summary beat A are listed below. Bit e is
``dec_data[32+e]``. Unused bits are 0.

+-------+----------------------------------------------------------------+
| e     | meaning                                                        |
+=======+================================================================+
| 0..3  | stream e closed this CTU by a sequence change (missing last)   |
+-------+----------------------------------------------------------------+
| 4..7  | stream e-4 sent an unsplit share that was never matched        |
+-------+----------------------------------------------------------------+
| 8     | no winner, the reconstruction beats are zero                   |
+-------+----------------------------------------------------------------+
| 9     | the winning J exceeded 2^32-1, so field cost holds 2^32-1. It  |
|       | is 0 when the CTU has no winner.                               |
+-------+----------------------------------------------------------------+

6.3 Order of decision beats
---------------------------

Summaries leave in CTU order, A directly before B. A best-update record is
made when a quadrant candidate becomes the best of its stream, or an
unsplit candidate becomes the best unsplit one, in the open CTU. The
engine keeps one waiting record for each of the four streams and one for
unsplit. A newer best replaces a record of the same kind that has not
left yet. A summary first waits up to 16 cycles, counted from when it is
made or from when beat A of the summary before it has left, for the
waiting records of its own CTU to leave. It then leaves before any waiting
best-update record, and a best-update record whose CTU's summary has left
is discarded. Waiting best-update records leave in the order stream 0, 1,
2, 3, unsplit. With ``dec_ready`` held high, every best-update record
leaves before its CTU's summary, and at most 25 cycles after the last beat
of its candidate, or of the latest share of an unsplit one, is accepted.

Summaries and reconstruction beats are independent: either port may run
ahead of the other.

7. Register port
================

7.1 Handshake
-------------

The port is a four-phase handshake on ``clk_reg``. The requester drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until ``reg_ack`` is high. The engine performs the access,
drives ``reg_rdata`` and raises ``reg_ack``. The requester then lowers
``reg_req``, and the engine lowers ``reg_ack``. A new request may be raised
once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read, and 0 otherwise.

A write is acknowledged only once it is in the table registers. While
``rst_n`` is active a request waits, and it is carried out after
``rst_n`` ends. ``clk_reg`` may stop while no access is in flight.

7.2 Register map
----------------

Addresses are word addresses. Writes to other addresses are ignored and
reads return 0.

+-------------+----------------+------+---------------------------------------------+
| address     | name           | type | contents                                    |
+=============+================+======+=============================================+
| 0x000       | LAMBDA         | RW   | [15:0] λ, unsigned 12.4; power-on 0x0010    |
+-------------+----------------+------+---------------------------------------------+
| 0x001       | COMMIT         | W    | any write copies the shadow tables to the   |
|             |                |      | committed tables; reads 0                   |
+-------------+----------------+------+---------------------------------------------+
| 0x002       | STATUS         | RW1C | [9:0] sticky flags, bits as error bits 0 to |
|             |                |      | 9 (7.5); writing 1 clears a bit; power-on 0 |
+-------------+----------------+------+---------------------------------------------+
| 0x003       | CTU_COUNT      | RO   | [31:0] summaries whose beat B has been      |
|             |                |      | taken since ``rst_n``                       |
+-------------+----------------+------+---------------------------------------------+
| 0x004       | ID             | RO   | 0x4D44_4502                                 |
+-------------+----------------+------+---------------------------------------------+
| 0x005       | ETHRESH        | RW   | [31:0] early termination threshold (7.4);   |
|             |                |      | power-on 0                                  |
+-------------+----------------+------+---------------------------------------------+
| 0x010-0x01F | WEIGHT0-15     | RW   | [7:0] texture weight k, unsigned 1.7;       |
|             |                |      | power-on 0x80                               |
+-------------+----------------+------+---------------------------------------------+
| 0x020       | LAMBDA_ACTIVE  | RO   | committed λ; power-on 0x0010                |
+-------------+----------------+------+---------------------------------------------+
| 0x030-0x03F | WEIGHT_ACTIVE  | RO   | committed weights; power-on 0x80            |
+-------------+----------------+------+---------------------------------------------+

LAMBDA and WEIGHT hold the shadow tables. Writes to them change no cost
until a COMMIT. Bits above a register's width are ignored on write and
read as 0. ETHRESH is not a table. It has no shadow copy, COMMIT leaves
it as it is, and a write to it is in force when it is acknowledged.

7.3 When tables take effect
---------------------------

A CTU takes the committed tables as they are in the cycle in which its
first source beat is accepted. A COMMIT acknowledged before that beat is
offered applies to the CTU. When a commit and the first source beat meet
in one cycle, the CTU takes the tables from before the commit. All four
quadrants and every candidate of a CTU use the same tables.

7.4 Early termination threshold
-------------------------------

The prediction pipe stops its candidate search for a quadrant once a
candidate is good enough, which the flag ``below`` of a best-update record
tells it. The flag is 1 when the record's cost is strictly lower than the
threshold below, and 0 otherwise.

+-----------------------+---------------------------------------------------+
| record                | threshold                                         |
+=======================+===================================================+
| quadrant (unsplit 0)  | ETHRESH                                           |
+-----------------------+---------------------------------------------------+
| unsplit (unsplit 1)   | 4 x ETHRESH, or 2^32-1 where that is larger       |
+-----------------------+---------------------------------------------------+

With ETHRESH at 0 the flag is never set, so an engine whose ETHRESH is
never written sends every best-update record with ``below`` at 0. Summary
beats carry no flag.

The last beat of a record's candidate decides which value of ETHRESH its
flag uses. For an unsplit candidate it is the last beat of the share whose
last beat was accepted latest. The outcomes where a write to ETHRESH and a
record meet are listed below.

+-------------------------------------------+-------------------------------------------+
| case                                      | flag of the record                        |
+===========================================+===========================================+
| last beat accepted after the write's      | for the written value                     |
| ``reg_ack`` rose                          |                                           |
+-------------------------------------------+-------------------------------------------+
| last beat accepted before the write's     | for the written value or the one before   |
| ``reg_ack`` rose                          |                                           |
+-------------------------------------------+-------------------------------------------+
| write cut by ``rst_reg_n`` before its     | for the written value or the one before   |
| acknowledge, last beat accepted before    |                                           |
| the first access acknowledged after the   |                                           |
| reset                                     |                                           |
+-------------------------------------------+-------------------------------------------+
| write cut by ``rst_reg_n`` before its     | for the value that a read of ETHRESH      |
| acknowledge, last beat accepted after the | returns at that access                    |
| first access acknowledged after the reset |                                           |
+-------------------------------------------+-------------------------------------------+

A write cut by ``rst_reg_n`` before its acknowledge takes effect whole or
not at all, as a table write does (section 8).

7.5 Status flags
----------------

STATUS gathers the error and status flags of the summaries made since
``rst_n`` (6.2). Bit e of STATUS is set when a summary with error bit e
is made. Every flag that a summary carries is set in one ``clk`` cycle,
no later than the cycle in which its beat A is first offered on
``dec_data``. An unmatched share can set its bit 4 to 7 earlier, when it
is freed (section 5). A set bit then changes only as listed below.

+-------------------------------------------+-------------------------------------------+
| event                                     | bit e of STATUS                           |
+===========================================+===========================================+
| write with bit e at 1                     | cleared                                   |
+-------------------------------------------+-------------------------------------------+
| write with bit e at 1 in the cycle in     | stays set                                 |
| which bit e is set                        |                                           |
+-------------------------------------------+-------------------------------------------+
| write with bit e at 0                     | unchanged                                 |
+-------------------------------------------+-------------------------------------------+
| ``rst_n``                                 | cleared                                   |
+-------------------------------------------+-------------------------------------------+
| ``rst_reg_n`` alone                       | unchanged                                 |
+-------------------------------------------+-------------------------------------------+

The cycle of a write is the ``clk`` cycle in which the engine performs
it.

8. Resets
=========

``rst_n`` and ``rst_reg_n`` are asynchronous at the pins and act inside
the engine after synchronization. Their effects are listed below.

+----------------------+-----------------------------------------------------------+
| reset                | effect                                                    |
+======================+===========================================================+
| ``rst_n`` alone      | Empties the engine: source, candidates, slots, records    |
|                      | and outputs. CTU indices, STATUS and CTU_COUNT restart    |
|                      | at 0, and every stream expects sequence bit 0. The shadow |
|                      | and committed tables and ETHRESH keep their contents. A   |
|                      | register request waits until the reset ends.              |
+----------------------+-----------------------------------------------------------+
| ``rst_reg_n`` alone  | Resets the register port, both sides of its handshake,    |
|                      | and ignores requests until it ends. ``reg_ack`` and       |
|                      | ``reg_rdata`` are low as given below. A write in flight   |
|                      | either takes effect whole or not at all. The engine runs  |
|                      | on, and STATUS keeps every flag.                          |
+----------------------+-----------------------------------------------------------+
| both together        | As both above, and the shadow and committed tables and    |
|                      | ETHRESH take their power-on values. They do so when both  |
|                      | pins are low at one rising edge of ``clk``, and never in  |
|                      | part.                                                     |
+----------------------+-----------------------------------------------------------+

Outside power-on, a pulse of ``rst_n`` that is low at one rising edge of
``clk`` is a full reset. Every valid and ready output of the ``clk``
domain is low from at most 3 cycles after ``rst_n`` falls until the reset
ends. Transfers that complete in those cycles are discarded. After
``rst_n`` rises the engine accepts transfers again within 4 cycles. An
access offered in the first cycle after a reset ends is taken as soon as
its ready is high.

After ``rst_reg_n`` falls, ``reg_ack`` and ``reg_rdata`` are low at the
requester within one ``clk_reg`` period, so its sample at the second
rising edge of ``clk_reg`` after the fall sees them low. A pulse of
``rst_reg_n`` that is low at one rising edge of ``clk_reg`` is a full
reset of the register port, and both pins stay low until the first
access after it is acknowledged. An access offered in the first
``clk_reg`` cycle after it ends, the cycle in which ``rst_reg_n`` rises
included, is performed once and then acknowledged, and no access that
the pulse cut is acknowledged after it. A pulse that no rising edge of
``clk_reg`` sees leaves the handshake as it stands. Both pins stay low
until the second rising edge of ``clk_reg`` after it ends, and from then
on show an acknowledge only while the request that it answers is still
up. An access whose request was lowered in the meantime is therefore not
acknowledged again, and the next request is answered only once it has
been performed. A pulse of ``rst_reg_n`` must be at least 100 ps wide.

With both resets held for at least 4 cycles of each clock, no valid, ready
or acknowledge output is unknown afterwards, and ``reg_rdata`` is known.
``recon_data`` and ``dec_data`` are known whenever their valid is high.
