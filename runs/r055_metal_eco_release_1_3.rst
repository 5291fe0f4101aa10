.. ===========================================================================
.. r055_metal_eco_release_1_3.rst    Release 1.3 metal-only ECO, development build
.. ===========================================================================

===================================================
r055: release 1.3 metal-only ECO, development build
===================================================

The metal stage (Johor-MDE Specification, section 14) was built on the
development build of release 1.2, whose spare top is byte-identical in
its routed DEF to that of the clean build r054, with the layout of commit
62a1fbe, and signed off with ``--record``.

1. Changed logic and the spares taken
=====================================

The patched RTL adds ``status_set[9]`` in the combiner and bit 9 of
``status``, its clear and its read value in the register port, and
changes two constant bits of the ID read value. The resynthesized top
has 20,590 cells against 20,662 of release 1.1's synthesis; the layout
does not take it. The change was mapped by hand onto group 17 (x 395 to
400 um, y 31 to 39 um, beside ``status_set[8]`` and ``status[8]``) and
group 7 (x 344 to 347 um, y 25 to 29 um, beside ``engine_rdata``): the
two scan flops, NOR2, AO22, AOI21, the second NOR2 and the BUFx4 of group
17; the AO22, a NAND2, an inverter and the second NAND2 of group 7; and
group 17's TIEHI for the C input of OA211 ``_23373_``. The table of the
specification, section 14.3, lists each.

A first mapping put the new read terms after the last OR2 of read-data
bits 0, 1 and 9. At the metal stage it read setup -29.8 ps on
``host_addr[9]`` to ``engine_rdata[0]`` and -16.6 ps into
``engine_rdata[1]``, paths from ``clk_reg`` under the 709 ps bound. The
mapping now adds the terms at the OR2s' early inputs, and takes the
ID's 1 out of bit 0 at the gate where it enters, with no gate on the late
path: setup +13.8 ps.

2. Nets rerouted
================

