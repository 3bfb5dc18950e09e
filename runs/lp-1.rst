lp-1: the first build of foe_lp
===============================

``foe_lp`` was built stage by stage from an empty folder (``build/lp``) with
the flow scripts of this commit, the design file that ``make lp`` writes
(``FOE_CLOCK_GATING`` defined, ``clk`` at 943 ps) and
``flow/settings_lp.tcl``. The stages ran at 6 to 8 threads, the route at 12.
The clock tree stage was run four times before the one that the later stages
read, and the trials are recorded below.

Synthesis
---------

Gate insertion by the rule of the specification (``clockgate`` with banks of
8 flops or more, ``scan_mode`` on every test enable, the core-side APB access
registers left with their multiplexers)::

    synth: 228 clock gates

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (release 1.0 flow)
     - foe_lp
   * - cells after synthesis
     - 107,337
     - 78,328
   * - cell area after synthesis
     - 33,099 um2
     - 30,383 um2
   * - flops
     - 20,970
     - 20,970, of them 16,264 behind 228 gates

With the define left out, the synthesis script of this commit gives A0's
netlist byte for byte: ``1_synth.v`` built from it into a scratch folder was
compared with ``cmp`` against the one that the release 1.0 scripts (commit
7b21eb5, in a separate work tree) built on the same machine, and the two are
equal, so A0 keeps release 1.0's 107,337 cells.

The floorplan takes A0's core (448.794 x 149.850 um) from
``flow/settings_lp.tcl`` in place of the size that the utilization target
would give, so the outline, the macro places and the pins are A0's. Placement
at 943 ps ended at +26.6 ps of setup and +20.4 ps of hold on the placement
estimate (``place.log``).

Clock tree trials
-----------------

Each trial started from the same ``5_place.odb``. Slack is at SS or FF on the
placement estimate, at 943 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - result
   * - 1
     - the tree builder through the gates, one gate a bank
     - the builder put the 228 gates on a tree of their own and balanced it
       against the registers; a gate's clock arrived up to 282 ps ahead of its
       flops (setup skew 294 ps from ``u_segmenter.slot_valid`` to
       ``u_segmenter.align.coarse_clock_gate/CLK``), and 1,020 enable paths
       missed by up to 100.2 ps before repair. Stopped during the setup repair.
   * - 2
     - as 1, with each gate split into copies of at most 20 flops
     - 893 copies; the gates' tree still reached them 260 ps ahead (setup skew
       273 ps), ``clk period_min = 1208.33``. Stopped before repair.
   * - 3
     - the gated flops join the clock for the tree builder, and each leaf then
       gets a copy of each gate whose flops it holds, fed from the net above
       the leaf buffer
     - 4,578 copies, whose names a script error malformed (the copy counter
       returned the whole table); the free flops under those nets then
       arrived late (setup skew 272 ps) and 2,594 endpoints missed by up to
       216.2 ps before repair. Stopped.
   * - 4
     - as 3, with each copy on the leaf net itself, between the leaf buffer
       and its gated flops, and the macro clock buffers fed two levels above
       the leaf buffers
     - 4,578 gate copies (ICGx2); 1,441 endpoints missed by up to 162.3 ps
       before repair, most of them gate enables whose nets had no buffers yet,
       and +15.1 ps of setup after it, with 1,852
       hold buffers (all HB4xp67) for 2,196 endpoints under the 12 ps margin,
       against A0's 13,608 for 5,934 endpoints under 20 ps

The tree stage's log (trial 4)::

    cts: 16264 gated flops join their gates' clocks for the tree
    cts: 228 clock gates replaced by 4578 copies at the leaves
    cts: 20964 scan flops stitched again by leaf, links between leaves 16643 before and 5984 after, 55 buffers left without a load removed
    [INFO RSZ-0046] Found 2196 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1852 hold buffers.

The ``mac_rx`` subtree's taps gave a mean arrival 3.5 ps ahead of the built
tree's (530.4 against 533.9 ps), the closest to the 15 ps asked for, and
``dma_rx``'s 9.3 ps ahead (503.4 against 512.7 ps).

