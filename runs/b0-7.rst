b0-7: B0 round 1 on the a0-18 database
======================================

Built by ``make build/b0/9_final.gds build/b0/design.json`` at commit c3acc9f
from a0-18's ``8_eco.odb``: ``eco/b0_round1.tcl`` chose the changes at 943 ps
on the extracted wires of A0, ``eco/b0_apply.tcl`` applied them to A0's routed
database in a session without extraction, and fill, extraction and GDS
followed as for A0.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -2.7 setup_tns_ps -2.7 setup_failing 2 hold_wns_ps 5.9
    eco: vt swap changed 34 cells
    eco: after vt swaps: setup_wns_ps 10.3 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 5.9, 1379 of 122349 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 5.9 ps at FF

At 943 ps A0 missed by 2.7 ps in ``u_flow_table`` and by 0.1 ps in
``u_rx_parser`` (``9_final_setup_by_unit.txt``). The threshold-voltage step
swapped 34 cells on paths under the 10 ps ECO margin to SLVT
(``round1_changes.txt``): 31 gates and buffers and 3 scan flops. No
footprint or connection changed, so nothing was placed or routed again. The
final stage's timing of B0 at 943 ps: setup +10.3 ps at SS and hold +5.9 ps
at FF.

Budget, counted over A0's 122,349 standard cells without fill and taps
(``round1_figures.txt``): 34 cells touched in the round and in all rounds,
0.56% of the 5% budget of 6,117 cells; SLVT 1,379 of 122,349 cells, 1.13%,
against the cap of 28%.
