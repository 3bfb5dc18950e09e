lp-2: foe_lp with ungated port registers and shared gate copies
=================================================================

``foe_lp`` was built from an empty build folder by ``make lp`` in a clean
checkout of commit 988d65c, beside A0's build from commit 07173ae in a
checkout of its own (runs/release-1's flow; its record is in the A0 and B0
section below). The two builds shared one build folder, so that the detailed
routes took turns under the route lock. Stages ran at 6 threads, the routes
at 12 and the ECO route at 6.

The changes against lp-1 (runs/lp-1), each with the figure of lp-1 that asked
for it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason in lp-1
     - where
   * - port registers of every ``mac_``, ``dma_`` and ``apb_`` port left
       ungated
     - port skew 71.5 ps on ``mac_tx``, 51.4 ps on ``dma_tx`` and 32.2 ps on
       the APB inputs against 30 ps
     - ``flow/synth.tcl``, ``clock_gate_free_ports``
   * - a gate's groups on neighbouring leaves share one copy, up to 12 flops
       within a span of 30 um, ICGx2 to ICGx4 by load
     - 4,578 copies of 3.6 flops each; a copy's clock pin is 2.19 fF and the
       gate draws internal power on every edge (125.0 mW against 120.0)
     - ``flow/cts.tcl``, ``leaf_clock_gate_max_flops``
   * - hold repair with the delay cells at global route
     - 229 BUFx2 added there
     - ``flow/grt.tcl``
   * - SL swaps in the ECO stage
     - ``dma_tx_tready`` 5.0 ps short with no R to L swap left
     - ``flow/eco.tcl``, ``eco_swap_flavours``
   * - test enable on ``scan_en`` (commit 4ebb71c)
     - ``apb_reset`` failed on both gated netlists
     - ``flow/synth.tcl``
   * - repair of the test-enable nets at the tree stage (commit 83d2a95)
     - 4,561 pins over the slew limit on ``scan_mode``
     - ``flow/cts.tcl``
   * - ECO hold repair below 5 ps (commit 83d2a95)
     - hold +3.0 ps at FF against +4.7 ps
     - ``flow/eco.tcl``, ``eco_hold_repair_below_ps``

Synthesis
---------

``synth: 2303 flops capture and 693 launch at the ports, 2382 left ungated``
(a scratch synthesis of the same files; the build's netlist is equal to it,
by ``md5sum``). 223 gates over 14,682 flops (lp-1: 228 over 16,264), and
81,344 cells after synthesis (lp-1: 78,328; A0: 107,337). The 1,582 flops that
left the gated banks are port registers that keep their enable
multiplexers.

A0's synthesized netlist from commit 07173ae has 107,337 cells, release 1.0's
count.

Clock tree
----------

::

    cts: 14682 gated flops join their gates' clocks for the tree
    cts: 223 clock gates replaced by 1535 copies at the leaves (4379 pairs of a gate and a leaf), by cell: ICGx3_ASAP7_75t_R 567 ICGx4_ASAP7_75t_R 806 ICGx2_ASAP7_75t_R 162
    cts: 20964 scan flops stitched again by leaf, links between leaves 15491 before and 3330 after, 50 buffers left without a load removed
    [INFO RSZ-0046] Found 1990 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1558 hold buffers.

Sharing cut the copies from 4,379 (one for each pair of a gate and a leaf, as
lp-1 made them) to 1,535, 9.6 flops a copy. The ``mac_rx`` subtree's mean
arrival came 7.5 ps ahead of the built tree's (445.8 against 453.3 ps) and
``dma_rx``'s 1.6 ps behind (452.3 against 450.7 ps).

