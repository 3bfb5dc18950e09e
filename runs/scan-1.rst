scan-1: chain stitching of the A0 netlist
=========================================

``flow/scan.tcl`` stitched the 20,836 scan flops of the A0 placement into 16
chains of 1,302 or 1,303 flops. The first version put each chain's ``pclk``
flops behind the chain's first ``clk`` flop and placed the lockup latch next
to the ``pclk`` flop it feeds. With placement parasitics and ideal clocks the
worst path after stitching was then::

    worst slack max -173.01

The path starts at ``u_flow_table.f3_stored[208]``, the first flop of chain
10, whose inverted output also drove the lockup latch 67 um away, at the
``pclk`` flops::

    flop at 45468 103140
    scan_lockup_10_0 D 314874 102060

That wire added 48 fF to a functional net (757 ps of slew at SS). The
``pclk`` group now goes behind the ``clk`` flop nearest to it, and each lockup
latch is placed at the flop that drives it. The worst path after stitching
then fell back to the placement's own level::

    worst slack max -29.83

Placement alone had ended at -14.2 ps. The remaining difference is the
load of the scan inputs on functional nets, which the repair after the clock
tree covers. Five chains (8 to 12) hold ``pclk`` flops and two lockup latches
each. With every chain starting and ending on a ``clk`` flop, the scan ports
are timed against ``clk`` alone. A trial on the place-2 database had started a
chain on a ``pclk`` flop, whose scan input then missed by 226 ps against an
input delay referenced to ``clk``.
