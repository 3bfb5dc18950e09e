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
(commit 6e007d6), and the flow ran again from the tree stage as a0-17.
