b0-6: B0 round 1 on the a0-16 database
======================================

Built within the sign-off chain of a0-16 (``make signoff-a0``) by its B0
chain, ``make build/b0/9_final.gds build/b0/design.json``, from a0-16's
``8_eco.odb``: ``eco/b0_round1.tcl`` at 4 threads chose the changes at 943 ps
on the extracted wires of A0, ``eco/b0_apply.tcl`` applied them to A0's routed
database in a session without extraction, and fill, extraction and GDS
followed as for A0. The chain took 854 s.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -8.4 setup_tns_ps -8.4 setup_failing 1 hold_wns_ps 2.5
    eco: vt swap changed 6 cells
    eco: after vt swaps: setup_wns_ps 10.3 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 2.5, 1350 of 122307 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 2.5 ps at FF
    eco: round 1 changes 0 nets; eco/b0_apply.tcl applies it
    b0_apply: 6 swaps of round 1 applied to build/flow/8_eco.odb
    eco: every signal net has its wires

A0 missed 943 ps by 8.4 ps at one endpoint in ``u_flow_table``. The
threshold-voltage step swapped 6 cells on paths under the 10 ps ECO margin to
SLVT (``round1_changes.txt``): five gates and one placement buffer. No
footprint or connection changed, so nothing was placed or routed again. The
final stage's timing of B0 at 943 ps: setup +10.25 ps at SS and hold +2.48 ps
at FF.

Budget, counted over A0's 122,307 standard cells without fill and taps
(``round1_figures.txt``): 6 cells touched in the round and in all rounds,
0.1% of the 5% budget of 6,115 cells; SLVT 1,350 of 122,307 cells, 1.10%,
against the cap of 28%.
