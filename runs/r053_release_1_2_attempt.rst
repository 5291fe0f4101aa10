.. ===========================================================================
.. r053_release_1_2_attempt.rst    First clean build of release 1.2
.. ===========================================================================

============================================
r053: first clean build of release 1.2
============================================

Commit 66c6819 was cloned into an empty build folder and ``make signoff``
was run (4,514 s), then ``make handoff`` for releases 1.2, 1.1 and 1.0,
and ``signoff run --release`` for both spare levels. The spare stages and
their figures are those of run r052 (specification, section 13).

1. Results
==========

The verdicts of the run are listed below.

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| sign-off of the partition, 1.0 top,  | SIGNOFF PASS at each, own checks PASS          |
| ECO top                              |                                                |
+--------------------------------------+------------------------------------------------+
| sign-off of both spare levels        | SIGNOFF PASS (30 and 31 passed), frozen PASS,  |
|                                      | goals PASS                                     |
+--------------------------------------+------------------------------------------------+
| start check, SLVT, spare report,     | PASS on both spare levels (SLVT 13.6% and      |
| scan shift, reset run on the final   | 10.1%; 43 groups of 688 cells and 37 of 592)   |
| netlists                             |                                                |
+--------------------------------------+------------------------------------------------+
| flat timing of the spare levels      | FAIL: 2926 nets without parasitics             |
+--------------------------------------+------------------------------------------------+
| equivalence of both spare levels,    | not run, since ``make signoff`` stopped at     |
| drop added per rail                  | flat timing                                    |
+--------------------------------------+------------------------------------------------+
| ``make handoff`` 1.2, 1.1 and 1.0    | PASS                                           |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, both      | SIGNOFF PASS                                   |
| spare levels                         |                                                |
+--------------------------------------+------------------------------------------------+

2. Flat timing
==============

.. code-block:: text

   insertion_max_ps                             613.9
   skew_ps                                      71.5
   insertion_late_max_ps                        653.0
   result                                       FAIL
   failure                                      2926 nets without and 0 nets with partial parasitics

The 2,926 nets are the open outputs of the spares: 602 in each of the
four partition copies and 518 at the top. The netlist names a net on
every open output, and no wire and no parasitics stand behind it. The
flat script counts unread input ports apart, but not nets without a
load, so it fails on them. Insertion and skew match release 1.1 (613.8 ps
and 71.3 ps). The fix is to count loadless nets apart in the flat script,
seen failing on a loaded net without parasitics, and then run again.

3. Unchecked
============

The equivalence of both spare levels with the RTL of release 1.1 was not
run in this build. A development run on the spare partition (3 cores,
beside other runs) ended undecided at the 1,200 s budget, which is a
failure. The drop of both spare levels added per rail was 1.87% VDD and
2.07% VSS on the sign-off reports of run r052, and was not run here. A CI
rehearsal with the spare steps has not been run.
