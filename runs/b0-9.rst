b0-9: B0 round 1 on the a0-20 database
======================================

Built within ``make signoff-a0 SIGNOFF_ARGS=--release`` at commit a15498a
(runs/a0-20) from a0-20's ``8_eco.odb``: ``eco/b0_round1.tcl`` chose the
changes at 943 ps on the extracted wires of A0, ``eco/b0_apply.tcl`` applied
them to A0's routed database in a session without extraction, and fill,
extraction and GDS followed as for A0.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -21.9 setup_tns_ps -230.5 setup_failing 34 hold_wns_ps 9.7
    eco: vt swap changed 46 cells
    eco: after vt swaps: setup_wns_ps 10.0 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 9.7, 1388 of 122390 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 9.7 ps at FF

At 943 ps A0 missed on 34 endpoints: by up to 21.9 ps on 4 endpoints of
``u_rx_parser``, 9.6 ps on 28 of ``u_flow_table`` and 7.1 ps on 2 of
``u_segmenter``, 230.5 ps in all (``9_final_setup_by_unit.txt``). At 980 ps
the worst endpoints of ``u_rx_parser`` are in ``s5_header`` and
``s5_payload`` (``final.log``). The threshold-voltage step swapped 46 cells
on paths under the 10 ps ECO margin to SLVT (``round1_changes.txt``): 34
gates and buffers and 12 scan flops. No footprint or connection changed, so
nothing was placed or routed again. B0's round ended at setup +10.0 ps at SS
and hold +9.7 ps at FF at 943 ps, on the round's own timing of A0's
extracted wires.

Budget, counted over A0's 122,390 standard cells without fill and taps
(``round1_figures.txt``): 46 cells touched in the round and in all rounds,
0.75% of the 5% budget of 6,119 cells; SLVT 1,388 of 122,390 cells, 1.13%,
against the cap of 28%.

B0's sign-off run had not ended when this record was written, 2 h 42 min
after it started: 22 checks had passed, frozen (7 of 7), crossings (9 of 9)
and ir among them, and none had failed; clocks had not reported. B0 keeps A0's
clock tree, since the round swapped no clock buffer, so the clock slew item
that fails on A0 (runs/a0-20) is expected to fail on B0 as well, and
``signoff/pending`` lists it for both.
