a0-20: A0 of main's RTL with the scan stage that keeps synchronizer first stages apart, from an empty build folder
===================================================================================================================

Built by one ``make signoff-a0 SIGNOFF_ARGS=--release`` in a clean clone of
commit a15498a, beside the locked files, with ``build/`` a link to an empty
folder: the flow from synthesis through the ECO stage to GDS at 8 threads
(the routes at 12), then B0's round (runs/b0-9), both sign-off runs, the own
checks with their self-tests and the hand-off views. The RTL is a0-19's. The
scan stage is that of commit 6141f12: a band whose ``pclk`` flops are all
synchronizer first stages trades them for the nearest ``clk`` flops of a
neighbouring band, and no first stage precedes a lockup latch or a scan
output.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - notes
   * - placement
     - +5.4 ps
     - 0
     - +20.4 ps
     - 35,685 um2 (53%), as a0-19
   * - clock tree
     - +3.7 ps
     - 0
     - +6.0 ps
     - 37,037 um2 (55%), 6,614 hold buffers
   * - global route
     - +8.4 ps
     - 0
     - +20.0 ps
     - 37,087 um2 (55%), no overflow, 273 more hold buffers, 1,082,648 um
       of wire
   * - detailed route
     -
     -
     -
     - 0 violations after 7 iterations (28,643, 2,822, 1,368, 14, 1, 1,
       0), 1 h 16 min 38 s, peak 43.4 GB
   * - ECO and final stage
     - +15.1 ps
     - 0
     - +9.7 ps
     - 37,090 um2 (55%); three setup swaps, two hold swaps and 43 hold
       buffers

Setup is at SS and hold at FF, from the stage logs. Placement repeats
a0-19's figures: the RTL and every stage before the scan stage are the same,
and the new stitch changed no placement figure. The scan stage's stitched
database passes ``signoff run signoff/foe.toml --only crossings`` (9 of 9
items), run with ``-D a0`` on a folder that gives the stitched database in
place of the final one while the flow went on.

The ECO stage read two setup misses on the extracted route, up to 8.1 ps in
``u_rx_parser`` (``s5_header``), and swapped an XNOR gate and two scan
flops of ``s4_payload`` to L. Hold missed by 1.6 ps at ``u_payload_buffer.pr_data[195]``
(a scan input), and 43 endpoints were under the 10 ps margin. Two swaps back
to R did not close it, so the stage added 43 hold buffers::

    eco: before: setup WNS -8.1 ps, TNS -11.4 ps, 2 failing endpoints; hold WNS -1.6 ps
    eco: after:  setup WNS 15.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 10.2 ps
    eco: hold buffering changed 43 cells (eco_hold.txt)
    eco: setup R->L swaps: 3
    eco: hold L->R swaps: 2

The apply session routed the 86 touched nets again. Its first detailed route
stopped with DRT-1231 on ``_008900_``, whose wires the session removed, and
the second attempt ended clean (``eco: every signal net has its wires``) in
46 min 33 s at a peak of 44.6 GB. At 943 ps the final stage's setup by unit
leaves 34 endpoints failing, by up to 21.9 ps in ``u_rx_parser``, 9.6 ps in
``u_flow_table`` and 7.1 ps in ``u_segmenter`` (TNS -230.5 ps), which B0's
round takes up.

Stage times from the stage files: synthesis 2 min, floorplan to scan 29 min,
placement 7 min (the crossings check above shared the machine for 4 minutes
of it), clock tree 26 min, global route 18 min, detailed route 1 h 25 min,
ECO 16 min, ECO apply with its route 1 h 9 min, final stage and GDS 12 min:
4 h 25 min from the start of synthesis to A0's GDS. The router took 1 h 17 min
against a0-19's 42 min at the same thread count on a routing of the same
size; what made it slower was not looked into.

The picture below was written by ``make image-final`` (``flow/layout_image.tcl``)
from a0-20's final database.

.. image:: a0-20-final.png

Sign-off
--------

The sign-off chain followed A0's GDS in the same make. Every own check and
its self-test passed (floorplan, layout, clocks, scan shift, four-state, ECO
limits, and B0's layout, clocks and scan shift), and the hand-off views were
written. The own clock check at SS gave a mean insertion of 378.6 ps (max
444.4 ps) and port skews of 4.3 (mac_rx), 13.3 (mac_tx), 17.6 (dma_rx), 12.0
(dma_tx), 8.7 and 5.2 ps (APB). The layout check found 16 chains of 1,279 or
1,280 flops and 10 lockup latches, and no synchronizer first stage at a chain's
end.

A0's sign-off run had not ended when this record was written, 3 h 7 min
after it started: 25 checks had passed, crossings (9 of 9 items), ir and
macros among them, and one had failed; routing, goals and record had not
reported.
The failed item, from ``build/logs/checks/signoff.log``::

    FAIL  clocks       14 of 16 items passed, 10262 s
            fail slew/func/TT: 75.3 ps (at most 60), u_payload_buffer.bank_wdata[2][11]$_DFFE_PP_/CLK; 10 of 20481 pins over
            fail slew/shift/TT: 75.3 ps (at most 60), u_payload_buffer.bank_wdata[2][11]$_DFFE_PP_/CLK; 10 of 20481 pins over

a0-19's worst clock pin at TT was 58.3 ps. The pin is on the leaf net
``clknet_leaf_649_clk``, which a ``BUFx12_ASAP7_75t_SL`` at (234.7, 74.3) um
drives to 20 flops; this flop stands at (315.3, 75.3) um, 80.5 um from the
buffer (read from the final database). Why the tree stage left a flop that
far from its leaf buffer in this build, and which are the other nine pins,
was not looked into. So A0 is not signed off by this build, and
``signoff/pending`` lists the item.
