=========================================
Johor-MDE Mode Decision Engine: Review
=========================================

1. Scope
========

The plan of the engine was reviewed before design work, against the
requirements alone, by working concrete cases through it. A second review
of the plan followed with five more cases, and the functional ECO of
release 1.1 had a review of its own. Each case that held is listed
below with its severity, the fix taken into the specification, and the
test or run that covers it. No requirement was eased.

2. First review
===============

The cases of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Candidates offered right after reset are scored against an empty
       source bank, and every later CTU is then scored one CTU late.
     - serious
     - Loaded flag for each source bank. A CTU's first candidate beat
       waits until its source and tables are loaded (interface 4.4).
     - bench run early
   * - DR-02
     - A feeder that sends Q2 and then Q3 starts partition 3 96 cycles
       late. With unsplit shares that far apart all five slots fill and
       the stream stalls.
     - serious
     - The feeder alternates beats between the two partitions of a side.
       Skew beyond about 75 cycles costs back-pressure only.
     - bench runs offset and workload
   * - DR-03
     - An average over the whole run includes fill and drain, so the
       96-cycle criterion cannot be judged.
     - serious
     - Steady-state definition of cycles per candidate, with fill and
       drain printed apart and the source lead stated (interface 3).
     - bench run workload
   * - DR-04
     - With one block row held, row 0 is overwritten while six windows
       of the row pair are still due.
     - serious
     - A third register set holds the vertical pair sums of a completed
       block row (specification 4.1).
     - every bench run, window by window through J
   * - DR-05
     - A λ write between two partitions' cost forming mixes old and new λ
       in the shares of one unsplit candidate.
     - serious
     - Shadow and committed tables in the top. Each CTU takes one
       snapshot, which travels with its source (interface 7.3).
     - bench run tables
   * - DR-06
     - A write during ``rst_n`` is dropped by the reset yet acknowledged,
       and a broadcast at reset reaches only some partitions.
     - serious
     - Requests wait during ``rst_n`` and are acknowledged once written.
       Tables travel with every CTU's source, so every partition gets
       them after a reset.
     - bench run reset_main
   * - DR-07
     - One shared return lane loses or delays a share when partition 0's
       and partition 1's messages meet in partition 1.
     - serious
     - Own and forwarded message lanes in every partition
       (specification 4.3).
     - bench run offset
   * - DR-08
     - Turning the reconstruction read from Q0 to Q1, the shorter round
       trip of partition 1 lands on partition 0's last beats.
     - serious
     - The first read of the next partition waits until the previous
       partition's last beat is in the buffer (specification 5).
     - every bench run, reconstruction checked beat by beat
   * - DR-09
     - ``recon_ready`` low for one cycle with beats in flight on the
       return lane has no buffer and no stop.
     - serious
     - Reads by credit into a 16-beat buffer.
     - bench run backpressure
   * - DR-10
     - Four 16-bit tags alone fill a 64-bit record, and J needs over 33
       bits.
     - serious
     - Two summary beats per CTU, J saturated at 32 bits (interface 6.2).
     - every bench run, records checked field by field
   * - DR-11
     - A 15-cycle share bound forces single-stage wide products, and
       measured from each share's own last beat it fires in ordinary
       traffic with offset streams.
     - serious
     - 20 cycles from the latest share's last beat, 17 in the partition
       and 3 in the top, with a stage budget (specification 4.4).
     - RTL assertions in every bench run; placed timing at SS
   * - DR-12
     - The top's flops at half the partitions' insertion delay give 300 ps
       of skew on every boundary path.
     - serious
     - Every register of the hierarchy balanced to one insertion delay.
     - flat timing script at SS and FF
   * - DR-13
     - Clock gates enabled by input valid freeze the pipeline when a
       stream pauses, and reset cannot clear gated state.
     - serious
     - Gate enable is the OR of the valid bits behind it and the reset,
       and the valid chain runs on the free clock.
     - bench run pause; four-state simulation after reset
   * - DR-14
     - A missing ``last`` flag or an extra share leaves an orphan share in
       the pending slot, and all partitions stop with no report.
     - serious
     - CTU sequence bit in the tag, orphan shares freed by the top, error
       flags in the record and STATUS.
     - bench run errors
   * - DR-15
     - Partition area at 0.115 um2 per instance ignores scan flops,
       padding and hold buffers, so 62% becomes 68%.
     - minor
     - Partition about 163 x 120 um, outline set from synthesis.
     - floorplan check on the first floorplan
   * - DR-16
     - With every fourth M7 track reserved, a wide M7 strap cannot fit
       between reserved tracks.
     - minor
     - M7 power as minimum-width stubs on free tracks. M8 and M9 carry
       the current.
     - rules script (R3) and IR drop at the top
   * - DR-17
     - Ready flops are still high in the cycles before the synchronized
       reset acts, so a beat is accepted and then lost.
     - minor
     - The interface states that such beats are discarded (section 8).
     - bench runs reset_main and reset_reg

3. Second review
================

