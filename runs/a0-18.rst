a0-18: the ECO route of a0-17's hold buffers, to GDS
====================================================

a0-17 (runs/a0-17) was stopped in its ECO route after two iterations at
6 threads. a0-18 is the same build taken on from its routed database: the
build checkout moved to commit c3acc9f, whose only flow change gives the ECO
route 12 threads, and ``make build/flow/9_final.gds`` at 8 threads ran the
ECO and final stages on a0-17's ``8_route_unfilled.odb``. Synthesis to
placement are a0-16's and the tree stage, global route and route are
a0-17's, so the flow at c3acc9f builds this layout from an empty folder.

Where a0-17 missed hold
-----------------------

The route's hold miss was read on a0-17's extracted database and compared,
endpoint by endpoint, with the global-route estimate of its ``7_grt.odb``
(FF, scan enable held low, a session outside the repository). Of the 24,102
endpoints under 40 ps in both, the route moved hold by -1.0 ps on average
(standard deviation 2.8 ps), but 231 lost more than 10 ps and 26 more than
20 ps. They lie in two places: scan links into ``u_readout`` and
``u_payload_buffer`` and the data pins of the bank 0 SRAM, whose capture
clock comes from the ``clkbuf_1_1_*`` half of the tree. That half's long
nets extracted slower than the estimate (``clkbuf_1_1_1`` 27.7 to 38.9 ps,
``clkbuf_5_24_0`` 32.1 to 40.0 ps) while the other half came out faster, so
a path from one half into the other lost up to 28 ps of clock skew. The worst
endpoint, ``u_payload_buffer.bank_wdata[0][205]`` on the 61 um scan link from
``u_buffer_manager.ring_wdata[29]``, went from +33.3 ps to -11.8 ps. The
endpoints are the same ones that were lowest in a0-16 (+2.5 ps at
``u_readout.landing_data[0][102]``), which was within that spread.

Raising the hold margin of the global-route repair does not reach them at a
bearable cost: 19,911 endpoints lie under 35 ps on the estimate, against 37
under 20 ps, and a trial of that stage at 35 ps was stopped in its repair.

ECO stage
---------

::

    eco: before: setup WNS 10.0 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -11.8 ps
    eco: 73 hold endpoints under the 10 ps margin
    eco: after:  setup WNS 34.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 0.1 ps
    eco: hold buffering changed 67 cells (eco_hold.txt)
    eco: setup R->L swaps: 1
    eco: hold L->R swaps: 5

The choice repeated a0-17's exactly: 33 hold buffers, one setup swap and
five hold swaps, 132 nets to route again. The detailed route of those nets
at 12 threads ended at 0 violations after four iterations (71, 36, 35, 0) in
22 min 41 s, with a peak of 44.4 GB, close to the machine's 47 GB. The final
stage then read +34.3 ps setup at SS and +5.9 ps hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - area
   * - clock tree (a0-17)
     - +5.9 ps
     - 0
     - +7.7 ps
     - 37,021 um2 (55%), 7,603 hold buffers
   * - global route (a0-17)
     - -19.7 ps
     - -19.7 ps
     - +18.7 ps
     - 37,073 um2 (55%), no overflow
   * - detailed route (a0-17)
     -
     -
     - -11.8 ps
     - 0 violations, 36 min, peak 42.8 GB
   * - ECO and final stage
     - +34.3 ps
     - 0
     - +5.9 ps
     - 37,078 um2 (55%), 122,349 standard cells

Setup is at SS and hold at FF. The clock slew at TT, read as for a0-16 with
the kit's TT libraries on the final database and SPEF, is at most 46.6 ps
(``u_payload_buffer.bank_wdata[2][10]``) over 20,473 clock pins, and none is
over 60 ps; ``u_core_reset_sync.hold`` now hangs on its own buffer.

Not done: the tree was not changed to make its two halves extract alike, so
a later build can meet the same spread, and this ECO route came within 3 GB
of the machine's memory.

Sign-off
--------

``make signoff-a0 SIGNOFF_ARGS=--release`` ran in the build checkout at
commit fe3feda, beside the locked files, after the record in
runs/signoff.csv had been renewed from a0-18 and b0-7 by ``signoff run
--record --only bench,size,placement,power,slack,exceptions,constrained``.
The record run left the wire length at a0-15's 845,818 um, since its routing
check was not run. Every own check and its self-test passed (floorplan,
layout, clocks, scan shift, four-state, ECO limits, and B0's layout, clocks
and scan shift), and the hand-off views were written. The own clock check at
SS gave a mean insertion of 382.9 ps (max 441.8 ps) and port skews of 7.8
(mac_rx), 22.8 (mac_tx), 15.3 (dma_rx), 13.5 (dma_tx), 6.0 and 4.1 ps (APB).

A0's run took 7,530 s and B0's 6,994 s, side by side::

    SIGNOFF PASS foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS foe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - setup at SS, func
     - +34.3 ps
     - +10.3 ps
   * - hold at FF, func and shift
     - +5.9 ps
     - +5.9 ps
   * - clock slew at TT, worst pin
     - 46.6 ps
     - 46.6 ps
   * - static IR drop, VDD / VSS
     - 1.68% (11.8 mV) / 1.62% (11.3 mV), estimates
     - 1.72% (12.0 mV) / 1.65% (11.6 mV), estimates
   * - power, workload at TT
     - 134.3 mW, of which macros 74.7 mW (estimate)
     - 137.8 mW, of which macros 76.0 mW (estimate)
   * - wire length, standard cell area
     - 860,370 um, 17,303 um2
     - as A0

The record check compared 860,370 um of wire with a0-15's 845,818 um
(+1.7%) and every other figure with a0-18's and b0-7's own.
