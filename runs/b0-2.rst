b0-2: B0 round 1 on the a0-8 database
=====================================

Built from a0-8's ``8_eco.odb`` (runs/a0-8), whose build folder was only
read, with the commands of ``make b0`` at commit 32452cc: ``eco/b0_round1.tcl``
at 4 threads chose the changes at 943 ps on the extracted wires of A0 and
wrote them with their places (``round1_connections.txt``);
``eco/b0_apply.tcl`` applied them to A0's routed database in a session
without extraction; fill, extraction and GDS followed as for A0.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps 2.2 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 1.4
    eco: vt swap changed 4 cells
    eco: after vt swaps: setup_wns_ps 12.6 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 1.4, 1283 of 121400 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 1.4 ps at FF
    eco: round 1 changes 0 nets; eco/b0_apply.tcl applies it
    b0_apply: 4 swaps of round 1 applied to build/flow/8_eco.odb
    eco: every signal net has its wires

A0 at 943 ps met setup by 2.2 ps in this timing. The threshold-voltage step
swapped the four cells on paths under the 10 ps ECO margin to SLVT::

    _158235_ vt XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_SL
    place22049 vt BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_SL
    u_flow_table.f4_key_equal[1]$_DFF_P_ vt SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
    u_readout.output_skid.selects/_2_ vt AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL

No footprint or connection changed, so nothing was placed or routed again.

Budget, counted over A0's 121,400 standard cells without fill and taps
(``round1_figures.txt``):

- cells touched in the round and in all rounds: 4 (0 added, 0 resized,
  0 moved, 0 removed, 4 threshold-voltage swaps), 0.07% of the 5% budget of
  6,070 cells;
- SLVT share after the round: 1,283 of 121,400 cells, 1.06%, against the cap
  of 28% (the clock tree buffers and these four cells).

The table of all rounds is runs/b0-rounds.csv.

Sign-off run
------------

``signoff run signoff/foe_b0.toml --out build/signoff/foe_b0 -j 6 --record
-D a0=build/flow -D b0=build/b0``, started beside A0's run. When this record
was written these checks had ended::

    PASS  lock, design, bench, coverage, size, structure, mutants, placement, equiv (6 of 6),
          frozen (7 of 7), gatesim, lvs, crossings, grid, drc (3 of 3), parasitics,
          electrical (13 of 13), slack (45 of 45, 5105 s), corners (11 of 11)
    FAIL  rtl          5 of 6 items passed, 1678 s
            fail registers: 1661 of 21309 registers' next states differ from the RTL: u_rx_parser.s3_header[1][0], ...

B0 meets 943 ps and hold in every mode and corner of sign-off. The rtl item
misses on A0's registers, since B0 keeps A0's netlist; signoff/pending held
no row for B0 when the run started, and holds one from commit 0afc022 on.
The routing, clocks, power, ir, sdc, constrained, exceptions and macros
checks had not ended when the session's time ran out, so B0 has no verdict.

Own checks on B0 (``build/logs/checks-b0/``): layout (SLVT 1,283 of 121,400
cells, 1.06%), scan shift and the ECO limits self-test passed; the clock
check gives A0's insertion (mean 369.7 ps, max 403.8 ps at SS) and fails on
the same port skew as A0 (mac_rx 35.1 ps, dma_rx 34.7 ps at SS).
