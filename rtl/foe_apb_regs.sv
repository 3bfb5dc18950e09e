module foe_apb_regs (
  input  logic         pclk,
  input  logic         preset,
  input  logic         core_reset_pclk,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         reset,

  output logic [15:0]  timer_tick,
  output logic [7:0]   timeout,
  output logic [63:0]  template_valid,

  output logic         tpl_req,
  output logic         tpl_write,
  output logic [5:0]   tpl_index,
  output logic [511:0] tpl_wdata,
  input  logic         tpl_ack,
  input  logic [511:0] tpl_rdata,

  input  logic [8:0]   free_count,
  input  logic [4:0]   contexts_in_use,

  input  logic         ev_frame,
  input  logic         ev_delivery,
  input  logic         ev_malformed,
  input  logic         ev_no_buffer,
  input  logic         ev_no_entry,
  input  logic         ev_duplicate,
  input  logic         ev_no_context,
  input  logic         ev_timeout,
  input  logic         ev_datagram,
  input  logic         ev_tx_frame,
  input  logic         ev_rejected,
  input  logic         ev_length_error
);

  localparam logic [31:0] ID_VALUE = 32'h464F_0100;
  localparam int COUNTERS = 12;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_TIMER_TICK = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_TEMPLATE_VALID_LO = 10'h003;
  localparam logic [9:0] ADDR_TEMPLATE_VALID_HI = 10'h004;
  localparam logic [9:0] ADDR_TEMPLATE_CONTROL = 10'h005;
  localparam logic [9:0] ADDR_FREE_GRANULES = 10'h006;
  localparam logic [9:0] ADDR_CONTEXTS_IN_USE = 10'h007;
  localparam logic [5:0] PAGE_TEMPLATE_DATA = 6'h01;
  localparam logic [5:0] PAGE_COUNTERS = 6'h04;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  foe_apb_bridge bridge (
    .pclk            (pclk),
    .preset          (preset),
    .core_reset_pclk (core_reset_pclk),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .reset           (reset),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // address decode
  logic is_template_data;
  logic is_counter;
  logic counter_mapped;
  logic [3:0] counter_select;
  logic [3:0] data_select;
  logic writable;
  logic readable;
  logic touches_template;
  logic [7:0] register_hit;
  logic [15:0] staging_hit;

  assign is_template_data = access_addr[9:4] == PAGE_TEMPLATE_DATA;
  assign is_counter = access_addr[9:4] == PAGE_COUNTERS;
  assign counter_select = access_addr[3:0];
  assign counter_mapped = is_counter && counter_select < 4'(COUNTERS);
  assign data_select = access_addr[3:0];

  always_comb begin
    writable = 1'b0;
    readable = 1'b0;
    case (access_addr)
      ADDR_ID,
      ADDR_FREE_GRANULES,
      ADDR_CONTEXTS_IN_USE: begin
        readable = 1'b1;
      end
      ADDR_TIMER_TICK,
      ADDR_TIMEOUT,
      ADDR_TEMPLATE_VALID_LO,
      ADDR_TEMPLATE_VALID_HI,
      ADDR_TEMPLATE_CONTROL: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      default: begin
        readable = is_template_data || counter_mapped;
        writable = is_template_data || counter_mapped;
      end
    endcase
  end

  assign touches_template = is_template_data || access_addr == ADDR_TEMPLATE_CONTROL;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      register_hit[r] = access_addr == 10'(r);
    end
    for (int w = 0; w < 16; w++) begin
      staging_hit[w] = is_template_data && data_select == 4'(w);
    end
  end

  // the address is held from access_valid until the access is done, and the
  // access is carried out one cycle after access_valid at the earliest, so the
  // decode is registered then and adds no cycle
  logic        select_writable;
  logic        select_readable;
  logic        select_template;
  logic [7:0]  select_register;
  logic [15:0] select_staging;
  logic        select_counter_mapped;
  logic [3:0]  select_counter;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      select_writable <= writable;
      select_readable <= readable;
      select_template <= touches_template;
      select_register <= register_hit;
      select_staging <= staging_hit;
      select_counter_mapped <= counter_mapped;
      select_counter <= counter_select;
    end
  end

  // access sequencing
  // a staging or control write waits until a template command in progress is done,
  // to keep the staging buffer stable for the segmenter
  logic waiting;
  logic perform;
  logic perform_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (access_valid) begin
      waiting <= 1'b1;
    end else if (perform) begin
      waiting <= 1'b0;
    end
  end

  assign perform = waiting && !(tpl_req && access_write && select_template);
  assign perform_write = perform && access_write && select_writable;

  // read data and response
  logic [15:0] count_low [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic [COUNTERS-1:0] low_all_ones;
  logic [15:0] timer_tick_reg;
  logic [7:0]  timeout_reg;
  logic [31:0] staging [16];
  logic [5:0]  last_index;
  logic [8:0]  free_count_reg;
  logic [4:0]  contexts_reg;
  logic [31:0] register_value [8];
  logic [31:0] register_pick;
  logic [31:0] staging_pick;
  logic [31:0] counter_pick;

  assign register_value[ADDR_ID[2:0]] = ID_VALUE;
  assign register_value[ADDR_TIMER_TICK[2:0]] = {16'h0, timer_tick_reg};
  assign register_value[ADDR_TIMEOUT[2:0]] = {24'h0, timeout_reg};
  assign register_value[ADDR_TEMPLATE_VALID_LO[2:0]] = template_valid[31:0];
  assign register_value[ADDR_TEMPLATE_VALID_HI[2:0]] = template_valid[63:32];
  assign register_value[ADDR_TEMPLATE_CONTROL[2:0]] = {tpl_req, 25'h0, last_index};
  assign register_value[ADDR_FREE_GRANULES[2:0]] = {23'h0, free_count_reg};
  assign register_value[ADDR_CONTEXTS_IN_USE[2:0]] = {27'h0, contexts_reg};

  always_comb begin
    register_pick = 32'h0;
    for (int r = 0; r < 8; r++) begin
      register_pick = register_pick | (register_value[r] & {32{select_register[r]}});
    end
    staging_pick = 32'h0;
    for (int w = 0; w < 16; w++) begin
      staging_pick = staging_pick | (staging[w] & {32{select_staging[w]}});
    end
    counter_pick = select_counter_mapped ? {count_high[select_counter], count_low[select_counter]} : 32'h0;
  end

  // the read value is taken in three groups in the cycle of the access and
  // merged in the next, so the acknowledge to the bridge comes one cycle later
  logic        answer;
  logic [31:0] register_read;
  logic [31:0] staging_read;
  logic [31:0] counter_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer <= 1'b0;
      access_done <= 1'b0;
    end else begin
      answer <= perform;
      access_done <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      access_error <= access_write ? !select_writable : !select_readable;
      register_read <= register_pick;
      staging_read <= staging_pick;
      counter_read <= counter_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      access_rdata <= access_write ? 32'h0 : register_read | staging_read | counter_read;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      timer_tick_reg <= 16'd1024;
      timeout_reg <= 8'd200;
      template_valid <= 64'h0;
    end else if (perform_write) begin
      if (select_register[ADDR_TIMER_TICK[2:0]]) begin
        timer_tick_reg <= access_wdata[15:0];
      end
      if (select_register[ADDR_TIMEOUT[2:0]]) begin
        timeout_reg <= access_wdata[7:0];
      end
      if (select_register[ADDR_TEMPLATE_VALID_LO[2:0]]) begin
        template_valid[31:0] <= access_wdata;
      end
      if (select_register[ADDR_TEMPLATE_VALID_HI[2:0]]) begin
        template_valid[63:32] <= access_wdata;
      end
    end
  end

  // effective values
  always_ff @(posedge clk) begin
    timer_tick <= timer_tick_reg < 16'd64 ? 16'd64 : timer_tick_reg;
    timeout <= timeout_reg == 8'd0 ? 8'd1 : timeout_reg;
  end

  // template commands
  logic control_write;

  assign control_write = perform_write && select_register[ADDR_TEMPLATE_CONTROL[2:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      tpl_req <= 1'b0;
      tpl_write <= 1'b0;
      tpl_index <= 6'd0;
      last_index <= 6'd0;
    end else if (control_write) begin
      last_index <= access_wdata[5:0];
      tpl_index <= access_wdata[5:0];
      tpl_req <= access_wdata[8] || access_wdata[9];
      tpl_write <= access_wdata[8];
    end else if (tpl_ack) begin
      tpl_req <= 1'b0;
    end
  end

  // staging buffer
  logic load_staging;

  assign load_staging = tpl_ack && tpl_req && !tpl_write;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (reset) begin
        staging[w] <= 32'h0;
      end else if (load_staging) begin
        staging[w] <= tpl_rdata[32*w +: 32];
      end else if (perform_write && select_staging[w]) begin
        staging[w] <= access_wdata;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      tpl_wdata[32*w +: 32] = staging[w];
    end
  end

  // status
  always_ff @(posedge clk) begin
    free_count_reg <= free_count;
    contexts_reg <= contexts_in_use;
  end

  // event counters
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events <= {ev_length_error, ev_rejected, ev_tx_frame, ev_datagram,
                 ev_timeout, ev_no_context, ev_duplicate, ev_no_entry,
                 ev_no_buffer, ev_malformed, ev_delivery, ev_frame};
    end
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      clear[k] = perform_write && select_counter_mapped && select_counter == 4'(k);
    end
  end

  // an event in the clearing cycle counts after the clear
  // the high half takes the carry from a registered all-ones flag of the low half,
  // so no adder spans the 32 bits
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (reset) begin
        count_low[k] <= 16'h0;
        count_high[k] <= 16'h0;
        low_all_ones[k] <= 1'b0;
      end else if (clear[k]) begin
        count_low[k] <= {15'h0, events[k]};
        count_high[k] <= 16'h0;
        low_all_ones[k] <= 1'b0;
      end else if (events[k]) begin
        count_low[k] <= count_low[k] + 16'd1;
        low_all_ones[k] <= count_low[k] == 16'hfffe;
        if (low_all_ones[k]) begin
          count_high[k] <= count_high[k] + 16'd1;
        end
      end
    end
  end

endmodule
