# foe: UDP/IPv4 fragment reassembly and segmentation offload engine

`foe` is one port's fragment engine of a 200GbE server NIC. On receive it
reassembles IPv4 fragments into whole datagrams and hands them to host DMA. On
transmit it cuts host datagrams of up to 64 KB into MTU-sized IPv4 fragments
from stored header templates. It is one flat ASAP7 block with 12 SRAM macros,
placed twice on the chip, and is closed at 980 ps (A0, 1.02 GHz) before a
timing ECO takes it to 943 ps (B0, 1.06 GHz).

![placed layout, placement density over the macros](runs/place-2.png)

The specification is in [doc/](doc/index.rst): the block and its floorplan
(`doc/specification.rst`), every port, register and descriptor
(`doc/interface.rst`), integration notes, the protocol models, the test plan
and the review table.

## Status

The figures below come from commit 52435ee, whose RTL is that of 702d1fc.
Closed: the RTL at full size, the twelve bench runs with both throughput goals
and 29 of 30 drawn mutants caught,
both Murphi models, the constraints of both modes, and the flow through
placement with the placed-timing goal of the stage (WNS within 49 ps of 980 ps).
Open: the cell count is about twice the planned 50,000 even with the fewest
reorder contexts (runs/synth-1), no register bank uses a clock gate yet, and
the scan chains, clock tree, routing, GDS, the whole sign-off run and the B0
ECO are not done. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, A0 | 980 ps at SS | placed WNS -19.2 ps, TNS -2,964 ps (ideal clocks) | runs/place-2 |
| core clock, B0 | 943 ps at SS | placed WNS -56.2 ps, TNS -47,266 ps (same placement) | runs/place-2 |
| receive throughput | at least 261 Gb/s | 261.2 Gb/s | bench run test=workload |
| transmit throughput | at least 200 Gb/s | 250.9 Gb/s | bench run test=workload |
| size | about 50,000 cells | 105,396 cells after synthesis with 8 reorder contexts (108,047 with 12), 107,469 placed | runs/synth-1, runs/place-2 |
| starting utilization | 52% over cells and macros | 52% at the floorplan, 53.1% placed | runs/place-2 |
| outline | 3:1 strip | core 447.7 x 149.0 um | runs/place-2 |
| hold at FF, static IR drop, SLVT share, scan chains | see the specification | not measured yet | |

## Building

Tools that the project needs: `signoff` (the sign-off command, installed on
the machine), Yosys with `read_slang`, OpenROAD, Verilator, Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, bench and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its self-test (about 50 minutes on 8 threads, most of it placement) |
| `make bench` | the twelve bench runs through `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset (fails today on the two `tlast` outputs, listed in `signoff/pending`), and `make xcheck-selftest` on planted faults |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage restarts from the saved
database of the stage before it.
