.. ===========================================================================
.. r065_release_1_5_layout.rst    Register pin reset and new top layout
.. ===========================================================================

=========================================================
r065: register pin reset of release 1.5, new top layout
=========================================================

Release 1.4 left one case of the register port's reset fault open. After
an ``rst_reg_n`` pulse that only one ``clk_reg`` edge sees, an access cut
by the pulse could complete at that edge, because the synchronized reset
acts only from the second edge. Its acknowledge then stayed on
``reg_ack`` through the first cycle after the pulse, where a request
raised in that cycle took it as its own and was never performed. These
runs were made on a development build of commits 5a007cf to b488ef7, with
six threads, and on a copy of its build folder. The clean build is run
r066.

1. Cause and repair
===================

A requester that samples ``reg_ack`` at the edge after the pulse must see
it low, so the port's output in that cycle must follow the pin's level
at the edge that saw the pulse. A synchronous sample of the pin could do
so only through a single flop, without a synchronizer's settling time,
and an acknowledge shown a cycle later only moves the fault by a cycle.
The pin therefore clears ``reg_ack`` and ``reg_rdata`` directly: the new
``mde_async_reset_sync`` is a two-flop synchronizer with asynchronous
assertion, whose release leaves through both flops, and
``mde_register_host`` gates both pins with it as well as with the
synchronized reset. The handshake's own resets are those of release 1.4,
so both sides still follow one ``clk_reg`` sample of the pin.

The two flops are DFFASRHQN, the only flop of the kit with a clear. They
have no scan twin, so the scan swap keeps them and the floorplan check
allows them at the top only, in that synchronizer. No spare group holds such a flop,
so the change could not be made as a metal fix on the spares of release
1.4, and the top was laid out again by the flow of release 1.4. The
partition is unchanged and was rebuilt bit for bit.

2. Sign-off of the new top
==========================

A first ``signoff run --only`` on the routed top failed two groups:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 51 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_reg_n
         (asynchronous) to u_host_pin_reset_sync.reset_n (clk_reg).
   FAIL  exceptions   2 of 3 items passed, 740 s
         fail paths: 1 of 8 exceptions match no path in any mode: set_max_delay
         at constraints/mde_top.sdc:114

The reset crossing of ``rst_reg_n`` now names both flops of the new
synchronizer. The new exception bounds the path from the pin through the
clear to ``reg_ack`` and ``reg_rdata`` to one ``clk_reg`` period, with
the output budget outside. The timer takes no path through a clear arc
unless told, so the SDC turns clear arcs on. With that, the path is timed
in every mode and corner: at SS it takes 1,157.8 ps, of which 97.1 ps in
the clear arc, with 3,842.2 ps of slack. The second attempt, on the
layout made with the final SDC, passed structure, crossings, equiv, rtl,
slack, clocks, electrical, sdc, constrained, exceptions, placement and
routing.

3. Figures
==========

The figures of the new top are listed below beside those of release 1.4.

+-----------------------------------+----------------------+----------------------+
| figure                            | release 1.4 (r064)   | release 1.5 (r065)   |
+===================================+======================+======================+
| top, setup and hold, routed       | +14.6 ps, +10.2 ps   | +14.5 ps, +10.1 ps   |
| repair (flow report)              |                      |                      |
+-----------------------------------+----------------------+----------------------+
| top, setup and hold at sign-off   | +16.3 ps, +10.2 ps   | +14.9 ps, +10.1 ps   |
+-----------------------------------+----------------------+----------------------+
| top's synthesized cells           | 20,053               | 20,750               |
+-----------------------------------+----------------------+----------------------+
| top's placed cells, taps left out | 36,363               | 37,132               |
+-----------------------------------+----------------------+----------------------+
| top's SLVT share                  | 10.2%                | 12.2%                |
+-----------------------------------+----------------------+----------------------+
| spare top: groups, spares, SLVT   | 38, 608, 10.0%       | 40, 640, 12.0%       |
+-----------------------------------+----------------------+----------------------+
| reset_reg run, cycles             | 59,694               | 78,465               |
+-----------------------------------+----------------------+----------------------+

The top grew by 697 synthesized and 769 placed cells and two points of
SLVT, although the RTL adds two flops and two gates. Synthesis of the
release 1.4 RTL with the flow and constraints of this commit gave 20,063
cells (20,089 on three threads), so the growth comes from the changed
RTL, not the constraints. The mapping of the whole top shifted (276 more
OA332, 256 fewer OA222 and so on), and the netlist holds three
registers that the one of the release 1.4 RTL has not by name
(``u_decision_emitter.summary_read``, ``u_decision_emitter.waiting[1]``,
``u_register_port.engine_ack``). Why was not traced.
Placement and repair then took another course. The spare goal of cells
added is set to 2% of the new count (742).

4. Checks on the development build
==================================

The reset_reg run passes on the new RTL, and fails on the release 1.4
RTL as the Testbench README, section 4.8, shows. All twelve bench runs
pass, in the simulator and in the sign-off bench. On the spare levels of
the copied build, the floorplan, rules, SLVT and spare checks passed, the
equivalence of the spare top with the RTL was EQUIVALENT (exit 0), the
four-state reset run on its final netlist passed, and scan shift passed
on chain 19 (130 flops, non-inverting) and every other chain.

5. Not run or unchecked
=======================

- The clear path is timed only because the SDC turns clear arcs on. A
  tool that reads the SDC without that setting leaves the path out
  without a warning.
- A pulse of ``rst_reg_n`` narrower than the clear's minimum pulse width
  (about 40 ps at SS) is outside the interface, which asks for 100 ps. No
  simulation covers such a pulse.
- No seed draw of mutants ran on the new RTL.
