place-2: placement of the RTL with the faster chain walk
========================================================

The flow was run again from synthesis after the readout began each link read
in the cycle its previous entry returns and the flow table's pressure and
reserve threshold went to 24 granules. Settings are those of place-1: SS
corner, every flop an SDFH, the functional-mode SDC at 980 ps with 5% derates,
10% on the macros and 30 ps of setup uncertainty, ideal clocks, placement
parasitics, chains not stitched.

Before repair the worst path missed by 259 ps, again in the reorder-context
update of the flow table::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -258.565 |   -42978.1 |  -265144.2 |   4322 | u_flow_table.ctx_prepend_bytes\[1

After repair the worst endpoints are the context flops, fed from the prepend
sums (``ctx_prepend_csum`` through an end-around-carry adder and the context
write select, 928 ps of arrival), the 32-bit event counters of the APB block,
whose increment carry maps to a chain of thirteen OR gates, and the readout's
header-rewrite sum. Each is an RTL stage that holds more than one adder's
worth of logic. The list and the worst path are in runs/place-2-paths.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS at 980 ps
     - -5.0 ps
     - -19.2 ps
   * - TNS at 980 ps
     - -10.6 ps (5 endpoints)
     - -2,964 ps (442 endpoints)
   * - WNS at 943 ps
     - -42.0 ps
     - -56.2 ps (TNS -47,266 ps)
   * - worst hold, ideal clocks
     - +20.4 ps
     - +20.4 ps
   * - placed cells, no taps
     - 106,969
     - 107,469
   * - area, cells and macros
     - 35,400 um2
     - 35,416 um2 (53.1% of 447.7 x 149.0 um)

The placed WNS stays within the 49 ps (5% of the period) that the placement
stage allows. The early sign-off run on this database passed lock, placement,
sdc, constrained and exceptions, and the floorplan check passed with the chain
item not applicable until the chains are stitched. Not run here: clock tree,
hold repair, routing, parasitic extraction and every check that needs them.
The next RTL changes for timing are a registered carry in the event counters
and a split of the context prepend sum from the context write select.
