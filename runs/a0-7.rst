a0-7: the a0-6 netlist with the reset synchronizers placed by their clock, a wider slew margin and hold buffering in the ECO stage
================================================================================================================================

Built with ``make grt THREADS=8`` and ``make final THREADS=6``: synthesis to
global route at commit fe48637, the detailed route at commit 40f45f7 (which
changes only the ECO stage), and the ECO and final stages at commit 72fc294,
which leaves the ECO stage's hold buffering off (see below). The netlist is
a0-6's: the synthesis that kept every RTL register name was taken out again
(commit 7adcb1c, see below). New against a0-6, each from a cause read in the
a0-6 database:

- Reset synchronizers placed beside a register of their own clock
  (``place_reset_synchronizers`` in ``flow/place.tcl``). In a0-6 the placer had
  left ``u_apb_reset_sync`` at the left die edge (x = 5 um) beside its
  ``presetn`` input buffer, 250 um from every other pclk register (x = 258 to
  320 um). The tree reached it, and the ``u_core_reset_pclk_sync`` pair at
  x = 150 um, from the leaf ``clkbuf_4_5__f_pclk`` at x = 264 um through the
  repair buffer ``wire23637``, whose net spanned 150 um. That branch arrived
  140 ps after the pclk mean, gave 115 ps of clock slew at TT, and made the
  shift-mode removal check at ``presetn`` miss by 177 ps.
- Repair after the tree and at global route aims 35% under the slew and
  capacitance limits, against 20%. The worst a0-6 slew pin, the scan link
  from ``u_payload_buffer.bank_wdata[2][32]`` QN to ``pr_data[158]`` SI, spans
  78 um (x = 308 to 230 um). Its slew read 255.6 ps at SS on the global-route
  estimate, just under the 256 ps aim, and 369.0 ps routed and extracted.
- The ECO stage adds delay buffers where threshold-voltage swaps leave a hold
  miss at FF, places only them and routes their nets again. The a0-6 miss,
  from ``u_buffer_manager.link_wdata[3]`` QN straight to
  ``u_readout.landing_data[2][121]`` SI, held +31.0 ps on the placement
  estimate of the final database and -9.9 ps extracted: the capture leaf
  ``clkbuf_leaf_912_clk`` sits at the end of a long wire from
  ``clkbuf_7_75__f_clk`` (73 ps through that leaf, against 26 ps for the
  launch leaf), and the extracted data path is 24 ps faster than the
  estimate. A path with no cell between two flops has nothing to swap.

The first attempt (a0-7-1 in runs.csv) also carried the synthesis that kept
every RTL register name. Its placement missed 980 ps by 158 ps on
``dma_tx_tready`` and by 138 ps on ``u_readout.aligned_data`` (TNS -128 ns),
against +13.8 ps for a0-6. The first path came from the first version of the
synchronizer placement, which took ``u_core_reset_sync`` to the centre of the
clk registers, 200 um from the output that its reset gates::

    u_core_reset_sync.hold$_DFF_PN1_/QN  ->  wire25717 ... wire25713 (five wire buffers)  ->  dma_tx_tready   -157.97 ps

