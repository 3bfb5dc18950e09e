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
