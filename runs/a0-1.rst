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

The layers now come from ``set_routing_layers`` alone. The second detailed
route, at 8 threads, took 40 GB of memory and cut the violations as follows.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 35,653
     - 56 min
   * - 1
     - 3,907
     - 53 min
   * - 2
     - 2,174
     - 23 min
   * - 3
     - 55
     - 9 min
   * - 4 to 12
     - 11, 9, 9, then 4
     - under 3 min each

It was still iterating on the last 4 violations toward the limit of 64
iterations when this record was written, so the routed database, the GDS, the
views and the whole sign-off run of this netlist are not there yet. The route
script writes nothing before it ends, so a stopped run starts again from the
global-route database.

At global route the worst endpoints are the flow table's context-append
registers, fed from the append sums in F3::

    u_flow_table.ctx_append_bytes[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1335.29 1370.30  -35.01 (VIOLATED)
    u_flow_table.ctx_append_csum[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1336.83 1367.16  -30.33 (VIOLATED)

The project's own checks ran on the global-route database, whose netlist is
that of the routed one but for the filler cells. ``check_layout`` passed
every item but the routing layers, which need a routed database::

    PASS  slvt share                   1253 of 122603 cells SLVT, 1.02% (limit 28%); 7543 taps, fill and decap not counted, 0.96% with them
    PASS  scan balance                 lengths 1302 to 1303, spread 0.1% of the longest (limit 10%)
    PASS  scan chain ends              5 synchronizer first stages found by name, none ends a chain
    PASS  lockup latches               10 on chains, 10 in the design, 0 clock changes without one, 0 where the clock does not change, 0 pins off the clock ports
    FAIL  signal routing               0 routed signal and clock nets, 0 with wires or vias above M7, the database is not routed

``scan_shift`` on a netlist written from that database passed all 16 chains
in Icarus (1,367 cycles, 351 s). ``check_clocks`` at SS, with placement
parasitics and the platform's clock wire estimate, failed three items::

    FAIL  insertion delay clk          20713 registers, mean 483.4 ps, min 461.1 ps, max 614.1 ps (late 657.6 ps), limit 500 ps
    FAIL  port skew mac_rx inputs      291 registers, arrival 469.5 to 514.6 ps, spread 45.1 ps (limit 30 ps), earliest u_rx_parser.port_beat[283]$_DFF_P_, latest u_rx_parser.port_beat[176]$_DFF_P_
    FAIL  port skew dma_rx outputs     364 registers, arrival 471.5 to 516.7 ps, spread 45.2 ps (limit 30 ps), earliest dma_rx_tdata[23]$_DFFE_PP_, latest dma_rx_tdata[89]$_DFFE_PP_

The mac_tx, dma_tx and APB groups were within 13 ps. The two receive groups
span the payload banks, where the tree's branch buffers are pushed off the
macros (runs/cts-1), so the tree needs its branch points kept out of the
bank columns, or the port registers their own balanced leaves.