Hold buffers of the tree stage by class (``scripts/hold_buffers.tcl`` on
``6_cts.odb``, placement estimate, FF, ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - class
     - A0 (runs/measure-1)
     - lp-1
     - lp-2
   * - scan link
     - 3,183
     -
     - 756
   * - flop to flop
     - 20
     -
     - 338
   * - port register
     - 3,393
     -
     - 437
   * - macro pin
     - 7,012
     -
     - 27
   * - all
     - 13,608
     - 1,852
     - 1,558

lp-1's tree-stage buffers were counted by class only on its final database
(runs/lp-1). The flop-to-flop class is larger than A0's since a gated flop is
clocked one gate delay after the free flops beside it; 223 of the 338 are in
``u_rx_parser``.

Later stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - notes
   * - placement
     - +18.6 ps
     - +20.4 ps
     - 33,198 um2, 49%
   * - clock tree
     - -1.4 ps
     - +9.9 ps
     - 1,558 hold buffers (HB4xp67); 34,167 um2
   * - global route
     - +11.1 ps at ``dma_tx_tready``; 0.0 at a lockup latch's D
     - +12.0 ps
     - no overflow; 258 hold buffers, all delay cells
   * - detailed route
     -
     -
     - 0 violations, 35 min 46 s at 12 threads, 39.8 GB peak, 758,200 um
   * - ECO
     - +14.2 ps
     - +7.6 ps
     - 10 SL swaps on one scan link into ``scan_lockup_7_0`` (timed in
       func), 16 hold buffers
   * - ECO route
     -
     -
     - 24 cells and 48 nets: a full pass of the detailed router, 36 min 36 s,
       39.7 GB peak. Its first run was killed by the kernel (exit 137) at
       29.7 GB when A0's sign-off run started beside it; it was run again
       alone (``flow/eco_apply.tcl`` by hand, then ``make lp``)
   * - final
     - +14.03 ps
     - +7.56 ps
     - ``worst slack max 14.03``, ``worst slack min 7.56``; 34,223 um2

.. image:: lp-2-final.png
   :alt: routed layout of foe_lp, lp-2

Sign-off
--------

``make signoff-lp SIGNOFF_ARGS=--record`` in the same checkout, after A0's
final database was built: ``signoff run signoff/foe_lp.toml`` with A0's
build for the frozen check, then the own checks and the views. The run
renewed the ``foe_lp`` rows of runs/signoff.csv.

::

    SIGNOFF FAIL foe_lp (not signed off): 21 passed; failed: gatesim, rtl, clocks, electrical, goals; open: frozen, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - result
   * - gatesim, rtl, electrical
     - every item of the design passes; each check fails only on its pending
       row of lp-1, under which nothing fails now (``apb_reset`` passes on
       the synthesized and the final netlist with the test enable on
       ``scan_en``; the ``rtl`` comparison passes with ``scan_en`` held low
       and ``scan_mode`` free; no pin is over the slew limit). The rows are
       removed
   * - equiv
     - passes (6 of 6), compared with ``scan_en`` = 0
   * - slack
     - func passes at every corner (setup +14.0 ps at SS, hold +7.6 ps at
       FF); the ``dma_tx_tready`` miss of lp-1 is gone. Shift fails removal
       at the core reset synchronizer, from ``rst_n`` to
       ``u_core_reset_sync.hold`` and ``.meta`` ``SETN``: -23.4 ps at SS,
       -39.0 ps at TT, -43.4 ps at FF
   * - goals
     - ``period_ns`` 0.943 and both throughputs pass; ``power_mw`` 122.5
       against 120.0 (an estimate); ``hold_slack_ns`` -43.4 ps, the removal
       miss above
   * - clocks
     - slew at TT: 418 of 20,978 clock pins over 60 ps, up to 88.2 ps at
       ``u_core_reset_sync.hold`` and 71.1 ps at the flops behind gate
       copies (below)
   * - frozen
     - ports and outline kept; pins and pin order not: 1,457 pins moved,
       since the floorplan placed its own pins
   * - all others
     - pass: design, bench (271.44 Gb/s receive, 260.78 Gb/s transmit),
       coverage, mutants, size, structure, crossings, placement, macros,
       grid, routing, drc, lvs, power, ir (1.45% on VDD, an estimate),
       corners, parasitics, sdc, constrained, exceptions

Own checks: layout passes with the cell limit (88,976 standard cells placed
and routed against 100,000; SLVT 1.56%; 16 chains of 1,310 or 1,311 flops),
and its self-test fails on a limit of 1,000 as it must; scan shift of the
final netlist passes; the views are written. The clock check fails port skew
on ``mac_tx`` (39.1 ps at SS, 30.2 ps at FF) and ``dma_rx`` (35.6 ps and
31.3 ps), in both cases at ``u_core_reset_sync.hold``, the latest of the
group, and passes insertion (mean 400.0 ps, limit 500 ps at SS) and the
other four interfaces (``dma_tx`` inputs 13.8 ps, ``mac_rx`` 4.2 ps).

Hold buffers by class on the final database (``scripts/hold_buffers.tcl``
with ``9_final.spef``, FF, ``scan_en`` free), against B0's final database of
the same session (runs/measure-1):

.. list-table::
   :header-rows: 1

   * - class
     - B0
     - lp-1
     - lp-2
   * - scan link
     - 3,452
     - 900
     - 800
   * - flop to flop
     - 26
     - 248
     - 365
   * - port register
     - 3,398
     - 932
     - 650
   * - macro pin
     - 6,988
     - 1
     - 25
   * - all
     - 13,864
     - 2,081
     - 1,840

Causes
------

- Pins: the pin placer follows the cells that it finds at each port, so a
  floorplan of another netlist places them elsewhere.
- The reset synchronizer: ``u_core_reset_sync.hold`` is a port register of
  ``dma_rx`` (and of ``mac_tx``), so it hangs on the ``dma_rx`` subtree, but
  it fans out to every unit and lies away from the ports; its leaf buffer,
  at the centre of its leaf's registers, reached it through 34.5 ps of wire
  with a 107.6 ps slew (placement estimate at SS). Its clock came about 24
  ps after the group's other registers.
- Removal in shift: ``rst_n`` has a minimum input delay of 0 at the mean
  clock arrival in shift, and the functional constraints make its paths
  false for hold, so no stage repaired them; the late clock at the
  synchronizer adds to the miss.
- Clock slew: every pin over 60 ps is behind a gate copy of ICGx2 that
  drives 15 to 20 flops. A leaf can hold up to 20 flops of one gate, and
  the cell choice of ``leaf_clock_gate_sizes`` fell back to ICGx2 for a
  group above its largest count of 12 (a script error), where it was meant
  to take the largest cell.

Power
-----

``make power-groups`` on the run (``scripts/power_groups.py``), in mW at TT
in the workload, with lp-1's figures from its instance table:

.. list-table::
   :header-rows: 1

   * - group
     - lp-1
     - lp-2
   * - clock tree (1,375 buffers in lp-2)
     - 20.4
     - 17.7 (internal 11.6, switching 6.1)
   * - clock gates
     - 3.8
     - 2.3
   * - flops
     - 15.3
     - 16.5
   * - hold buffers
     - 0.2
     - 0.2
   * - other buffers, inverters and logic
     - 9.4
     - 9.8
   * - macros, by their Liberty
     - 36.0
     - 36.0
   * - instance table
     - 85.0
     - 82.5
   * - with the stated 40 mW of the macros
     - 125.0
     - 122.5

Sharing the gate copies took 2.7 mW off the tree and 1.5 mW off the gates;
the 1,582 port registers that are now ungated added 1.2 mW to the flops. The
largest group left is the internal power of the tree's buffers, all BUFx12
in SLVT. All figures are estimates, since the macro power is the stated one.

A0 and B0 from main
-------------------

A0 was built in a clean checkout of commit 07173ae from an empty build folder
(``make build/flow/9_final.gds``, 2 h 13 min beside lp-2's build), and ``make
signoff-a0 SIGNOFF_ARGS=--release`` ran on it. A0's synthesized netlist has
107,337 cells, release 1.0's count, and its ECO stage ended at +34.7 ps of
setup and +4.7 ps of hold, release 1.0's figures. In that chain, B0's build,
``signoff run signoff/foe_b0.toml --release`` and every own check passed
(17 of 18 entries)::

    SIGNOFF PASS foe_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

(lock is not applicable in a checkout without the lock beside it). A0's own
run in the chain was stopped after 55 minutes, since with lp-2's ECO route
beside it the kernel killed that route; it was run again afterwards, without
``--release`` (which runs every check) and without the routing check, whose
15 GB did not fit beside the sign-off runs of B0 and ``foe_lp``::

    SIGNOFF PARTIAL foe (not signed off): 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults; not run: routing

Its record check passed (16 of 16 figures within the bounds of
runs/signoff.csv, wire length among them). The routing check of A0 was not
run in this session.

Trials for the next build
-------------------------

Each trial ran a stage of the flow scripts as they stood after this build
(commits c5e04a6 and dbb13b9, settings in ``flow/settings_lp.tcl``) on
lp-2's databases in a scratch folder: the tree stage on lp-2's
``5_place.odb``, judged on the placement estimate with ``check_clocks.tcl``
at SS, a count of the clock pins over 60 ps at TT and ``report_power`` at SS
with the default activities; the ECO stages on lp-2's routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - 1: leaf buffers sized by their load (``leaf_buffer_sizes``), the
       reset synchronizer left on the main tree
     - 1,010 of the 1,016 leaf buffers fit BUFx4f and 6 BUFx6f within 45 ps
       at SS. ``report_power`` at SS with the default activities: the clock
       group fell from 18.9 mW (lp-2's ``6_cts.odb``) to 13.2 mW, its
       internal part from 12.0 to 6.5 mW. Setup 0.0 ps (a lockup latch's D)
       and hold +9.2 ps after repair, 1,773 hold buffers (lp-2: 1,558).
       Clock pins over 60 ps at TT: 482 (lp-2's tree: 483; lp-2's extraction
       418). Port skew on ``mac_tx`` fell from 26.5 to 20.0 ps, and
       ``dma_rx`` stayed over (39.3 ps), the synchronizer on the main tree
       being as late as on its far leaf
   * - 2: as 1, with gate copies of more than 12 flops on ICGx4 and the
       synchronizer on a leaf buffer of its own fed from the ``dma_rx``
       subtree
     - clock pins over 60 ps at TT: none (worst 48.0 ps). The subtree's
       nearest leaf buffer was 132.2 um from the synchronizer, whose clock
       then came 78 ps after the ``dma_rx`` registers (port skew 78.1 ps)
   * - 3: as 2, the synchronizer on a buffer of its own beside it, fed two
       levels above its nearest leaf
     - ``dma_rx`` 11.9 ps, but ``mac_tx`` 46.2 ps, the synchronizer now
       the earliest (451.1 against 477.9 to 497.4 ps)
   * - 4: as 3, fed from the net above its nearest leaf, and the 99 leaves
       of port registers kept at BUFx12 (911 sized: 905 BUFx4f, 6 BUFx6f)
     - ``mac_tx`` 26.4 ps; ``dma_rx`` 43.8 ps with the synchronizer at
       502.4 ps against 458.6 ps, the same as on lp-2's own tree (43.1 ps on
       the estimate, 35.6 ps extracted, when the synchronizer still hung at
       the end of 34.5 ps of leaf wire); no clock pin over 60 ps at TT; the
       clock group 13.8 mW; setup 0.0 ps (the lockup latch), hold +9.2 ps,
       1,750 hold buffers. This is the tree of the next build; whether the
       extraction brings ``dma_rx`` within 30 ps is not known
   * - the ECO stage's hold repair in scan shift, on lp-2's routed database
       with its ECO replayed (``flow/eco_shift.tcl``)
     - removal at FF from -56.6 ps to +5.7 ps with two delay cells on
       ``rst_n``. A first version also put delay cells on ``mac_tx_tready``,
       ``dma_rx_tready``, ``dma_tx_tvalid`` and ``scan_in[7]`` for misses of
       1.6 ps or less, which their functional budgets would pay; the port
       paths are now left to the functional repair
   * - the eco apply of two change lists, without routing, on lp-2's routed
       database
     - 24 and 6 cells replayed by ``apply_connection_changes`` without a
       name clash
   * - the floorplan with the pin table, on lp-2's netlist
     - every pin shape equal to A0's final database; a table short of one
       port stops the floorplan (``pins: ... has no pin for port
       scan_out[7]``)

What is not yet built: a whole ``foe_lp`` with these changes, so none of its
figures are known; the power figure of the leaf sizing rests on the default
activities of ``report_power``, not the workload.
