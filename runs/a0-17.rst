a0-17: the far port register's own clock buffer, stopped in the ECO route
==========================================================================

The flow of a0-16 run again from the tree stage in the same checkout, at
commit 6e007d6, whose tree stage gives a port register farther than 50 um
from its subtree leaf buffer a tree buffer of its own beside it, fed from the
net above that leaf. Synthesis to placement are a0-16's.

The step found one such register: ``u_core_reset_sync.hold``, 86.9 um from
its dma_rx leaf buffer, now clocked by ``clkbuf_far_u_core_reset_sync_hold``
from ``clknet_port_dma_rx_1_1_0_0``. Every other figure of the tree stage
repeated a0-16's (+5.94 ps setup, +7.74 ps hold, 7,603 hold buffers, 37,021
um2). Global route ended at -19.7 ps on ``u_flow_table.room_sweep`` again,
and the detailed route at 0 violations after 36 min (peak 42.8 GB).

The ECO stage then read hold at FF of -11.8 ps, where a0-16's route had left
+2.5 ps. After one setup swap and five hold swaps it chose 33 hold buffers
(67 cells with their nets, 132 nets to route again), which took hold to
+0.1 ps on its own estimate. The apply session's detailed route of those nets
ended its first iteration with 71 violations after about 18 min at 6 threads
(peak 40.8 GB), and the second iteration stood at 51 after 13 min. This is
the behaviour of runs/eco-hold-1, where 36 violations stayed through every
iteration, and with up to 10 iterations the stage could not finish within the
session, so it was stopped. The routed database before the ECO stage was
kept outside the repository. Not read: which endpoints missed hold, and why
a tree with one buffer more than a0-16's routed to a hold miss.

The sign-off chain ran instead on a0-16's final database (runs/a0-16), whose
one known failure is the clock pin that this step removes.

runs/a0-18 takes this build on from its routed database, with the ECO route
at 12 threads.
