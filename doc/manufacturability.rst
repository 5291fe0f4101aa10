===========================================================
Johor-MDE Mode Decision Engine: Manufacturability Rules
===========================================================

1. Rules
========

Three yield rules tighten the ASAP7 kit on every routed level of the
engine. Their figures are derived from the installed kit each time the
layout is built, so a new kit release can change a figure but never a
rule. A level is accepted only when the rule check reports zero breaches
of each rule.

The rules are summarized below.

+------+------------------------------------+----------------+----------------+
| rule | requirement                        | partition      | top            |
+======+====================================+================+================+
| R1   | one site of padding on each side   | yes            | yes            |
|      | of every cell with five or more    |                |                |
|      | signal pins                        |                |                |
+------+------------------------------------+----------------+----------------+
| R2   | clock nets above the leaf buffers  | M5 and M6      | M6 and M7      |
|      | on two layers                      |                |                |
+------+------------------------------------+----------------+----------------+
| R3   | every fourth M7 track free of      | no M7 at all   | reserved       |
|      | block metal                        |                | tracks free    |
+------+------------------------------------+----------------+----------------+

1.1 R1 Cell padding
-------------------

A cell master is padded when it has five or more signal pins, that is
pins whose ``USE`` is neither ``POWER`` nor ``GROUND`` in the cell LEF of
the L, R and SL flavours. In ASAP7 this takes in every scan flop (SDFH,
SDFL), the four- and five-input gates and the larger AOI and OAI cells.

The padded footprint of such a cell is its box grown by one placement
site (0.054 um) to the west and to the east. No other cell with signal
pins may overlap a padded footprint, and two padded footprints may not
overlap. A padded cell therefore stands at least one site from any other
cell, and two padded cells stand at least two sites apart. Fillers,
decaps and tap cells have no signal pins and may stand in the padding.
Padding may reach past the end of a row or up to a macro, because no
cell competes for pin access there.

1.2 R2 Clock layers
-------------------

A clock net is a net reached from a clock port (``clk``, ``clk_reg``)
through clock buffers, clock inverters and clock gates (the ASAP7 BUF,
HB, INV, CKINV and ICG masters), or any net marked ``USE CLOCK``.

A clock net lies above the leaf buffers when every one of its loads is
the input of a clock buffer, inverter or gate, the clock pin of a
partition, or a port. Such a net is a trunk net. A clock net with any
register, latch, memory or logic load is a leaf net and is exempt. This
is the split the global router makes when it applies a clock layer
range.

Every metal shape of a trunk net, wires, via landings and patches alike,
must lie on the two allowed layers. A shape below the lower layer is
accepted only as pin access, that is when it lies wholly inside a pin
shape of the same net grown by 1.0 um on every side. The pins of a net
are the instance pins on it and the ports of the level. A shape above
the upper layer is always a breach. The 1.0 um allowance covers about
two global-routing cells of the platform (0.57 um each), which is room
for the via stack and the jog into a cell pin.

1.3 R3 Reserved M7 tracks
-------------------------

M7 runs vertically with a pitch of 0.064 um. Its tracks lie at
x = x0 + 0.016 um + k * 0.064 um, where x0 is the west edge of the
top's outline. Track k is reserved when k is a multiple of 4. The first
track from the west edge is therefore reserved, and the reserved tracks
repeat every 0.256 um over the whole outline. They carry chip nets that
cross the pipe.

A reserved track is free when no block metal enters the open band of
0.048 um on either side of its centre line, which is half the M7 width
plus the M7 spacing. Block metal is every signal, clock and power wire,
via landing, port shape and macro shape of the level on M7. Metal on a
neighbouring track only touches the band edge and is allowed.

At the top the check also requires the M7 track grid of the DEF to match
the rule grid, and the top's abstract to leave every band open in its
pin and obstruction shapes. A partition owns no M7, so any M7 shape in a
partition layout or in its abstract is a breach, wherever the top places
the partition.

2. Derivation
=============

The command ``python3 scripts/mfg_rules.py derive --out DIR`` reads the
technology LEF and the L, R and SL cell LEFs under
``$FLOW_HOME/platforms/asap7/lef``, and the platform's track script. It
writes ``DIR/rules.tcl``, which the flow sources, and ``DIR/rules.json``
with the same values for the checks.

The Tcl variables are listed below with their ASAP7 values.

