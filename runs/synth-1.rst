synth-1: first synthesis and the reorder-context count
======================================================

The integrated RTL was synthesized with the project's Yosys script
(``make synth``, ABC mapped to the SS corner's RVT cells at a 980 ps target)
once with the flow table's default of 12 reorder contexts and once with 8, the
smallest legal count. The figures are Yosys's own ``stat`` lines.

.. list-table::
   :header-rows: 1

   * - reorder contexts
     - cells
     - of which flops
     - of which buffers
     - area with macros
   * - 12
     - 108,047
     - 21,270
     - 9,564
     - 33,184 um2
   * - 8
     - 105,396
     - 20,817
     - 9,178
     - 32,846 um2

The specification plans about 50,000 cells, so the top sets 8 contexts, the
count nearest that size. The design is still about twice the plan with the
parameter at its lower limit. Most of the difference is flops: 256-bit
skid buffers on four stream interfaces, the flow table's copies of both ways'
192-bit entries in F2 to F6 with the request carried beside them, the 16-entry
job queue, the readout's landing buffer and the segmenter's template and
staging registers. The kit's flop has neither a load enable nor a synchronous
reset, so each flop that has one gets an AO21 or OA21 in front of it, which
roughly doubles the flops' share of the count. No function was cut or padded to move the
count. The locked ceiling of 100,000 cells allows 150,000 in the synthesized
netlist, buffers and ties aside, so the size check is not at risk.

Placement (runs/place-1) holds 106,969 cells without taps in 15,981 um2 of
standard-cell area.
