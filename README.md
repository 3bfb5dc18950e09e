# foe: UDP/IPv4 fragment reassembly and segmentation offload engine

`foe` is one port's fragment engine of a 200GbE server NIC. On receive it
reassembles IPv4 fragments into whole datagrams and hands them to host DMA. On
transmit it cuts host datagrams of up to 64 KB into MTU-sized IPv4 fragments
from stored header templates. It is one flat ASAP7 block with 12 SRAM macros,
placed twice on the chip, and is closed at 980 ps (A0, 1.02 GHz) before a
timing ECO takes it to 943 ps (B0, 1.06 GHz).

The specification is in [doc/](doc/index.rst): the block and its floorplan
(`doc/specification.rst`), every port, register and descriptor
(`doc/interface.rst`), integration notes, the protocol models, the test plan
and the review table.

## Status

The RTL was frozen at commit 94e94c0 and changed after that for three
structural setup paths that the routed A0 databases showed (review rows R26 to
R28): the APB read selection is registered, the flow table compares the key
with each forwarding source, and the readout's output selects take
`dma_rx_tready` in their last gate. Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.0 is commit 02e8221: built from it on an empty build folder, A0
and B0 were signed off side by side with the release bars (`make release`,
runs/release-1):

    SIGNOFF PASS foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS foe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions of release 1.0 ship, and its figures are in runs/release-1.
The A0 and B0 columns of the table below are those of main's RTL
(runs/a0-20, runs/b0-9).

The RTL on main has since been mended for the faults found against release
1.0 and in the mends that followed (doc/design_review.rst, F1 to F11). Each is
covered by an extra bench run or a check that fails on the released RTL, or
on the RTL before its mend, and passes now. The
free ring's prefetch FIFO could hand a granule out twice (`rx_free_ring`).
The chain walk took 3 cycles a granule (`rx_small_fragments`, `rx_gap_fills`,
`rx_job_fence`). The APB side of the core reset took an asynchronous
assertion as data and could miss a short pulse (the crossings check). The job
queue, which now keeps most of its jobs in rows of the free-ring macro (a
`fakeram_256x64`, still 12 macros), held the MAC back at the 200 Gb/s line
rate with the host ready (`rx_line_rate_jobs`, `rx_line_rate_pairs`,
`rx_line_rate_pieces`). Only the sweep now times out entries, so a fragment
slot counts one job, the push side holds 6 jobs, and a frame claims its job
rows at its first beat and is dropped there when they run short, unless the
host has held `dma_rx` back since the queue was last empty. The sweep flags
of the flow table take the core reset, so a reset of two or three cycles no
longer lets a sweep in flight time out an entry from before it
(`rx_reset_sweep`). Input above the line rate waits while queued deliveries
hold the buffer down to 32 free granules, so gap-filling minimum fragments
are held back rather than dropped (`rx_gap_fill_sixes`). With the host ready,
`mac_rx_tready` falls at or below the line rate only for about a cycle after
a one-beat frame and while the flow table clears after a core reset.

A0 of that RTL, a0-20, was built from an empty build folder by one `make
signoff-a0 SIGNOFF_ARGS=--release` in a clean clone of commit a15498a beside
the locked files (runs/a0-20): the flow from synthesis through the ECO stage
to GDS, B0's round (runs/b0-9), both sign-off runs, every own check with its
self-test and the hand-off views. A0 reached GDS with +15.1 ps setup at SS
and +9.7 ps hold at FF after three setup swaps, two hold swaps and 43 hold
buffers, and B0's round took it to 943 ps with 46 threshold-voltage swaps.
Neither revision is signed off by it. A0's sign-off run had not ended when
this status was written: 25 checks had passed, crossings and ir among them, and the
clocks check had failed on its slew item at TT, with 10 of 20,481 clock pins
over 60 ps, up to 75.3 ps at a flop 80.5 um from the buffer that drives its
leaf (a0-19 had 58.3 ps at worst). B0 keeps A0's clock tree, and its run had
passed 22 checks, crossings, frozen and ir among them, without reaching the
clocks check. `signoff/pending` lists the slew item for both revisions. The
scan stage keeps every synchronizer first stage off lockup latches and scan
outputs: a band whose `pclk` flops are all first stages trades them for the
nearest `clk` flops of a neighbouring band, and the crossings check passes on
both revisions of a0-20. The ECO stage and
B0's round choose their changes on the database that they read, so no ECO
script or patch belongs to an earlier layout. Release 1.0 rebuilds from
02e8221.