+-------------------------------+---------------+------------------------------+
| variable                      | value         | source                       |
+===============================+===============+==============================+
| ``mfg_padded_masters``        | 273 masters   | cell LEFs, five or more      |
|                               |               | signal pins                  |
+-------------------------------+---------------+------------------------------+
| ``mfg_pad_sites``             | 1             | R1                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_min_signal_pins``       | 5             | R1                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_clock_layers_partition``| M5 M6         | R2                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_clock_layers_top``      | M6 M7         | R2                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_clock_pin_access``      | 1.0 um        | R2                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_m7_pitch``              | 0.064 um      | technology LEF, M7 PITCH     |
+-------------------------------+---------------+------------------------------+
| ``mfg_m7_offset``             | 0.016 um      | platform track script        |
+-------------------------------+---------------+------------------------------+
| ``mfg_m7_reserved_every``     | 4             | R3                           |
+-------------------------------+---------------+------------------------------+
| ``mfg_m7_reserved_phase``     | 0             | R3, first track reserved     |
+-------------------------------+---------------+------------------------------+
| ``mfg_m7_keepout_half``       | 0.048 um      | M7 WIDTH / 2 + SPACING       |
+-------------------------------+---------------+------------------------------+

Note that the technology LEF gives M7 no ``OFFSET``, and the LEF default
of half a pitch would put the grid at 0.032 um. The router builds its M7
tracks from the platform's track script at 0.016 um, so the derivation
takes that figure and records its source in ``rules.json``.

3. Checks
=========

3.1 Rule check
--------------

The rule check is run on the DEF of a level::

    python3 scripts/mfg_rules.py check --level partition|top --def FILE
        [--lef FILE ...] [--rules DIR/rules.json]

The kit's technology, cell and SRAM LEFs are always read. ``--lef`` adds
the partition abstract and the level's own abstract, which is the macro
named as the DEF's design. Without ``--rules`` the rules are derived from
the kit on the spot. Each rule is reported with its number of breaches
and the first eight places, in microns.

The exit codes are listed below.

+------+------------------------------------------------------------------+
| code | meaning                                                          |
+======+==================================================================+
| 0    | every rule judged, zero breaches                                 |
+------+------------------------------------------------------------------+
| 1    | at least one breach                                              |
+------+------------------------------------------------------------------+
| 2    | a rule could not be judged: missing or unreadable input, a DEF   |
|      | section that does not parse, a master without LEF, an unrouted   |
|      | DEF for R2 and R3, a trunk net without wiring, no M7 track grid, |
|      | or no abstract of the level                                      |
+------+------------------------------------------------------------------+

A placed DEF is judged for R1 only. R2 and R3 are then reported as not
judged, which is not a pass.

3.2 Floorplan check
-------------------

The floorplan check holds a placed DEF and the flow's settings to the
floorplan targets::

    python3 scripts/check_floorplan.py --level partition|top --def FILE
        [--floorplan-def FILE] [--lef FILE ...] --settings FILE ...

Placement adds buffers, so the utilization target is taken from the
floorplan-stage DEF when ``--floorplan-def`` names one, and from the
placed DEF otherwise.

Settings files hold Tcl ``set name value`` lines or make assignments
(``export NAME = value``, where ``?=`` only sets a name not given
before). The check reads the flow's ``signal_layers``, ``clock_layers``
and ``macro_halo``, or the ORFS ``MAX_ROUTING_LAYER`` and
``MACRO_PLACE_HALO``. Its exit codes are those of the rule check.

The items are listed below.

+--------------+-----------+--------------------------------------------------+
| item         | level     | target                                           |
+==============+===========+==================================================+
| F-util       | partition | standard-cell area over core area less macros,   |
|              |           | 62% +-2 points; taps, end caps, fillers and      |
|              |           | decaps not counted, nor padding; the core is the |
|              |           | bounding box of the rows                         |
+--------------+-----------+--------------------------------------------------+
| F-outline    | top       | width over height 6 +-3%, long side east-west    |
+--------------+-----------+--------------------------------------------------+
| F-partitions | top       | ``u_partition_0`` to ``_3`` west to east;        |
|              |           | 0 and 1 mirrored (FN, that is MY), 2 and 3 N;    |
|              |           | channels 0-1 and 2-3 at most 12 um; the north    |
|              |           | edge at least 8 um above every partition         |
+--------------+-----------+--------------------------------------------------+
| F-pins       | both      | every signal port on its stated edge (table      |
|              |           | below), within 0.05 um of the outline            |
+--------------+-----------+--------------------------------------------------+
| F-macros     | both      | every memory inside the core, its pin edge       |
|              |           | facing a 5 um strip of core free of macros;      |
|              |           | no macros overlap                                |
+--------------+-----------+--------------------------------------------------+
| F-keepout    | both      | no cell with signal pins in a macro halo (DEF    |
|              |           | ``HALO``, else the halo setting); at the top     |
|              |           | only buffers and inverters in the north corridor |
|              |           | and the channels                                 |
+--------------+-----------+--------------------------------------------------+
| F-layers     | both      | signal layers setting and every signal port and  |
|              |           | wire at most M6 in a partition and M7 at the     |
|              |           | top; supply at most M6 and M9; the clock layers  |
|              |           | setting, where given, equal to those of R2       |
+--------------+-----------+--------------------------------------------------+
| F-scan       | both      | 4 chains in a partition; 20 at the top, of which |
|              |           | 16 run through the partitions (4 each, nothing   |
|              |           | else on them), 3 hold top flops on ``clk`` and 1 |
|              |           | top flops on ``clk_reg``; no chain mixes clock   |
|              |           | domains; every flop is a scan flop on a chain,   |
|              |           | but for ``spare_*`` flops whose D, SI, SE and    |
|              |           | CLK are on tie cells and whose QN is open, and   |
|              |           | for at most two DFFASRHQN flops, at the top      |
|              |           | only, in ``u_host_pin_reset_sync``               |
+--------------+-----------+--------------------------------------------------+

