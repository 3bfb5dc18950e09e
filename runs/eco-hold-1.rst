eco-hold-1: hold buffers of the ECO stage routed in a session of their own, on a copy of a0-7
==============================================================================================

A trial of the hold step that commit 3161902 holds, on a copy of a0-7's
routed database before fill (``8_route_unfilled.odb``), with the swap list of
a0-7's ECO stage. The ECO session (``flow/eco.tcl``) chooses the buffers on
the extracted database and writes them, with their places and pins, to
``eco_hold.txt``; the apply session (``flow/eco_apply.tcl``) replays that list
on the routed database and routes only the nets that it touches, without the
timing data in the same process.

ECO session
-----------

After the two L-to-R swaps, hold at FF missed by -20.6 ps, as in a0-7. The
resizer found 21 endpoints under the 10 ps margin and inserted 22 hold
buffers (RSZ-0032). On the estimate of the new nets, with the extracted values
of every other net read over it, hold went from -20.6 to +7.5 ps and setup
stayed at +45.8 ps. ``eco_hold.txt`` had 111 lines.

Apply session
-------------

The detailed route of the touched nets, at 6 threads, peaked at 41.8 GB,
which left about 3 GB of the machine's memory to every other job. The memory
follows the routed wires of the whole block, as in the full route, not the
number of nets routed again.

The first attempt stopped with DRT-1231 on
``u_flow_table.f5_job0[28]$_DFF_P_/SE`` (net ``net23181``), a pin 100 um from
every new cell; the route reads the pin from its log, removes that net's
wires and routes again, and the second attempt ran. One iteration took about
15.5 minutes. About 36 violations stayed through all iterations, and the same
36 came back after their 24 signal nets had been removed and routed again. A
first try with a full ``global_route`` in place of the incremental one ended
the same way. The markers are of three kinds:

- the VDD and VSS stripes against clock nets (``clknet_2_1_0_clk``,
  ``clknet_2_2_0_clk``, ``clknet_1_1_1_clk``, ``clknet_0_pclk`` and the nets
  ``net23650``, ``net23652`` and ``net23654``), at places where nothing
  changed;
- metal spacing and shorts between the new buffers' nets and their
  neighbours (``_015016_`` against ``clknet_leaf_134_clk``, and ``_017332_``,
  ``_017269_`` and ``_017333_``);
- one cut short.

The route of a0-7 had left no violation, so the ECO route makes them. The
clock nets named in the first kind were not touched by the changes, which
points at the router's search on wires that it did not move; the cause was
not traced further.

Not run
-------

The machine was replaced while the final stage ran on this database, so
neither the hold figure after extraction nor the sign-off routing and drc
checks on the 36 markers were read. The same step is in the chain of a0-8,
where it runs only if hold still misses after the swaps; a0-8's clock tree is
built without the cause of the miss (runs/cts-2).
