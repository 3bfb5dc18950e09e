release-1: release 1.0, A0 (a0-11) and B0 (b0-4) signed off with the release bars
=================================================================================

Built on an empty ``build/`` in two commands run one after the other: ``make
build/flow/9_final.gds`` (A0's flow to GDS, started at 08:48 at commit b828178,
whose flow inputs equal those of 02e8221) and ``make release`` at 10:08 at
commit 02e8221, which found A0's GDS up to date. ``make release`` is ``make
signoff`` with ``--release`` added to both sign-off runs, so it ran, side by
side, A0's sign-off, B0's round and sign-off, the hand-off views and every
own check with its self-test. Without ``--record`` the ``record`` check
compares each run's figures with runs/signoff.csv, which holds a0-10's and
b0-3's.

Flow
----

The flow's inputs are those of a0-10 (runs/a0-10), and every stage figure
repeated a0-10's to the last digit: after placement +13.41 ps setup and
+20.39 ps hold, after the clock tree -0.34 ps and +6.02 ps with 13,608 hold
buffers, after global route +29.61 ps and +19.65 ps without overflow, the
detailed route at 0 violations after the same five iterations (29,176, 2,816,
1,407, 20, 0) and the final database at +34.66 ps setup at SS, +4.74 ps hold
at FF and 36,934 um2 with 123,026 standard cells. Setup at 943 ps by unit is
a0-10's table: one endpoint of 44,742 fails, by 2.3 ps, in ``u_readout``.

Stage times, from the stage files' dates: synthesis 2 min, floorplan to scan
7 min, repair and detailed placement 3 min, clock tree 10 min, global route
9 min, detailed route 36 min at 12 threads (the router 33 min 12 s, peak
43.1 GB), ECO 6 min (no change), final stage and GDS 7 min: 1 h 20 min from
synthesis to A0's GDS.

B0's round 1 chose the same five threshold-voltage swaps as in b0-3 and
ended at +12.05 ps setup at SS at 943 ps and +4.74 ps hold at FF; the chain
took 768 s. Budget: 5 of 6,151 cells (0.08%), SLVT 1,378 of 123,026 (1.12%).

Own checks
----------

Every own check and its self-test passed (``build/logs/checks/``): floorplan,
layout, clocks (A0 and B0: insertion mean 368.9 ps, max 399.8 ps at SS; port
skew 8.2, 16.2, 5.5 and 10.5 ps on mac_rx, mac_tx, dma_rx and dma_tx), scan
shift (A0 and B0), four-state reset check, the ECO limits self-test, and the
hand-off views of both revisions (646 s).

Sign-off runs
-------------

Both ran with ``--release`` (``report.json``: ``"release": true``) at 8 and 6
cores; A0's took 5,357 s and B0's 5,396 s, and ``make release`` ended at
12:02, 1 h 54 min after it started and 3 h 14 min after the flow's start.
Their verdict lines::

    SIGNOFF PASS foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS foe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (18 of 18 items): every figure of
runs/signoff.csv was measured again and lay within its bound, most of them
equal to the last digit. Figures from the runs' ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - setup at SS, func
     - +34.66 ps, into ``u_readout.aligned_sum[13]``
     - +12.05 ps, into ``u_flow_table.u_contexts.append_bytes[6]``
   * - hold at FF, func and shift
     - +4.79 ps, both modes, at the address pin of payload bank 0
     - +4.79 ps, the same path
   * - static IR drop, VDD / VSS
     - 1.46% (10.2 mV) / 1.39% (9.75 mV)
     - 1.49% (10.4 mV) / 1.42% (9.97 mV)
   * - power, workload at TT (estimate: the macros' powers are the stated ones)
     - 135.0 mW, of which macros 74.7 mW
     - 138.5 mW
   * - bench throughput, receive / transmit
     - 261.2 / 250.9 Gb/s
     - 271.44 / 260.78 Gb/s
   * - frozen against A0
     -
     - ports, logic, clock tree, pins, pin order, outline and placement: 0
       changes each

The worst IR drop of both revisions is at the free-ring memory of the buffer
manager (``u_buffer_manager.u_ring.memory``).
