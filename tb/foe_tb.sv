`timescale 1ns/1ps

module foe_tb;

  localparam int CASE_WORDS = 1 << 18;
  localparam int QUEUE_DEPTH = 8192;
  localparam int BUFFER_BYTES = 1 << 17;
  localparam int HISTORY = 64;
  localparam int LIVE_LAG = 48;

  localparam logic [31:0] MAGIC = 32'hF0E0CA5E;

  localparam int TAG_HEAD = 'h00;
  localparam int TAG_FRAME = 'h01;
  localparam int TAG_DGRAM = 'h02;
  localparam int TAG_TXD = 'h03;
  localparam int TAG_TXF = 'h04;
  localparam int TAG_CMD = 'h05;
  localparam int TAG_END = 'h7F;

  localparam int OP_SEND_RX = 'h01;
  localparam int OP_SEND_TX = 'h02;
  localparam int OP_APB_WRITE = 'h03;
  localparam int OP_APB_READ = 'h04;
  localparam int OP_APB_POLL = 'h05;
  localparam int OP_WAIT_CYCLES = 'h06;
  localparam int OP_WAIT_IDLE = 'h07;
  localparam int OP_HOST_READY = 'h08;
  localparam int OP_MAC_TX_READY = 'h09;
  localparam int OP_CORE_RESET_ASSERT = 'h0A;
  localparam int OP_CORE_RESET_RELEASE = 'h0B;
  localparam int OP_CORE_RESET_PULSE = 'h0C;
  localparam int OP_APB_RESET_ASSERT = 'h0D;
  localparam int OP_APB_RESET_RELEASE = 'h0E;
  localparam int OP_CHECKPOINT = 'h0F;
  localparam int OP_WINDOW_START = 'h10;
  localparam int OP_FIGURES = 'h12;
  localparam int OP_EXPECT_QUIET = 'h13;
  localparam int OP_WAIT_DELIVERIES = 'h14;
  localparam int OP_WAIT_APB = 'h15;
  localparam int OP_END = 'h16;
  localparam int OP_WAIT_SENT = 'h17;
  localparam int OP_WAIT_RX_BEAT = 'h18;
  localparam int OP_WAIT_DMA_RX_MID = 'h1A;
  localparam int OP_WAIT_MAC_TX_MID = 'h1B;
  localparam int OP_MIN_COMPLETE = 'h1C;
  localparam int OP_SNAPSHOT = 'h1D;
  localparam int OP_RX_STALL_CHECK = 'h1E;
  localparam int OP_SCAN_APB_RESET = 'h1F;
  localparam int OP_WAIT_APB_ACCESS = 'h20;
  localparam int OP_SEND_RX_REPEAT = 'h21;
  localparam int OP_TX_PACE_CHECK = 'h22;

  localparam int EXPECT_ERROR = 32'h100;
  localparam int ALLOW_ERROR = 32'h200;
  localparam int NO_WAIT = 32'h400;
  localparam int AFTER_CORE_RELEASE = 32'h800;

  localparam int READ_EXACT = 0;
  localparam int READ_RANGE = 1;
  localparam int READ_EITHER = 2;
  localparam int READ_BENCH = 3;
  localparam int READ_LIVE = 4;
  localparam int READ_ANY = 5;

  localparam int COUNT_DELIVERIES = 1;
  localparam int COUNT_RX_FRAMES = 2;
  localparam int COUNT_TX_FRAMES = 3;

  localparam int DG_MUST_COMPLETE = 1;
  localparam int DG_EXACT = 2;
  localparam int DG_ALLOW_PRESSURE = 4;
  localparam int DG_ALLOW_TIMEOUT = 8;

  localparam int FAULT_TUSER = 1;
  localparam int FAULT_KEEP_HOLE = 2;
  localparam int FAULT_KEEP_NONLAST = 4;
  localparam int FAULT_KEEP_EMPTY = 8;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real period_ns = 0.980;
  int half_low_ps;
  int half_high_ps;

  // ports
  logic [255:0] mac_rx_tdata = '0;
  logic [31:0] mac_rx_tkeep = '0;
  logic mac_rx_tlast = 1'b0;
  logic mac_rx_tuser = 1'b0;
  logic mac_rx_tvalid = 1'b0;
  logic mac_rx_tready;
  logic [255:0] mac_tx_tdata;
  logic [31:0] mac_tx_tkeep;
  logic mac_tx_tlast;
  logic mac_tx_tvalid;
  logic mac_tx_tready = 1'b1;
  logic [255:0] dma_rx_tdata;
  logic [31:0] dma_rx_tkeep;
  logic dma_rx_tlast;
  logic [127:0] dma_rx_tuser;
  logic dma_rx_tvalid;
  logic dma_rx_tready = 1'b1;
  logic [255:0] dma_tx_tdata = '0;
  logic [31:0] dma_tx_tkeep = '0;
  logic dma_tx_tlast = 1'b0;
  logic [95:0] dma_tx_tuser = '0;
  logic dma_tx_tvalid = 1'b0;
  logic dma_tx_tready;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  foe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .mac_rx_tdata(mac_rx_tdata),
    .mac_rx_tkeep(mac_rx_tkeep),
    .mac_rx_tlast(mac_rx_tlast),
    .mac_rx_tuser(mac_rx_tuser),
    .mac_rx_tvalid(mac_rx_tvalid),
    .mac_rx_tready(mac_rx_tready),
    .mac_tx_tdata(mac_tx_tdata),
    .mac_tx_tkeep(mac_tx_tkeep),
    .mac_tx_tlast(mac_tx_tlast),
    .mac_tx_tvalid(mac_tx_tvalid),
    .mac_tx_tready(mac_tx_tready),
    .dma_rx_tdata(dma_rx_tdata),
    .dma_rx_tkeep(dma_rx_tkeep),
    .dma_rx_tlast(dma_rx_tlast),
    .dma_rx_tuser(dma_rx_tuser),
    .dma_rx_tvalid(dma_rx_tvalid),
    .dma_rx_tready(dma_rx_tready),
    .dma_tx_tdata(dma_tx_tdata),
    .dma_tx_tkeep(dma_tx_tkeep),
    .dma_tx_tlast(dma_tx_tlast),
    .dma_tx_tuser(dma_tx_tuser),
    .dma_tx_tvalid(dma_tx_tvalid),
    .dma_tx_tready(dma_tx_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] cm [0:CASE_WORDS-1];
  string case_name;
  int frame_count;
  int dgram_count;
  int txd_count;
  int txf_count;
  int cmd_count;
  longint watchdog_cycles;
  int frame_at [];
  int dgram_at [];
  int txd_at [];
  int txf_at [];
  int cmd_at [];

  // run state
  longint cycle = 0;
  int errors = 0;
  bit started = 1'b0;
  int core_reset_count = 0;
  int core_release_count = 0;
  int reset_check_edges = 0;
  int checkpoint_index = 0;

  // bench counts, their bases and a short history for live reads
  longint count_deliveries = 0;
  longint count_rx_frames = 0;
  longint count_tx_frames = 0;
  longint base_deliveries = 0;
  longint base_rx_frames = 0;
  longint base_tx_frames = 0;
  longint history_deliveries [0:HISTORY-1];
  longint history_rx_frames [0:HISTORY-1];
  longint history_tx_frames [0:HISTORY-1];

  // figures
  bit window_on = 1'b0;
  realtime rx_first_offer = 0;
  realtime rx_last_accept = 0;
  longint rx_window_beats = 0;
  realtime tx_first_offer = 0;
  realtime tx_last_accept = 0;
  longint tx_window_bits = 0;
  bit rx_window_seen = 1'b0;
  bit tx_window_seen = 1'b0;

  // stop at once, so that no check runs on state left behind by a failure
  bit trace = 1'b0;
  int command_now = -1;
  int apb_command_now = -1;

  task automatic fail(input string message);
    $display("at sequencer command %0d, apb command %0d", command_now, apb_command_now);
    $display("BENCH FAIL %s (run %s, cycle %0d, time %0t)", message, case_name, cycle, $realtime);
    errors++;
    $fatal(1, "bench check failed");
  endtask

  // byte pattern shared with the model
  function automatic logic [7:0] pattern(input logic [31:0] seed, input logic [31:0] index);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + index * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [7:0] word_byte(input int base, input int index);
    logic [31:0] w;
    w = cm[base + index / 4];
    return w[8 * (index % 4) +: 8];
  endfunction

  // frame records
  function automatic int f_header_bytes(input int f);
    return int'(cm[frame_at[f]][7:0]);
  endfunction

  function automatic int f_faults(input int f);
    return int'(cm[frame_at[f]][15:8]);
  endfunction

  function automatic bit f_optional(input int f);
    return cm[frame_at[f]][16];
  endfunction

  function automatic int f_class(input int f);
    return int'(cm[frame_at[f]][31:24]);
  endfunction

  function automatic int f_payload(input int f);
    return int'(cm[frame_at[f] + 1][15:0]);
  endfunction

  function automatic int f_pad(input int f);
    return int'(cm[frame_at[f] + 1][31:16]);
  endfunction

  function automatic int f_offset(input int f);
    return int'(cm[frame_at[f] + 2]);
  endfunction

  function automatic logic [31:0] f_seed(input int f);
    return cm[frame_at[f] + 3];
  endfunction

  function automatic int f_idle(input int f);
    return int'(cm[frame_at[f] + 4][15:0]);
  endfunction

  function automatic int f_exact(input int f);
    return int'(cm[frame_at[f] + 4][31:16]);
  endfunction

  function automatic int f_dgram(input int f);
    return cm[frame_at[f] + 5] == 32'hFFFFFFFF ? -1 : int'(cm[frame_at[f] + 5]);
  endfunction

  function automatic int f_length(input int f);
    return f_header_bytes(f) + f_payload(f) + f_pad(f);
  endfunction

  function automatic logic [7:0] f_byte(input int f, input int j);
    int h;
    int p;
    h = f_header_bytes(f);
    p = f_payload(f);
    if (j < h)
      return word_byte(frame_at[f] + 6, j);
    if (j < h + p)
      return pattern(f_seed(f), 32'(f_offset(f) + j - h));
    return pattern(f_seed(f) ^ 32'h5A5A5A5A, 32'(j - h - p));
  endfunction

  // datagram records
  function automatic logic [87:0] d_key(input int d);
    int b;
    b = dgram_at[d];
    return {cm[b], cm[b + 1], cm[b + 2][15:0], cm[b + 2][23:16]};
  endfunction

  function automatic int d_flags(input int d);
    return int'(cm[dgram_at[d] + 2][31:24]);
  endfunction

  function automatic int d_length(input int d);
    return int'(cm[dgram_at[d] + 3]);
  endfunction

  function automatic logic [31:0] d_seed(input int d);
    return cm[dgram_at[d] + 4];
  endfunction

  function automatic logic [31:0] d_trigger(input int d);
    return cm[dgram_at[d] + 5];
  endfunction

  function automatic int d_done_checkpoint(input int d);
    return int'(cm[dgram_at[d] + 6]);
  endfunction

  function automatic int d_candidates(input int d);
    return int'(cm[dgram_at[d] + 7]);
  endfunction

  function automatic int d_previous(input int d);
    return cm[dgram_at[d] + 9] == 32'hFFFFFFFF ? -1 : int'(cm[dgram_at[d] + 9]);
  endfunction

  function automatic int d_piece_count(input int d);
    return int'(cm[dgram_at[d] + 8]);
  endfunction

  function automatic logic [31:0] d_candidate(input int d, input int k);
    return cm[dgram_at[d] + 10 + k];
  endfunction

  function automatic logic [31:0] d_piece(input int d, input int k);
    return cm[dgram_at[d] + 10 + d_candidates(d) + 2 * k];
  endfunction

  function automatic logic [31:0] d_piece_trigger(input int d, input int k);
    return cm[dgram_at[d] + 10 + d_candidates(d) + 2 * k + 1];
  endfunction

  // flow index {way, set} from the model, all ones where it is not known
  function automatic logic [31:0] d_flow(input int d);
    return cm[dgram_at[d] + 10 + d_candidates(d) + 2 * d_piece_count(d)];
  endfunction

  // transmit records
  function automatic logic [95:0] t_descriptor(input int t);
    int b;
    b = txd_at[t];
    return {cm[b + 2], cm[b + 1], cm[b]};
  endfunction

  function automatic int t_sent(input int t);
    return int'(cm[txd_at[t] + 3]);
  endfunction

  function automatic logic [31:0] t_seed(input int t);
    return cm[txd_at[t] + 4];
  endfunction

  function automatic bit t_alternative(input int t);
    return cm[txd_at[t] + 5][17];
  endfunction

  function automatic int t_first_frame(input int t);
    return cm[txd_at[t] + 6] == 32'hFFFFFFFF ? -1 : int'(cm[txd_at[t] + 6]);
  endfunction

  function automatic int x_header_a(input int x);
    return int'(cm[txf_at[x]][7:0]);
  endfunction

  function automatic int x_header_b(input int x);
    return int'(cm[txf_at[x]][15:8]);
  endfunction

  function automatic int x_dgram(input int x);
    return int'(cm[txf_at[x]][31:16]);
  endfunction

  function automatic int x_data_offset(input int x);
    return int'(cm[txf_at[x] + 1]);
  endfunction

  function automatic int x_data_bytes(input int x);
    return int'(cm[txf_at[x] + 2]);
  endfunction

  function automatic logic [7:0] x_header_byte(input int x, input bit alternative, input int j);
    int base;
    base = txf_at[x] + 3;
    if (alternative)
      base += (x_header_a(x) + 3) / 4;
    return word_byte(base, j);
  endfunction

  // command records
  function automatic logic [31:0] c_word(input int c, input int k);
    return cm[cmd_at[c] + k];
  endfunction

  // checksums
  function automatic logic [15:0] fold(input logic [31:0] total);
    logic [31:0] t;
    t = total;
    while (t > 32'hFFFF)
      t = (t & 32'hFFFF) + (t >> 16);
    return t[15:0];
  endfunction

  function automatic bit same_sum(input logic [15:0] a, input logic [15:0] b);
    return (a == b) || ((a == 16'h0000 || a == 16'hFFFF) && (b == 16'h0000 || b == 16'hFFFF));
  endfunction

  // random ready patterns
  logic [31:0] host_lfsr = 32'h1234ABCD;
  logic [31:0] mac_lfsr = 32'h0BADF00D;
  int host_mode = 0;
  int host_param = 0;
  int mac_mode = 0;
  int mac_param = 0;

  function automatic logic [31:0] lfsr_step(input logic [31:0] lfsr);
    return lfsr * 32'd1103515245 + 32'd12345;
  endfunction

  // the generator steps in the caller, because Verilator drops the update
  // of an inout argument whose variable nothing else reads
  function automatic bit ready_pick(input int mode, input int param, input logic [31:0] lfsr);
    if (mode == 0)
      return 1'b1;
    if (mode == 1)
      return 1'b0;
    return int'(lfsr[23:16]) < param;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.980;
    half_low_ps = int'($floor(period_ns * 1000.0 / 2.0));
    half_high_ps = int'($rtoi(period_ns * 1000.0 + 0.5)) - half_low_ps;
    forever begin
      #(half_low_ps * 1ps) clk = 1'b1;
      #(half_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #3.3ns;
    forever begin
      #5ns pclk = 1'b1;
      #5ns pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    history_deliveries[int'(cycle % HISTORY)] <= count_deliveries;
    history_rx_frames[int'(cycle % HISTORY)] <= count_rx_frames;
    history_tx_frames[int'(cycle % HISTORY)] <= count_tx_frames;
    if (started && cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // no stream transfer while the core is in reset
  always @(posedge clk) begin
    if (started) begin
      if (!rst_n || reset_check_edges > 0) begin
        if (mac_rx_tready || dma_tx_tready || mac_tx_tvalid || dma_rx_tvalid)
          fail($sformatf("stream handshake active in core reset (mac_rx_tready %0b dma_tx_tready %0b mac_tx_tvalid %0b dma_rx_tvalid %0b)",
                         mac_rx_tready, dma_tx_tready, mac_tx_tvalid, dma_rx_tvalid));
      end
      if (!rst_n)
        reset_check_edges <= 2;
      else if (reset_check_edges > 0)
        reset_check_edges <= reset_check_edges - 1;
    end
  end

  // the apb front end resets synchronously, so pready may stay up at the edge
  // that first sees presetn low
  bit presetn_low_before = 1'b0;

  always @(posedge pclk) begin
    if (started && !presetn && presetn_low_before && (apb_pready || apb_pslverr || apb_prdata != 0))
      fail($sformatf("apb outputs not at 0 in apb reset (pready %0b pslverr %0b prdata %08x)",
                     apb_pready, apb_pslverr, apb_prdata));
    if (started && presetn && !presetn_low_before && apb_pready && !(apb_psel && apb_penable))
      fail($sformatf("apb_pready high outside an access phase (psel %0b penable %0b)", apb_psel, apb_penable));
    presetn_low_before <= !presetn;
  end

  // mac_rx_tready may fall only just after a frame of one beat, and for one
  // cycle per such frame over a check window (back-to-back runts space the
  // lost cycles out to every second cycle)
  bit stall_check = 1'b0;
  longint one_beat_cycle = -10;
  int stall_cycles = 0;
  int one_beat_frames = 0;
  int stall_base = 0;
  int one_beat_base = 0;

  always @(posedge clk) begin
    if (started && rst_n && reset_check_edges == 0 && mac_rx_tvalid && !mac_rx_tready) begin
      stall_cycles <= stall_cycles + 1;
      if (stall_check && cycle > one_beat_cycle + 3)
        fail("mac_rx_tready fell with the host ready and no one-beat frame");
    end
    if (mac_rx_tvalid && mac_rx_tready && mac_rx_tlast && rx_beat == 1) begin
      one_beat_cycle <= cycle;
      one_beat_frames <= one_beat_frames + 1;
    end
  end

  // mac receive driver
  int rx_queue [0:QUEUE_DEPTH-1];
  int rx_head = 0;
  int rx_tail = 0;
  int rx_current = -1;
  int rx_beat = 0;
  int rx_idle = 0;
  int rx_reset_seen = 0;
  int rx_last_done = -1;
  int dgram_by_key [logic [87:0]];

  function automatic int frame_beats(input int f);
    int n;
    n = (f_length(f) + 31) / 32;
    if ((f_faults(f) & FAULT_KEEP_EMPTY) != 0)
      n++;
    return n;
  endfunction

  task automatic rx_present(input int f, input int k);
    logic [255:0] data;
    logic [31:0] keep;
    int length;
    int faults;
    int last_beat;
    length = f_length(f);
    faults = f_faults(f);
    last_beat = frame_beats(f) - 1;
    data = '0;
    keep = '0;
    for (int i = 0; i < 32; i++) begin
      int j;
      j = 32 * k + i;
      if (j < length) begin
        data[8 * i +: 8] = f_byte(f, j);
        keep[i] = 1'b1;
      end
    end
    if ((faults & FAULT_KEEP_HOLE) != 0 && k == last_beat) begin
      if (keep[1])
        keep[1] = 1'b0;
      else
        keep[2] = 1'b1;
    end
    if ((faults & FAULT_KEEP_NONLAST) != 0 && k == 0)
      keep[31] = 1'b0;
    mac_rx_tdata <= data;
    mac_rx_tkeep <= keep;
    mac_rx_tlast <= (k == last_beat);
    mac_rx_tuser <= (k == last_beat) && ((faults & FAULT_TUSER) != 0);
    mac_rx_tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (rx_reset_seen != core_reset_count || !rst_n) begin
      rx_reset_seen <= core_reset_count;
      rx_current <= -1;
      mac_rx_tvalid <= 1'b0;
    end else begin
      int current;
      int beat;
      int idle;
      current = rx_current;
      beat = rx_beat;
      idle = rx_idle;
      if (mac_rx_tvalid && mac_rx_tready) begin
        if (window_on) begin
          rx_window_beats <= rx_window_beats + 1;
          rx_last_accept <= $realtime;
        end
        if (mac_rx_tlast) begin
          count_rx_frames <= count_rx_frames + 1;
          rx_last_done <= current;
          current = -1;
        end
      end
      if (!mac_rx_tvalid || mac_rx_tready) begin
        mac_rx_tvalid <= 1'b0;
        if (current < 0 && rx_head != rx_tail) begin
          current = rx_queue[rx_head % QUEUE_DEPTH];
          rx_head <= rx_head + 1;
          beat = 0;
          idle = f_idle(current);
        end
        if (current >= 0) begin
          if (idle > 0) begin
            idle--;
          end else if (beat < frame_beats(current)) begin
            if (beat == 0 && f_dgram(current) >= 0)
              dgram_by_key[d_key(f_dgram(current))] = f_dgram(current);
            rx_present(current, beat);
            beat++;
            if (window_on && !rx_window_seen) begin
              rx_window_seen <= 1'b1;
              rx_first_offer <= $realtime;
            end
          end
        end
      end
      rx_current <= current;
      rx_beat <= beat;
      rx_idle <= idle;
    end
  end

  // host transmit driver
  int tx_queue [0:QUEUE_DEPTH-1];
  int tx_head = 0;
  int tx_tail = 0;
  int tx_current = -1;
  int tx_beat = 0;
  int tx_reset_seen = 0;
  int tx_dgrams_started = 0;

  always @(posedge clk) begin
    if (tx_reset_seen != core_reset_count || !rst_n) begin
      tx_reset_seen <= core_reset_count;
      tx_current <= -1;
      dma_tx_tvalid <= 1'b0;
    end else begin
      int current;
      int beat;
      current = tx_current;
      beat = tx_beat;
      if (dma_tx_tvalid && dma_tx_tready && dma_tx_tlast)
        current = -1;
      if (!dma_tx_tvalid || dma_tx_tready) begin
        dma_tx_tvalid <= 1'b0;
        if (current < 0 && tx_head != tx_tail) begin
          current = tx_queue[tx_head % QUEUE_DEPTH];
          tx_head <= tx_head + 1;
          beat = 0;
          tx_dgrams_started <= current + 1;
        end
        if (current >= 0) begin
          int sent;
          int beats;
          logic [255:0] data;
          logic [31:0] keep;
          sent = t_sent(current);
          beats = (sent + 31) / 32;
          if (beat < beats) begin
            data = '0;
            keep = '0;
            for (int i = 0; i < 32; i++) begin
              if (32 * beat + i < sent) begin
                data[8 * i +: 8] = pattern(t_seed(current), 32'(32 * beat + i));
                keep[i] = 1'b1;
              end
            end
            dma_tx_tdata <= data;
            dma_tx_tkeep <= keep;
            dma_tx_tlast <= (beat == beats - 1);
            dma_tx_tuser <= (beat == 0) ? t_descriptor(current) : ~t_descriptor(current);
            dma_tx_tvalid <= 1'b1;
            beat++;
            if (window_on && !tx_window_seen) begin
              tx_window_seen <= 1'b1;
              tx_first_offer <= $realtime;
            end
          end
        end
      end
      tx_current <= current;
      tx_beat <= beat;
    end
  end

  // host receive side
  byte unsigned rxo_buffer [0:BUFFER_BYTES-1];
  int rxo_length = 0;
  int rxo_reset_seen = 0;
  bit rxo_stalled = 1'b0;
  logic [255:0] rxo_held_data;
  logic [31:0] rxo_held_keep;
  logic rxo_held_last;
  logic [127:0] rxo_held_user;
  int rx_exact_pointer = 0;
  longint last_trigger = -1;
  int deliveries_checked = 0;
  int dgram_offset [];
  int dgram_pieces [];
  int dgram_flow [];
  bit dgram_done [];
  bit dgram_abandoned [];

  function automatic bit keep_is_prefix(input logic [31:0] keep, input bit last);
    bit seen_zero;
    if (!last)
      return keep == 32'hFFFFFFFF;
    if (keep == 0)
      return 1'b0;
    seen_zero = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (!keep[i])
        seen_zero = 1'b1;
      else if (seen_zero)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int buffer_word(input int j);
    return (int'(rxo_buffer[j]) << 8) | int'(rxo_buffer[j + 1]);
  endfunction

  function automatic logic [15:0] buffer_sum(input int first, input int count);
    logic [31:0] total;
    total = 0;
    for (int j = 0; j < count; j += 2) begin
      total += 32'(rxo_buffer[first + j]) << 8;
      if (j + 1 < count)
        total += 32'(rxo_buffer[first + j + 1]);
      if (total[31])
        total = 32'(fold(total));
    end
    return fold(total);
  endfunction

  function automatic bit exact_matches(input int p, input int status, input int length);
    if (f_class(p) != status || f_exact(p) != length)
      return 1'b0;
    for (int j = 0; j < length; j++)
      if (rxo_buffer[j] != f_byte(p, j))
        return 1'b0;
    return 1'b1;
  endfunction

  // name the frame that a wrong delivery belongs to, if any
  function automatic string exact_hint(input int p, input int status, input int length);
    for (int q = p + 1; q <= rx_last_done && q < p + 200; q++)
      if ((f_class(q) == 1 || f_class(q) == 2) && exact_matches(q, status, length))
        return $sformatf("; it is frame %0d, so frame %0d and any whole frames between were not delivered", q, p);
    return "; it matches no later frame";
  endfunction

  task automatic check_exact(input int status, input logic [127:0] user, input int length);
    int p;
    bit matched;
    int mismatch_at;
    p = rx_exact_pointer;
    matched = 1'b0;
    mismatch_at = -1;
    while (!matched) begin
      if (p > rx_last_done)
        fail($sformatf("delivery with status %0d and %0d bytes matches no received frame (next expected frame %0d)",
                       status, length, rx_exact_pointer));
      if (f_class(p) == 1 || f_class(p) == 2) begin
        mismatch_at = -1;
        if (f_class(p) != status)
          mismatch_at = -2;
        else if (f_exact(p) != length)
          mismatch_at = -3;
        else begin
          for (int j = 0; j < length; j++) begin
            if (rxo_buffer[j] != f_byte(p, j)) begin
              mismatch_at = j;
              break;
            end
          end
        end
        if (mismatch_at == -1)
          matched = 1'b1;
        else if (!f_optional(p)) begin
          if (mismatch_at == -2)
            fail($sformatf("frame %0d delivered with status %0d, expected %0d%s", p, status, f_class(p),
                           exact_hint(p, status, length)));
          else if (mismatch_at == -3)
            fail($sformatf("frame %0d delivered with %0d bytes, expected %0d (status %0d)%s", p, length, f_exact(p), status,
                           exact_hint(p, status, length)));
          else
            fail($sformatf("frame %0d delivered with byte %0d = %02x, expected %02x%s", p, mismatch_at,
                           rxo_buffer[mismatch_at], f_byte(p, mismatch_at), exact_hint(p, status, length)));
        end else
          p++;
      end else
        p++;
    end
    if (user[47:32] != 0 || user[56:48] != 0)
      fail($sformatf("frame %0d descriptor offset %0d flow %0d, expected 0", p, user[47:32], user[56:48]));
    if (status == 1) begin
      int l2;
      int ihl;
      l2 = (buffer_word(12) == 16'h8100) ? 18 : 14;
      ihl = int'(rxo_buffer[l2] & 8'h0F);
      if (!same_sum(user[79:64], buffer_sum(l2 + 4 * ihl, length - l2 - 4 * ihl)))
        fail($sformatf("frame %0d descriptor checksum %04x, expected %04x", p, user[79:64],
                       buffer_sum(l2 + 4 * ihl, length - l2 - 4 * ihl)));
      if (int'(user[95:80]) != buffer_word(l2 + 4))
        fail($sformatf("frame %0d descriptor identification %04x, expected %04x", p, user[95:80], buffer_word(l2 + 4)));
    end else if (user[95:64] != 0)
      fail($sformatf("non-IPv4 frame %0d descriptor checksum/identification %08x, expected 0", p, user[95:64]));
    if (longint'(p) <= last_trigger)
      fail($sformatf("frame %0d delivered after a later frame's delivery (%0d)", p, last_trigger));
    last_trigger = p;
    rx_exact_pointer = p + 1;
  endtask

  // A key can name several datagrams over a run (a late fragment after the
  // datagram closed, or the identification used again). Of the started ones,
  // take the oldest open one that has a fragment at the piece's offset and
  // whose next offset and payload match the piece.
  function automatic bit starts_at(input int d, input int offset);
    for (int k = 0; k < d_candidates(d); k++) begin
      logic [31:0] candidate;
      candidate = d_candidate(d, k);
      if (int'(candidate[15:0]) == offset)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pick_datagram(input int newest, input int offset, input int payload, input int header);
    int d;
    int chosen;
    bit same;
    chosen = newest;
    d = newest;
    for (int depth = 0; depth < 16 && d >= 0; depth++) begin
      if (!dgram_done[d] && !dgram_abandoned[d] && dgram_offset[d] == offset
          && offset + payload <= d_length(d) && payload > 0 && starts_at(d, offset)) begin
        same = 1'b1;
        for (int i = 0; i < payload && same; i++)
          if (rxo_buffer[header + i] != pattern(d_seed(d), 32'(offset + i)))
            same = 1'b0;
        if (same)
          chosen = d;
      end
      d = d_previous(d);
    end
    return chosen;
  endfunction

  task automatic check_piece(input int status, input logic [127:0] user, input int length);
    int l2;
    int ihl;
    int header;
    int total_length;
    int flags;
    int fragment_offset;
    int payload;
    int d;
    int offset;
    int flow;
    int found;
    bit last;
    logic [87:0] key;
    logic [15:0] sum;
    if (length < 34)
      fail($sformatf("reassembly delivery of %0d bytes is too short", length));
    l2 = 14;
    if (buffer_word(12) == 16'h8100)
      l2 = 18;
    if (buffer_word(l2 - 2) != 16'h0800)
      fail($sformatf("reassembly delivery (status %0d) is not IPv4", status));
    ihl = int'(rxo_buffer[l2] & 8'h0F);
    header = l2 + 4 * ihl;
    total_length = buffer_word(l2 + 2);
    flags = buffer_word(l2 + 6);
    fragment_offset = (flags & 16'h1FFF) * 8;
    key = {rxo_buffer[l2 + 12], rxo_buffer[l2 + 13], rxo_buffer[l2 + 14], rxo_buffer[l2 + 15],
           rxo_buffer[l2 + 16], rxo_buffer[l2 + 17], rxo_buffer[l2 + 18], rxo_buffer[l2 + 19],
           rxo_buffer[l2 + 4], rxo_buffer[l2 + 5], rxo_buffer[l2 + 9]};
    if (!dgram_by_key.exists(key))
      fail($sformatf("delivery (status %0d, %0d bytes) for a datagram never sent, key %022x", status, length, key));
    d = pick_datagram(dgram_by_key[key], fragment_offset, length - (l2 + 4 * ihl), l2 + 4 * ihl);
    if (dgram_abandoned[d])
      fail($sformatf("datagram %0d delivered after the core reset that abandoned it", d));
    if (dgram_done[d])
      fail($sformatf("datagram %0d delivered again after it was complete", d));
    if ((rxo_buffer[l2] >> 4) != 4 || ihl < 5 || header > length)
      fail($sformatf("datagram %0d delivery has a bad IPv4 version or header length", d));
    if (total_length != length - l2)
      fail($sformatf("datagram %0d delivery total length %0d, bytes after the Ethernet header %0d", d, total_length, length - l2));
    if (fold(32'(buffer_sum(l2, 4 * ihl))) != 16'hFFFF)
      fail($sformatf("datagram %0d delivery header checksum is wrong", d));
    offset = dgram_offset[d];
    payload = length - header;
    last = (offset + payload == d_length(d));
    if (fragment_offset != offset || int'(user[47:32]) != offset)
      fail($sformatf("datagram %0d piece at offset %0d (descriptor %0d), expected %0d", d, fragment_offset, user[47:32], offset));
    if (offset + payload > d_length(d))
      fail($sformatf("datagram %0d piece [%0d, %0d) runs past its length %0d", d, offset, offset + payload, d_length(d)));
    if (payload <= 0)
      fail($sformatf("datagram %0d piece at %0d is empty", d, offset));
    if (flags[13] == last)
      fail($sformatf("datagram %0d piece at %0d has MF %0d, expected %0d", d, offset, flags[13], !last));

    // the header is the one of the fragment that starts the piece
    found = 0;
    for (int k = 0; k < d_candidates(d) && found == 0; k++) begin
      logic [31:0] candidate;
      int f;
      bit same;
      candidate = d_candidate(d, k);
      f = int'(candidate[31:16]);
      if (int'(candidate[15:0]) == offset && f_header_bytes(f) == header) begin
        same = 1'b1;
        for (int j = 0; j < header; j++) begin
          logic [7:0] expected;
          logic [7:0] mask;
          expected = f_byte(f, j);
          mask = 8'hFF;
          if (j == l2 + 2 || j == l2 + 3 || j == l2 + 7 || j == l2 + 10 || j == l2 + 11)
            mask = 8'h00;
          if (j == l2 + 6)
            mask = 8'hC0;
          if ((rxo_buffer[j] & mask) != (expected & mask))
            same = 1'b0;
        end
        if (same)
          found = 1;
      end
    end
    if (found == 0)
      fail($sformatf("datagram %0d piece at %0d: headers differ from the fragment that starts there", d, offset));

    for (int i = 0; i < payload; i++) begin
      if (rxo_buffer[header + i] != pattern(d_seed(d), 32'(offset + i)))
        fail($sformatf("datagram %0d payload byte %0d = %02x, expected %02x", d, offset + i,
                       rxo_buffer[header + i], pattern(d_seed(d), 32'(offset + i))));
    end

    // status against the delivery rules
    if (last && status != 0)
      fail($sformatf("datagram %0d final piece has status %0d", d, status));
    if (!last) begin
      if (status == 0)
        fail($sformatf("datagram %0d piece [%0d, %0d) of %0d has status complete", d, offset, offset + payload, d_length(d)));
      if (status == 3 && payload < 16384)
        fail($sformatf("datagram %0d 16 KB delivery holds only %0d bytes", d, payload));
      if ((status == 4 || status == 5) && payload >= 16384)
        fail($sformatf("datagram %0d status %0d delivery holds %0d bytes, beyond 16 KB", d, status, payload));
    end
    if ((d_flags(d) & DG_EXACT) != 0) begin
      logic [31:0] expected;
      if (dgram_pieces[d] >= d_piece_count(d))
        fail($sformatf("datagram %0d delivers an unexpected piece %0d at offset %0d (status %0d)", d, dgram_pieces[d], offset, status));
      expected = d_piece(d, dgram_pieces[d]);
      if (int'(expected[15:0]) != offset || int'(expected[18:16]) != status)
        fail($sformatf("datagram %0d piece %0d at offset %0d status %0d, expected offset %0d status %0d",
                       d, dgram_pieces[d], offset, status, expected[15:0], expected[18:16]));
    end else begin
      if (status == 4 && (d_flags(d) & DG_ALLOW_PRESSURE) == 0)
        fail($sformatf("datagram %0d delivered for buffer pressure at %0d, with the buffer far from full", d, offset));
      if (status == 5 && (d_flags(d) & DG_ALLOW_TIMEOUT) == 0)
        fail($sformatf("datagram %0d timed out at %0d", d, offset));
    end

    // descriptor
    flow = int'(user[56:48]);
    if (dgram_pieces[d] > 0 && flow != dgram_flow[d])
      fail($sformatf("datagram %0d flow index changed from %0d to %0d", d, dgram_flow[d], flow));
    if (d_flow(d) != 32'hFFFFFFFF && flow != int'(d_flow(d)))
      fail($sformatf("datagram %0d piece at %0d has flow index way %0d set %0d, expected way %0d set %0d",
                     d, offset, flow / 256, flow % 256, d_flow(d) / 256, d_flow(d) % 256));
    sum = buffer_sum(header, payload);
    if (!same_sum(user[79:64], sum))
      fail($sformatf("datagram %0d piece at %0d descriptor checksum %04x, expected %04x", d, offset, user[79:64], sum));
    if (user[95:80] != key[23:8])
      fail($sformatf("datagram %0d descriptor identification %04x, expected %04x", d, user[95:80], key[23:8]));
    // deliveries leave in the order of the frames that caused them
    begin
      logic [31:0] trigger;
      trigger = 32'hFFFFFFFF;
      if ((d_flags(d) & DG_EXACT) != 0)
        trigger = d_piece_trigger(d, dgram_pieces[d]);
      else if (status == 0)
        trigger = d_trigger(d);
      if (trigger != 32'hFFFFFFFF) begin
        if (longint'(trigger) <= last_trigger)
          fail($sformatf("datagram %0d piece at %0d (caused by frame %0d) left after a delivery caused by frame %0d",
                         d, offset, trigger, last_trigger));
        last_trigger = longint'(trigger);
      end
    end
    dgram_flow[d] = flow;
    dgram_offset[d] = offset + payload;
    dgram_pieces[d]++;
    if (last)
      dgram_done[d] = 1'b1;
  endtask

  task automatic check_delivery(input logic [127:0] user);
    int status;
    status = int'(user[18:16]);
    if (trace)
      $display("trace %0t delivery status %0d bytes %0d offset %0d flow %0d ident %04x", $realtime,
               user[18:16], user[15:0], user[47:32], user[56:48], user[95:80]);
    if (user[31:19] != 0 || user[63:57] != 0 || user[127:96] != 0)
      fail($sformatf("descriptor reserved bits set: %032x", user));
    if (int'(user[15:0]) != rxo_length)
      fail($sformatf("descriptor length %0d, delivery bytes %0d", user[15:0], rxo_length));
    if (status == 1 || status == 2)
      check_exact(status, user, rxo_length);
    else if (status == 0 || status == 3 || status == 4 || status == 5)
      check_piece(status, user, rxo_length);
    else
      fail($sformatf("descriptor status %0d", status));
    deliveries_checked++;
  endtask

  always @(posedge clk) begin
    if (rxo_reset_seen != core_reset_count || !rst_n) begin
      rxo_reset_seen <= core_reset_count;
      rxo_length = 0;
      rxo_stalled <= 1'b0;
    end else begin
      if (rxo_stalled) begin
        if (!dma_rx_tvalid || dma_rx_tdata != rxo_held_data || dma_rx_tkeep != rxo_held_keep
            || dma_rx_tlast != rxo_held_last || dma_rx_tuser != rxo_held_user)
          fail("dma_rx beat changed or withdrawn while dma_rx_tready was low");
      end
      rxo_stalled <= dma_rx_tvalid && !dma_rx_tready;
      rxo_held_data <= dma_rx_tdata;
      rxo_held_keep <= dma_rx_tkeep;
      rxo_held_last <= dma_rx_tlast;
      rxo_held_user <= dma_rx_tuser;
      if (dma_rx_tvalid && dma_rx_tready) begin
        if (!keep_is_prefix(dma_rx_tkeep, dma_rx_tlast))
          fail($sformatf("dma_rx_tkeep %08x on a %s beat", dma_rx_tkeep, dma_rx_tlast ? "last" : "middle"));
        if (rxo_length + 32 > BUFFER_BYTES)
          fail("delivery longer than any datagram");
        for (int i = 0; i < 32; i++) begin
          if (dma_rx_tkeep[i]) begin
            rxo_buffer[rxo_length] = dma_rx_tdata[8 * i +: 8];
            rxo_length++;
          end
        end
        if (dma_rx_tlast) begin
          check_delivery(dma_rx_tuser);
          count_deliveries <= count_deliveries + 1;
          rxo_length = 0;
        end
      end
    end
    host_lfsr <= lfsr_step(host_lfsr);
    dma_rx_tready <= ready_pick(host_mode, host_param, lfsr_step(host_lfsr));
  end

  // mac transmit side
  byte unsigned txo_buffer [0:4095];
  int txo_length = 0;
  int txo_reset_seen = 0;
  bit txo_stalled = 1'b0;
  logic [255:0] txo_held_data;
  logic [31:0] txo_held_keep;
  logic txo_held_last;
  int tx_expect_pointer = 0;
  int tx_choice [];
  bit tx_new_seen = 1'b0;
  int tx_pace = 0;
  longint tx_last_start = -1;
  int tx_last_dgram = -1;

  function automatic bit tx_frame_matches(input int x, input bit alternative, output int bad);
    int header;
    int t;
    int l2;
    header = alternative ? x_header_b(x) : x_header_a(x);
    t = x_dgram(x);
    bad = -1;
    if (txo_length != header + x_data_bytes(x)) begin
      bad = -2;
      return 1'b0;
    end
    l2 = (x_header_byte(x, alternative, 12) == 8'h81 && x_header_byte(x, alternative, 13) == 8'h00) ? 18 : 14;
    for (int j = 0; j < header; j++) begin
      if (j != l2 + 10 && j != l2 + 11 && txo_buffer[j] != x_header_byte(x, alternative, j)) begin
        bad = j;
        return 1'b0;
      end
    end
    for (int i = 0; i < x_data_bytes(x); i++) begin
      int position;
      logic [7:0] expected;
      position = x_data_offset(x) + i;
      expected = position < t_sent(t) ? pattern(t_seed(t), 32'(position)) : 8'h00;
      if (txo_buffer[header + i] != expected) begin
        bad = header + i;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_tx_frame();
    int x;
    int t;
    int bad;
    int l2;
    int ihl;
    logic [31:0] total;
    bit alternative;
    x = tx_expect_pointer;
    l2 = (txo_buffer[12] == 8'h81 && txo_buffer[13] == 8'h00) ? 18 : 14;
    if (x >= txf_count)
      fail($sformatf("unexpected mac_tx frame of %0d bytes, identification %02x%02x, offset field %02x%02x",
                     txo_length, txo_buffer[l2 + 4], txo_buffer[l2 + 5], txo_buffer[l2 + 6], txo_buffer[l2 + 7]));
    t = x_dgram(x);
    if (t >= tx_dgrams_started)
      fail($sformatf("unexpected mac_tx frame of %0d bytes, identification %02x%02x, offset field %02x%02x, while frame %0d of datagram %0d (identification %04x) was due and that datagram was not yet offered",
                     txo_length, txo_buffer[l2 + 4], txo_buffer[l2 + 5], txo_buffer[l2 + 6], txo_buffer[l2 + 7],
                     x, t, t_descriptor(t)[55:40]));
    alternative = 1'b0;
    if (t_alternative(t) && tx_choice[t] < 0) begin
      if (!tx_new_seen && tx_frame_matches(x, 1'b0, bad))
        tx_choice[t] = 0;
      else if (tx_frame_matches(x, 1'b1, bad))
        tx_choice[t] = 1;
      else
        tx_choice[t] = tx_new_seen ? 1 : 0;
      if (tx_choice[t] == 1)
        tx_new_seen = 1'b1;
    end
    if (t_alternative(t))
      alternative = tx_choice[t] == 1;
    if (!tx_frame_matches(x, alternative, bad)) begin
      if (bad == -2)
        fail($sformatf("mac_tx frame %0d (datagram %0d, identification %04x) has %0d bytes, expected %0d",
                       x, t, t_descriptor(t)[55:40], txo_length,
                       (alternative ? x_header_b(x) : x_header_a(x)) + x_data_bytes(x)));
      else if (bad < (alternative ? x_header_b(x) : x_header_a(x)))
        fail($sformatf("mac_tx frame %0d (datagram %0d) header byte %0d = %02x, expected %02x", x, t, bad,
                       txo_buffer[bad], x_header_byte(x, alternative, bad)));
      else
        fail($sformatf("mac_tx frame %0d (datagram %0d) data byte %0d = %02x", x, t, bad, txo_buffer[bad]));
    end
    l2 = (txo_buffer[12] == 8'h81 && txo_buffer[13] == 8'h00) ? 18 : 14;
    ihl = int'(txo_buffer[l2] & 8'h0F);
    total = 0;
    for (int j = 0; j < 4 * ihl; j += 2)
      total += (32'(txo_buffer[l2 + j]) << 8) | 32'(txo_buffer[l2 + j + 1]);
    if (fold(total) != 16'hFFFF)
      fail($sformatf("mac_tx frame %0d (datagram %0d) IPv4 header checksum is wrong", x, t));
    tx_expect_pointer = x + 1;
  endtask

  always @(posedge clk) begin
    if (txo_reset_seen != core_reset_count || !rst_n) begin
      txo_reset_seen <= core_reset_count;
      txo_length = 0;
      txo_stalled <= 1'b0;
    end else begin
      if (txo_stalled) begin
        if (!mac_tx_tvalid || mac_tx_tdata != txo_held_data || mac_tx_tkeep != txo_held_keep
            || mac_tx_tlast != txo_held_last)
          fail("mac_tx beat changed or withdrawn while mac_tx_tready was low");
      end
      txo_stalled <= mac_tx_tvalid && !mac_tx_tready;
      txo_held_data <= mac_tx_tdata;
      txo_held_keep <= mac_tx_tkeep;
      txo_held_last <= mac_tx_tlast;
      if (mac_tx_tvalid && mac_tx_tready) begin
        // frames of one datagram leave at a fixed pace where a run asks for it
        if (txo_length == 0 && tx_pace > 0 && tx_expect_pointer < txf_count) begin
          if (tx_last_start >= 0 && x_dgram(tx_expect_pointer) == tx_last_dgram
              && cycle - tx_last_start != longint'(tx_pace))
            fail($sformatf("mac_tx frame %0d began %0d cycles after the one before, expected %0d",
                           tx_expect_pointer, cycle - tx_last_start, tx_pace));
          tx_last_start = cycle;
          tx_last_dgram = x_dgram(tx_expect_pointer);
        end
        if (!keep_is_prefix(mac_tx_tkeep, mac_tx_tlast))
          fail($sformatf("mac_tx_tkeep %08x on a %s beat", mac_tx_tkeep, mac_tx_tlast ? "last" : "middle"));
        if (txo_length + 32 > 4096)
          fail("mac_tx frame longer than 4096 bytes");
        for (int i = 0; i < 32; i++) begin
          if (mac_tx_tkeep[i]) begin
            txo_buffer[txo_length] = mac_tx_tdata[8 * i +: 8];
            txo_length++;
          end
        end
        if (mac_tx_tlast) begin
          check_tx_frame();
          count_tx_frames <= count_tx_frames + 1;
          if (window_on) begin
            tx_window_bits <= tx_window_bits + 8 * txo_length;
            tx_last_accept <= $realtime;
          end
          txo_length = 0;
        end
      end
    end
    mac_lfsr <= lfsr_step(mac_lfsr);
    mac_tx_tready <= ready_pick(mac_mode, mac_param, lfsr_step(mac_lfsr));
  end

  // apb master
  int apb_queue [0:QUEUE_DEPTH-1];
  int apb_release_mark [0:QUEUE_DEPTH-1];
  int apb_head = 0;

  int apb_tail = 0;
  bit apb_busy = 1'b0;

  function automatic longint bench_count(input int code);
    case (code)
      COUNT_DELIVERIES: return count_deliveries - base_deliveries;
      COUNT_RX_FRAMES: return count_rx_frames - base_rx_frames;
      COUNT_TX_FRAMES: return count_tx_frames - base_tx_frames;
      default: return -1;
    endcase
  endfunction

  function automatic longint bench_history(input int code, input longint at);
    int slot;
    if (at < 0)
      at = 0;
    slot = int'(at % HISTORY);
    case (code)
      COUNT_DELIVERIES: return history_deliveries[slot] - base_deliveries;
      COUNT_RX_FRAMES: return history_rx_frames[slot] - base_rx_frames;
      COUNT_TX_FRAMES: return history_tx_frames[slot] - base_tx_frames;
      default: return -1;
    endcase
  endfunction

  function automatic string access_name(input int op);
    if (op == OP_APB_WRITE)
      return "write";
    return "read";
  endfunction

  // the master changes its outputs on the falling edge of pclk, so that no
  // process resumed on the rising edge can race the block's sampling
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit done, output logic [31:0] read_data, output bit error);
    int waited;
    if (trace)
      $display("trace %0t apb %s %03x begins", $realtime, access_name(write ? OP_APB_WRITE : OP_APB_READ), address);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    done = 1'b0;
    read_data = 0;
    error = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    while (!done) begin
      @(posedge pclk);
      if (!presetn) begin
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
      @(negedge pclk);
      if (done) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      waited++;
      if (waited > 5000)
        fail($sformatf("apb %s of %03x never completed", access_name(write ? OP_APB_WRITE : OP_APB_READ), address));
    end
  endtask

  task automatic apb_command(input int c);
    int op;
    int flags;
    logic [11:0] address;
    bit done;
    bit error;
    logic [31:0] data;
    longint live_low;
    op = int'(c_word(c, 0) & 32'hFF);
    flags = int'(c_word(c, 0) & 32'hFFFFFF00);
    address = c_word(c, 1)[11:0];
    apb_command_now = c;
    // the history holds 64 cycles, so take the lower bound before the access
    live_low = bench_history(int'(c_word(c, 3)), cycle - LIVE_LAG);
    if (op == OP_APB_POLL) begin
      int tries;
      tries = 0;
      forever begin
        apb_transfer(1'b0, address, 0, done, data, error);
        if (done && !error && (data & c_word(c, 2)) == c_word(c, 3))
          break;
        tries++;
        if (tries > int'(c_word(c, 4)))
          fail($sformatf("apb poll of %03x: %08x never matched %08x under %08x", address, data, c_word(c, 3), c_word(c, 2)));
      end
      return;
    end
    if (op == OP_APB_WRITE)
      apb_transfer(1'b1, address, c_word(c, 2), done, data, error);
    else
      apb_transfer(1'b0, address, 0, done, data, error);
    if (trace)
      $display("trace %0t apb command %0d %s %03x data %08x pslverr %0b%s", $realtime, c,
               access_name(op), address, op == OP_APB_WRITE ? c_word(c, 2) : data, error,
               done ? "" : " abandoned");
    if (!done)
      return;
    if (error && data != 0)
      fail($sformatf("apb access to %03x ended with pslverr and prdata %08x", address, data));
    if ((flags & EXPECT_ERROR) != 0) begin
      if (!error)
        fail($sformatf("apb %s %03x completed without pslverr (prdata %08x)", access_name(op), address, data));
      return;
    end
    if (error) begin
      if ((flags & ALLOW_ERROR) == 0)
        fail($sformatf("apb %s %03x ended with pslverr", access_name(op), address));
      return;
    end
    if (op == OP_APB_WRITE)
      return;
    begin
      int mode;
      logic [31:0] a;
      logic [31:0] b;
      longint value;
      longint low;
      longint high;
      mode = int'(c_word(c, 2));
      a = c_word(c, 3);
      b = c_word(c, 4);
      value = longint'(data);
      case (mode)
        READ_EXACT: begin
          if ((data & b) != (a & b))
            fail($sformatf("apb read %03x = %08x, expected %08x (mask %08x)", address, data, a, b));
        end
        READ_RANGE: begin
          if (data < a || data > b)
            fail($sformatf("apb read %03x = %0d, expected %0d to %0d", address, data, a, b));
        end
        READ_EITHER: begin
          if (data != a && data != b)
            fail($sformatf("apb read %03x = %08x, expected %08x or %08x", address, data, a, b));
        end
        READ_BENCH: begin
          if (value != ((bench_count(int'(a)) + longint'(b)) & 64'hFFFFFFFF))
            fail($sformatf("apb read %03x = %0d, the bench counted %0d", address, data, bench_count(int'(a)) + longint'(b)));
        end
        READ_LIVE: begin
          low = live_low;
          high = bench_count(int'(a)) + longint'(b);
          if (value < low || value > high)
            fail($sformatf("apb read %03x = %0d during traffic, the bench counted %0d to %0d", address, data, low, high));
        end
        READ_ANY: ;
        default: fail($sformatf("apb read %03x with unknown check %0d", address, mode));
      endcase
    end
  endtask

  // an access marked for the core reset release begins as rst_n rises, so the
  // block samples its setup phase at the first pclk edge after the release
  initial begin : apb_master
    forever begin
      @(negedge pclk or posedge rst_n);
      if (presetn && apb_head != apb_tail) begin
        int c;
        c = apb_queue[apb_head % QUEUE_DEPTH];
        if ((c_word(c, 0) & AFTER_CORE_RELEASE) == 0
            || (rst_n && core_release_count > apb_release_mark[apb_head % QUEUE_DEPTH])) begin
          apb_busy = 1'b1;
          apb_command(c);
          apb_head++;
          apb_busy = 1'b0;
        end
      end
    end
  end

  // sequencer state tests
  function automatic bit rx_idle_now();
    return rx_head == rx_tail && rx_current < 0 && !mac_rx_tvalid;
  endfunction

  function automatic bit tx_idle_now();
    return tx_head == tx_tail && tx_current < 0 && !dma_tx_tvalid;
  endfunction

  function automatic bit outputs_idle_now();
    return !dma_rx_tvalid && !mac_tx_tvalid && rxo_length == 0 && txo_length == 0;
  endfunction

  task automatic wait_apb_idle();
    while (apb_head != apb_tail || apb_busy)
      @(posedge clk);
  endtask

  task automatic abandon_for_reset(input int rx_next, input int tx_next, input int dgram_first);
    core_reset_count++;
    rx_head = rx_tail;
    tx_head = tx_tail;
    rx_exact_pointer = rx_next;
    tx_expect_pointer = tx_next;
    for (int d = 0; d < dgram_first && d < dgram_count; d++)
      dgram_abandoned[d] = 1'b1;
    base_deliveries = count_deliveries;
    base_rx_frames = count_rx_frames;
    base_tx_frames = count_tx_frames;
    last_trigger = longint'(rx_next) - 1;
  endtask

  task automatic check_gated();
    #10ps;
    if (mac_rx_tready || dma_tx_tready || mac_tx_tvalid || dma_rx_tvalid)
      fail($sformatf("stream handshake outputs not gated right after core reset assertion (mac_rx_tready %0b dma_tx_tready %0b mac_tx_tvalid %0b dma_rx_tvalid %0b)",
                     mac_rx_tready, dma_tx_tready, mac_tx_tvalid, dma_rx_tvalid));
  endtask

  task automatic checkpoint(input int frames, input int dgrams, input int txfs);
    int p;
    p = rx_exact_pointer;
    while (p < frames) begin
      if ((f_class(p) == 1 || f_class(p) == 2) && !f_optional(p))
        fail($sformatf("checkpoint %0d: frame %0d was never delivered", checkpoint_index, p));
      p++;
    end
    for (int d = 0; d < dgrams; d++) begin
      if (dgram_abandoned[d])
        continue;
      if ((d_flags(d) & DG_MUST_COMPLETE) != 0 && d_done_checkpoint(d) <= checkpoint_index && !dgram_done[d])
        fail($sformatf("checkpoint %0d: datagram %0d is not complete (%0d of %0d bytes in %0d pieces)",
                       checkpoint_index, d, dgram_offset[d], d_length(d), dgram_pieces[d]));
      if ((d_flags(d) & DG_EXACT) != 0) begin
        int due;
        due = 0;
        for (int k = 0; k < d_piece_count(d); k++) begin
          logic [31:0] piece;
          piece = d_piece(d, k);
          if (int'(piece[31:24]) <= checkpoint_index)
            due++;
        end
        if (dgram_pieces[d] < due)
          fail($sformatf("checkpoint %0d: datagram %0d delivered %0d pieces, %0d expected", checkpoint_index, d, dgram_pieces[d], due));
      end
    end
    if (tx_expect_pointer < txfs)
      fail($sformatf("checkpoint %0d: mac_tx sent %0d frames, %0d expected", checkpoint_index, tx_expect_pointer, txfs));
    checkpoint_index++;
  endtask

  task automatic print_figures();
    real rx_window;
    real tx_window;
    if (deliveries_checked != count_deliveries)
      fail("not every delivery was checked");
    if (!rx_window_seen || !tx_window_seen)
      fail("workload window saw no traffic");
    rx_window = (rx_last_accept - rx_first_offer) / 1ns + period_ns;
    tx_window = (tx_last_accept - tx_first_offer) / 1ns + period_ns;
    $display("FIGURE rx_gbps %0.2f", 256.0 * real'(rx_window_beats) / rx_window);
    $display("FIGURE tx_gbps %0.2f", real'(tx_window_bits) / tx_window);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_command(input int c);
    int op;
    op = int'(c_word(c, 0) & 32'hFF);
    case (op)
      OP_SEND_RX: begin
        for (int k = 0; k < int'(c_word(c, 2)); k++) begin
          rx_queue[rx_tail % QUEUE_DEPTH] = int'(c_word(c, 1)) + k;
          rx_tail++;
        end
      end
      OP_SEND_RX_REPEAT: begin
        // the group is queued again and again, never more than the queue holds
        for (int r = 0; r < int'(c_word(c, 3)); r++) begin
          for (int k = 0; k < int'(c_word(c, 2)); k++) begin
            while (rx_tail - rx_head >= QUEUE_DEPTH - 1)
              @(posedge clk);
            rx_queue[rx_tail % QUEUE_DEPTH] = int'(c_word(c, 1)) + k;
            rx_tail++;
          end
        end
      end
      OP_SEND_TX: begin
        for (int k = 0; k < int'(c_word(c, 2)); k++) begin
          tx_queue[tx_tail % QUEUE_DEPTH] = int'(c_word(c, 1)) + k;
          tx_tail++;
        end
      end
      OP_APB_WRITE, OP_APB_READ, OP_APB_POLL: begin
        apb_queue[apb_tail % QUEUE_DEPTH] = c;
        apb_release_mark[apb_tail % QUEUE_DEPTH] = core_release_count;
        apb_tail++;
        if ((c_word(c, 0) & NO_WAIT) == 0)
          wait_apb_idle();
      end
      OP_WAIT_APB: wait_apb_idle();
      OP_WAIT_CYCLES: repeat (int'(c_word(c, 1))) @(posedge clk);
      OP_WAIT_IDLE: begin
        int quiet;
        longint spent;
        quiet = 0;
        spent = 0;
        while (quiet < int'(c_word(c, 1))) begin
          @(posedge clk);
          spent++;
          if (rx_idle_now() && tx_idle_now() && outputs_idle_now() && apb_head == apb_tail && !apb_busy)
            quiet++;
          else
            quiet = 0;
          if (spent > longint'(c_word(c, 2)))
            fail($sformatf("traffic did not settle (mac_rx queue %0d, frame %0d, host tx queue %0d, delivery bytes %0d, mac_tx bytes %0d, mac_rx_tready %0b, dma_tx_tready %0b)",
                           rx_tail - rx_head, rx_current, tx_tail - tx_head, rxo_length, txo_length, mac_rx_tready, dma_tx_tready));
        end
      end
      OP_WAIT_SENT: begin
        longint spent;
        spent = 0;
        while (!rx_idle_now() || !tx_idle_now()) begin
          @(posedge clk);
          spent++;
          if (spent > longint'(c_word(c, 1)))
            fail("offered traffic was not taken");
        end
      end
      OP_HOST_READY: begin
        host_mode = int'(c_word(c, 1));
        host_param = int'(c_word(c, 2));
      end
      OP_MAC_TX_READY: begin
        mac_mode = int'(c_word(c, 1));
        mac_param = int'(c_word(c, 2));
      end
      OP_CORE_RESET_ASSERT: begin
        real phase;
        phase = period_ns * real'(c_word(c, 4)) / 1000.0;
        @(posedge clk);
        #(phase * 1ns);
        rst_n = 1'b0;
        if (trace)
          $display("trace %0t rst_n falls", $realtime);
        abandon_for_reset(int'(c_word(c, 1)), int'(c_word(c, 2)), int'(c_word(c, 3)));
        check_gated();
      end
      OP_CORE_RESET_RELEASE: begin
        real phase;
        phase = period_ns * real'(c_word(c, 1)) / 1000.0;
        @(posedge clk);
        #(phase * 1ns);
        core_release_count++;
        rst_n = 1'b1;
        if (trace)
          $display("trace %0t rst_n rises", $realtime);
      end
      OP_CORE_RESET_PULSE: begin
        real phase;
        int width_ps;
        phase = period_ns * 0.4;
        width_ps = int'(c_word(c, 1));
        @(posedge clk);
        #(phase * 1ns);
        rst_n = 1'b0;
        abandon_for_reset(int'(c_word(c, 2)), int'(c_word(c, 3)), int'(c_word(c, 4)));
        #(width_ps * 1ps);
        core_release_count++;
        rst_n = 1'b1;
        if (mac_rx_tready || dma_tx_tready || mac_tx_tvalid || dma_rx_tvalid)
          fail("stream handshake outputs not gated after a short core reset pulse");
      end
      OP_APB_RESET_ASSERT: presetn = 1'b0;
      OP_APB_RESET_RELEASE: begin
        // released between pclk edges, so a queued access begins in the first cycle after
        @(posedge pclk);
        #3.1ns;
        presetn = 1'b1;
        @(posedge clk);
      end
      OP_RX_STALL_CHECK: begin
        if (stall_check && stall_cycles - stall_base > one_beat_frames - one_beat_base)
          fail($sformatf("mac_rx_tready was low for %0d cycles with %0d one-beat frames, at most one cycle each",
                         stall_cycles - stall_base, one_beat_frames - one_beat_base));
        stall_base = stall_cycles;
        one_beat_base = one_beat_frames;
        stall_check = c_word(c, 1) != 0;
      end
      OP_TX_PACE_CHECK: begin
        tx_pace = int'(c_word(c, 1));
        tx_last_start = -1;
      end
      OP_WAIT_APB_ACCESS: begin
        longint spent;
        spent = 0;
        while (!(apb_psel && apb_penable)) begin
          @(posedge clk);
          spent++;
          if (spent > longint'(c_word(c, 1)))
            fail("no apb access phase began");
        end
      end
      OP_SCAN_APB_RESET: begin
        // with scan_mode set the APB reset follows presetn, so a read offered
        // while presetn is low must never complete
        wait_apb_idle();
        @(negedge pclk);
        scan_mode = 1'b1;
        @(negedge pclk);
        presetn = 1'b0;
        apb_paddr = 12'h000;
        apb_pwrite = 1'b0;
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (int'(c_word(c, 1))) begin
          @(posedge pclk);
          if (apb_pready || apb_pslverr || apb_prdata != 0)
            fail("apb access completed in scan mode while presetn was low");
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        presetn = 1'b1;
        // the synchronizer stages clear before scan_mode returns to 0
        repeat (4) @(negedge pclk);
        scan_mode = 1'b0;
        repeat (2) @(negedge pclk);
      end
      OP_CHECKPOINT: checkpoint(int'(c_word(c, 1)), int'(c_word(c, 2)), int'(c_word(c, 3)));
      OP_WINDOW_START: window_on = 1'b1;
      OP_FIGURES: print_figures();
      OP_EXPECT_QUIET: begin
        for (int k = 0; k < int'(c_word(c, 1)); k++) begin
          @(posedge clk);
          if ((c_word(c, 2) & 1) != 0 && dma_rx_tvalid)
            fail("dma_rx delivery earlier than allowed");
          if ((c_word(c, 2) & 2) != 0 && mac_tx_tvalid)
            fail("mac_tx frame earlier than allowed");
        end
      end
      OP_WAIT_DELIVERIES: begin
        longint target;
        longint spent;
        target = count_deliveries + longint'(c_word(c, 1));
        spent = 0;
        while (count_deliveries < target) begin
          @(posedge clk);
          spent++;
          if (spent > longint'(c_word(c, 2)))
            fail($sformatf("expected delivery did not come within %0d cycles", c_word(c, 2)));
        end
      end
      OP_WAIT_RX_BEAT: begin
        longint spent;
        spent = 0;
        while (!(rx_current == int'(c_word(c, 1)) && rx_beat > int'(c_word(c, 2)))) begin
          @(posedge clk);
          spent++;
          if (rx_last_done >= int'(c_word(c, 1)) || spent > longint'(c_word(c, 3)))
            fail($sformatf("frame %0d beat %0d was not reached", c_word(c, 1), c_word(c, 2)));
        end
      end
      OP_WAIT_DMA_RX_MID: begin
        longint spent;
        spent = 0;
        while (rxo_length == 0) begin
          @(posedge clk);
          spent++;
          if (spent > longint'(c_word(c, 1)))
            fail("no delivery in progress to cut");
        end
      end
      OP_WAIT_MAC_TX_MID: begin
        longint spent;
        spent = 0;
        while (txo_length == 0) begin
          @(posedge clk);
          spent++;
          if (spent > longint'(c_word(c, 1)))
            fail("no mac_tx frame in progress to cut");
        end
      end
      OP_MIN_COMPLETE: begin
        int complete;
        complete = 0;
        for (int d = int'(c_word(c, 1)); d < int'(c_word(c, 1) + c_word(c, 2)); d++)
          if (dgram_done[d])
            complete++;
        $display("open flows: %0d of %0d datagrams complete", complete, c_word(c, 2));
        if (complete < int'(c_word(c, 3)))
          fail($sformatf("only %0d of %0d datagrams sent as open flows completed, at least %0d expected",
                         complete, c_word(c, 2), c_word(c, 3)));
      end
      OP_SNAPSHOT: begin
        base_deliveries = count_deliveries;
        base_rx_frames = count_rx_frames;
        base_tx_frames = count_tx_frames;
      end
      OP_END: ;
      default: fail($sformatf("unknown command %02x", op));
    endcase
  endtask

  // load the run's case file
  task automatic load_case();
    string test;
    int seed;
    string path;
    int position;
    int counts [0:4];
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_name = test;
    if ($value$plusargs("seed=%d", seed))
      case_name = $sformatf("%s_seed%0d", test, seed);
    path = $sformatf("tests/cases/%s.hex", case_name);
    for (int i = 0; i < CASE_WORDS; i++)
      cm[i] = 0;
    $readmemh(path, cm);
    if (cm[1] != MAGIC) begin
      fail($sformatf("no case file %s", path));
      return;
    end
    frame_count = int'(cm[2]);
    dgram_count = int'(cm[3]);
    txd_count = int'(cm[4]);
    txf_count = int'(cm[5]);
    cmd_count = int'(cm[6]);
    watchdog_cycles = longint'(cm[7]);
    frame_at = new[frame_count];
    dgram_at = new[dgram_count];
    txd_at = new[txd_count];
    txf_at = new[txf_count];
    cmd_at = new[cmd_count];
    for (int i = 0; i < 5; i++)
      counts[i] = 0;
    position = 0;
    forever begin
      int tag;
      int length;
      tag = int'(cm[position][31:24]);
      length = int'(cm[position][23:0]);
      if (tag == TAG_END)
        break;
      case (tag)
        TAG_HEAD: ;
        TAG_FRAME: begin
          frame_at[counts[0]] = position + 1;
          counts[0]++;
        end
        TAG_DGRAM: begin
          dgram_at[counts[1]] = position + 1;
          counts[1]++;
        end
        TAG_TXD: begin
          txd_at[counts[2]] = position + 1;
          counts[2]++;
        end
        TAG_TXF: begin
          txf_at[counts[3]] = position + 1;
          counts[3]++;
        end
        TAG_CMD: begin
          cmd_at[counts[4]] = position + 1;
          counts[4]++;
        end
        default: begin
          fail($sformatf("case file %s is damaged at word %0d", path, position));
          return;
        end
      endcase
      position += length + 1;
      if (position >= CASE_WORDS) begin
        fail($sformatf("case file %s has no end record", path));
        return;
      end
    end
    if (counts[0] != frame_count || counts[1] != dgram_count || counts[2] != txd_count
        || counts[3] != txf_count || counts[4] != cmd_count)
      fail($sformatf("case file %s record counts disagree with its head", path));
    dgram_offset = new[dgram_count];
    dgram_pieces = new[dgram_count];
    dgram_flow = new[dgram_count];
    dgram_done = new[dgram_count];
    dgram_abandoned = new[dgram_count];
    for (int d = 0; d < dgram_count; d++) begin
      dgram_offset[d] = 0;
      dgram_pieces[d] = 0;
      dgram_flow[d] = 0;
      dgram_done[d] = 1'b0;
      dgram_abandoned[d] = 1'b0;
    end
    tx_choice = new[txd_count];
    for (int t = 0; t < txd_count; t++)
      tx_choice[t] = -1;
  endtask

  initial begin : sequencer
    trace = $test$plusargs("trace");
    for (int i = 0; i < HISTORY; i++) begin
      history_deliveries[i] = 0;
      history_rx_frames[i] = 0;
      history_tx_frames[i] = 0;
    end
    load_case();
    wait (errors == 0);
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    started = 1'b1;
    repeat (4) @(posedge pclk);
    #3.1ns;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (int c = 0; c < cmd_count; c++) begin
      command_now = c;
      run_command(c);
    end
    if (errors == 0) begin
      $display("run %s: %0d deliveries and %0d mac_tx frames checked, %0d cycles, mac_rx stalled %0d cycles",
               case_name, deliveries_checked, tx_expect_pointer, cycle, stall_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
