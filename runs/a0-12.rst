a0-12: A0 flow on the RTL with the prefetch, chain walk and reset mends
=======================================================================

Built by ``make final`` in a clean checkout on an empty build folder, from
the RTL of commit 5f3922e (review rows F1, F3 first mend, F4 and F5), with the
flow changed three times on the way to place the core reset synchronizer
(commits ad02434, 6603b9e and b7c0902). The job queue spill (F2) and the link
port's yield (F3 second mend) came later, in commit b39759a, so this run is
not the layout of the current RTL. No sign-off run was made on it.

The reset synchronizer
----------------------

The ``pclk`` copy of the core reset is now set from the ``clk`` copy's output.
That short net drew ``u_core_reset_sync`` to the west edge beside the APB
bridge, and its reset gates the four stream handshakes, whose pins lie
between x = 183 and 353 um. After the tree stage, with the synchronizer at
x = 8 um::

    dma_tx_tready (output)   -65.56 ps (VIOLATED)
    mac_tx_tvalid (output)   -55.65 ps
    dma_rx_tvalid (output)   -44.78 ps

The path ran from ``u_core_reset_sync.hold`` through the scan bypass gate
and the reset's first inverter to the AND gate at each pin. Three changes
followed, each judged at placement:

.. list-table::
   :header-rows: 1

   * - flow
     - synchronizer
     - placement WNS (ideal clock)
     - worst path
   * - as released
     - x = 8 um, beside the bridge
     - -25.5 ps
     - segmenter; -65.6 ps at dma_tx_tready after the tree
   * - moved after placement beside the register nearest the centre of the
       four pins (ad02434)
     - x = 230 um
     - -177.5 ps
     - the bypass gate stayed beside ``rst_n``, 280 ps through four wire
       buffers
   * - the bypass gate follows (6603b9e)
     - x = 230 um
     - -114.1 ps
     - the reset's first inverter stayed at the west edge
   * - held at the pins' centre during timing-driven global placement
       (b7c0902)
     - x = 230 um
     - -31.3 ps
     - dma_tx_tready alone; next -8.4 ps in the flow table

With the last flow the tree stage still left dma_tx_tready at -67.1 ps (the
other endpoints at -4.5 ps or better), and the repair at global route took it
to +12.5 ps. A trial of the tree stage on the same placement with the
synchronizer on a clock buffer of its own, one level above its nearest leaf
(foe_lp's ``early_clock_registers``), gave -40.4 ps at the tree stage; it
was not carried further and is not in A0's settings.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - area
   * - synthesis
     -
     -
     -
     - 107,743 cells, 21,000 scan flops; floorplan die 453.708 x 154.170 um
       (69,948 um2)
   * - repair and detailed placement
     - -31.3 ps
     - -71.9 ps
     - +20.5 ps
     - 35,602 um2 (53%)
   * - clock tree
     - -67.1 ps
     - -125.6 ps
     - +5.5 ps
     - 36,943 um2 (55%), 13,314 hold buffers
   * - global route
     - +12.5 ps
     - 0
     - +20.0 ps
     - 36,987 um2 (55%), no overflow, 300 more hold buffers
   * - detailed route
     -
     -
     -
     - 0 violations, 39 min 36 s at 12 threads, peak 43.0 GB
   * - ECO and final
     - +16.6 ps
     - 0
     - +2.5 ps
     - 123,498 standard cells; no swap and no hold buffer

Setup is at SS and hold at FF, from the stage logs. At the ECO stage 20 hold
endpoints were under the 10 ps margin and none missed, so it changed nothing.
The worst hold endpoint is ``u_payload_buffer.bank_ce[0]`` (+2.5 ps), against
+4.7 ps in release 1.0.

Not run
-------

The sign-off command, the own checks, the B0 rounds and the views were not
run on this database. The layout picture is ``runs/a0-12-final.png``.
