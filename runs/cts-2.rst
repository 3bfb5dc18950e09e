cts-2: the clock tree without the tree builder's obstruction handling, at global route from a0-7's placement
============================================================================================================

A trial on a copy of a0-7's ``5_place.odb``, taken to global route with the
flow of a0-7 and three changes in ``flow/cts.tcl``:

- ``clock_tree_synthesis -no_obstruction_aware``;
- each leaf buffer (the driver of a ``clknet_leaf_*`` net) moved to the centre
  of the flops that it drives;
- every tree buffer that lands on a macro or its halo moved to the nearest
  place clear of them.

Cause
-----

In a0-7 the builder's obstruction handling moved whole subtrees off the
payload banks, which left leaf buffers 60 to 90 um from their flops. The
capture leaf of the -20.6 ps hold miss hangs on ``clknet_7_75``, whose wire
alone takes 48 ps at FF, and the port registers of ``mac_rx`` and ``dma_rx``
sit on leaves of unlike wire length (48.2 and 45.7 ps of spread, runs/a0-7).

Figures
-------

On the estimate of global route, against a0-7 from the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - a0-7
     - trial
   * - port-register skew, mac_rx inputs, SS
     - 65.9 ps
     - 22.9 ps
   * - port-register skew, dma_rx outputs, SS
     - 56.8 ps
     - 22.6 ps
   * - port-register skew, dma_tx inputs, SS
     - 12.9 ps
     - 20.7 ps
   * - clock skew
     - 110.6 ps
     - 90.8 ps
   * - hold buffers inserted after the tree
     - 12,564
     - 5,968
   * - setup WNS
     - +30.2 ps
     - +27.2 ps
   * - hold WNS
     - +19.5 ps
     - +20.0 ps
   * - longest leaf tree wire
     - 40.5 ps
     - 8.2 ps
   * - insertion at SS, mean / max / late
     - fails the 500 ps own limit
     - 482 / 522 / 557 ps, fails
The insertion check fails on this estimate both with and without the change;
on the extracted a0-7 database it passed (463.7 ps late). The trial was not
routed. Its script was lost with the machine before it was committed, and
commit cf75f17 writes the same three steps again; that script is first
measured in a0-8.