Later stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - setup
     - hold
     - notes
   * - clock tree (trial 4)
     - 11 min
     - +15.1 ps
     - -1.1 ps after legalization
     - 1,852 hold buffers (HB4xp67), 34,787 um2 (52%)
   * - global route
     - 13 min
     - +31.9 ps
     - +12.0 ps
     - no overflow; 229 more hold buffers, BUFx2, since the global route
       stage keeps the don't-use list of the other stages
   * - detailed route
     - 67 min at 12 threads, beside a CI run
     -
     -
     - 0 violations after the fourth optimization iteration, 753,266 um,
       39.8 GB peak
   * - ECO
     - 10 min
     - -5.0 ps
     - +3.0 ps
     - extracted; two R to L swaps left the one miss, an output path, and no
       hold buffer was needed (hold repair starts below 0)
   * - final
     - 9 min
     - -5.01 ps
     - +3.02 ps
     - ``worst slack max -5.01``, ``worst slack min 3.02``

The extracted database misses in two places that the placement estimate did
not show:

- ``dma_tx_tready`` (output) misses its port budget by 5.0 ps at SS. The ECO
  stage keeps SLVT for B0 and had no swap left on the path; the path itself
  was not analysed further in this run.
- The ``scan_mode`` net breaks the slew limit at the test enable of
  ``u_apb_regs.count_high[5]_clock_gate_leaf6`` (325.5 ps against 320 ps).
  The gate copies are added at the tree stage, whose electrical repair leaves
  ``scan_mode`` alone under its case analysis, so the net's buffer tree is
  that of placement, built for 228 gates and not for 4,578.

Hold at FF ends at +3.0 ps, under A0's +4.7 ps that the configuration must
keep.

