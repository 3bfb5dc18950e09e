a0-13: A0 flow on the current RTL, to global route
==================================================

Built by ``make grt`` in a clean checkout of commit b39759a on an empty build
folder: the RTL with every mend of review rows F1 to F5, the job queue spilled
into the free-ring macro (now a ``fakeram_256x64``), and the flow of a0-12
that holds the core reset synchronizer at the centre of the four stream
handshakes during global placement. The run was stopped after global route,
so there is no routed database, no sign-off run and no B0.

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
     - 105,273 cells, 20,300 scan flops; cells 15,430 um2 and macros
       19,551 um2 at the floorplan, core 448.90 x 149.85 um, die
       453.222 x 154.170 um (69,873 um2 against the 70,000 um2 goal)
   * - repair and detailed placement
     - +11.5 ps
     - 0
     - +20.4 ps
     - 35,604 um2 (53%); synchronizer at x = 311 um
   * - clock tree
     - +4.5 ps
     - 0
     - +6.7 ps
     - 36,916 um2 (55%), 13,181 hold buffers
   * - global route
     - +10.1 ps
     - 0
     - +19.1 ps
     - 36,961 um2 (55%), no overflow, 266 more hold buffers

Setup is at SS and hold at FF, from the stage logs. The 16 scan chains hold
1,268 or 1,269 flops. Against release 1.0's A0 (runs/a0-10: +13.4 ps at
placement, -0.3 ps after the tree, +29.6 ps at global route) the placement
and tree stages are as good or better, and the reset synchronizer's paths to
the stream handshakes are no longer among the worst after the tree stage (the
worst are the readout's output skid registers). At global route,
after its repair, it has 19.5 ps less setup slack than release 1.0 (+10.1
against +29.6 ps); before that repair the estimate of the routed wires gave
-29.2 ps.

Not run: detailed route, ECO, final stage, the sign-off command, the own
checks and the B0 rounds.
