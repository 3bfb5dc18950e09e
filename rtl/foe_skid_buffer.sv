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
  logic from_entries;
  logic to_entries;

  // in_ready is registered from the entry count alone, so out_ready reaches only the output selects and counters
  assign push = in_valid && in_ready;

  // the entry at write_pointer is free whenever a beat arrives, so it is written on every push, also when the
  // beat goes straight to the output, which keeps out_ready away from the entry enables
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_data;
    end
  end

  // output selects
  // out_ready enters each select in its last gate, beside terms from registers and in_valid, and each output
  // bit is then chosen in one and-or gate. The selects stand in a level of hierarchy of their own, and the
  // input beat and the entry read are kept as nets, since synthesis would otherwise fold out_ready into the
  // deeper input data. No entry is held while the output is empty, so the entry select has no idle term.
  (* keep *) logic [WIDTH-1:0] input_data;
  (* keep *) logic [WIDTH-1:0] entry_data;
  logic take_input;
  logic idle_input;
  logic entry_ready;
  logic pending;
  logic select_input;
  logic select_entry;
  logic select_hold;

  assign input_data = in_data;
  assign entry_data = entries[read_pointer];

  assign take_input = push && count == 2'd0;
  assign idle_input = take_input && !out_valid;
  assign entry_ready = count != 2'd0;
  assign pending = entry_ready || push;

  foe_skid_select selects (
    .out_ready    (out_ready),
    .take_input   (take_input),
    .idle_input   (idle_input),
    .entry_ready  (entry_ready),
    .pending      (pending),
    .select_input (select_input),
    .select_entry (select_entry),
    .select_hold  (select_hold)
  );

  // output bits in RESET_MASK are cleared by reset, so they are never unknown
  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    always_ff @(posedge clk) begin
      if (reset && RESET_MASK[i]) begin
        out_data[i] <= 1'b0;
      end else begin
        out_data[i] <= (select_input && input_data[i]) || (select_entry && entry_data[i]) ||
                       (select_hold && out_data[i]);
      end
    end
  end

  // counters
  assign from_entries = select_entry;
  assign to_entries = push && (count != 2'd0 || select_hold);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      out_valid <= !select_hold || (out_valid && !out_ready);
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
      assert (!(count != 2'd0 && !out_valid));
    end
  end

endmodule

(* keep_hierarchy *)
module foe_skid_select (
  input  logic out_ready,
  input  logic take_input,
  input  logic idle_input,
  input  logic entry_ready,
  input  logic pending,
  output logic select_input,
  output logic select_entry,
  output logic select_hold
);

  assign select_input = (out_ready && take_input) || idle_input;
  assign select_entry = out_ready && entry_ready;
  assign select_hold = !((out_ready && pending) || idle_input);

endmodule
