module foe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic hold;

  // the only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      hold <= 1'b1;
    end else begin
      meta <= 1'b0;
      hold <= meta;
    end
  end

  // scan bypass
  assign reset = scan_mode ? !rst_n : hold;

endmodule
