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

Builds
------

The first build (``make b0`` at commit 4d1b568) wrote the round's database
from the session that had extracted it, and closed the incremental global
route there. Its whole sign-off run (``signoff run signoff/foe_b0.toml
--record``) was stopped once lvs had failed on it::

    fail opens: 9 of 124757 nets open: _074367_ (_122188_/A2 on M1 at 55.809 74.403 um does not reach _122184_/Y), ...
    fail listed: 1 frozen.except names that match no change: FILLER_*

The 9 nets, all near the two swapped cells, had no wires left in the round's
database, while A0's database has every wire. The round's own wire check,
added then (``check_wires``, with its self-test under ``make b0-selftest``),
stops on that database and passes on A0's. A second build that only left the
global route open still lost the same 9 nets, so from commit 4f754a1 a round
of swaps alone is applied to its start database by ``eco/b0_apply.tcl`` in a
session that extracts nothing; that build passed the wire check. Both of
these builds started from a0-7's own ``8_eco.odb``, whose router patches
were already lost (runs/a0-7).

The third build applied the same change list to the copy of A0 built with
the fixed ECO stage (``build/flow-fix``, runs/a0-7), then filled, extracted
and wrote the GDS as ``make b0`` does, into ``build/b0-3``. A partial sign-off
run on it::

    signoff run signoff/foe_b0.toml --only lock,design,bench,frozen,equiv,lvs,drc,slack,electrical,clocks,sdc,ir \
      --out build/signoff/b0-3 -j 4 -D a0=build/flow-fix -D b0=build/b0-3
    PASS  bench        16 of 16 items passed, 11 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  frozen       7 of 7 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  electrical   13 of 13 items passed, 2098 s
    FAIL  slack        43 of 45 items passed, 2100 s
            fail hold/func/FF: -0.020637 ns (at least 0), u_buffer_manager.link_wdata[3]$_DFFE_PP_/QN to u_readout.landing_data[2][121]$_DFFE_PP_/SI; 2 of 44020 endpoints miss
            fail hold/shift/FF: -0.020637 ns (at least 0), ... 2 of 44026 endpoints miss

Setup at 943 ps passed in every mode and corner of sign-off; hold at FF
misses on A0's two scan links, which round 1 leaves as they are.

The project's own checks on it (``build/logs/checks-b0/``): layout and scan
shift passed; the clock check gives A0's insertion (mean 372.7 ps, max
434.6 ps at SS) and fails on the same port skew as A0 (mac_rx 48.2 ps,
dma_rx 45.7 ps).

The partial run's clocks, sdc and ir checks had not ended when this record
was written; the run was stopped with them open, so B0 has no verdict on
them.