Chains are traced through the netlist from each ``scan_in`` port over
scan-flop ``SI`` pins, repeaters and partitions (``scan_in[i]`` to
``scan_out[i]``) to a ``scan_out`` port. The clock domain of a flop or
partition is the clock port that its clock pin traces back to. A layout
without a stitched chain is reported as not judged, which counts as a
failure until the chains exist.

The stated port edges are listed below. Partition edges are given in the
partition's own coordinates, with its inner edge on the west.

+-----------+----------------------------------------------------+--------+
| level     | ports                                              | edge   |
+===========+====================================================+========+
| partition | ``cand_*``                                         | south  |
+-----------+----------------------------------------------------+--------+
| partition | ``spine_in_*``, ``ctrl_in_*``, ``recon_out_*``,    | west   |
|           | ``msg_own_*``, ``msg_fwd_*``                       |        |
+-----------+----------------------------------------------------+--------+
| partition | ``spine_out_*``, ``ctrl_out_*``, ``recon_in_*``,   | east   |
|           | ``msg_in_*``                                       |        |
+-----------+----------------------------------------------------+--------+
| partition | ``clk``, ``reset_n``, ``scan_en``, ``scan_in``,    | north  |
|           | ``scan_out``                                       |        |
+-----------+----------------------------------------------------+--------+
| top       | ``src_*``, within the top region between           | south  |
|           | partitions 1 and 2                                 |        |
+-----------+----------------------------------------------------+--------+
| top       | ``candq_*``, within the span of partition q        | south  |
+-----------+----------------------------------------------------+--------+
| top       | ``recon_*``, ``dec_*``                             | north  |
+-----------+----------------------------------------------------+--------+
| top       | ``clk``, ``rst_n``, within 5 um of the centre      | north  |
+-----------+----------------------------------------------------+--------+
| top       | ``reg_*``, ``scan_*``, ``clk_reg``, ``rst_reg_n``  | west   |
+-----------+----------------------------------------------------+--------+

4. Tests
========

The command ``bash scripts/test_checks.sh`` derives the rules, sources
``rules.tcl`` in Tcl, regenerates the cases in ``tests/cases/rules`` with
their generator and compares them with the committed files, and then
runs both checks on every case. Each rule and each floorplan item passes
on a good case and fails on a case that breaks it. The script ends with
a count of passed and failed expectations and exits non-zero on any
failure.

5. Chip integration
===================

The block is handed over with its abstract, ``mde_top.lef``, whose M7
obstruction is cut open along the band of every reserved track, and with
the ``rules.json`` that set those tracks. Chip integration runs the rule
check with that ``rules.json`` on the block and on the chip around it.
The inputs of each run are listed below.

+----------------------+------------------------------+------------------------------+
| input                | block                        | chip                         |
+======================+==============================+==============================+
| ``--def``            | routed DEF of ``mde_top``    | routed DEF of the chip, with |
|                      |                              | its M7 ``TRACKS``            |
+----------------------+------------------------------+------------------------------+
| ``--lef``            | ``mde_partition.lef`` and    | ``mde_top.lef``              |
|                      | ``mde_top.lef``              |                              |
+----------------------+------------------------------+------------------------------+
| ``--rules``          | ``rules.json``               | ``rules.json``               |
+----------------------+------------------------------+------------------------------+

The block run is the level's own check, ``make check-rules
LEVEL=mde_top``, and must end in a pass::

    python3 scripts/mfg_rules.py check --level top --def mde_top.def \
        --lef mde_partition.lef --lef mde_top.lef --rules rules.json

The chip run reads the chip DEF with the block instance placed in it::

    python3 scripts/mfg_rules.py check --level top --def chip.def \
        --lef mde_top.lef --rules rules.json

The reserved grid is then laid from the west edge of the chip's die area,
and the block's obstructions are placed with the instance. The block's
open bands fall on the chip's reserved tracks only when its west edge lies
a multiple of 0.256 um from that die edge. Otherwise each piece of its M7
obstruction is reported under R3 as an instance on a reserved track. Note
that the check counts every M7 shape of the DEF as block metal, so the
chip nets that use the reserved tracks are listed under R3 as well. These
entries are expected. R3-abstract is not judged on a chip, since the chip
has no abstract, and R1 and R2 judge the chip's own cells by the block's
figures. The exit code of the chip run is therefore never 0, and only the
instance entries under R3 are faults.
