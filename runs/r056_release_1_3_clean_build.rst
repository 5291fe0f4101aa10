.. ===========================================================================
.. r056_release_1_3_clean_build.rst    Clean build of release 1.3
.. ===========================================================================

=====================================
r056: clean build of release 1.3
=====================================

Commit 25924c0 was cloned into an empty build folder and ``make signoff``
was run on ten cores. Every level of releases 1.0 to 1.2 gave SIGNOFF
PASS again, with every own check, and ``make handoff`` for releases 1.3,
1.2, 1.1 and 1.0 and ``signoff run --release`` for the spare partition
passed. ``make signoff`` then failed (6,347 s) at the sign-off of the
metal top: ``make metal-top`` built no resynthesized netlist, which
``files.synth`` names (size, equiv and gatesim could not run, and the
record lacked synth_cells). The development build had held that netlist
from an earlier call. Commit 89f3ba6 makes ``make metal-top`` synthesize
by default. The same build folder was then pulled to 89f3ba6 and the
metal part of ``make signoff`` was run in it, not from an empty folder:

+--------------------------------------+------------------------------------------------+
| step                                 | result                                         |
+======================================+================================================+
| ``make metal-top`` (synthesis only;  | exit 0; the netlist, metal DEF and spare DEF   |
| the layout was up to date)           | are byte-identical to those of run r055        |
+--------------------------------------+------------------------------------------------+
| sign-off of the metal top            | SIGNOFF PASS, 31 passed                        |
+--------------------------------------+------------------------------------------------+
| metal check, floorplan, rules, SLVT, | PASS                                           |
| scan shift, reset run, flat timing,  |                                                |
| equivalence of the resynthesized     |                                                |
| netlist, drop added per rail         |                                                |
+--------------------------------------+------------------------------------------------+
| ``signoff run --release``, metal top | SIGNOFF PASS                                   |
+--------------------------------------+------------------------------------------------+

No clean build has run ``make signoff`` through to its end at 89f3ba6,
and the equivalence of the metal netlist with the patched RTL stays
undecided (run r055), so release 1.3 is not declared.
