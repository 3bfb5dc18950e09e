a0-15: A0 of the mended RTL, to GDS and its sign-off, with B0's round
=====================================================================

Built by ``make final`` in a clean checkout of commit 31ab458 on an empty
build folder, at 8 threads: the RTL with every mend of review rows F1 to F5,
the job queue spilled into the free-ring macro and the job gate that waits
only for the link writes ahead of the head (the third mend of F3), with the
flow of a0-14. The sign-off chain (``make signoff-a0 SIGNOFF_ARGS=--record``)
then ran in the same checkout at commit f962380, whose flow inputs equal
31ab458's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - area
   * - synthesis and floorplan
     -
     -
     -
     - 105,064 cells, 16 scan chains of 1,269 flops; cells 15,409 um2 and
       macros 19,551 um2 at the floorplan, core 449.44 x 149.58 um, die
       453.762 x 153.900 um (69,834 um2 against the 70,000 um2 goal)
   * - repair and detailed placement
     - +13.8 ps
     - 0
     - +20.4 ps
     - 35,577 um2 (53%)
   * - clock tree
     - -0.7 ps
     - -0.7 ps
     - +10.8 ps
     - 36,922 um2 (55%), 4,289 hold buffers inserted by the stage's repair
   * - global route
     - +15.2 ps
     - 0
     - +18.4 ps
     - 36,970 um2 (55%), no overflow, 243 more hold buffers, 1,069,652 um
       of wire
   * - detailed route
     -
     -
     -
     - 0 violations after 5 iterations (28,367, 2,883, 1,367, 33, 0),
       39 min 1 s, peak 42.9 GB
   * - ECO and final stage
     - +23.4 ps
     - 0
     - +0.7 ps
     - 36,970 um2 (55%); one swap, a hold buffer from L to R

Setup is at SS and hold at FF, from the stage logs. Stage times from the
stage files: synthesis 2 min, floorplan to scan 18 min (the machine was shared
with bench runs), placement 5 min, clock tree 12 min, global route 13 min,
detailed route 43 min, ECO 7 min, final stage and GDS 8 min: 1 h 47 min.

The final stage's setup by unit at 943 ps (``9_final_setup_by_unit.txt``)
leaves one endpoint of 43,460 failing, by 13.6 ps, in ``u_rx_parser``, which
B0's round takes up. Hold at FF is 4.0 ps below release 1.0's +4.7 ps.

.. image:: a0-15-final.png

Own checks
----------

From ``build/logs/checks/`` of the sign-off chain: floorplan, layout (SLVT
1,333 of 121,677 cells, 1.10%; 16 chains, 15 of 1,269 flops and one of 1,270,
10 lockup latches), clocks (insertion at SS mean 369.8 ps, max 413.8 ps; port
skew mac_rx 5.2, mac_tx 11.1, dma_rx 14.7, dma_tx 9.4, APB inputs 8.6 and
outputs 3.1 ps), scan shift (20,305 flops in 1,334 cycles), each with its
self-test, B0's layout, clocks and scan shift, the ECO limits self-test and
the views of both revisions passed. The four-state check and its self-test
stopped on an Icarus elaboration crash at a member select of an element of
an unpacked array of structures in the buffer manager's assertion terms,
present since b39759a. With the rewrite in ``scripts/xcheck.sh`` (commit
4c1fb38) both pass on the same RTL, run in the project checkout.

Sign-off runs
-------------

``signoff run signoff/foe.toml -j 8 --record`` and ``signoff run
signoff/foe_b0.toml -j 6 --record`` ran side by side in the chain. The
checkout lay outside the project's own folder, so ``lock`` had no locked
files to compare and was not applicable; ``signoff lock`` in the project
checkout passed (0 of 16 locked files missing or changed).

Both runs fail ``clocks`` on the clock slew limit at TT: 2 of 20,320 clock
pins reach 63.8 ps against 60 ps, the worst at
``u_payload_buffer.pr_data[155]``. Its leaf net ``clknet_leaf_646_clk`` has
21 sinks and a BUFx12 driver at x = 310 um, while that flop lies at
x = 228 um, 82 um to the west (the three other sinks that were listed lie
within 7 um of the driver). Release 1.0 had no pin over the
limit. Every other check passed, with these figures from the runs' reports:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - setup at SS, func
     - +23.4 ps
     - +9.5 ps
   * - hold at FF, func and shift
     - +0.7 ps
     - +0.7 ps
   * - static IR drop, VDD / VSS
     - 1.68% (11.8 mV) / 1.62% (11.3 mV)
     - 1.72% (12.0 mV) / 1.66% (11.6 mV)
   * - bench throughput, receive / transmit
     - 261.2 / 250.9 Gb/s
     - 271.44 / 260.78 Gb/s

A0's run took 6,793 s and ended::

    SIGNOFF FAIL foe (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

B0's run took 6,857 s and ended::

    SIGNOFF FAIL foe_b0 (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

The A0 and B0 rows of runs/signoff.csv are these runs' (power in the
workload at TT 133.8 mW for A0 and 137.2 mW for B0, of which the macros'
stated powers give 74.7 and 76.0 mW, an estimate; wire length 845,818 um;
86,918 timed endpoints).

Not done: the repair of the two clock pins, and then a sign-off run with the
release bars, which compares its figures with the renewed runs/signoff.csv.