Commit fe48637 places each synchronizer beside the nearest other register of
its clock instead. The second path is the read select of the readout's
landing registers, which under that synthesis drives a buffer tree of fanout
26 ahead of the multiplexer; commit 7adcb1c takes that synthesis out, and
``signoff rtl`` stays open (doc/verification.rst, "Netlist against the RTL").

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
     - 2 min
     -
     -
     -
     - 107,337 cells (a0-6's netlist)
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
     - 8 min
     - -0.03 ps
     - -0.03 ps
     - +4.2 ps
     - 36,796 um2 (55%)
   * - global route
     - 12 min
     - +30.2 ps
     - 0
     - +19.5 ps
     - 36,846 um2 (55%), no overflow
   * - detailed route
     - 63 min (6 threads)
     -
     -
     -
     - 0 violations after 4 iterations, peak 41.4 GB
   * - ECO (swaps only)
     - 5 min
     - +45.8 ps
     - 0
     - -20.6 ps
     - 2 hold swaps from L to R
   * - final (extraction, GDS)
     - 10 min
     - +45.8 ps
     - 0
     - -20.6 ps
     - 36,846 um2

The placement moved the synchronizers as follows::

    place: u_apb_reset_sync.meta$_DFF_PN1_ on pclk moved from 4.86 125.82 to 258.66 121.23 um
    place: u_core_reset_pclk_sync.meta$_DFF_PN1_ on pclk moved from 148.878 122.85 to 258.66 121.23 um
    place: u_core_reset_sync.meta$_DFF_PN1_ on clk moved from 148.932 122.31 to 149.094 121.23 um

At global route the pclk setup skew was 43.7 ps, against 128.9 ps in a0-6,
and on the estimate of global route the shift-mode removal check of
``presetn`` at ``u_apb_reset_sync.meta`` held +127.7 ps at SS (a0-6: -177 ps
in sign-off). The wider slew margin left no slew violator in the final
stage's report, against 6 in a0-6.

The hold repair after the tree inserted 12,564 buffers (a0-6: 6,261) for the
same area to 0.01%; the cause of the difference was not traced.

ECO stage
---------

Setup needed no swap. Hold at FF missed on two scan links::

    u_readout.landing_data[2][121]$_DFFE_PP_/SI   -20.64 ps   (a0-6: -9.9 ps)
    u_readout.landing_data[1][64]$_DFFE_PP_/SI     -5.15 ps

The first ECO run stopped in the hold buffering with ``[ERROR EST-0104]
inconsistent parasitics state``: the L-to-R swaps, made through odb, had
changed masters after the estimate. With the estimate made again and the
extracted values read over it, the second run found 20 endpoints under the
10 ps margin, inserted 22 hold buffers (hold WNS -20.6 to +10.1 ps on its
estimate) and started the detailed route of their 42 nets. The kernel killed
it after pin access, with no other job on the machine::

    [INFO DRT-0267] cpu time = 00:26:12, elapsed time = 00:04:23, memory = 5783.48 (MB), peak = 5877.67 (MB)
    make: *** [Makefile:69: build/flow/8_eco.odb] Killed

The ECO session holds the timing data of both corners beside the router,
which alone needs about 41 GB on this block, more than the machine's 47 GB
allow together. The step is off in the third run, which made only the swaps.
The route of the buffers' nets needs a process of its own that reads the
placed database without the timing data, as the route stage does.

Setup at SS by unit, from ``9_final_setup_by_unit.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - WNS at 980 ps
     - WNS at 943 ps
     - failing at 943 ps
   * - u_flow_table
     - +45.8 ps
     - +8.8 ps
     - 0
   * - u_rx_parser
     - +46.8 ps
     - +9.8 ps
     - 0
   * - u_readout
     - +49.3 ps
     - +12.3 ps
     - 0
   * - u_segmenter
     - +54.8 ps
     - +24.6 ps
     - 0
   * - u_payload_buffer
     - +71.0 ps
     - +34.0 ps
     - 0
   * - all others and ports
     - +85.2 ps or more
     - +48.2 ps or more
     - 0

A0 meets 980 ps with 45.8 ps to spare, over the flow's 35 ps repair margin,
and at B0's 943 ps no endpoint fails in this timing.

Port-register skew
------------------

The project's clock check on the extracted final database (``make
check-clocks``, one session a corner)::

    FAIL  port skew mac_rx inputs      291 registers, arrival 354.4 to 402.6 ps, spread 48.2 ps (limit 30 ps), earliest u_rx_parser.port_beat[20]$_DFF_P_, latest u_rx_parser.port_beat[267]$_DFF_P_
    FAIL  port skew dma_rx outputs     367 registers, arrival 355.9 to 401.6 ps, spread 45.7 ps (limit 30 ps), earliest u_readout.output_skid.out_data[55]$_DFF_P_, latest u_readout.output_skid.out_data[231]$_DFF_P_
    PASS  port skew mac_tx outputs     291 registers, arrival 363.0 to 383.5 ps, spread 20.5 ps (limit 30 ps)
    PASS  port skew dma_tx inputs      722 registers, arrival 379.6 to 388.1 ps, spread 8.5 ps (limit 30 ps)
    PASS  insertion delay clk          20839 registers, mean 372.7 ps, min 350.5 ps, max 434.6 ps (late 463.7 ps), limit 500 ps

(SS; at FF mac_rx spreads 44.1 ps and dma_rx 41.5 ps.) a0-7 has no port-leaf
steps and still spreads 48.2 ps on mac_rx, against 49.4 ps in a0-6 with
them, so the steps were not the cause that runs/a0-6 gave: the spread comes
with the tree that the a0-6 netlist's placement gets, while a0-5, on the a0-2
netlist, measured 29.2 ps. The fix belongs in the tree, for example a subtree
of its own for each interface's port registers; it was not tried in this run.

