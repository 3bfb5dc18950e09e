b0-3: B0 round 1 on the a0-10 database
======================================

Built within a0-10's ``make signoff`` (runs/a0-10) by its B0 chain, ``make
build/b0/9_final.gds build/b0/design.json``, from a0-10's ``8_eco.odb``, whose
build folder was only read: ``eco/b0_round1.tcl`` at 4 threads chose the
changes at 943 ps on the extracted wires of A0 and wrote them with their
places (``round1_connections.txt``); ``eco/b0_apply.tcl`` applied them to A0's
routed database in a session without extraction; fill, extraction and GDS
followed as for A0. The chain took 15 minutes.

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps -2.3 setup_tns_ps -2.3 setup_failing 1 hold_wns_ps 4.7
    eco: vt swap changed 5 cells
    eco: after vt swaps: setup_wns_ps 12.0 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 4.7, 1378 of 123026 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering
    eco: no hold miss, hold WNS 4.7 ps at FF
    eco: round 1 changes 0 nets; eco/b0_apply.tcl applies it
    b0_apply: 5 swaps of round 1 applied to build/flow/8_eco.odb
    eco: every signal net has its wires

A0 missed 943 ps by 2.3 ps at one endpoint in the readout. The
threshold-voltage step swapped the five cells on paths under the 10 ps ECO
margin to SLVT (``round1_changes.txt``)::

    _122613_ vt NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
    _122614_ vt OR2x4_ASAP7_75t_L OR2x4_ASAP7_75t_SL
    _131756_ vt AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
    place17359 vt BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
    place19942 vt BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL

No footprint or connection changed, so nothing was placed or routed again.
The final stage's timing of B0 at 943 ps: setup +12.05 ps at SS, hold
+4.74 ps at FF, every unit at +12.0 ps or more
(``build/b0/9_final_setup_by_unit.txt``).

Budget, counted over A0's 123,026 standard cells without fill and taps
(``round1_figures.txt``):

- cells touched in the round and in all rounds: 5 (0 added, 0 resized,
  0 moved, 0 removed, 5 threshold-voltage swaps), 0.08% of the 5% budget of
  6,151 cells;
- SLVT share after the round: 1,378 of 123,026 cells, 1.12%, against the cap
  of 28% (the clock tree buffers and these five cells).

The table of all rounds is runs/b0-rounds.csv.

Own checks on B0 (``build/logs/checks/``): layout (SLVT 1,378 of 123,026
cells, 1.12%; the same chains as A0), scan shift on B0's netlist and the ECO
limits self-test passed; the clock check passed with A0's insertion (mean
368.9 ps, max 399.8 ps at SS) and port skew (mac_rx 8.2 ps, dma_rx 5.5 ps at
SS).

Sign-off run
------------

``signoff run signoff/foe_b0.toml -j 6 --record -D a0=build/flow -D b0=build/b0``,
started by the same ``make signoff``. When it was last read, 1 h 34 min
into the run, every check that had ended had passed, ir the last of them
(5,640 s), and macros and routing were still running. The run then wrote
B0's figures to runs/signoff.csv (setup +12.05 ps at 943 ps, hold +4.79 ps,
138.5 mW, the bench's 271.4 Gb/s receive and 260.8 Gb/s transmit at
943 ps), but its verdict line was not read before the build machine was
replaced, so this round's sign-off is taken from the release run of the same
flow (runs/release-1), whose B0 round repeated this one.
