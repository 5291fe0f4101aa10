.. ===========================================================================
.. r054_release_1_2.rst    Release 1.2 from a clean checkout
.. ===========================================================================

============================================
r054: release 1.2 from a clean checkout
============================================

Commit 1102541 was cloned into an empty build folder and ``make signoff``
was run on ten cores (4,885 s), then ``make handoff`` for releases 1.2,
1.1 and 1.0, and ``signoff run --release`` for the spare partition and the
spare top, each with its own ``--out``. The spare stages and their figures
are those of run r052 (specification, section 13); this run repeats them
from a clean build after the two fixes that run r053 called for: the flat
check counts loadless outputs apart, and the spare build copies the
synthesis stages that guide the equivalence check instead of linking them.

1. Results
==========

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| ``make signoff``                     | exit 0, 4,885 s                                |
+--------------------------------------+------------------------------------------------+
| sign-off of the partition and the    | SIGNOFF PASS (29, 30 and 31 passed)            |
| 1.0 top and ECO top                  |                                                |
+--------------------------------------+------------------------------------------------+
| sign-off of both spare levels        | SIGNOFF PASS (30 and 31 passed), frozen PASS,  |
|                                      | goals PASS                                     |
+--------------------------------------+------------------------------------------------+
| own checks of the 1.0 and 1.1 levels | rules, floorplan, SLVT, scan shift, reset run, |
|                                      | clock-gate run, flat timing, ECO equivalence,  |
|                                      | drop added per rail: PASS                      |
+--------------------------------------+------------------------------------------------+
| start check of both spare levels     | PASS: the starts hold the 54,555 and 43,844    |
|                                      | cells of the released levels but their fill    |
+--------------------------------------+------------------------------------------------+
| floorplan and rules on both spare    | PASS, zero breaches                            |
| levels                               |                                                |
+--------------------------------------+------------------------------------------------+
| SLVT share                           | 13.6% of 51,459 and 10.1% of 37,010 cells      |
+--------------------------------------+------------------------------------------------+
| spare report                         | PASS: 43 groups of 688 spares, 37 groups of    |
|                                      | 592                                            |
+--------------------------------------+------------------------------------------------+
| scan shift, reset run on the final   | PASS                                           |
| netlists                             |                                                |
+--------------------------------------+------------------------------------------------+
| flat timing of the spare levels      | PASS: 613.9 ps and 71.5 ps at SS, 368.4 ps and |
|                                      | 52.1 ps at FF (release 1.1: 613.8 and 71.3,    |
|                                      | 368.3 and 52.0)                                |
+--------------------------------------+------------------------------------------------+
| equivalence with the RTL of release  | EQUIVALENT: partition 10 s, top 5 s            |
| 1.1                                  |                                                |
+--------------------------------------+------------------------------------------------+
| drop added per rail                  | VDD 0.767% + 1.159% = 1.926%, VSS 0.817% +     |
|                                      | 1.250% = 2.067%, limit 3.0%                    |
+--------------------------------------+------------------------------------------------+
| ``make handoff`` 1.2, 1.1 and 1.0    | PASS                                           |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, both      | SIGNOFF PASS                                   |
| spare levels                         |                                                |
+--------------------------------------+------------------------------------------------+

2. Figures before and after the spares
======================================

From the sign-off reports of this run.

+-----------------------+----------------------+----------------------+----------------------+----------------------+
| figure                | partition 1.0        | spare partition      | ECO top 1.1          | spare top            |
+=======================+======================+======================+======================+======================+
| setup, SS             | +15.4 ps             | +15.3 ps             | +12.0 ps             | +13.7 ps             |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| hold, FF              | +8.8 ps              | +8.9 ps              | +10.0 ps             | +10.0 ps             |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| power                 | 67.81 mW             | 67.81 mW             | 323.82 mW            | 323.84 mW            |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| drop, worst rail      | 0.816%               | 0.817%               | 1.250%               | 1.250%               |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| placed cells          | 50,771               | 51,459               | 36,418               | 37,010               |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| cells added, moved    |                      | 688, 0               |                      | 592, 0               |
+-----------------------+----------------------+----------------------+----------------------+----------------------+
| nets rerouted         |                      | 168                  |                      | 163                  |
+-----------------------+----------------------+----------------------+----------------------+----------------------+

The flat check was seen failing once after its change, on a copy of the
spare top's SPEF with one loaded net taken out: ``1 nets without and 0
nets with partial parasitics``, with the 2,926 open outputs counted
apart.

3. Not run or not judged
========================

- The proof attempts of section 11.2 of the specification run outside
  ``make signoff`` (``make proofs``); see run r047, section 5.
- DRC coverage of the sign-off draws is as in run r048.
