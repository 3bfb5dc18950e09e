a0-10: one make signoff from an empty build folder, with the port-register subtrees
=====================================================================================

Built by ``make signoff SIGNOFF_ARGS=--record`` on a new machine with an
empty ``build/``, started at 04:10 at commit 0dd0d4a and run through without a
stop. The flow is that of a0-9 (runs/cts-3): the a0-7 netlist, the clock tree
of a0-8 and a balanced subtree of their own for the ``mac_rx`` input and
``dma_rx`` output registers. The sign-off configurations that the run read
when A0's GDS was written, at 05:42, are those of commit b828178, which adds
the ``[[retimed]]`` entries of runs/rtl-3 and removes the two ``rtl`` rows from
``signoff/pending``; no flow input changed after 0dd0d4a.

Stages
------

Times are from the stage files' dates; the route stage ran at 12 threads
(``ROUTE_THREADS``), the others at 8.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - WNS
     - TNS
     - worst hold
     - area
   * - synthesis
     - 1 min
     -
     -
     -
     - the a0-7 netlist, 107,337 cells
   * - floorplan, grid, global placement and scan
     - 8 min
     -
     -
     -
     -
   * - repair and detailed placement
     - 4 min
     - +13.4 ps
     - 0
     - +20.4 ps
     - 35,539 um2 (53%)
   * - clock tree
     - 10 min
     - -0.3 ps
     - -0.3 ps
     - +6.0 ps
     - 36,893 um2 (55%), 13,608 hold buffers
   * - global route
     - 11 min
     - +29.6 ps
     - 0
     - +19.7 ps
     - 36,934 um2 (55%), no overflow
   * - detailed route
     - 43 min (12 threads; the router itself 38 min 52 s)
     -
     -
     -
     - 0 violations after 5 iterations (29,176, 2,816, 1,407, 20, 0), peak 42.8 GB
   * - ECO
     - 7 min
     - +34.7 ps
     - 0
     - +4.7 ps
     - no swap, no hold buffer
   * - final (extraction, GDS)
     - 8 min
     - +34.7 ps
     - 0
     - +4.7 ps
     - 36,934 um2, 123,026 standard cells

The flow took 1 h 32 min from synthesis to A0's GDS. The detailed route at 12
threads took 39 minutes against 101 minutes for the same database at 8
threads in a0-9 and 117 minutes in a0-8, at about the same peak memory
(41.7 GB in a0-9). The clock tree and global route figures equal a0-9's,
which started from a0-8's placement (whose figures this run's placement repeats), and the route
ended with 0 violations in both.

The clock tree stage added 13,608 hold buffers (a0-8: 12,063). Before hold
repair the worst hold path ended at ``u_rx_parser.port_beat[229]`` (-49.8 ps
at FF), one of the ``mac_rx`` port registers that the subtree now clocks
12.6 ps later on average than the leaves of the built tree; how many of the
added buffers are on these paths was not counted.

Hold at FF on the extracted database (``eco.log``)::

    u_segmenter.in_user[1][0]$_DFFE_PP_/D                              4.74 (MET)
    u_payload_buffer.g_bank[0].bank.memory/addr_in[3] (fakeram7_256x256)  4.79 (MET)
    u_segmenter.in_user[0][0]$_DFFE_PP_/D                              4.90 (MET)
    u_payload_buffer.pr_data[147]$_DFFE_PP_/SI                         6.18 (MET)

The ECO stage found 13 endpoints under its 10 ps hold margin but no miss, and
no setup miss, so it changed nothing. Setup at SS by unit, from
``9_final_setup_by_unit.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - WNS at 980 ps
     - WNS at 943 ps
     - TNS at 943 ps
     - failing at 943 ps
   * - u_readout
     - +34.7 ps
     - -2.3 ps
     - -2.3 ps
     - 1 of 7,220
   * - u_flow_table
     - +39.0 ps
     - +2.0 ps
     - 0
     - 0
   * - u_rx_parser
     - +45.2 ps
     - +8.2 ps
     - 0
     - 0
   * - u_payload_buffer
     - +50.3 ps
     - +13.3 ps
     - 0
     - 0
   * - u_segmenter
     - +55.2 ps
     - +23.5 ps
     - 0
     - 0
   * - u_buffer_manager
     - +75.0 ps
     - +38.0 ps
     - 0
     - 0
   * - all others and ports
     - +106.4 ps or more
     - +69.4 ps or more
     - 0
     - 0

A0 meets 980 ps with 34.7 ps to spare, about the flow's 35 ps repair margin
(a0-8: 22.8 ps). At B0's 943 ps one endpoint of 44,742 fails, by 2.3 ps; B0
round 1 closes it with five threshold-voltage swaps (runs/b0-3).

Own checks
----------

``build/logs/checks/``, each beside its self-test, which passed:

- floorplan: every setting and target passed (52.5% utilization after
  placement, core 448.8 x 149.8 um, 2.99:1);
- layout: SLVT 1,373 of 123,026 cells (1.12%), 16 chains of 1,310 or 1,311
  flops, every scan flop on one chain, 6 lockup latches;
- scan shift: every chain shifts in Icarus on the final netlist (20,964 scan
  flops, 1,375 cycles);
- four-state reset check (``make xcheck``): passed;
- clocks, on the extracted final database, one session a corner::

    PASS  insertion delay clk          20839 registers, mean 368.9 ps, min 353.0 ps, max 399.8 ps (late 425.2 ps), limit 500 ps
    PASS  port skew mac_rx inputs      291 registers, arrival 368.9 to 377.1 ps, spread 8.2 ps (limit 30 ps)
    PASS  port skew mac_tx outputs     291 registers, arrival 362.9 to 379.1 ps, spread 16.2 ps (limit 30 ps)
    PASS  port skew dma_rx outputs     367 registers, arrival 359.6 to 365.1 ps, spread 5.5 ps (limit 30 ps)
    PASS  port skew dma_tx inputs      722 registers, arrival 371.6 to 382.1 ps, spread 10.5 ps (limit 30 ps)

  (SS; at FF mac_rx 6.0 ps, dma_rx 4.6 ps, mac_tx 11.9 ps, dma_tx 8.3 ps.)
  The subtrees took mac_rx from 35.1 to 8.2 ps and dma_rx from 34.7 to
  5.5 ps at SS against a0-8, which closes the port-skew class after its third
  attempt; both rows are out of ``signoff/pending``.

Sign-off run
------------

``signoff run signoff/foe.toml -j 8 --record`` on the final database, started
by ``make signoff`` when A0's GDS was written. Its verdict line::

    SIGNOFF PASS foe: 28 passed; N/A frozen, antenna, rebuilt, levels, faults, record

Times of the long checks, as the run printed them: rtl 913 s (7 of 7 items),
placement 2,072 s, slack 2,848 s (45 of 45 items), drc 4,074 s, ir 5,662 s
(VDD 1.46%, VSS 1.39% of the supply), macros 6,093 s and routing 6,179 s
(6 of 6 items); the goals passed (3 of 3). The run wrote its 16 figures to
runs/signoff.csv (setup +34.66 ps, hold +4.79 ps, 135.0 mW, the bench's
261.2 Gb/s receive and 250.9 Gb/s transmit at 980 ps). The run's log and
report folder were on the build machine, which was replaced after the run;
only the verdict, the times and the recorded figures above were kept.
