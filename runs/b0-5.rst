b0-5: B0 round 1 on the a0-15 database
======================================

Built within a0-15's ``make signoff-a0 SIGNOFF_ARGS=--record`` by its B0
chain, ``make build/b0/9_final.gds build/b0/design.json``, from a0-15's
``8_eco.odb``: ``eco/b0_round1.tcl`` at 4 threads chose the changes at 943 ps
on the extracted wires of A0, ``eco/b0_apply.tcl`` applied them to A0's routed
database in a session without extraction, and fill, extraction and GDS
followed as for A0. The chain took 930 s.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -13.6 setup_tns_ps -13.6 setup_failing 1 hold_wns_ps 0.7
    eco: vt swap changed 31 cells
    eco: after vt swaps: setup_wns_ps 9.5 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 0.7, 1364 of 121677 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 0.7 ps at FF
    eco: round 1 changes 0 nets; eco/b0_apply.tcl applies it
    b0_apply: 31 swaps of round 1 applied to build/flow/8_eco.odb
    eco: every signal net has its wires

A0 missed 943 ps by 13.6 ps at one endpoint, ``u_rx_parser.s1_keep_bad``.
The threshold-voltage step swapped 31 cells on paths under the 10 ps ECO
margin to SLVT (``round1_changes.txt``): 23 gates, 4 placement buffers and
4 scan flops (of the three named ones, two in ``u_rx_parser`` and one in
``u_segmenter``). No footprint or connection changed, so nothing was placed or
routed again. The final stage's timing of B0 at 943 ps: setup +9.53 ps at SS
and hold +0.66 ps at FF (``build/b0/9_final_setup_by_unit.txt``).

Budget, counted over A0's 121,677 standard cells without fill and taps
(``round1_figures.txt``):

- cells touched in the round and in all rounds: 31 (0 added, 0 resized,
  0 moved, 0 removed, 31 threshold-voltage swaps), 0.5% of the 5% budget of
  6,083 cells;
- SLVT share after the round: 1,364 of 121,677 cells, 1.12%, against the cap
  of 28%.
