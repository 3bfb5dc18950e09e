b0-1: B0 round 1 on the a0-7 database
=====================================

Built with ``make b0 THREADS=4`` at commit 4d1b568, from a0-7's
``8_eco.odb`` (runs/a0-7), whose build folder was only read. The round ran at
943 ps with the extracted parasitics of A0's routed wires
(``eco/b0_round1.tcl``).

Steps, as the round reports them::

    eco: round 1 before: setup_wns_ps 8.8 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -20.6
    eco: after vt swaps: setup_wns_ps 11.3 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -20.6, 1281 of 122023 cells SLVT
    eco: no setup miss after the swaps, no sizing
    eco: no setup miss, no setup buffering

A0 at 943 ps already met setup by 8.8 ps in this timing. The threshold-voltage
step swapped the two cells on paths under the 10 ps ECO margin from RVT to
SLVT::

    _122441_ vt NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
    _187420_ vt OR5x1_ASAP7_75t_R OR5x1_ASAP7_75t_SL

Since no footprint or connection changed, nothing was placed or routed again.
Hold buffering is off in the round, as in A0's ECO stage, until the ECO
route runs in a process of its own (runs/a0-7), so B0 carries A0's two
hold misses at FF (-20.6 ps and -5.2 ps on scan links into
``u_readout.landing_data``).

Budget, counted over A0's 122,023 standard cells without fill and taps
(``round1_figures.txt``):

- cells touched in the round and in all rounds: 2 (0 added, 0 resized, 0 moved,
  0 removed, 2 threshold-voltage swaps), 0.03% of the 5% budget of 6,101 cells;
- SLVT share after the round: 1,281 of 122,023 cells, 1.05%, against the cap
  of 28% (the clock tree buffers and these two cells).

The table of all rounds is runs/b0-rounds.csv.
