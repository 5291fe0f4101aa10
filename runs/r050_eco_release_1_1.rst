.. ===========================================================================
.. r050_eco_release_1_1.rst    Functional ECO of release 1.1 on the top
.. ===========================================================================

==========================================
r050: functional ECO of release 1.1
==========================================

Release 1.1 adds the early termination threshold ETHRESH and the flag
``below`` of best-update records (Johor-MDE Specification, section 12).
The ECO was built on the routed top of release 1.0, rebuilt unchanged in
this run's build folder (setup +14.6 ps and hold +10.1 ps at the routed
stage, as in run r049), with 6 layout threads. This record gives the
tries that shaped the ECO, its result, the checks run on it and the
mutant draws of the patched RTL.

1. Tries
========

Every try below was judged at the ECO's routed stage, after its own
repair, by the stage's timer on the extracted layout.

+----+-----------------------------------------------+-------------+----------------------------------------+
| #  | ECO                                           | setup (ps)  | finding                                |
+====+===============================================+=============+========================================+
| 1  | one compare behind the waiting-record pick,   | -201.4      | new flops were taken for start cells   |
|    | as the record leaves                          |             | and held, and ``reg_wdata[31:16]``     |
|    |                                               |             | reached them unbuffered (slew 801 ps)  |
+----+-----------------------------------------------+-------------+----------------------------------------+
| 2  | a compare for each waiting record, then the   | -268.9      | the pick alone takes 390 ps; the       |
|    | pick; new flops free, port buffers added      |             | compare cannot follow it in one cycle  |
+----+-----------------------------------------------+-------------+----------------------------------------+
| 3  | compare when a record arrives, flag stored    | +5.2        | sign-off: setup +13.0 ps, hold +9.5 ps |
|    | with the record (5 flops)                     |             | (the first whole run below)            |
+----+-----------------------------------------------+-------------+----------------------------------------+
| 4  | new cells drawn together by wire length       | +14.0       | the netlist update had left them along |
|    | before legalization                           |             | the fence's west edge; flat timing in  |
|    |                                               |             | the layout tool read -45.0 ps          |
+----+-----------------------------------------------+-------------+----------------------------------------+
| 5  | unsplit compare on the cost's upper 30 bits,  | +7.2        | flat timing in the layout tool read    |
|    | without a shifted threshold                   |             | -123.1 ps (see 2)                      |
+----+-----------------------------------------------+-------------+----------------------------------------+
| 6  | repair of new cells aims 140 ps past the      | +13.9       | 176 repair cells instead of 264        |
|    | period                                        |             |                                        |
+----+-----------------------------------------------+-------------+----------------------------------------+

The first whole sign-off of the ECO top (try 3) failed only the check of
levels, since this build folder had no sign-off run of the partition yet,
and the record, which had no row for the ECO top:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mde_partition: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mde_top_eco (not signed off): 29 passed; failed: levels, record

2. Flat timing
==============

On try 4 the project's flat timing, then run in the layout tool, failed
on one path that the stage's timer and sign-off both passed, from ETHRESH
through the unsplit compare to its flag. The same netlist, SPEF and SDC
were then timed in three ways, on try 5's layout:

.. code-block:: text

   layout tool, scan_en held at 0 by the SDC   eco_cell_274 C1->Y 69.3 ps   slack -112.1 ps
   layout tool, scan_en left free              eco_cell_274 C1->Y 45.7 ps   slack  +26.3 ps
   OpenSTA, scan_en held at 0 by the SDC       eco_cell_274 C1->Y 45.7 ps   slack  +26.9 ps

Sign-off, whose SDC holds ``scan_en`` at 0 as well, read that endpoint
with +14.3 ps on try 6. Under the case analysis, the layout tool's timer
took some conditional arcs of the complex gates (OA331, OA332, AO331)
half again slower than OpenSTA did, on the same inputs. The flat timing
script now runs in OpenSTA (``FLAT_CMD``, tools/README.rst), which also
needed a fix to its count of unread input ports, and passes on both
tops:

.. code-block:: text

   top 1.0   SS  insertion 611.1 ps  skew 68.7 ps  setup +15.4 ps   FF  366.7 ps  50.4 ps  hold +8.9 ps
   ECO top   SS  insertion 613.8 ps  skew 71.3 ps  setup +15.4 ps   FF  368.3 ps  52.0 ps  hold +8.9 ps
   FLAT PASS: func

3. Result
=========

The ECO of try 6, at commit 48ea175, is the one released. Its figures
are in the Johor-MDE Specification, section 12.4. The stage logs read:

.. code-block:: text

   eco: 455547 fill cells removed, 43200 cells in the start
   eco: netlist update gave 896 nets other pins
   eco: 555 cells new, 69 of them flops, 18 removed
   eco: 0 start cells moved, 0 new cells outside the top region
   eco repair: 16 input ports buffered
   eco repair: 176 cells added, 0 start cells moved, 0 resized
   eco route: 0 router markers, 0 antenna violations, 1052 nets routed again, 662 new cells