Sign-off run
------------

``signoff run signoff/foe.toml --out build/signoff/foe -j 10 --record`` on
the final database, with signoff/pending as it stood for a0-6. Checks that
passed: lock, design, bench, coverage, size, equiv, mutants, gatesim,
placement, grid, power, crossings, parasitics, corners, ir, constrained,
exceptions, sdc and macros. In slack, setup and removal passed in every mode
and corner, and so did data slew under electrical and clock slew under
clocks; each of those groups failed only on its a0-6 pending rows, which
nothing fails under any more, and on hold::

    fail pending/removal/shift/SS: nothing fails under the pending row foe:slack:removal/shift/SS: remove the row
    fail pending/slew/func/SS: nothing fails under the pending row foe:electrical:slew/func/SS: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row foe:clocks:slew/func/TT: remove the row
    fail hold/func/FF: -0.020637 ns (at least 0), u_buffer_manager.link_wdata[3]$_DFFE_PP_/QN to u_readout.landing_data[2][121]$_DFFE_PP_/SI; 2 of 44020 endpoints miss, by 0.02579 ns in all
    fail hold/shift/FF: -0.020637 ns (at least 0), ... 2 of 44026 endpoints miss

So the synchronizer placement closed the removal miss (-177 ps in a0-6) and
the clock slew (115 ps), and the 35% margin closed the 6 slew pins. The static
IR drop is 1.46% (10.2 mV) on VDD and 1.39% (9.7 mV) on VSS.

drc and lvs failed on the GDS::

    fail gds/wires: 26 wires, vias or pins of the database are missing from the GDS: on M2 at 170.436 13.005 um, ...
    fail rule/M2.S.6: 286 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
    fail rule/M3.S.6: 1846 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
    fail rule/V1.M2.EN.2: 41805 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    fail rule/V1.S.3: 12 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...

a0-5, whose database came from the route stage directly, passed every drc
rule. The ECO stage, new in the chain since a0-6, wrote its database after
extracting it, and extraction drops the router's patches. The GDS writer also
warned 29 times that it joined short M2 path segments of that database, and
not once on a copy built from the same swaps applied in a session without
extraction (``flow/eco_apply.tcl``, commit 4f754a1). On that copy
(``build/flow-fix``, the same routed database and swap list) the sign-off drc
and lvs checks pass, and the GDS has every wire of the database::

    signoff run signoff/foe.toml --only drc,lvs --out build/signoff/a0-fix -D a0=build/flow-fix
    PASS  lvs          7 of 7 items passed, 253 s
    PASS  drc          3 of 3 items passed, 2636 s

    signoff run signoff/foe.toml --only routing --out build/signoff/a0-fix-routing -j 3 -D a0=build/flow-fix
    FAIL  routing      6 of 7 items passed, 787 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row foe:routing:rules/Metal_Spacing/M4: remove the row

The routing check on the copy finds no marker in any rule; it fails only on
the a0-2 pending row that it read, which is out of signoff/pending since.

The routing check failed for the same cause, and says so itself::

    fail rules/Min_Area/M2: 29563 in .../routing/violations.txt ...
    fail rules/Corner_Spacing/M3: 5497 in .../routing/violations.txt ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

(17 rules in all, listed in signoff/pending.) structure failed on three
``[[allow]]`` names, ``dma_rx_tuser[32]`` to ``[34]``, the low bits of the
delivery's byte offset, which the a0-2 netlist drove from constants and the
a0-6 netlist, with its kept ``foe_skid_select`` hierarchy, drives from the
select; the names are out of the list from commit 5e0759e, and the B0 run
after it passed structure.

The verdict line and the recorded figures::

    SIGNOFF FAIL foe (not signed off): 20 passed; failed: structure, routing, drc, lvs, slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=69857 core_area_um2=67252 cell_area_um2=17423 wire_length_um=8.5194e+05 power_mw=134.33 period_ns=0.98 setup_slack_ns=0.045788 hold_slack_ns=-0.020637 timed_endpoints=89482 exceptions=14 ...

The run took 94 minutes at 10 jobs (the routing check last, at 5,642 s),
beside the B0 build and the project's own checks.

Own checks on the final database (``build/logs/checks/``): floorplan,
layout (SLVT share 1.05%, 16 chains of 1,310 or 1,311 flops, 6 lockup
latches), scan shift (every chain shifts in Icarus on the final netlist),
four-state reset, the setup report and every self-test passed; the clock
check failed on the port skew of mac_rx and dma_rx (above).
