.. ===========================================================================
.. r067_release_1_6_layout.rst    Register acknowledge gate and new top layout
.. ===========================================================================

=============================================================
r067: register acknowledge gate of release 1.6, new top layout
=============================================================

Release 1.5 mended pulses of ``rst_reg_n`` that one or more ``clk_reg``
edges see, and broke pulses that no edge sees. After such a pulse,
``reg_ack`` was hidden and then showed the acknowledge of a finished
access again, to a request that the requester had raised on the low.
These runs were made on a development build of commits 1eb3ee0 to
4661d16, with six threads. The clean build is run r068.

1. Cause and repair
===================

The pulse clears ``u_host_pin_reset_sync``, which hides ``reg_ack`` and
``reg_rdata``, but no edge resets the handshake, so the acknowledge flop
stays set until the edge after ``req_q`` samples ``reg_req`` low. Where
the pulse lies in the ``clk_reg`` cycle that ends at the edge after which
the requester lowers ``reg_req``, the pin reset is released one edge
before the acknowledge flop clears. A requester that saw ``reg_ack`` low
at the release edge and raised its next request took the old
acknowledge at the edge after it:

.. code-block:: text

   ERROR [reset_reg cycle 82088] reg_ack rose on a clk_reg edge that saw reg_req low (585 of 586 requests done)
   ERROR [reset_reg cycle 82088] read 000: expected 0000557a got 4d444502

Hiding the pins longer cannot help, because a requester that has not yet
seen the acknowledge holds ``reg_req`` and waits for it. The pins are now
also gated with ``req_q``, the registered sample of ``reg_req``. An
acknowledge is then shown only while its request is still up, so one
whose request has been sampled low never comes back. In normal operation
``reg_ack`` falls at the edge that samples ``reg_req`` low, one edge
before the acknowledge flop clears. The change adds one input to the
gate of each of the 33 pins and no flop, so the crossing list, the
exceptions and the scan chains are those of release 1.5.

The bench case of the Testbench README, section 4.10, places 89 pulses
that no edge sees in each cycle of a read of ID held 0 to 3 cycles after
its acknowledge and of the access behind it. It fails on the release 1.5
RTL as above and passes on the new RTL. The bench's checks after a fall
of ``rst_reg_n`` now judge the pins from the requester's sample at the
second edge after the fall, the bound that the timing of the clear path
gives and that the Johor-MDE Interface, section 8, now states.

2. Layout
=========

The partition is unchanged. Its synthesis ran again, because its design
list names every RTL file, and gave the same netlist, so every later
stage and the spare partition are those of release 1.5, byte for byte.
The top was laid out again by the flow of release 1.5, since the gate
must be in the netlist that equivalence proves against the RTL, and the
spare groups were added again on its routed repair.

The figures of the new top are listed below beside those of release 1.5.

+-----------------------------------+----------------------+----------------------+
| figure                            | release 1.5 (r065)   | release 1.6 (r067)   |
+===================================+======================+======================+
| top, setup and hold, routed       | +14.5 ps, +10.1 ps   | +12.2 ps, +10.5 ps   |
| repair (flow report)              |                      |                      |
+-----------------------------------+----------------------+----------------------+
| top's synthesized cells, as       | 20,750               | 20,391               |
| sign-off counts them              |                      |                      |
+-----------------------------------+----------------------+----------------------+
| top's placed cells, taps left out | 37,132               | 36,187               |
+-----------------------------------+----------------------+----------------------+
| top's SLVT share                  | 12.2%                | 13.6%                |
+-----------------------------------+----------------------+----------------------+
| spare top: groups, spares, SLVT   | 40, 640, 12.0%       | 37, 592, 13.4%       |
+-----------------------------------+----------------------+----------------------+
| reset_reg run, cycles             | 80,018 (bench of     | 94,179               |
|                                   | 97133f2)             |                      |
+-----------------------------------+----------------------+----------------------+

The bench of release 1.5 takes 67,592 cycles on the new RTL, since every
handshake ends one edge earlier, and the new case adds about 26,600.
The top's count fell by 359 synthesized and 945 placed cells for one
more input on 33 gates. The mapping shifts with small changes of the RTL,
as in run r065, and the cause was not traced. The spare goal of cells
added is set to 2% of the new count, 723.

3. Sign-off on the development build
====================================

``signoff run --only`` on the new top passed every group it was given:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 888 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  gatesim      24 of 24 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 455 s

The top's default draw caught 30 of 30 and 20 of 20. The groups placement,
electrical, slack, clocks, sdc and constrained passed as well, and lock,
design, coverage and bench passed on the partition.

4. Not run or unchecked
=======================

- The bench checks that a write is in the registers when it is
  acknowledged only at the pins: its acknowledge must rise on an edge
  that saw its own request, and the read straight behind it must return
  the written value.
- A stale acknowledge that rises on an edge that saw the next request
  high is caught by the data checks only.
- No seed draw of mutants ran on the new RTL.
