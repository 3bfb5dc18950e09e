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

The second detailed route ran alone and ended clean::

    [INFO DRT-0199]   Number of violations = 29667.     (0th)
    [INFO DRT-0199]   Number of violations = 2841.      (1st)
    [INFO DRT-0199]   Number of violations = 1292.      (2nd)
    [INFO DRT-0199]   Number of violations = 20.        (3rd)
    [INFO DRT-0199]   Number of violations = 0.         (4th)
    [INFO DRT-0267] cpu time = 05:49:10, elapsed time = 01:01:59, memory = 36747.28 (MB), peak = 41414.50 (MB)

ECO and final stages
--------------------

The ECO stage found no setup miss to swap, and two hold swaps from LVT back
to RVT that did not change the worst hold endpoint::

    eco: before: setup WNS 25.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -9.9 ps
    eco: after:  setup WNS 25.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -9.9 ps
    eco: hold L->R swaps: 2

The final stage, with the constraints read after the extracted parasitics,
gives setup at SS of +25.4 ps with no failing endpoint and hold at FF of
-9.9 ps on one endpoint, the scan input of
``u_readout.landing_data[2][121]``. Six pins on scan nets of the payload
buffer remain over the slew limit, worst 369.0 ps at
``u_payload_buffer.pr_data[158]`` (SI), each driven by the QN pin of an
``SDFHx1`` that also drives a gate.

Setup at SS by unit, from ``9_final_setup_by_unit.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - WNS at 980 ps
     - WNS at 943 ps
     - failing at 943 ps
   * - u_flow_table
     - +41.8 ps
     - +4.8 ps
     - 0
   * - u_payload_buffer
     - +47.6 ps
     - +10.6 ps
     - 0
   * - u_readout
     - +25.4 ps
     - -11.6 ps (TNS -18.0 ps)
     - 2
   * - u_rx_parser
     - +53.4 ps
     - +16.4 ps
     - 0
   * - u_segmenter
     - +30.7 ps
     - +12.2 ps
     - 0
   * - all others and ports
     - +82.8 ps or more
     - +45.8 ps or more
     - 0

At 980 ps A0 meets setup with 25.4 ps to spare, short of the flow's 35 ps
repair margin. At B0's 943 ps two endpoints of the readout fail, which a B0
round can close within its cell budget.

Port-register skew
------------------

The project's clock check on the extracted final database failed on two
interfaces at SS::

    FAIL  port skew mac_rx inputs      291 registers, arrival 364.0 to 413.4 ps, spread 49.4 ps (limit 30 ps)
    FAIL  port skew dma_rx outputs     367 registers, arrival 366.5 to 410.1 ps, spread 43.6 ps (limit 30 ps)

Every one of the 34 mac_rx port leaves had been stepped to an RVT buffer,
the latest among them too, and the leaves fall into two groups by branch of
the tree: those at x = 145 to 206 um arrive at 365 to 377 ps and those at
x = 215 to 233 um at 404 to 413 ps. The steps were chosen on the estimated
parasitics after the tree, and the RVT buffers' delay moved far more than
that estimate between the tree and the extracted layout. a0-5, built
without the steps, passed at 29.2 ps. Commit 5c0cbf1 takes the steps out.
The spread comes from the branch that feeds the port leaves, so the next
fix belongs in the tree itself, for example a subtree of its own for each
interface's port registers.

Partial sign-off run
--------------------

``signoff run signoff/foe.toml --only lock,slack,electrical,clocks,sdc,routing``
at 10 jobs on the final database. It was stopped in its routing check, which
gave no verdict. Setup passed in every mode and corner, and so did the sdc
items of the scan ports. The misses::

    fail removal/shift/SS: -0.17679 ns (at least 0), presetn to u_apb_reset_sync.meta$_DFF_PN1_/SETN; 2 of 6 endpoints miss
    fail hold/func/FF: -0.009891 ns (at least 0), u_buffer_manager.link_wdata[3]$_DFFE_PP_/QN to u_readout.landing_data[2][121]$_DFFE_PP_/SI; 1 of 44020 endpoints miss
    fail slew/func/SS: 6 pins over; worst u_payload_buffer.pr_data[158]$_DFFE_PP_/SI 0.369 ns (at most 0.32)
    fail slew/func/TT: 115.01 ps (at most 60), u_apb_reset_sync.meta$_DFF_PN1_/CLK; 4 of 20976 pins over

The removal miss and the clock slew are both on the APB reset synchronizer,
whose pclk branch arrives about 140 ps after the other pclk registers in this
build (321.5 ps against a mean of 216.8 ps at SS), against 204.9 ps in a0-5.
Its cause was not traced in this run. signoff/pending lists each miss.