The cases of the second review are listed below. Each was checked against
the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Read waits accumulate when a stream idles, so the last beats of
       one partition and the first of the next meet on the return lane.
       The turn from Q1 to Q2 had no gap at all.
     - serious
     - The first read of the next partition waits for the last beat of
       the previous one, on every turn (specification 5).
     - bench runs backpressure and pause
   * - DR-19
     - A commit that reaches the partitions between their CTU switches
       applies in different CTUs, so shares of one candidate use
       different tables.
     - serious
     - Each CTU takes a snapshot of the committed tables at its first
       source beat, and the snapshot travels with the source to all four
       partitions (interface 7.3).
     - bench run tables
   * - DR-20
     - A stream that stops early cannot set ``last`` on a candidate
       already sent, so its CTU closes only with an error or never, and
       no port shows a result before the close.
     - serious
     - Close token in the tag, and best-update records on the decision
       port (interface 4.3, 6.3).
     - bench runs pause and errors
   * - DR-21
     - Surplus shares on two streams wait for each other's close and
       hang the engine.
     - serious
     - A share is freed as soon as any other stream closes the CTU with
       fewer shares.
     - bench run errors
   * - DR-22
     - After ``rst_n`` the partitions receive the shadow tables, which
       may hold uncommitted writes.
     - serious
     - Separate committed tables, kept through ``rst_n``. Only they are
       sent to the partitions.
     - bench run reset_main

4. Review of the release 1.1 ECO
================================

The plan of the functional ECO of release 1.1 (specification, section 12)
was reviewed in the same way before it was carried out. The cases are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The upper half of the register write data does not exist in
       release 1.0, since no register was wider than 16 bits and
       synthesis removed the flops behind ``reg_wdata[31:16]``. An
       unfenced ECO placement puts those flops half way to the west
       pins, over partition 1, and legalization moves them into a
       channel or the corridor, which hold only repeaters and clock
       buffers.
     - high
     - The flops come back with the ECO, and its new cells are placed
       inside the top region as the first placement's fence held them.
       The ``reg_wdata[31:16]`` allow entry of the structure check is
       dropped from the ECO's configuration.
     - floorplan check and scan shift on the ECO top
   * - ECO-2
     - A clock gate for ETHRESH hung on a leaf buffer of the clock tree
       puts its 32 registers about 100 ps after the rest of the tree,
       near 708 ps of insertion and 166 ps of skew.
     - medium
     - ETHRESH loads through an enable on ungated flops, which hang on
       the nearest leaf buffers of the ungated ``clk`` tree.
     - flat timing on the ECO top
   * - ECO-3
     - A write to ETHRESH cut by ``rst_reg_n`` before its acknowledge
       left the window in which a record may carry either value
       undefined, so two benches could disagree.
     - medium
     - Either value until the first access acknowledged after the reset,
       then the value that a read of ETHRESH shows (interface 7.4).
     - bench run reset_reg of the patched bench

5. Review of the release 1.2 spare cells
========================================

The plans of releases 1.2 (spare cells on both levels, specification,
section 13) and 1.3 (a metal-only fix on them) were reviewed together in
the same way before either was carried out. The cases of release 1.2 are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-2
     - Sign-off counts every cell with a clock pin as a clock sink, so a
       spare flop with its clock tied low still stands as an added sink
       in the frozen clock tree, and both spare levels fail the frozen
       comparison although no cell of the tree changes.
     - medium
     - The spare flops (``spare_*``) stand under the frozen exceptions
       of both spare configurations, with that reason.
     - sign-off of both spare levels (frozen)
   * - SP-3
     - The floorplan check fails every spare flop as a scan flop on no
       chain, while the specification put every partition flop on a
       chain. Judged on a routed DEF its utilization reads about 67.5%,
       and it passes a spare buffer or inverter in a channel as a
       repeater.
     - medium
     - The scan sections and the floorplan check count tied ``spare_*``
       flops apart. Utilization is judged on the floorplan DEF of
       release 1.0. The spare report checks each spare's place by its
       name.
     - floorplan check and spare report, each seen failing on a bad DEF
   * - SP-4
     - With the SRAM pin channels closed to spares, groups stand 56 um
       apart above the SRAM row of the partition, and 2,491 cells lie
       over 25 um from any allowed place (worst 28.2 um), so the spare
       report fails on the intact layout.
     - medium
     - Groups stand in the pin channels, outside the hold-buffer strips
       along the SRAM pin edges. The distance is measured from logic
       cells other than repeaters, with a bound derived from the grid
       pitch.
     - spare report on both levels

6. Review of the release 1.3 metal-only ECO
===========================================

The cases of release 1.3 from the same review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - A metal stage started from the routed top before fill, and judged
       by base_layers against it, either fails on every filler that it
       places or passes a layout without the fill of the GDS that was
       made.
     - high
     - The metal stage starts from the final database of release 1.2
       with its fill, neither removes nor places fill, and its
       ``[frozen]`` start is the final DEF of release 1.2.
     - frozen verdict of the metal top (base_layers), metal check
       M-cells
   * - SP-5
     - Incremental global and detailed routing also moves neighbouring
       wires and the clock trunks, so an old hold path (+10.0 ps at FF)
       can fall below zero with no cell left to repair it, while
       nets_rerouted only records it.
     - medium
     - Every unchanged net is held under ``dont_touch`` while the
       changed nets alone are routed; the stage lists the changed nets,
       nets_rerouted is bounded by that count, and a failing path would
       be repaired with spare cells.
     - sign-off of the metal top (nets_rerouted goal), metal check
       M-held
