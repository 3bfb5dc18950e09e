# foe: UDP/IPv4 fragment reassembly and segmentation offload engine

`foe` is one port's fragment engine of a 200GbE server NIC. On receive it
reassembles IPv4 fragments into whole datagrams and hands them to host DMA. On
transmit it cuts host datagrams of up to 64 KB into MTU-sized IPv4 fragments
from stored header templates. It is one flat ASAP7 block with 12 SRAM macros,
placed twice on the chip, and is closed at 980 ps (A0, 1.02 GHz) before a
timing ECO takes it to 943 ps (B0, 1.06 GHz).

![placed layout of A0, placement density over the macros](runs/a0-1-place.png)

The specification is in [doc/](doc/index.rst): the block and its floorplan
(`doc/specification.rst`), every port, register and descriptor
(`doc/interface.rst`), integration notes, the protocol models, the test plan
and the review table.

## Status

The RTL is frozen at commit 94e94c0. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the RTL at full size, the twelve bench runs with both throughput
goals, coverage of 100% of lines and branches with six unreachable points
excluded (99.95% and 99.32% without them), 29 of 30 drawn mutants and 20 of
20 in control logic (`make function` on commit fc9e606), both Murphi models, the four-state
reset check, the constraints of both modes, and the flow from synthesis
through scan stitching, the clock tree and global routing with no overflow
(runs/a0-1). Open: detailed routing, which reached 4 violations after 12
iterations and had not ended, GDS, the hand-off views and the whole sign-off
run of the A0 netlist (runs/a0-1), the remaining setup miss of
the flow table's context-append path, the cell count of about twice the
planned 50,000 (runs/synth-1), clock gates on the enabled register banks,
and the B0 ECO. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, A0 | 980 ps at SS | WNS -35.0 ps, TNS -863 ps at global route (propagated clocks, estimated parasitics) | runs/a0-1 |
| core clock, B0 | 943 ps at SS | not run on the A0 netlist | |
| hold | at FF | +20.0 ps at global route | runs/a0-1 |
| receive throughput | at least 261 Gb/s | 261.2 Gb/s | bench run test=workload |
| transmit throughput | at least 200 Gb/s | 250.9 Gb/s | bench run test=workload |
| size | about 50,000 cells | 106,465 cells after synthesis, 20,836 flops | runs/a0-1 |
| starting utilization | 52% over cells and macros | 52% at the floorplan, 53% placed, 55% after the clock tree | runs/a0-1 |
| outline | 3:1 strip | core 447.7 x 149.0 um | runs/place-2 |
| SLVT share | at most 28% of cells | 1.02% (1,253 of 122,603 cells), the clock tree buffers only | runs/a0-1 |
| scan | 16 chains within 10% | 16 chains of 1,302 or 1,303 flops, 10 lockup latches, every chain shifts in simulation | runs/scan-1, runs/a0-1 |
| clock insertion (own target) | at most 500 ps at SS | mean 483 ps, max 614 ps at global route, estimated wires | runs/a0-1 |
| port-register skew (own target) | within 30 ps per interface | 45 ps on mac_rx and dma_rx, 13 ps or less on the others, estimated wires | runs/a0-1 |
| static IR drop | 2.5% per rail | not run yet | |

## Building

Tools that the project needs: `signoff` (the sign-off command, installed on
the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 with the klayout module (`$PYTHON_EXE`), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The Murphi models need
Debian's `rumur`. Only SIGNOFF PASS from `signoff` signs the block off.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its self-test (about 50 minutes on 8 threads, most of it placement) |
| `make signoff` | the flow from synthesis to GDS, the hand-off views, the whole `signoff` run and the project's own checks, each with its self-test (scan shift, four-state reset, floorplan, layout and clock targets) |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF (one session each), netlist, SPEF and the resolved SDC into `build/views/` |
| `make place`, `make route`, `make final` | the flow up to that stage into `build/flow/`, one saved database a stage |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset, and `make xcheck-selftest` on planted faults |
| `make cases` | regenerates `tests/cases/` from the reference model |

The stages are `1_synth.v`, `2_floorplan`, `3_pdn`, `4_place`, `5_scan`,
`6_cts`, `7_grt`, `8_route` and `9_final` (database, DEF, netlist, SPEF, SDC
and GDS). `build/` may be a link to a cache folder, and every stage restarts
from the saved database of the stage before it.
