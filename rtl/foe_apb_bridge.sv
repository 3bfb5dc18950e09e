module foe_apb_bridge (
  input  logic        pclk,
  input  logic        preset,
  input  logic        core_reset_pclk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // apb input registers
  logic        psel_in;
  logic        penable_in;
  logic        pwrite_in;
  logic [9:0]  paddr_in;
  logic [31:0] pwdata_in;

  always_ff @(posedge pclk) begin
    if (preset) begin
      psel_in <= 1'b0;
      penable_in <= 1'b0;
    end else begin
      psel_in <= apb_psel;
      penable_in <= apb_penable;
    end
    pwrite_in <= apb_pwrite;
    paddr_in <= apb_paddr[11:2];
    pwdata_in <= apb_pwdata;
  end

  // pclk side of the request/acknowledge handshake
  logic        pending;
  logic        request;
  logic        ack_low_seen;
  logic [1:0]  pclk_settle;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack;
  logic        ack_sync;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        ready_delayed;
  logic        start_access;
  logic        core_reset_sync;

  foe_sync ack_synchronizer (
    .clk   (pclk),
    .reset (preset),
    .d     (ack),
    .q     (ack_sync)
  );

  // the core reset copy is set at any point of the pclk cycle. An apb reset leaves this
  // synchronizer running, because the core side waits for its output
  foe_sync core_reset_synchronizer (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_reset_pclk),
    .q     (core_reset_sync)
  );

  // the registered select still shows a finished transfer for two cycles after pready, so only a
  // setup phase starts an access then, and at other times an access phase starts one as well
  // because its setup phase may have fallen inside an apb reset
  assign start_access = !pending && psel_in && (!penable_in || !(apb_pready || ready_delayed));

  always_ff @(posedge pclk) begin
    if (preset) begin
      pending <= 1'b0;
      request <= 1'b0;
      ack_low_seen <= 1'b0;
      pclk_settle <= 2'b00;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0;
      ready_delayed <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      ready_delayed <= apb_pready;
      pclk_settle <= {pclk_settle[0], 1'b1};

      // the synchronizer holds its reset value for two edges, so trust it only after that
      if (!request && !ack_sync && pclk_settle[1]) begin
        ack_low_seen <= 1'b1;
      end

      if (!pending) begin
        if (start_access) begin
          if (core_reset_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'h0;
          end else begin
            pending <= 1'b1;
          end
        end
      end else if (core_reset_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'h0;
      end else if (!request) begin
        if (ack_low_seen) begin
          request <= 1'b1;
          ack_low_seen <= 1'b0;
        end
      end else if (ack_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_rdata;
      end
    end
  end

  // access fields, stable while the request is high
  always_ff @(posedge pclk) begin
    if (start_access) begin
      hold_write <= pwrite_in;
      hold_addr <= paddr_in;
      hold_wdata <= pwdata_in;
    end
  end

  // clk side of the handshake
  logic request_sync;
  logic core_reset_returned;
  logic reset_copy_seen;
  logic armed;
  logic active;
  logic abandoned;
  logic start;

  foe_sync request_synchronizer (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  foe_sync core_reset_return_synchronizer (
    .clk   (clk),
    .reset (reset),
    .d     (core_reset_sync),
    .q     (core_reset_returned)
  );

  assign start = armed && request_sync && !active && !ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_copy_seen <= 1'b0;
      armed <= 1'b0;
      active <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;

      // the apb side learns of a core reset some pclk cycles late and may raise a request meanwhile,
      // which it then withdraws, so arm only after its copy of the reset has risen and fallen again
      if (core_reset_returned) begin
        reset_copy_seen <= 1'b1;
      end

      if (!request_sync && reset_copy_seen && !core_reset_returned) begin
        armed <= 1'b1;
      end

      if (start) begin
        armed <= 1'b0;
        active <= 1'b1;
        abandoned <= 1'b0;
      end

      // a request withdrawn by an apb reset gets no acknowledge
      if (active && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (access_done) begin
        active <= 1'b0;
        ack <= request_sync && !abandoned;
      end

      if (ack && !request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // fields cross as qualified data
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      response_error <= access_error;
      response_rdata <= access_error ? 32'h0 : access_rdata;
    end
  end

endmodule
