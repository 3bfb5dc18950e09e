place-1: first placement of the integrated RTL
==============================================

The flow ran from synthesis through detailed placement at the SS corner with every flop swapped to SDFH,
the functional-mode constraints at 980 ps, 5% derates on cells and nets, 10% on the fakeram macros and
30 ps of setup uncertainty. Clocks are ideal and parasitics are the placement estimate, so hold and the
port budgets are not judged here. The chains are not stitched yet.

Synthesis gave 105,396 cells, of which 20,811 are flops, 6 are the reset synchronizer stages and
9,178 are buffers that placement removes and rebuilds. That is about twice the planned 50,000.

Before repair the placed design missed by about 225 ps in the flow table's F3 stage::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -259.880 |   -38121.5 |  -389508.2 |   4327 | u_flow_table.ctx_append_bytes\[6\]$_DFFE_PP_/D
    final |       0 |    1883 |       47 |     19 |    45 |    +0.1% |   -0.181 |   -20740.2 |       -0.2 |    845 | u_apb_regs.counters\[5\]\[31\]$_SDFFCE_PN0P_/D
    [INFO RSZ-0051] Resized 1883 instances: 296 up, 1 up match, 0 down, 1586 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The repair table counts the 35 ps repair margin in its slack. The reorder-context search (append and
prepend match over the eight contexts, then a one-hot select of the context's byte count, checksum and
granule count) was the longest logic. Timing repair closed it mostly by moving 1,586 cells to LVT. The
block then holds 1.5% LVT cells and no SLVT.

Three causes remain at the top of the list, all in the RTL:

* ``u_apb_regs.counters[*][31]``: the 32-bit event counters' increment maps to a chain of twelve OR
  gates over the low bits, about 750 ps of logic in one stage.
* ``u_flow_table.f4_age0``: the F3 forwarding select ``f3_from_f5`` fans out to both ways' entries
  (about 320 ps through its buffer tree), and the 9-bit age ``now - last_activity`` follows it as a
  ripple of MAJ cells in the same cycle.
* ``u_readout.aligned_sum``: the choice between landing buffer and payload data, the VLAN byte offset
  and the three carry-save levels of the header rewrite terms share one cycle.

At 943 ps the same netlist misses on 648 endpoints, because the 35 ps margin of the repair at 980 ps
leaves that many paths between 0 and 37 ps of slack. runs/place-1-paths.txt holds the list at both
periods and the worst path.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after placement
   * - WNS at 980 ps
     - about -225 ps
     - -5.0 ps
   * - TNS at 980 ps
     -
     - -10.6 ps (5 endpoints)
   * - WNS at 943 ps
     -
     - -42.0 ps (648 endpoints, TNS -9,964 ps)
   * - worst hold, ideal clocks
     -
     - +20.4 ps
   * - placement overflow
     -
     - 0.100
   * - cells (no taps)
     - 105,396
     - 106,969
   * - area, cells and macros
     - 32,846 um2
     - 35,400 um2 (53.0% of 447.8 x 149.0 um)

One slew violation of 5 ps (a placement buffer) is left after the last electrical repair. The signoff
early run on this database passed its lock, placement, sdc, constrained and exceptions checks.
The floorplan check passed, with the chain item not applicable until the chains are stitched.
Run times on 8 threads: synthesis 143 s, floorplan 38 s, grid 201 s, placement 1,356 s.
