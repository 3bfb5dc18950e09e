a0-19: A0 of the sweep-reset and input-hold mends, from an empty build folder
=============================================================================

Built by one ``make signoff-a0 SIGNOFF_ARGS=--release`` in a clean clone of
commit b271578, beside the locked files, with ``build/`` a link to an empty
folder: the flow from synthesis through the ECO stage to GDS at 8 threads
(the routes at 12), then B0's round (runs/b0-8), both sign-off runs, the own
checks with their self-tests and the hand-off views. The RTL differs from
a0-18's in the flow table's sweep flags, which now take the core reset, and
in the hold of input above the line rate (review rows F10 and F11).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - notes
   * - placement
     - +5.4 ps
     - 0
     - +20.4 ps
     - 35,685 um2 (53%)
   * - clock tree
     - +1.7 ps
     - 0
     - +7.7 ps
     - 37,053 um2 (55%), 6,270 hold buffers
   * - global route
     - +9.1 ps
     - 0
     - +20.0 ps
     - 37,110 um2 (55%), no overflow, 370 more hold buffers, 1,082,524 um
       of wire
   * - detailed route
     -
     -
     -
     - 0 violations after 6 iterations (28,827, 2,958, 1,466, 23, 1, 0),
       42 min 9 s, peak 42.8 GB
   * - ECO and final stage
     - +19.3 ps
     - 0
     - +2.0 ps
     - 37,110 um2 (55%), 122,674 standard cells; two setup swaps and one
       hold swap, no hold buffer

Setup is at SS and hold at FF, from the stage logs. Synthesis gave 105,442
cells (33,193 um2). The ECO stage read one setup miss of 3.7 ps in
``u_rx_parser`` on the extracted route and swapped two scan flops of
``s4_payload`` to L, and its hold repair took one cell back to R::

    eco: before: setup WNS -3.7 ps, TNS -3.7 ps, 1 failing endpoints; hold WNS 2.0 ps
    eco: after:  setup WNS 19.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 2.0 ps
    eco: hold buffering changed 0 cells (eco_hold.txt)
    eco: setup R->L swaps: 2
    eco: hold L->R swaps: 1

The lowest hold endpoint at FF is ``u_payload_buffer.pr_data[195]`` (a scan
input, +2.0 ps). The route kept hold positive, unlike a0-17's, so no ECO
route ran. At 943 ps the final stage's setup by unit leaves 4 endpoints of
``u_rx_parser`` failing, by up to 17.7 ps on the payload-sum adder from
``s4_payload`` to ``s5_payload``, which B0's round takes up.

Stage times from the stage files: synthesis 2 min, floorplan to scan 24 min,
placement 5 min, clock tree 13 min (the continuous-integration run shared the
machine from global placement to the clock tree), global route 15 min, detailed
route 47 min, ECO 8 min, final stage and GDS 8 min: 2 h 2 min from the
start of synthesis to A0's GDS.

.. image:: a0-19-final.png

Sign-off
--------

The sign-off chain followed A0's GDS in the same make. Every own check and
its self-test passed (floorplan, layout, clocks, scan shift, four-state, ECO
limits, and B0's layout, clocks and scan shift), and the hand-off views were
written. The own clock check at SS gave a mean insertion of 377.1 ps (max
421.5 ps) and port skews of 4.2 (mac_rx), 12.6 (mac_tx), 19.6 (dma_rx), 13.8
(dma_tx), 4.4 and 3.3 ps (APB). The layout check found 16 chains of 1,279 or
1,280 flops and 12 lockup latches.

A0's run took 7,367 s and B0's 7,711 s, side by side::

    SIGNOFF FAIL foe: 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL foe_b0: 29 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults

The crossings check failed in both on the same item::

    fail reset/u_core_reset_sync.hold: u_core_reset_sync.hold to u_core_reset_pclk_sync.meta: stage 2 of 3
    (u_apb_regs.bridge.core_reset_synchronizer.meta) must feed one flip-flop of its own clock and nothing else,
    and feeds scan_lockup_12_1, u_apb_regs.bridge.core_reset_synchronizer.q

The placement had cut the band of chain 12 so that the bridge's core reset
synchronizer first stage was its only ``pclk`` flop. The scan stage put the
``pclk`` group behind the nearest ``clk`` flop between two lockup latches, so
that flop drove the latch back to ``clk`` as well as the synchronizer's
second stage. The stage's rule for synchronizer first stages covered only
the end of a chain. The scan stage now trades a band whose ``pclk`` flops are
all first stages with a neighbouring band and never puts a first stage before
a lockup latch or a scan output (commit 6141f12). On a0-19's globally placed
database it moves that flop into chain 11 for a ``clk`` flop, chain 12 needs
no lockup latch, and ``signoff run signoff/foe.toml --only crossings`` passes
on the database that it stitches (9 of 9 items), while the same check on
a0-19's own stitched database fails as above. Both ran with ``-D a0`` on a
folder that gives the stitched database in place of the final one. A build of
the whole flow from that commit has not been run.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (980 ps)
     - B0 (943 ps)
   * - setup at SS, func
     - +19.3 ps
     - +10.5 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +2.0 ps
   * - clock slew at TT, worst pin
     - 58.3 ps
     - 58.3 ps
   * - static IR drop, VDD / VSS
     - 1.66% (11.6 mV) / 1.57% (11.0 mV), estimates
     - 1.69% (11.9 mV) / 1.60% (11.2 mV), estimates
   * - power, workload at TT
     - 134.1 mW, of which macros 74.7 mW (estimate)
     - 137.6 mW, of which macros 76.0 mW (estimate)
   * - wire length, standard cell area
     - 857,302 um, 17,336 um2
     - as A0

The record check passed on all 18 figures of runs/signoff.csv (a0-18's and
b0-7's, with a0-15's wire length): wire length +1.4%, setup slack 15.0 ps and
hold slack 3.9 ps below the record, within its 19.6 ps.