.. image:: lp-1-final.png
   :alt: routed layout of foe_lp, lp-1

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (runs/release-1)
     - foe_lp
   * - standard cells placed and routed, fill and taps not counted
     - 123,026
     - 89,648 (``check_layout``, limit 100,000)
   * - hold buffers
     - 13,864 after global route
     - 2,081 (1,852 HB4xp67, 229 BUFx2)
   * - SLVT share
     - 1.12%
     - 1.50% (1,343 cells)
   * - cell area after routing
     - 36,934 um2
     - 34,829 um2

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` on the final database, with its extraction, and
the same count for A0 after global route from runs/measure-1:

.. list-table::
   :header-rows: 1

   * - class
     - A0
     - foe_lp
   * - scan link
     - 3,407
     - 900
   * - flop to flop
     - 28
     - 248
   * - port register
     - 3,398
     - 932 (291 ``mac_rx``, 641 ``dma_tx``)
   * - macro pin
     - 7,031
     - 1
   * - all
     - 13,864
     - 2,081

The macro clocks fed two levels higher took the macro pins out of the count.
Flop to flop rose, since a gated flop is clocked one gate delay after the free
flops of its leaf (141 of the 248 are in ``u_rx_parser``).

Gap between the estimate and extraction at FF
---------------------------------------------

For the 2,428 endpoints that have hold buffers in both ``6_cts.odb`` and the
final database, the hold slack at FF on the tree stage's placement estimate
less that on the final extraction (a positive gap is slack that extraction
took away), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - mean
     - 95th percentile
     - worst
   * - scan link
     - 809
     - -0.2
     - +5.8
     - +22.3
   * - flop to flop
     - 608
     - +1.9
     - +10.2
     - +14.8
   * - port register
     - 1,010
     - -9.1
     - -3.3
     - +1.9
   * - all
     - 2,428
     - -3.4
     - +7.4 (99th: +11.0)
     - +22.3

A margin of 12 ps at the tree stage covers 99% of these endpoints; the rest is
left to the ECO stage, which measures on the extraction. This gap was
measured on ``foe_lp`` alone; A0's final database was not built in this
session.

Sign-off
--------

The sign-off command ran on the final database in groups side by side, each
with ``--record`` into a folder of its own, from about 23:31; the groups that
had not ended when this record was written are listed as not run. The
configuration was ``signoff/foe_lp.toml`` of this commit, except that the
``rtl`` check was run again with ``scan_mode`` held at 0 as well (see below).

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - result
   * - function (earlier, on the design file alone)
     - lock, design, bench, coverage, mutants
     - pass; 271.44 Gb/s receive and 260.78 Gb/s transmit at 943 ps
   * - logic
     - size, structure, equiv, crossings, frozen
     - size, structure, equiv and crossings pass; frozen could not run (no
       A0 final database: ``frozen.start: there is no file
       build/flow/9_final.odb``)
   * - simulation
     - gatesim, rtl
     - both fail, for one cause (below); ``rtl`` run again with
       ``scan_mode`` also held at 0 passes (7 of 7 items, 1,743 of 66,257
       compare points resting on 20,000 random cycles)
   * - timing, power and goals
     - corners to exceptions, power, ir, goals
     - corners, parasitics, power and ir pass (IR drop 1.61% on VDD and
       1.57% on VSS, an estimate); slack fails at one endpoint
       (``output_setup/func/SS``, -4.9 ps from ``u_core_reset_sync.hold`` to
       ``dma_tx_tready``; hold passes, +3.0 ps at FF); electrical fails with
       4,561 pins over the slew limit at SS on the ``scan_mode`` net, up to
       9.0 ns; clocks, sdc, constrained, exceptions and goals had not ended
   * - layout
     - placement, macros, grid, antenna, routing
     - placement, macros, grid and routing pass, antenna not applicable
   * - decks
     - drc, lvs
     - lvs passes; drc had not ended

The ``apb_reset`` bench run failed on the synthesized and the final netlist
from every start (``BENCH FAIL apb read 100 = 00000000, expected
00000002``). That run holds ``scan_mode`` high with traffic flowing, to test
the reset synchronizers' bypass, and the gates of lp-1 took their test enable
from ``scan_mode``, so every gated bank loaded in every cycle and the frame
counter lost its count. The ``rtl`` comparison, which holds only ``scan_en``
low, found 16,209 of 20,552 registers different for the same reason; run again
with ``scan_mode`` held at 0 as well (a configuration used only for that run),
it passes, so the gated netlist does what the RTL does whenever the gates
follow their enables. The synthesis script now connects the test enable to
``scan_en``, which gives the same 78,328 cells; no netlist with it has been
simulated yet.

The one setup miss starts at the core reset synchronizer, whose output gates
``dma_tx_tready``.

Own checks on the final database (their self-tests on A0's databases were
not run in this session; the new cell-limit item was seen to fail with a
limit of 1,000):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (``check_layout.py`` with the 100,000-cell limit)
     - pass: 89,648 cells, SLVT 1.50%, 16 chains of 1,310 or 1,311 flops,
       14 lockup latches, macros, pins and layers
   * - clocks at SS and FF
     - insertion passes (mean 387.5 ps, max 448.7 ps at SS); port skew
       passes for ``mac_rx`` (3.8 ps), ``dma_rx`` (7.7 ps) and the APB
       outputs (7.2 ps) and fails for the ``mac_tx`` outputs (71.5 ps),
       ``dma_tx`` inputs (51.4 ps) and APB inputs (32.2 ps) at SS, where
       gated port registers are clocked one gate delay after the free ones
   * - scan shift of the final netlist
     - pass
   * - views
     - GDS, netlist, SPEF, SDC and Liberty at TT, SS and FF written to
       ``build/views/lp``

Power
-----

From the power check's instance table (``make power-groups`` needs the
run's report, which the unfinished group had not written, so the sums were
taken from the table directly), in mW at TT in the workload: macros 36.0 (by
their Liberty; the check adds the stated 40), clock tree buffers 20.4, flops
15.3, clock gates 3.8, hold buffers 0.2, other cells 9.4; 85.0 in all, 125.0
with the stated macro power, against B0's 138.5 (runs/signoff.csv) and the
goal of 120.0. All are estimates, since the macros' power is the stated one.
The clock tree is built to every flop and the gates stand at its leaves, so
gating saves the flops' own clock power (15.3 mW here) but little of the
tree's.

Next build
----------

These changes are in the flow now and were not in lp-1: the gates' test
enable on ``scan_en``; electrical repair of the test-enable nets at the tree
stage; hold buffers in the ECO stage below 5 ps. Still to be made: port
registers left ungated (the port skew misses), a swap to SLVT or a resize
on the ``dma_tx_tready`` output path, hold repair with the delay cells at
global route as at the tree stage, and gates above the leaves to cut the
tree's power.