The receive goal is still missed for one kind of legal traffic above the line
rate, after the three mends of the walk that the requirements ask for (review
rows F3 and F11), and the block is not signed off for it. Runs of three or
more gap-filling minimum fragments at one beat per cycle need 1.5 link
accesses a cycle from a single-port link macro. Such input is held back until
the walk has returned granules, and every datagram is reassembled, but
`mac_rx_tready` falls. `rx_gap_fill_sixes` (runs of three fills) is taken at
252.5 Gb/s at 980 ps and 262.4 Gb/s at 943 ps. `rx_gap_fill_runs` (runs of 3
to 7 fills) stops on its stall check (`make bench-misses`, listed in
`signoff/pending`), and a copy of its case without that check is taken at
227.7 Gb/s at 980 ps and 236.8 Gb/s at 943 ps.

On main the function checks pass (`make function` at commit a796b67: bench,
coverage of 100% of lines and branches over the 27 runs, and mutants 30 of 30
and 20 of 20, of which 27 and 18 from the runs of `design.json` alone, which
bind at a release).

Closed for release 1.0: the RTL at full size, the twelve bench runs and the
extra run `apb_held` with both throughput goals, coverage, mutants, both
Murphi models, the four-state reset check, the constraints of both modes, the
RTL comparison of `signoff rtl` (with the registers that synthesis moves,
merges or removes listed as `[[retimed]]`, runs/rtl-3) and the port-register
skew (third attempt, a subtree of their own for the mac_rx and dma_rx port
registers: 8.2 and 5.5 ps at SS, runs/a0-10).

