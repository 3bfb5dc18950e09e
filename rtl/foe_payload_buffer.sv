module foe_payload_buffer
  import foe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         pw_valid,
  input  logic [7:0]   pw_granule,
  input  logic [1:0]   pw_bank,
  input  logic [255:0] pw_data,
  input  logic         pr_req,
  input  logic [7:0]   pr_granule,
  input  logic [1:0]   pr_bank,
  output logic         pr_gnt,
  output logic         pr_valid,
  output logic [255:0] pr_data
);

  logic [3:0] write_select;
  logic [3:0] read_select;
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [7:0] bank_addr [4];
  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];
  logic read_issued;
  logic read_active;
  logic [1:0] issued_bank;
  logic [1:0] active_bank;

  // bank arbiter, the write side wins
  assign pr_gnt = pr_req && !(pw_valid && pw_bank == pr_bank);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_select[b] = pw_valid && pw_bank == 2'(b);
      read_select[b] = pr_gnt && pr_bank == 2'(b);
    end
  end

  // macro input flops
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= write_select | read_select;
      bank_we <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_select[b]) begin
        bank_addr[b] <= pw_granule;
        bank_wdata[b] <= pw_data;
      end else if (read_select[b]) begin
        bank_addr[b] <= pr_granule;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    foe_sram_256x256 bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // read return, one four-way mux ahead of the output flops
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_active <= 1'b0;
      pr_valid <= 1'b0;
    end else begin
      read_issued <= pr_gnt;
      read_active <= read_issued;
      pr_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= pr_bank;
    active_bank <= issued_bank;
    if (read_active) begin
      pr_data <= bank_rdata[active_bank];
    end
  end

endmodule
