a0-6: the A0 RTL with its three timing changes, the new stage order, the port-leaf swaps and the ECO stage
==========================================================================================================

Built from a clean clone with ``make grt THREADS=8`` and ``make final
THREADS=6``, at commit b93bd69 through global route and commit 79bbc69 from
there on (the later commits change only the ECO stage). New against a0-5:

- the registered APB read selection, the per-source key compare of the flow
  table and the readout's output selects (review rows R26 to R28);
- scan chains stitched after global placement, ahead of repair and detailed
  placement;
- zero functional delays on the scan ports under their one-period bound;
- the port-leaf threshold-voltage steps after the tree;
- the route-free ECO stage between routing and the final stage, and the final
  stage reading the constraints after the parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - WNS
     - TNS
     - worst hold
     - area
   * - synthesis
     - 3 min
     -
     -
     -
     - 33,100 um2, 107,337 cells
   * - global placement and scan
     - 5 min
     - -216 ps (ideal clocks, before repair)
     -
     -
     - 35,306 um2 (52%)
   * - repair and detailed placement
     - 4 min
     - +13.8 ps
     - 0
     - +20.4 ps
     - 35,537 um2 (53%)
   * - clock tree
     - 12 min
     - +13.0 ps
     - 0
     - +4.3 ps
     - 36,792 um2 (55%)
   * - global route
     - 12 min
     - +7.6 ps
     - 0
     - +18.3 ps
     - 36,854 um2 (55%), no overflow

With the chains stitched before repair, the hold repair after the tree
inserted 6,261 buffers, against 12,314 in a0-5.

Clock tree
----------

The first attempt stopped in repair after the tree::

    [ERROR EST-0104] inconsistent parasitics state

The port-leaf swaps changed cell masters after the parasitics had been
estimated. Commit b93bd69 estimates them again after the swaps. The swaps
themselves, as the stage reports them::

    cts: mac_rx_* port leaves 34, spread 33.4 ps, 68 threshold-voltage steps, spread now 13.1 ps
    cts: mac_tx_* port leaves 47, spread 15.5 ps, 79 threshold-voltage steps, spread now 5.9 ps
    cts: dma_rx_* port leaves 58, spread 32.7 ps, 116 threshold-voltage steps, spread now 13.1 ps
    cts: dma_tx_* port leaves 46, spread 9.4 ps, 57 threshold-voltage steps, spread now 7.8 ps

Detailed route
--------------

The first detailed route was killed by the kernel at 70% of its 0th
iteration, at 33 GB, while a partial sign-off run of a0-5 (about 11 GB) and
other jobs shared the machine::

    make: *** [Makefile:65: build/flow/8_route.odb] Killed

It was started again alone.