`foe_lp`, the low-power configuration at 943 ps, is built by `make lp`
(doc/specification.rst, Low-power configuration) and takes the same RTL.
Synthesis gates 14,682 of the 20,970 flops through 223 gates, the port
registers stay ungated, and the tree stage puts copies of each gate at the
leaves that hold its flops, neighbouring leaves sharing one copy. Its second
build (runs/lp-2, on the RTL before the F1 to F5 mends) has 88,976 standard
cells placed and routed against A0's 123,026 and 1,840 hold buffers against
13,864, meets setup (+14.0 ps at SS) and functional hold (+7.6 ps at FF,
above A0's +4.7 ps), and passes 21 of `signoff`'s checks, the bench
(271.44 Gb/s), the gated netlists' simulation, the `rtl` comparison, the
equivalence proof and the scan shift of its final netlist. It is not signed
off: its pins are not A0's (frozen), removal in scan shift misses at the core
reset synchronizer by up to 43.4 ps, 418 clock pins break the 60 ps slew
limit at TT, two interfaces' port skew is over 30 ps at that synchronizer,
and the workload takes 122.5 mW against 120.0 mW (an estimate; lp-1:
125.0 mW). The flow now has a fix for each (A0's pin table, hold repair in
shift at the ECO stage, gate copies sized by their load, leaf buffers sized by
their load, the synchronizer clocked from a buffer of its own); each was
tried at the tree stage or the ECO stage on lp-2's databases, and no whole
build with them has run yet. Its settings hold a0-18's core size and pin
table, and it has not been built on the mended RTL. Every open item of
`foe_lp` is listed in `signoff/pending`. The measurements behind these
changes are in runs/measure-1 (A0's and B0's hold buffers by class, B0's
power by group and unit), runs/lp-1 and runs/lp-2.

Open, outside the sign-off: A0's and B0's cell count of about twice the
planned 50,000 (most of the difference is flops of the 256-bit stream buffers
and the pipeline copies, doc/specification.rst), and their enabled register
banks, which are gated only in `foe_lp`. The die is within 19 um2 of the
70,000 um2 goal at the 52% starting utilization (69,981 um2 in a0-19, whose floorplan a0-20 keeps). The
`rtl` pass rests partly on random simulation, with registers behind the
`[[retimed]]` entries that never changed in those runs (doc/verification.rst).

| target | specification | A0 | B0 | foe_lp | run |
|---|---|---|---|---|---|
| core clock | 980 ps (A0), 943 ps (B0, foe_lp) at SS | met in every mode and corner by `signoff` slack; +15.1 ps at SS in the final stage | met in every mode and corner by `signoff` slack; +10.0 ps at SS in the round after 46 SLVT swaps | 943 ps: met in func at every corner by `signoff` slack (+14.0 ps at SS) | runs/a0-20, runs/b0-9, runs/lp-2 |
| hold | every mode and corner; foe_lp keeps A0's +4.7 ps at FF | met by `signoff` slack; +9.7 ps at FF in the final stage | met by `signoff` slack; +9.7 ps at FF in the round | func +7.6 ps at FF by `signoff`; shift misses removal at the core reset synchronizer by up to 43.4 ps (open) | runs/a0-20, runs/b0-9, runs/lp-2 |
| receive throughput | at least 261 Gb/s (A0), 271 Gb/s (B0, foe_lp), no traffic excepted | 261.2 Gb/s at 980 ps in the workload; runs of 3 or more gap fills at one beat per cycle are held back to 227.7 to 252.5 Gb/s, every datagram reassembled (open) | 271.44 Gb/s at 943 ps in the workload; the same traffic at 236.8 to 262.4 Gb/s (open) | 271.44 Gb/s at 943 ps (at least 271), on the RTL before the mends | bench run test=workload, extra run rx_gap_fill_sixes, make bench-misses, runs/a0-20, runs/lp-2 |
| transmit throughput | at least 200 Gb/s | 250.9 Gb/s | 260.78 Gb/s | 260.78 Gb/s | bench run test=workload, runs/a0-20, runs/lp-2 |
| size | about 50,000 cells; foe_lp at most 100,000 placed and routed | 105,430 cells after synthesis, 20,466 scan flops; 122,390 standard cells placed and routed, fill and taps not counted (open: about twice the plan) | A0's cells, 46 swapped | 81,344 cells after synthesis, 14,682 of 20,970 flops gated; 88,976 standard cells placed and routed (at most 100,000) | runs/a0-20, runs/lp-2 |
| starting utilization | 52% over cells and macros | 52% at the floorplan, 53% placed, 55% routed | as A0 | A0's core, 49% placed, 51% routed | runs/a0-20, runs/lp-2 |
| outline | 3:1 strip; foe_lp keeps A0's | core 449.6 x 149.9 um (3.00:1), die 69,981 um2 | as A0 (`signoff` frozen) | ports and outline kept by `signoff` frozen against release 1.0's A0; pins and pin order not (1,457 pins moved; open) | runs/a0-20, runs/lp-2 |
| SLVT share | at most 28% of cells | 1.10% (1,342 of 122,390), the clock tree buffers | 1.13% (1,388) | 1.56% (1,392 of 88,976) | runs/a0-20, runs/b0-9, runs/lp-2 |
| ECO budget | at most 5% of A0's cells | | 46 of 6,119 cells (0.75% of the budget) | | runs/b0-9, runs/b0-rounds.csv |
| scan | 16 chains within 10% | 16 chains of 1,279 or 1,280 flops, 10 lockup latches, no synchronizer first stage before a lockup latch or a scan output (`signoff` crossings), every chain shifts in simulation of the final netlist | the same, shifted on B0's netlist | 16 chains of 1,310 or 1,311 flops, 8 lockup latches, every chain shifts in simulation of the final netlist | runs/a0-20, runs/lp-2 |
| clock insertion (own target) | at most 500 ps at SS; clock slew at most 60 ps at TT | mean 378.6 ps, max 444.4 ps, extracted; clock slew up to 75.3 ps at TT on 10 of 20,481 pins (`signoff` clocks, open) | as A0 | mean 400.0 ps, max 447.7 ps, extracted; 418 clock pins over the 60 ps slew limit at TT (open) | runs/a0-20, runs/lp-2 |
| port-register skew (own target) | within 30 ps per interface | mac_rx 4.3, mac_tx 13.3, dma_rx 17.6, dma_tx 12.0, APB 8.7 and 5.2 ps at SS | as A0 | mac_rx 4.2, dma_tx 13.8, APB 2.7 and 2.9 ps; mac_tx 39.1 and dma_rx 35.6 ps at SS, both at the core reset synchronizer (open) | runs/a0-20, runs/lp-2 |
| routing | no overflow, DRC clean | no overflow, 0 router violations after 7 iterations, `signoff` drc, lvs and routing pass; the fakeram cells are empty in the GDS for the chip to merge | the same; the swaps needed no routing | no overflow, 0 router violations; `signoff` routing, drc and lvs pass | runs/a0-20, runs/lp-2 |
| static IR drop | 2.5% per rail | passed in a0-20's run, whose figures were not written when this was; a0-19: 1.66% (11.6 mV) on VDD, 1.57% on VSS, an estimate, since the macro powers are the stated ones | passed in b0-9's run, figures not yet written; b0-8: 1.69% (11.9 mV) on VDD, 1.60% on VSS, an estimate | 1.45% (10.1 mV) on VDD, 1.39% on VSS, an estimate | runs/a0-20, runs/b0-9, runs/lp-2 |
| power | foe_lp at most 120.0 mW in the workload | the power check passed in a0-20's run, whose figures were not written when this was; a0-19: 134.1 mW in the workload at TT, of which macros 74.7 mW (estimate, since the macro powers are the stated ones) | b0-9's power check passed, figures not yet written; b0-8: 137.6 mW, of which macros 76.0 mW (estimate) | 122.5 mW (estimate; open; lp-1: 125.0 mW) | runs/a0-20, runs/b0-9, runs/lp-2 |

![routed layout of A0](runs/a0-20-final.png)

## Building

Tools that the project needs: `signoff` (the sign-off command, installed on
the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 with the klayout module (`$PYTHON_EXE`), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The Murphi models need
Debian's `rumur`. Only SIGNOFF PASS from `signoff` signs the block off.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan check with its self-test on the stitched database (about 13 minutes on 4 threads, most of it the flow) |
| `make signoff` | every configuration from synthesis to GDS and its sign-off: A0 and B0 in one chain (`make signoff-a0`: A0's flow, the hand-off views, both `signoff` runs and the own checks, each with its self-test) and `foe_lp` in another (`make lp`, then `make signoff-lp`), with the detailed routes taking turns under a lock; logs in `build/logs/checks/`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff` with the release bars on every sign-off run (`signoff run --release`, where an open item fails); release 1.0's A0 and B0 part took about 1 h 20 min of flow and 2 h of sign-off from an empty build folder (runs/release-1) |
| `make lp`, `make lp-STAGE` | `foe_lp` (clock gates, 943 ps) into `build/lp/`, the whole flow or up to a stage such as `lp-cts`; `make signoff-lp` signs it off and runs its own checks (layout with the cell limit, clocks, scan shift) and its views (`make views-lp`) |
| `make hold-buffers`, `make hold-endpoints`, `make power-groups` | hold buffers by the class of endpoint that each serves, hold endpoints under the margin before the tree stage's repair, and power by group and unit from a sign-off run's instance table, into `build/measure/` (runs/measure-1) |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF (one session each), netlist, SPEF and the resolved SDC into `build/views/` |
| `make scan`, `make place`, `make route`, `make eco`, `make final` | the flow up to that stage into `build/flow/`, one saved database a stage |
| `make setup-report` | setup slack at SS by unit at 980 and 943 ps, from the final database into `build/checks/setup_by_unit.txt`; `make setup-report-selftest` runs it on a missing database and on an SDC with a fixed period |
| `make bench` | the twelve bench runs of `design.json` through `signoff` (the extra runs, `apb_held` and the `rx_*` runs of `signoff/foe.toml`, run in the coverage and mutants checks) |
| `make bench-misses` | the run `rx_gap_fill_runs` at 980 and 943 ps, which misses the receive goal (listed in `signoff/pending`); it fails while either fails |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset, and `make xcheck-selftest` on planted faults |
| `make cases` | regenerates `tests/cases/` from the reference model |

The stages are `1_synth.v`, `2_floorplan`, `3_pdn`, `4_gpl` (global
placement), `4_scan` (scan chains stitched by location), `5_place` (repair and
detailed placement), `6_cts`, `7_grt`, `8_route`, `8_eco` and `9_final`
(database, DEF, netlist, SPEF, SDC and GDS). `build/` may be a link to a cache
folder, and every stage restarts from the saved database of the stage before
it.

The ECO stage reads the routed database that the route stage saves before
fill, extracts it and reads the parasitics at SS and FF. Setup is repaired by
swapping R cells for their L twins (`repair_timing -sequence vt_swap`). SLVT
is left out of these swaps as the reserve for B0. Hold is then repaired by
taking L cells on the failing paths back to R, and a swap is kept only if the
endpoint's hold slack improves and the cell still meets setup. The stage stops
if the repair made any change other than a swap, and lists every swap in
`eco_swaps.txt`. A second session (`flow/eco_apply.tcl`) applies that list to
the routed database, which it does not extract, since extraction drops the
router's patches; it fills the rows as the route stage does and writes
`8_eco` for the final stage. Where hold still misses after the swaps, the
ECO session adds hold buffers, places only them and writes them with their
pins to `eco_hold.txt`; the apply session replays that list before fill and
routes only the touched nets, in a process without the timing data, since
the detailed route alone holds 41 to 44 GB (runs/eco-hold-1, runs/a0-18). The route
removes and routes again a net that stops it with DRT-1231 or keeps a
violation, up to three attempts. The ECO and final stages also write setup slack at SS by
unit at 980 and 943 ps (`8_eco_setup_by_unit.txt`,
`9_final_setup_by_unit.txt`).

B0 is built by `make b0` from A0's routed database, which stays as A0's flow
left it. The rounds in `eco/` run in order at 943 ps, the first on A0's
`8_eco.odb` with its fill taken out and each later one on the round before it.
A round swaps threshold voltages first (SLVT is open to B0). Only where a
setup miss remains does it resize cells and then add buffers, and only where
hold misses at FF does it add hold buffers. New and resized cells are placed
with every other cell locked. The round chooses its changes on the extracted
database and writes them with their places and pins
(`round1_connections.txt`); `eco/b0_apply.tcl` applies them to the database
that the round started from, in a session without extraction, routes only
the touched nets, and ends with a check that every signal net still has its
wires. A round of swaps alone needs no detailed route. A round stops with an error when all rounds
together touch more than 5% of A0's standard cells (fill and taps not
counted) or when SLVT cells pass 28%. Each round writes its database, its
changed cells and its figures under `build/b0/` (`round1.odb`,
`round1_changes.txt`, `round1_figures.txt`); runs/b0-rounds.csv holds the
table of all rounds. A detailed route of a few nets on the routed block needs
about as much memory as the full route (over 38 GB), so a round that routes
must not share the machine. Fill, extraction and GDS then follow as for A0,
into `build/b0/9_final.*`. `signoff/foe_b0.toml` judges B0 with the same
limits at 943 ps, runs the bench at that period from `build/b0/design.json`,
compares the final netlist with A0's synthesized netlist for equivalence and
holds the layout to A0's final database in its `[frozen]` table. At 943 ps the
bench measures 271.44 Gb/s on receive and 260.78 Gb/s on transmit (`make
b0-bench`, against 271 and 200).
