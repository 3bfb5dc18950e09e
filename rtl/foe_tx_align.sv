module foe_tx_align (
  input  logic         clk,
  input  logic         enable,
  input  logic         chunk_valid,
  input  logic [255:0] chunk,
  input  logic [5:0]   shift,
  output logic [255:0] aligned
);

  // output byte l is byte l + shift of {chunk, previous chunk}, shift 1..32
  logic [255:0] previous;
  logic [511:0] window;
  logic [503:0] by_32;
  logic [375:0] by_16;
  logic [311:0] by_8;
  logic [311:0] coarse;
  logic [2:0]   fine;
  logic [279:0] by_4;
  logic [263:0] by_2;

  assign window = {chunk, previous};

  // first stage: shifts by 32, 16 and 8 bytes
  always_comb begin
    by_32 = shift[5] ? {248'h0, window[511:256]} : window[503:0];
    by_16 = shift[4] ? by_32[503:128] : by_32[375:0];
    by_8 = shift[3] ? by_16[375:64] : by_16[311:0];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      coarse <= by_8;
      fine <= shift[2:0];
      if (chunk_valid) begin
        previous <= chunk;
      end
    end
  end

  // second stage: shifts by 4, 2 and 1 bytes
  always_comb begin
    by_4 = fine[2] ? coarse[311:32] : coarse[279:0];
    by_2 = fine[1] ? by_4[279:16] : by_4[263:0];
    aligned = fine[0] ? by_2[263:8] : by_2[255:0];
  end

endmodule
