a0-16: A0 of the receive mends, stopped before sign-off by one clock pin
=========================================================================

Built by ``make build/flow/9_final.gds`` in a clean checkout of commit
02bd1c1 (the RTL of the receive mends, review rows F2, F3 and F6 to F9) on an
empty build folder at 8 threads, with the tree stage of commit 59db4ba, whose
far-sink step moves a leaf sink farther than 50 um from its leaf buffer to the
nearest other leaf. The run reached GDS, and a check of the clock slew at TT
on its extracted database stopped it before the sign-off chain.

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
     - 105,409 cells; cells 15,475 um2 and macros 19,551 um2 at the
       floorplan, core 449.50 x 149.85 um, die 69,966 um2
   * - repair and detailed placement
     - +4.7 ps
     - 0
     - +20.4 ps
     - 35,659 um2 (53%)
   * - clock tree
     - +5.9 ps
     - 0
     - +7.7 ps
     - 37,021 um2 (55%), 7,604 hold buffers from the stage's repair; 18
       leaf sinks moved, the largest sink distance from 70.7 to 58.8 um
   * - global route
     - -19.3 ps
     - -19.3 ps
     - +18.8 ps
     - 37,074 um2 (55%), no overflow; the one failing endpoint is
       ``u_flow_table.room_sweep``, 53 ps behind the next
   * - detailed route
     -
     -
     -
     - 0 violations after 7 iterations (28,880, 2,897, 1,357, 29, 3, 3,
       0), 40 min, peak 42.9 GB
   * - ECO and final stage
     - +28.6 ps
     - 0
     - +2.5 ps
     - one swap from R to L at ``u_flow_table.f5_deliver[0]``; setup was
       +4.0 ps before it

Setup is at SS and hold at FF, from the stage logs. At 943 ps the final
stage's setup by unit leaves one endpoint in ``u_flow_table`` at -8.4 ps for
B0's round.

The clock slew at TT was read on the final database and SPEF with the
kit's TT libraries and the functional constraints, by a session outside the
repository that reports every register and macro clock pin. On a0-15's
database it gives the sign-off figure (63.8 ps at
``u_payload_buffer.pr_data[155]``, 2 pins over 60 ps). On a0-16 it gives
62.9 ps at ``u_core_reset_sync.hold``, the only pin over 60 ps: the far-sink
step had cleared the main tree's leaves, but the synchronizer is a register
of the dma_rx outputs (it gates ``dma_rx_tvalid``), and its subtree leaf
buffer sat at the centre of that leaf's eleven other registers on the north
edge, 86 um away. The own clock check on this database passed with a port
skew of 20.5 ps on the dma_rx outputs, the synchronizer the latest register.

Fix: a port register farther than 50 um from its subtree leaf buffer now
gets a tree buffer of its own beside it, fed from the net above that leaf
(commit 6e007d6), and the flow ran again from the tree stage as a0-17. That
run stopped in its ECO route (runs/a0-17), so the sign-off chain judged
a0-16.

Sign-off chain
--------------

``make signoff-a0`` without ``--record`` or ``--release`` ran in the build
checkout at commit d267a20, beside the locked files, on a0-16's final
database. The build folder's stage databases from the tree stage to the
route are those of the stopped a0-17; no check reads them. Every own check
and its self-test passed (floorplan, layout, clocks, scan shift, four-state,
ECO limits, and B0's layout, clocks and scan shift), and B0's round is
runs/b0-6.

A0's run took 6,101 s and ended::

    SIGNOFF FAIL foe (not signed off): 27 passed; failed: record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` fails slew at TT in both modes at ``u_core_reset_sync.hold``
(62.876 ps, 1 of 20,461 pins), listed in ``signoff/pending``. ``record``
fails one of its 18 items: 318 excepted endpoints against the 314 that
runs/signoff.csv holds from a0-15. Every other figure lay within 2% of the
record. ``lock`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - setup at SS, func
     - +28.6 ps, into ``u_flow_table.room_sweep``
     - +10.3 ps
   * - hold at FF, func and shift
     - +2.5 ps
     - +2.5 ps
   * - static IR drop, VDD / VSS
     - 1.68% (11.8 mV) / 1.62% (11.3 mV), estimates
     - 1.72% (12.0 mV) / 1.65%, estimates
   * - power, workload at TT
     - 134.3 mW, of which macros 74.7 mW (estimate)
     - 137.7 mW, of which macros 76.0 mW (estimate)
   * - wire length, standard cell area
     - 861,236 um, 17,299 um2
     - as A0

B0's run ended::

    SIGNOFF FAIL foe_b0 (not signed off): 28 passed; failed: record; open: clocks; not applicable: antenna, rebuilt, levels, faults