The stage lists 31 changed nets (``reports/metal_nets.rpt``): 11 new
nets of the spares, the 13 start nets that the mapping takes or that
lose a pin (among them ``clknet_leaf_204_clk``, which gains the two
flops' clock pins, and four scan nets of chain 17), and the four tie
nets of groups 7 and 17. The other 39,950 nets were held under
``dont_touch``; the router routed the 31 with 2 violations after its
first pass and none after the second. The metal check (M-held) finds
every unlisted net with the pins and wires of the start, and sign-off
counts 31 nets rerouted.

3. Figures before and after
===========================

+-----------------------+----------------------+----------------------+
| figure                | spare top (r054)     | metal top (r055)     |
+=======================+======================+======================+
| setup, SS             | +13.7 ps             | +13.8 ps             |
+-----------------------+----------------------+----------------------+
| hold, FF              | +10.0 ps             | +10.0 ps             |
+-----------------------+----------------------+----------------------+
| power                 | 323.84 mW            | 323.84 mW            |
+-----------------------+----------------------+----------------------+
| drop, worst rail      | 1.250%               | 1.250%               |
+-----------------------+----------------------+----------------------+
| drop added per rail   | 1.926%, 2.067%       | 1.926%, 2.067%       |
+-----------------------+----------------------+----------------------+
| insertion, skew at SS | 613.9 ps, 71.5 ps    | 613.9 ps, 71.5 ps    |
+-----------------------+----------------------+----------------------+
| insertion, skew at FF | 368.4 ps, 52.1 ps    | 368.4 ps, 52.1 ps    |
+-----------------------+----------------------+----------------------+
| chain 17              | 2,575 flops          | 2,577 flops          |
+-----------------------+----------------------+----------------------+

4. Verdicts
===========

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| sign-off, ``--record``               | SIGNOFF PASS, 30 passed                        |
+--------------------------------------+------------------------------------------------+
| frozen (ports, pins, pin_order,      | PASS, 11 of 11; clock_tree: 2 changes under    |
| outline, clock_tree, base_layers,    | except, the two used spare flops               |
| layers M8, M9, V7, V8)               |                                                |
+--------------------------------------+------------------------------------------------+
| goals                                | cells added, removed, resized, moved 0; nets   |
|                                      | rerouted 31 of at most 31                      |
+--------------------------------------+------------------------------------------------+
| sign-off equiv and gatesim           | PASS: the metal netlist against the            |
|                                      | resynthesized one, and the bench on both       |
+--------------------------------------+------------------------------------------------+
| metal check                          | PASS (M-cells, M-held, M-listed, M-special,    |
|                                      | M-layers); fails on a moved fill cell and on   |
|                                      | a moved wire (check tests)                     |
+--------------------------------------+------------------------------------------------+
| floorplan, rules, SLVT               | PASS, zero breaches, SLVT 10.1%                |
+--------------------------------------+------------------------------------------------+
| scan shift                           | PASS, chain 17 of 2,577 flops, every other     |
|                                      | chain as in release 1.2                        |
+--------------------------------------+------------------------------------------------+
| four-state reset run on the netlist  | PASS (the reset check's expected ID is 1.3's)  |
+--------------------------------------+------------------------------------------------+
| flat timing                          | PASS (figures above)                           |
+--------------------------------------+------------------------------------------------+
| equivalence, resynthesized netlist   | EQUIVALENT, 4 s                                |
| and patched RTL                      |                                                |
+--------------------------------------+------------------------------------------------+
| equivalence, metal netlist and       | NOT DECIDED: one point undecided               |
| patched RTL                          | (``engine_rdata[9]``) with the hints of the    |
|                                      | release 1.3 synthesis, three with those of     |
|                                      | release 1.1; without hints in 55 s and with    |
|                                      | the reset named at 570 s no relation between   |
|                                      | the registers was found                        |
+--------------------------------------+------------------------------------------------+

The first full sign-off of this layout failed only on its record item,
since ``runs/signoff.csv`` held no row for the metal top; the run with
``--record`` wrote it.

5. Not run or unchecked
=======================

- The own equivalence of the metal netlist with the patched RTL is unmet
  (above), and stays out of ``make signoff``.
- Mutants of the patched RTL: see section 6.
- DRC ran on 224 of 1,120 windows, as in the sign-off of earlier levels.

6. Mutants of the patched RTL
=============================

The default draw is that of the sign-off run. Seeds 1 to 6 were drawn by
``signoff run signoff/mde_top_metal.toml --only mutants --seed N``, each
with its own output folder. No draw put a mutant in the changed logic
(the new ``status_set`` bit, the ``status`` bit, its clear, its read or
the ID constant). Survivors by draw:

+---------+-------------------------------------+------------------------------------+
| draw    | survivors                           | against release 1.1's draws        |
+=========+=====================================+====================================+
| default | none                                | as release 1.1                     |
+---------+-------------------------------------+------------------------------------+
| seed 1  | 3, 21, 91                           | as release 1.1                     |
+---------+-------------------------------------+------------------------------------+
| seed 2  | 29, 90, 95, 97                      | as release 1.1                     |
+---------+-------------------------------------+------------------------------------+
| seed 3  | 5, 6, 109                           | as release 1.1                     |
+---------+-------------------------------------+------------------------------------+
| seed 4  | 0, 13, 98, 106, 107                 | as release 1.1                     |
+---------+-------------------------------------+------------------------------------+
| seed 5  | 11, 18                              | first draw; no answer yet          |
+---------+-------------------------------------+------------------------------------+
| seed 6  | 90, 92, 95, 97, 103                 | first draw; no answer yet          |
+---------+-------------------------------------+------------------------------------+

The survivors of seeds 5 and 6 are described in the README's open items.
They all lie in the partitions, outside the change,
and have neither a test nor a proof.