The whole sign-off of the ECO top, after that of the partition in the same
build folder, recorded its figures (``--record``) and passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 108 s
           note: placement: frozen.except allows 18 changes
   PASS  goals        3 of 3 items passed, 0 s
           note: cells_moved = 0, with no bound
           note: nets_rerouted = 1391, with no bound
   SIGNOFF PASS mde_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures against those of the 1.0 top (run r049) are listed below.

+--------------------+-----------------+-----------------+
| figure             | top 1.0 (r049)  | ECO top (r050)  |
+====================+=================+=================+
| setup at SS        | +13.2 ps        | +12.0 ps        |
+--------------------+-----------------+-----------------+
| hold at FF         | +10.1 ps        | +10.0 ps        |
+--------------------+-----------------+-----------------+
| power              | 323.7 mW        | 323.8 mW        |
+--------------------+-----------------+-----------------+
| drop VDD, VSS      | 1.16%, 1.25%    | 1.16%, 1.25%    |
+--------------------+-----------------+-----------------+
| cell area          | 5,505.1 um2     | 5,587.2 um2     |
+--------------------+-----------------+-----------------+
| wire length        | 389,982 um      | 407,320 um      |
+--------------------+-----------------+-----------------+
| timed endpoints    | 37,230          | 37,506          |
+--------------------+-----------------+-----------------+

4. Checks on the ECO top
========================

The project's checks were run on the ECO top one by one in this build
folder, and all passed:

.. code-block:: text

   floorplan: PASS                                      (check_floorplan.py on the ECO's final DEF; 20 chains, 7893 flops)
   check: PASS, zero breaches of every rule             (R1, R2, R3, R3-abstract)
   VT SHARE PASS: SLVT 10.2% of 36418 cells, limit 28%
   SCANSHIFT PASS: mde_top at final                     (chain 16: 2612 flops, chain 19: 130)
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   GATECHECK PASS
   FLAT PASS: func
   EQUIV PASS: mde_top, final.odb
   IR TOTAL PASS: every rail within 3.0%                (1.871% VDD, 2.066% VSS)

The netlist view of the reset check runs on the synthesized netlist of
the patched RTL, as it does for release 1.0, not on the ECO's netlist,
which the gate-level runs of sign-off cover.

5. Mutants of the patched RTL
=============================

The top's draws were repeated on the patched RTL and its bench, the
default and seeds 1 to 4, each with its own output folder. A draw follows
each expression's text, so the new logic is drawn only where its own
expressions are hit. Three of the 250 mutants fell in the ECO's logic,
and the patched bench caught all three:

.. code-block:: text

   default 4   u_decision_emitter.pick[2] stuck at 1 as the condition of 'waiting_below[pick]'   caught by early
   seed 2, 9   bit 10 of early_threshold's reset value stuck at 1                             caught by early
   seed 2, 100 u_register_port.write inverted in 'write && select_threshold'                  caught by tables

Before the patched bench, mutant 4 of the default draw survived on the
1.0 bench, which does not look at bit 44. The caught counts are listed
below. Every survivor is one of the 1.0 top's listed survivors, with the
same number, and keeps its answer in the Johor-MDE Specification,
section 11.2.

+---------+---------------+---------------+-------------------------------------+
| draw    | all modules   | control       | survivors                           |
+=========+===============+===============+=====================================+
| default | 30 of 30      | 20 of 20      | none                                |
+---------+---------------+---------------+-------------------------------------+
| seed 1  | 28 of 30      | 19 of 20      | 3, 21, 91                           |
+---------+---------------+---------------+-------------------------------------+
| seed 2  | 29 of 30      | 17 of 20      | 29, 90, 95, 97                      |
+---------+---------------+---------------+-------------------------------------+
| seed 3  | 28 of 30      | 19 of 20      | 5, 6, 109                           |
+---------+---------------+---------------+-------------------------------------+
| seed 4  | 28 of 30      | 17 of 20      | 0, 13, 98, 106, 107                 |
+---------+---------------+---------------+-------------------------------------+

Mutants proved equivalent or set aside by sign-off count as replaced and
are not in the table. No draw past seed 4 was run.

6. Not run or unchecked
=======================

- The netlist update's choice of which inputs keep their function rests
  on the layout tool's own solver. The equivalence check of the ECO
  netlist against the patched RTL covers it.
- The patched bench was checked against faults planted by hand in copies
  of the RTL (a wrong flag, no saturation, the wrong resets, ``<=`` for
  ``<``, limits swapped, a 16-bit register, a late write); every one fails
  a run, except a write that acts up to 127 cycles late, which no run
  catches. A write that acts up to about 64 cycles late cannot be seen at
  the ports, since the acknowledge takes that long to return.
- Only the outcome in which a write cut by ``rst_reg_n`` takes effect is
  exercised; the bench accepts the other but no run produces it.
