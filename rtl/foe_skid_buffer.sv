module foe_skid_buffer #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entries [2];
  logic [1:0] count;
  logic read_pointer;
  logic write_pointer;
  logic push;
  logic out_load;
  logic from_entries;
  logic to_entries;
  logic out_take;
  logic [WIDTH-1:0] out_next;

  // in_ready is registered from the entry count alone, so out_ready reaches only load enables and counters
  assign push = in_valid && in_ready;
  assign out_load = out_ready || !out_valid;
  assign from_entries = out_load && count != 2'd0;
  assign to_entries = push && (!out_load || count != 2'd0);

  always_ff @(posedge clk) begin
    if (to_entries) begin
      entries[write_pointer] <= in_data;
    end
  end

  assign out_take = out_load && (count != 2'd0 || push);
  assign out_next = count != 2'd0 ? entries[read_pointer] : in_data;

  // output bits in RESET_MASK are cleared by reset, so they are never unknown
  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    always_ff @(posedge clk) begin
      if (reset && RESET_MASK[i]) begin
        out_data[i] <= 1'b0;
      end else if (out_take) begin
        out_data[i] <= out_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= count != 2'd0 || push;
      end
      if (from_entries) begin
        read_pointer <= !read_pointer;
      end
      if (to_entries) begin
        write_pointer <= !write_pointer;
      end
      count <= count + 2'(to_entries) - 2'(from_entries);
      in_ready <= count == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(to_entries && !from_entries && count == 2'd2));
    end
  end

endmodule
