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

Closed: the RTL at full size, the twelve bench runs and the extra run
`apb_held` with both throughput goals, coverage of 100% of lines and branches
with six unreachable points excluded, mutants (29 of 30 and 20 of 20, the one
survivor argued in doc/verification.rst), both Murphi models, the four-state
reset check, the constraints of both modes, and the whole `signoff` run of
a0-2 in both modes at SS, TT and FF (runs/a0-2, figures in
runs/signoff.csv), in which 21 checks passed, among them equiv, gatesim, lvs,
crossings, grid, power and ir. a0-5 (the a0-2 netlist with the later flow
fixes) routed with 0 router violations, and its sign-off checks of drc and
shift-mode hold passed (runs/a0-5). a0-6, with the three RTL changes, routed
clean in 62 minutes and met setup at 980 ps with 25.4 ps to spare in the
final stage's timing, with 2 endpoints of the readout 11.6 ps short at 943 ps
(runs/a0-6).

Open, each with its figure in `signoff/pending` where `signoff` judges it:
setup at SS (-17.8 ps in a0-5, met in a0-6 by the flow's own timing), hold on
scan paths (-6.9 ps at FF in a0-5, -9.9 ps in a0-6), 6 pins over the slew
limit on scan nets of the payload buffer, the port-register skew of mac_rx
and dma_rx (own target, 49.4 and 43.6 ps in a0-6), the clock slew
at TT and the sdc items (not yet measured since a0-2), the RTL comparison of
`signoff rtl` (fixed in synthesis, not yet through a whole run), the cell
count of about twice the planned 50,000, clock gates on the enabled register
banks, and the B0 rounds, which have not yet run on a routed A0 database. No
whole `make signoff` has run since a0-2, so A0 is not signed off, and the
design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, A0 | 980 ps at SS | WNS -17.8 ps, TNS -101 ps, 26 of 43,772 endpoints (`signoff` slack, func, extracted); a0-6: +25.4 ps with no failing endpoint in the final stage's timing of the extracted database | runs/a0-5, runs/a0-6 |
| core clock, B0 | 943 ps at SS | on the A0 database of a0-6: -11.6 ps, TNS -18.0 ps, 2 endpoints of the readout (own setup report by unit); no B0 round run yet | runs/a0-6 |
| hold | every mode and corner | -6.9 ps at FF and -3.3 ps at TT in both modes, on scan_in paths into the first flop of a chain; the bridge's shift-mode crossings pass | runs/a0-5 |
| receive throughput | at least 261 Gb/s | 261.2 Gb/s | bench run test=workload |
| transmit throughput | at least 200 Gb/s | 250.9 Gb/s | bench run test=workload |
| size | about 50,000 cells | 107,337 cells after synthesis, 20,836 flops; 113,210 with the synthesis that keeps every RTL register (commit 90e8b33, not yet through a whole run) | runs/a0-6 |
| starting utilization | 52% over cells and macros | 52% at the floorplan, 53% placed, 55% routed | runs/a0-2 |
| outline | 3:1 strip | core 447.7 x 149.0 um | runs/place-2 |
| SLVT share | at most 28% of cells | 1.02% (1,253 of 122,603 cells), the clock tree buffers only | runs/a0-2 |
| scan | 16 chains within 10% | 16 chains of 1,302 or 1,303 flops, 10 lockup latches, every chain shifts in simulation of the final netlist | runs/a0-2 |
| clock insertion (own target) | at most 500 ps at SS | mean 374 ps, max 442 ps, extracted | runs/a0-5 |
| port-register skew (own target) | within 30 ps per interface | mac_rx 29.2 ps and dma_rx 25.7 ps at SS, 16.4 ps or less on the others, extracted; a0-6, with threshold-voltage steps on the port leaves that are since taken out, measured 49.4 and 43.6 ps | runs/a0-5, runs/a0-6 |
| routing | no overflow, DRC clean | no overflow, 0 router violations after 4 iterations, `signoff` drc passes every rule; the fakeram cells are empty in the GDS for the chip to merge | runs/a0-5 |
| static IR drop | 2.5% per rail | 1.50% (10.5 mV), each rail fed at its 21 M9 pins; an estimate, since the macro powers are the stated ones | runs/a0-2 |
| power | | 133.7 mW in the workload, 74.7 mW of it in the macros (estimate) | runs/a0-2 |

![routed layout of A0](runs/a0-6-final.png)

## Building

Tools that the project needs: `signoff` (the sign-off command, installed on
the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 with the klayout module (`$PYTHON_EXE`), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The Murphi models need
Debian's `rumur`. Only SIGNOFF PASS from `signoff` signs the block off.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan check with its self-test on the stitched database (about 13 minutes on 4 threads, most of it the flow) |
| `make signoff` | the flow from synthesis to GDS, the hand-off views, the whole `signoff` run and the project's own checks side by side, each check with its self-test (scan shift, four-state reset, floorplan, layout and clock targets) and its log in `build/logs/checks/`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF (one session each), netlist, SPEF and the resolved SDC into `build/views/` |
| `make scan`, `make place`, `make route`, `make eco`, `make final` | the flow up to that stage into `build/flow/`, one saved database a stage |
| `make setup-report` | setup slack at SS by unit at 980 and 943 ps, from the final database into `build/checks/setup_by_unit.txt`; `make setup-report-selftest` runs it on a missing database and on an SDC with a fixed period |
| `make bench` | the twelve bench runs of `design.json` through `signoff` (the extra run `apb_held` runs in the coverage and mutants checks) |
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
if the repair made any change other than a swap. It fills the rows as the
route stage does, writes `8_eco` for the final stage and lists every swap in
`eco_swaps.txt`. The stage also holds a step that adds hold buffers where the
swaps leave a miss, places only them and routes their nets again; that step
is switched off (`eco_hold_buffering` in `flow/eco.tcl`), since its detailed
route, run in the same session as the timing data, was killed for memory in
a0-7 (runs/a0-7). The ECO and final stages also write setup slack at SS by
unit at 980 and 943 ps (`8_eco_setup_by_unit.txt`,
`9_final_setup_by_unit.txt`).

B0 is built by `make b0` from A0's routed database, which stays as A0's flow
left it. The rounds in `eco/` run in order at 943 ps, the first on A0's
`8_eco.odb` with its fill taken out and each later one on the round before it.
A round swaps threshold voltages first (SLVT is open to B0). Only where a
setup miss remains does it resize cells and then add buffers; hold buffering
is off, as in A0's ECO stage. New and resized cells are placed with every
other cell locked, and only their nets are routed again, so a round of swaps
alone needs no detailed route. A round stops with an error when all rounds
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
