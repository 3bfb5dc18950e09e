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
