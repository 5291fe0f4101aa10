.. ===========================================================================
.. r062_metal_bench_checks.rst    Release 1.3 bench checks and sign-off
.. ===========================================================================

=============================================================
r062: release 1.3 bench checks, survivors, metal sign-off
=============================================================

Run r060 left 31 survivors of the release 1.3 RTL without an answer and
named the bench checks that some of them need, and run r061 left three
survivors of the focused draws in the ID's address decode. The release
1.3 bench (``eco/release_1_3.patch``) now makes those checks. The RTL is
unchanged.

1. Checks
=========

Each check is made only as far as the Johor-MDE Interface requires it.
The checks are described in the tests README of the release 1.3 copy,
section 4.5, and listed below.

+----------------------------------------+-----------+---------------------------------------+
| check                                  | interface | run                                   |
+========================================+===========+=======================================+
| ``reg_rdata`` holds its first value    | 7.1       | every run                             |
| while ``reg_ack`` is high, and         |           |                                       |
| ``reg_ack`` stays high while           |           |                                       |
| ``reg_req`` is high                    |           |                                       |
+----------------------------------------+-----------+---------------------------------------+
| ``reg_rdata`` is 0 during              | 7.1, 8    | reset_reg, reset during an ID read    |
| ``rst_reg_n``                          |           |                                       |
+----------------------------------------+-----------+---------------------------------------+
| all WEIGHT and WEIGHT_ACTIVE registers | 7.2       | tables                                |
| read back, each bit at 0 and 1         |           |                                       |
+----------------------------------------+-----------+---------------------------------------+
| a requester slow to lower ``reg_req``  | 7.1       | tables, held 0 to 11 ``clk_reg``      |
|                                        |           | cycles                                |
+----------------------------------------+-----------+---------------------------------------+
| no best-update record of a later CTU   | 6.3       | every run, and a decision port stall  |
| ahead of a waiting summary             |           | in backpressure                       |
+----------------------------------------+-----------+---------------------------------------+
| the 51 unmapped addresses one bit away | 7.2       | tables                                |
| from a single register read 0          |           |                                       |
+----------------------------------------+-----------+---------------------------------------+

The interface gives no time at which a summary starts to wait, so the
order check takes a summary as waiting 200 cycles after every stream has
closed its CTU. It gives no bound on how long a requester holds
``reg_req``, nor on how soon ``rst_reg_n`` reaches the register port, so
those checks keep to the handshake and to the fourth ``clk_reg`` sample
of the reset, as before. A first form of the reset check held ``reg_req``
until the fourth sample and failed on the unchanged RTL (``reg_ack not
low during rst_reg_n``), because ``reg_ack`` falls only four ``clk_reg``
edges after the reset. The reset was moved to 1 ns before a ``clk_reg``
edge.

2. Planted faults
=================

Each check was seen failing on the matching sign-off mutant, built from
the draw's own mutant netlist with the new bench and run as sign-off runs
it. With no mutant, every run passed on each rebuilt netlist. The
results are listed below.

+---------------+-------------+---------------------------------------------------------+
| draw, mutant  | run         | first failure                                           |
+===============+=============+=========================================================+
| metal 16, 13  | tables      | read 004: reg_rdata changed from 4d444502 to 0d444502   |
|               |             | while reg_ack is high                                   |
+---------------+-------------+---------------------------------------------------------+
| metal 18, 17  | reset_reg   | reg_rdata 4d444502 during rst_reg_n                     |
+---------------+-------------+---------------------------------------------------------+
| metal 16, 2   | tables      | read 017: expected 00000087 got 00000086                |
+---------------+-------------+---------------------------------------------------------+
| metal 21, 13  | tables      | read 01c: expected 000000c3 got 00000043                |
+---------------+-------------+---------------------------------------------------------+
| metal 13, 19  | tables      | reg_ack fell while reg_req is high for the request to   |
|               |             | 006                                                     |
+---------------+-------------+---------------------------------------------------------+
| metal 19, 9   | backpres-   | best-update record 4003202c004cb008 of CTU 3 left ahead |
|               | sure        | of the waiting summary of CTU 2                         |
+---------------+-------------+---------------------------------------------------------+
| focus 49, 4   | tables      | read 804: expected 00000000 got 4d444502                |
+---------------+-------------+---------------------------------------------------------+
| focus 59, 22  | tables      | read 404: expected 00000000 got 4d444502                |
+---------------+-------------+---------------------------------------------------------+
| focus 95, 20  | tables      | read 024: expected 00000000 got 4d444502                |
+---------------+-------------+---------------------------------------------------------+
| metal 14, 4   |             | survives: every run passes                              |
+---------------+-------------+---------------------------------------------------------+
| metal 14, 98  |             | survives: every run passes                              |
+---------------+-------------+---------------------------------------------------------+

Metal 14, 4 and 14, 98 invert the decision emitter's compare of a
waiting record's CTU with the summary's. In the new stall the waiting
records are all of CTU 3, so the inverted compare should hold the
summary of CTU 2 while they leave. Why no run fails was not traced.

The other survivors of the six rebuilt draws (seeds 13, 14, 16, 18, 19
and 21) still survive. Rebuilt with the new bench, seed 19 catches 25 of
its first 30 mutants of all kinds, under the bar of 85%.

3. Bench time
=============

The tables run grows from 15,872 to 28,552 cycles and reset_reg from
12,628 to 13,008. The twelve runs took 4.6 to 7.1 s of processor time
together (5.2 to 8.5 s before, in repeats on the shared machine), against
the 40 s of sign-off. Sign-off's bench group took 64 s, its build
included.

4. Sign-off
===========

On the development build of commit 0dfa20f, the release 1.2 spare
partition and then the metal top were signed off whole, each on 12
cores. Both gave SIGNOFF PASS, the metal top with the new bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  frozen       11 of 11 items passed, 203 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mde_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mde_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +13.8 ps, hold +10.0 ps and 323.84 mW are those of run r058. Sign-
off's own draw of seed 23 with the new bench catches 25 of 30 of all
kinds and 19 of 20 of control, as before (survivors 1, 6, 14, 21, 27 and
107), still under the bar. The draw of seed 19 was stopped before its
end and is not counted. No clean build was run after these changes, and
release 1.3 stays declared at commit 5366669.
