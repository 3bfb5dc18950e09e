a0-1: first pass of the A0 netlist to GDS
=========================================

The RTL of commit 595632b (the three path fixes of place-2, the reset of the
``tlast`` outputs and the bench changes) went through every stage of the flow
once at 8 threads, with the settings committed in ``flow/settings.tcl``.
Synthesis now maps with ABC at a 760 ps target over RVT and LVT cells, since
ABC sees no wire and the 980 ps target had let it map the event counters'
carry as a chain of OR gates.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - area, cells and macros
     - notes
   * - synthesis
     -
     -
     -
     - 32,942 um2
     - 106,465 cells, 20,836 flops, 9,913 LVT cells
   * - placement
     - -14.2 ps
     - -267 ps
     - +20.4 ps (ideal clocks)
     - 35,445 um2 (53%)
     - worst endpoint ``u_readout.aligned_data[4]``
   * - scan
     - -29.8 ps
     - 
     -
     -
     - 16 chains of 1,302 or 1,303 flops, 10 lockup latches
   * - clock tree
     - -15.6 ps
     - -79 ps
     - -3.1 ps
     - 36,722 um2 (55%)
     - 6,629 hold buffers; setup skew 143 ps between bank write registers
   * - global route
     - -35.0 ps
     - -863 ps
     - +20.0 ps
     - 36,802 um2 (55%)
     - no overflow, 17.9% of the routing resource used, 875 more hold
       buffers

Placement, scan and the clock tree used placement parasitics, and global
route its own estimate. Setup is at SS and hold at FF, in one session with
both corners loaded.

The first detailed route stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone.
