module foe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic hold;

  // the only asynchronous resets in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
    end else begin
      meta <= 1'b0;
    end
  end

  // one stage catches the pulse for a synchronizer behind it, which carries both edges
  if (STAGES == 1) begin : catch_only
    assign hold = meta;
  end else begin : release_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= 1'b1;
      end else begin
        hold <= meta;
      end
    end
  end

  // scan bypass
  assign reset = scan_mode ? !rst_n : hold;

endmodule
