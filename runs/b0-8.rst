b0-8: B0 round 1 on the a0-19 database
======================================

Built within ``make signoff-a0 SIGNOFF_ARGS=--release`` at commit b271578
(runs/a0-19) from a0-19's ``8_eco.odb``: ``eco/b0_round1.tcl`` chose the
changes at 943 ps on the extracted wires of A0, ``eco/b0_apply.tcl`` applied
them to A0's routed database in a session without extraction, and fill,
extraction and GDS followed as for A0.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -17.7 setup_tns_ps -36.5 setup_failing 4 hold_wns_ps 2.0
    eco: vt swap changed 42 cells
    eco: after vt swaps: setup_wns_ps 10.5 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 2.0, 1393 of 122674 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 2.0 ps at FF

At 943 ps A0 missed by up to 17.7 ps on 4 endpoints of ``u_rx_parser``, the
payload-sum adder from ``s4_payload`` to ``s5_payload``, whose chain of MAJ
cells ends in an XNOR driving 23.5 fF (``9_final_setup_by_unit.txt`` and a
report of the worst path on a0-19's final database at 943 ps). The
threshold-voltage step swapped 42 cells on paths under the 10 ps ECO margin
to SLVT (``round1_changes.txt``): 34 gates and buffers and 8 scan flops. No
footprint or connection changed, so nothing was placed or routed again. The
final stage's timing of B0 at 943 ps: setup +10.5 ps at SS and hold +2.0 ps
at FF.

Budget, counted over A0's 122,674 standard cells without fill and taps
(``round1_figures.txt``): 42 cells touched in the round and in all rounds,
0.68% of the 5% budget of 6,133 cells; SLVT 1,393 of 122,674 cells, 1.14%,
against the cap of 28%.

B0's sign-off run (runs/a0-19, Sign-off) failed only on the crossings item
of A0's scan stitch, which B0 keeps; its record check passed on all 18
figures.
