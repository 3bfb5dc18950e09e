cts-1: clock tree trials on the place-2 database
================================================

The first clock trees were built on the place-2 database (the RTL before the
three timing fixes), with the chains stitched by ``flow/scan.tcl``, to settle
the tree settings before the A0 netlist reached the same stage. Each trial ran
``clock_tree_synthesis`` with sink clusters of 20 within 50 um and clock wires
estimated on M5, and stopped once the tree was written. Latencies are the SS
arrivals at the 20,699 register clock pins of ``clk`` with placement
parasitics, read by a short script over the sign-off SDC's own latency
procedure.

The first trial stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx10_ASAP7_75t_L.

The dummy loads that balance the leaf nets come from a library that has no
LEF master in this database, so the tree is built with ``-dont_use_dummy_load``.

The second trial hung each macro clock pin on the leaf net of the register
that drives its chip enable. The template banks at the east end were then
clocked late, since their clock pin lies on the far edge of a 47 um tall
macro from that register::

     729.48 source latency u_segmenter.template_low.memory/clk ^
    -462.86 target latency tpl_rdata[200]$_DFFE_PP_/CLK ^
    ...
     249.49 setup skew

Each macro clock pin now joins the leaf net whose buffer is nearest to the
pin, between 1.5 and 11.7 um away.

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers
     - macro clock pins
     - clk latency at SS, min / mean / max
     - standard deviation
   * - 2
     - BUFx12 LVT
     - leaf of the chip-enable register
     - 463 ps at the flops, 729 ps at a template bank
     -
   * - 3
     - BUFx12 LVT
     - nearest leaf
     - 477 / 492 / 554 ps
     - 8.9 ps
   * - 4
     - BUFx12 SLVT
     - nearest leaf
     - 410 / 422 / 477 ps
     - 7.8 ps

SLVT buffers took 70 ps off the insertion delay, and so off the part of every
clock path that the 5% derate acts on, for about 1,300 SLVT cells (1.2% of
the cells, against the 28% cap). The tree is built of SLVT BUFx12 from the
A0 run on. The late registers of trial 4 sit between the payload banks
(``u_readout.landing_data``, ``pr_data``), where the tree's branch buffers are
pushed off the macros and their leaf nets are long.
