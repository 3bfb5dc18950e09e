module foe_flow_table
  import foe_pkg::*;
#(
  parameter int REORDER_CONTEXTS = 12
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  request_t    req,
  // verilator lint_on UNUSEDSIGNAL
  output logic        req_hold,
  input  logic [7:0]  claimed_rows,
  input  logic        rx_over_rate,
  output logic        job_rows_open,
  input  logic        host_holding,

  input  logic [8:0]  free_count,

  output logic [1:0]  ft_link_valid,
  output link_write_t ft_link [2],
  output logic        link_fence,
  input  logic        link_fence_clear,

  output logic        job_valid,
  output job_t        job,
  input  logic        job_ready,

  output logic        spill_req,
  output logic        spill_write,
  output logic [7:0]  spill_row,
  output logic [63:0] spill_wdata,
  input  logic        spill_gnt,
  input  logic        spill_valid,
  input  logic [63:0] spill_rdata,

  input  logic [15:0] timer_tick,
  input  logic [7:0]  timeout,

  output logic        ev_no_entry,
  output logic        ev_duplicate,
  output logic        ev_no_context,
  output logic        ev_timeout,
  output logic [4:0]  contexts_in_use
);

  localparam int N = REORDER_CONTEXTS;
  localparam int QW = $clog2(JOB_FRONT_DEPTH + JOB_BACK_DEPTH + 1);

  // rows that the parser's next claim must leave beyond the counted ones: its own two, and two
  // for a request and one for a reaper job that the two-cycle-old count misses. A sweep starts
  // only with the rows of two claims beyond these free.
  localparam int CLAIM_ROW_MARGIN = 5;

  // places a sweep leaves free for the two requests that can start while it is in flight. Its
  // rows also leave the claim margin and two more claims, so that a sweep in flight never keeps
  // a frame from its rows.
  localparam int SWEEP_JOB_MARGIN = 2;
  localparam int SWEEP_ROW_MARGIN = CLAIM_ROW_MARGIN + 4;

  // pressure and context reserve threshold of two maximum frames, because at
  // the line rate the next frame is already being written when a request is
  // decided and must fit before the delivery frees its first granule
  localparam int RESERVE_GRANULES = 2 * MAX_FRAME_GRANULES;

  // input above the line rate waits while queued jobs hold the buffer down to this level, so that
  // the walk catches up before the rules above drop or split datagrams
  localparam int WALK_RESERVE_GRANULES = RESERVE_GRANULES + 8;

  // key word 128 bits, state word 64 bits
  typedef struct packed {
    logic        valid;
    logic [87:0] key;
    logic [8:0]  last_activity;
    logic        vlan;
    logic        chain_valid;
    logic [13:0] next_offset;
    logic [13:0] start_offset;
    logic [7:0]  head;
    range_t      head_range;
    logic [7:0]  tail;
    logic [15:0] pending_bytes;
    logic [15:0] pending_csum;
  } entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [87:0] key;
    logic [12:0] offset;
    logic [15:0] length;
    logic        mf;
    logic [7:0]  head;
    range_t      head_range;
    logic [7:0]  tail;
    logic [3:0]  granules;
    logic [15:0] csum;
    logic        vlan;
  } slot_t;

  // end-around carry by selecting between a + b and a + b + 1
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    logic [15:0] sum_plus_one;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus_one = a + b + 16'd1;
    return sum[16] ? sum_plus_one : sum[15:0];
  endfunction

  // carry-save step first, the carry out of bit 15 wraps to bit 0
  function automatic logic [15:0] ones_add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return ones_add(sum, {carry[14:0], carry[15]});
  endfunction

  // timer
  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic [8:0]  now;
  logic [7:0]  timeout_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_limit <= 16'd63;
      timeout_limit <= 8'd1;
    end else begin
      tick_limit <= (timer_tick < 16'd64) ? 16'd63 : timer_tick - 16'd1;
      timeout_limit <= (timeout == 8'd0) ? 8'd1 : timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick_count >= tick_limit) begin
      tick_count <= '0;
      now <= now + 9'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // table initialization after reset, one set per cycle
  logic       init_active;
  logic [7:0] init_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // stage registers
  logic        f1_valid;
  logic        f1_table;
  logic        f1_sweep;
  slot_t       f1_slot;
  logic [7:0]  f1_set0;
  logic [7:0]  f1_set1;

  logic        f2_valid;
  logic        f2_table;
  logic        f2_sweep;
  slot_t       f2_slot;
  logic [7:0]  f2_set0;
  logic [7:0]  f2_set1;
  logic [13:0] f2_end;

  logic        f3_valid;
  logic        f3_table;
  logic        f3_sweep;
  slot_t       f3_slot;
  logic [7:0]  f3_set0;
  logic [7:0]  f3_set1;
  logic [13:0] f3_end;
  logic [1:0]  f3_from_f5;
  logic [1:0]  f3_from_held;
  entry_t      f3_stored0;
  entry_t      f3_stored1;

  logic        f4_valid;
  logic        f4_table;
  logic        f4_sweep;
  slot_t       f4_slot;
  logic [7:0]  f4_set0;
  logic [7:0]  f4_set1;
  logic [13:0] f4_end;
  entry_t      f4_entry0;
  entry_t      f4_entry1;
  logic [1:0]  f4_key_equal;
  logic [8:0]  f4_age0;
  logic [8:0]  f4_age1;
  logic [1:0]  f4_in_order;
  logic [1:0]  f4_below;
  logic [15:0] f4_sum0;
  logic [15:0] f4_sum1;
  logic [1:0]  f4_oversize;
  logic [15:0] f4_csum0;
  logic [15:0] f4_csum1;
  logic        free_low;

  logic        f5_table;
  logic [7:0]  f5_set0;
  logic [7:0]  f5_set1;
  entry_t      f5_raw0;
  entry_t      f5_raw1;
  logic [1:0]  f5_write;
  logic [1:0]  f5_deliver;
  logic [1:0]  f5_free;
  logic [1:0]  f5_job_valid;
  logic [15:0] f5_chain_bytes;
  logic [15:0] f5_chain_csum;
  logic [2:0]  f5_status;
  job_t        f5_job0;
  job_t        f5_job1;
  logic [1:0]  f5_link_valid;
  link_write_t f5_link0;
  link_write_t f5_link1;
  logic        f5_no_entry;
  logic        f5_duplicate;
  logic        f5_no_context;
  logic [1:0]  f5_timeout;

  logic        f6_table;
  logic [7:0]  f6_set0;
  logic [7:0]  f6_set1;
  logic [1:0]  f6_job_valid;
  job_t        f6_job0;
  job_t        f6_job1;
  logic [1:0]  f6_link_valid;
  link_write_t f6_link0;
  link_write_t f6_link1;
  logic        f6_timeout1;

  // job queue
  logic          queue_push;
  job_t          queue_job;
  logic          f7_job_valid;
  job_t          f7_job;
  logic          queue_not_empty;
  job_t          queue_head;
  logic [QW-1:0] queue_free_places;
  logic [7:0]    queue_free_rows;
  logic          queue_empty;
  logic          queue_pop;
  logic          reap_valid;
  logic [7:0]    reap_head;
  range_t        reap_range;
  logic [7:0]    reap_tail;
  logic          reap_grant;
  job_t          reap_job;

  // F0: slot grid, holding register, hash, sweep
  logic        phase;
  logic        hold_valid;
  slot_t       hold_slot;
  slot_t       request_slot;
  slot_t       launch_req;
  logic        room;
  logic        room_next;
  logic        launch_ok;
  logic        launch_held;
  logic        launch_live;
  logic        launch_sweep;
  logic        launch_table;
  logic        hold_next;
  logic [7:0]  sweep_set;
  logic [7:0]  hash0;
  logic [7:0]  hash1;
  logic [7:0]  hold_set0;
  logic [7:0]  hold_set1;
  logic [7:0]  launch_set0;
  logic [7:0]  launch_set1;
  slot_t       launch_slot;
  logic        launch_candidate_sweep;
  logic        launch_candidate_table;
  logic        next_table;
  logic [3:0]  jobs_odd;
  logic [4:0]  rows_odd;

  always_comb begin
    request_slot.kind = req.kind;
    request_slot.key = req.key;
    request_slot.offset = req.offset;
    request_slot.length = req.length;
    request_slot.mf = req.mf;
    request_slot.head = req.head;
    request_slot.head_range = req.head_range;
    request_slot.tail = req.tail;
    request_slot.granules = req.granules;
    request_slot.csum = req.csum;
    request_slot.vlan = req.vlan;
  end

  assign launch_req = hold_valid ? hold_slot : request_slot;

  // a held request keeps its hash, so the live request alone is hashed in F0
  foe_flow_hash u_hash (
    .key  (req.key),
    .set0 (hash0),
    .set1 (hash1)
  );

  // every slot in flight may still add jobs: a sweep up to two of two rows each, a fragment
  // one of two rows, any other request one of one row, and a slot in F5 or later its decided jobs
  function automatic logic [1:0] slot_jobs(input logic valid, input logic sweep);
    return valid ? (sweep ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic logic [2:0] slot_rows(input logic valid, input logic lookup, input logic sweep);
    return valid ? (sweep ? 3'd4 : (lookup ? 3'd2 : 3'd1)) : 3'd0;
  endfunction

  // counted in odd cycles from flops alone, and a job that may take two rows counts two
  logic [1:0]  f5_jobs;
  logic [2:0]  f5_rows;
  logic        room_pass_next;
  logic        room_table_next;
  logic        room_sweep_next;
  logic        room_pass;
  logic        room_table;
  logic        room_sweep;
  logic        walk_behind;

  assign f5_jobs = 2'(f5_job_valid[0]) + 2'(f5_job_valid[1] | (|f5_deliver));
  assign f5_rows = {f5_job_valid[0], 1'b0} + ((f5_job_valid[1] | (|f5_deliver)) ? (f5_table ? 3'd2 : 3'd1) : 3'd0);
  assign jobs_odd = 4'(f7_job_valid) + 4'(f5_jobs) + 4'(slot_jobs(f3_valid, f3_sweep)) + 4'(slot_jobs(f1_valid, f1_sweep));
  assign rows_odd = {3'd0, f7_job_valid, 1'b0} + 5'(f5_rows) + 5'(slot_rows(f3_valid, f3_table, f3_sweep))
                  + 5'(slot_rows(f1_valid, f1_table, f1_sweep));

  function automatic logic fits(input logic [3:0] jobs, input logic [8:0] rows, input logic [5:0] more_jobs,
                                input logic [5:0] more_rows, input logic [QW-1:0] places, input logic [7:0] free);
    return 6'(jobs) + more_jobs <= 6'(places) && 10'(rows) + 10'(more_rows) <= 10'(free);
  endfunction

  // room for the slot of the next even cycle, after this cycle's reaper job; a job that
  // leaves the queue in this cycle frees its place for the slot after that
  assign room_pass_next = ~walk_behind & (reap_grant ? fits(jobs_odd, 9'(rows_odd), 6'd2, 6'd2, queue_free_places, queue_free_rows)
                                                    : fits(jobs_odd, 9'(rows_odd), 6'd1, 6'd1, queue_free_places, queue_free_rows));
  assign room_table_next = ~walk_behind & (reap_grant ? fits(jobs_odd, 9'(rows_odd), 6'd2, 6'd3, queue_free_places, queue_free_rows)
                                                     : fits(jobs_odd, 9'(rows_odd), 6'd1, 6'd2, queue_free_places, queue_free_rows));

  // a sweep leaves room for the requests that can start while it is in flight
  assign room_sweep_next = reap_grant
    ? fits(jobs_odd, 9'(rows_odd) + 9'(claimed_rows), 6'(3 + SWEEP_JOB_MARGIN), 6'(5 + SWEEP_ROW_MARGIN),
           queue_free_places, queue_free_rows)
    : fits(jobs_odd, 9'(rows_odd) + 9'(claimed_rows), 6'(2 + SWEEP_JOB_MARGIN), 6'(4 + SWEEP_ROW_MARGIN),
           queue_free_places, queue_free_rows);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_behind <= 1'b0;
    end else begin
      walk_behind <= rx_over_rate && free_count < 9'(WALK_RESERVE_GRANULES) && queue_not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room_pass <= 1'b0;
      room_table <= 1'b0;
      room_sweep <= 1'b0;
    end else begin
      room_pass <= room_pass_next;
      room_table <= room_table_next;
      room_sweep <= room_sweep_next;
    end
  end

  assign launch_candidate_sweep = ~hold_valid & ~req_valid;
  assign launch_candidate_table = launch_req.kind == REQ_FRAGMENT;
  assign next_table = (hold_valid ? hold_slot.kind : req.kind) == REQ_FRAGMENT;
  assign room = launch_candidate_sweep ? room_sweep : (launch_candidate_table ? room_table : room_pass);
  assign room_next = next_table ? room_table_next : room_pass_next;

  assign launch_ok = ~phase & room & ~init_active;
  assign launch_held = launch_ok & hold_valid;
  assign launch_live = launch_ok & ~hold_valid & req_valid;
  assign launch_sweep = launch_ok & ~hold_valid & ~req_valid;
  assign launch_table = launch_sweep | ((launch_held | launch_live) & (launch_req.kind == REQ_FRAGMENT));
  assign hold_next = (req_valid & ~launch_live) | (hold_valid & ~launch_held);
  assign launch_set0 = launch_sweep ? sweep_set : (hold_valid ? hold_set0 : hash0);
  assign launch_set1 = launch_sweep ? sweep_set : (hold_valid ? hold_set1 : hash1);

  assign launch_slot = launch_sweep ? '0 : launch_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      hold_valid <= 1'b0;
      req_hold <= 1'b0;
      sweep_set <= '0;
    end else begin
      phase <= ~phase;
      hold_valid <= hold_next;
      req_hold <= hold_next & ~(phase & room_next & ~init_active);
      if (launch_sweep) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      hold_slot <= request_slot;
      hold_set0 <= hash0;
      hold_set1 <= hash1;
    end
  end

  // requests must be two cycles apart and never meet a held request
  logic req_valid_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_last <= 1'b0;
    end else begin
      req_valid_last <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(req_valid && req_valid_last));
      assert (!(req_valid && hold_valid && !launch_held));
    end
  end

  // F0 to F1. The sweep flags have a reset, since the sweep flag alone lets F4 time out an
  // entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
      f1_table <= 1'b0;
      f1_sweep <= 1'b0;
    end else begin
      f1_valid <= launch_held | launch_live | launch_sweep;
      f1_table <= launch_table;
      f1_sweep <= launch_sweep;
    end
  end

  always_ff @(posedge clk) begin
    f1_slot <= launch_slot;
    f1_set0 <= launch_set0;
    f1_set1 <= launch_set1;
  end

  // table macros, inputs from flops: reads on odd cycles, writes on even cycles
  entry_t     f5_entry [2];
  entry_t     held_entry [2];
  entry_t     stored_entry [2];
  logic [7:0] f5_set [2];
  logic [7:0] launch_set [2];

  assign f5_set[0] = f5_set0;
  assign f5_set[1] = f5_set1;
  assign launch_set[0] = launch_set0;
  assign launch_set[1] = launch_set1;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic         key_ce;
    logic         key_we;
    logic [7:0]   key_addr;
    logic [127:0] key_wdata;
    logic [127:0] key_rdata;
    logic         state_ce;
    logic         state_we;
    logic [7:0]   state_addr;
    logic [63:0]  state_wdata;
    logic [63:0]  state_rdata;
    entry_t       staged;

    assign staged = f5_entry[w];

    always_ff @(posedge clk) begin
      if (reset) begin
        key_ce <= 1'b0;
        key_we <= 1'b0;
        state_ce <= 1'b0;
        state_we <= 1'b0;
      end else if (init_active) begin
        key_ce <= 1'b1;
        key_we <= 1'b1;
        state_ce <= 1'b1;
        state_we <= 1'b1;
      end else if (!phase) begin
        key_ce <= launch_table;
        key_we <= 1'b0;
        state_ce <= launch_table;
        state_we <= 1'b0;
      end else begin
        key_ce <= f5_table & f5_write[w];
        key_we <= 1'b1;
        state_ce <= f5_table & f5_write[w];
        state_we <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (init_active) begin
        key_addr <= init_index;
        state_addr <= init_index;
      end else if (!phase) begin
        key_addr <= launch_set[w];
        state_addr <= launch_set[w];
      end else begin
        key_addr <= f5_set[w];
        state_addr <= f5_set[w];
      end
    end

    // the write data stays in place after the write, it is the held write-back for forwarding
    always_ff @(posedge clk) begin
      if (init_active) begin
        key_wdata <= '0;
        state_wdata <= '0;
      end else if (phase && f5_table) begin
        key_wdata <= staged[191:64];
        state_wdata <= staged[63:0];
      end
    end

    assign held_entry[w] = {key_wdata, state_wdata};
    assign stored_entry[w] = {key_rdata, state_rdata};

    foe_sram_256x128 u_key (
      .clk   (clk),
      .ce    (key_ce),
      .we    (key_we),
      .addr  (key_addr),
      .wdata (key_wdata),
      .rdata (key_rdata)
    );

    foe_sram_256x64 u_state (
      .clk   (clk),
      .ce    (state_ce),
      .we    (state_we),
      .addr  (state_addr),
      .wdata (state_wdata),
      .rdata (state_rdata)
    );
  end

  // F1: fragment end in 8-byte units
  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
      f2_table <= 1'b0;
      f2_sweep <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
      f2_table <= f1_table;
      f2_sweep <= f1_sweep;
    end
  end

  always_ff @(posedge clk) begin
    f2_slot <= f1_slot;
    f2_set0 <= f1_set0;
    f2_set1 <= f1_set1;
    f2_end <= {1'b0, f1_slot.offset} + {1'b0, f1_slot.length[15:3]} + 14'(|f1_slot.length[2:0]);
  end

  // F2: macro outputs registered, forwarding matches found ahead of F3
  always_ff @(posedge clk) begin
    if (reset) begin
      f3_valid <= 1'b0;
      f3_table <= 1'b0;
      f3_sweep <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
      f3_table <= f2_table;
      f3_sweep <= f2_sweep;
    end
  end

  always_ff @(posedge clk) begin
    f3_slot <= f2_slot;
    f3_set0 <= f2_set0;
    f3_set1 <= f2_set1;
    f3_end <= f2_end;
    f3_stored0 <= stored_entry[0];
    f3_stored1 <= stored_entry[1];
    f3_from_f5[0] <= f4_table & (f4_set0 == f2_set0);
    f3_from_f5[1] <= f4_table & (f4_set1 == f2_set1);
    f3_from_held[0] <= f6_table & (f6_set0 == f2_set0);
    f3_from_held[1] <= f6_table & (f6_set1 == f2_set1);
  end

  // F3: newest copy of each way, key compare
  entry_t      f3_entry [2];
  entry_t      f3_stored [2];
  entry_t      f5_raw [2];
  logic [1:0]  f3_key_equal;
  logic [1:0]  f3_in_order;
  logic [1:0]  f3_below;
  logic [1:0]  f3_oversize;
  logic [8:0]  f3_age [2];
  logic [15:0] f3_sum [2];
  logic [15:0] f3_csum [2];

  assign f5_raw[0] = f5_raw0;
  assign f5_raw[1] = f5_raw1;
  assign f3_stored[0] = f3_stored0;
  assign f3_stored[1] = f3_stored1;

  for (genvar w = 0; w < 2; w++) begin : g_newest
    entry_t      newest;
    entry_t      held;
    entry_t      stored;
    logic [15:0] forward_bytes;
    logic [15:0] held_bytes;
    logic [15:0] stored_bytes;
    logic [15:0] forward_csum;
    logic [15:0] held_csum;
    logic [15:0] stored_csum;
    logic        forward_equal;
    logic        held_equal;
    logic        stored_equal;
    logic        cleared;

    assign held = held_entry[w];
    assign stored = f3_stored[w];
    assign newest = f3_from_f5[w] ? f5_entry[w] : (f3_from_held[w] ? held : stored);
    assign f3_entry[w] = newest;

    // one key compare per source, with the forwarding select after them, because way 1's
    // result chooses the context search results within this cycle
    assign forward_equal = (w ? f5_raw1.valid : f5_raw0.valid) & ((w ? f5_raw1.key : f5_raw0.key) == f3_slot.key);
    assign held_equal = held.valid & (held.key == f3_slot.key);
    assign stored_equal = stored.valid & (stored.key == f3_slot.key);
    assign f3_key_equal[w] = f3_from_f5[w] ? forward_equal : (f3_from_held[w] ? held_equal : stored_equal);
    assign f3_in_order[w] = {1'b0, f3_slot.offset} == newest.next_offset;
    assign f3_below[w] = {1'b0, f3_slot.offset} < newest.next_offset;
    assign f3_age[w] = now - newest.last_activity;

    // one adder per source, fed from flops, with the forwarding select after them
    // the F5 sums start from the uncleared copy, so the clear is applied last
    assign forward_bytes = (w ? f5_raw1.pending_bytes : f5_raw0.pending_bytes) + f3_slot.length;
    assign held_bytes = held.pending_bytes + f3_slot.length;
    assign stored_bytes = stored.pending_bytes + f3_slot.length;
    assign forward_csum = ones_add(w ? f5_raw1.pending_csum : f5_raw0.pending_csum, f3_slot.csum);
    assign held_csum = ones_add(held.pending_csum, f3_slot.csum);
    assign stored_csum = ones_add(stored.pending_csum, f3_slot.csum);
    assign cleared = f3_from_f5[w] & (f5_deliver[w] | f5_free[w]);

    always_comb begin
      if (cleared) begin
        f3_sum[w] = f3_slot.length;
        f3_csum[w] = f3_slot.csum;
      end else if (f3_from_f5[w]) begin
        f3_sum[w] = forward_bytes;
        f3_csum[w] = forward_csum;
      end else if (f3_from_held[w]) begin
        f3_sum[w] = held_bytes;
        f3_csum[w] = held_csum;
      end else begin
        f3_sum[w] = stored_bytes;
        f3_csum[w] = stored_csum;
      end
    end

    assign f3_oversize[w] = f3_sum[w] >= 16'(PARTIAL_BYTES);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      f4_valid <= 1'b0;
      f4_table <= 1'b0;
      f4_sweep <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
      f4_table <= f3_table;
      f4_sweep <= f3_sweep;
    end
  end

  always_ff @(posedge clk) begin
    f4_slot <= f3_slot;
    f4_set0 <= f3_set0;
    f4_set1 <= f3_set1;
    f4_end <= f3_end;
    f4_entry0 <= f3_entry[0];
    f4_entry1 <= f3_entry[1];
    f4_key_equal <= f3_key_equal;
    f4_in_order <= f3_in_order;
    f4_below <= f3_below;
    f4_oversize <= f3_oversize;
    f4_age0 <= f3_age[0];
    f4_age1 <= f3_age[1];
    f4_sum0 <= f3_sum[0];
    f4_sum1 <= f3_sum[1];
    f4_csum0 <= f3_csum[0];
    f4_csum1 <= f3_csum[1];
    free_low <= free_count < 9'(RESERVE_GRANULES);
  end

  // F3: reorder context search, results registered for F4. A valid key match
  // in way 1 selects the contexts of way 1, otherwise those of way 0.
  logic [N-1:0] ctx_match [2];
  logic         ctx_conflict;
  logic         ctx_append_found;
  logic [N-1:0] ctx_append_select;
  logic [15:0]  ctx_append_bytes;
  logic [15:0]  ctx_append_csum;
  logic [7:0]   ctx_append_granules;
  logic [7:0]   ctx_append_tail;
  logic         ctx_prepend_found;
  logic [N-1:0] ctx_prepend_select;
  logic [15:0]  ctx_prepend_bytes;
  logic [15:0]  ctx_prepend_csum;
  logic [7:0]   ctx_prepend_granules;
  logic [7:0]   ctx_prepend_head;
  range_t       ctx_prepend_range;
  logic [7:0]   ctx_prepend_tail;
  logic [13:0]  ctx_prepend_end;
  logic         ctx_prepend_last;
  logic         ctx_free_found;
  logic [N-1:0] ctx_free_select;
  logic         ctx_over_cap;

  logic [N-1:0] ctx_write_select;
  logic         ctx_write_new;
  logic         ctx_write_front;
  logic         ctx_write_back;
  logic [8:0]   ctx_write_flow;
  logic [13:0]  ctx_write_end;
  logic         ctx_write_last;
  logic [7:0]   ctx_write_tail;
  logic [15:0]  ctx_write_bytes;
  logic [15:0]  ctx_write_csum;
  logic [7:0]   ctx_write_granules;
  logic [N-1:0] ctx_release_select;
  logic [N-1:0] ctx_orphan_select;
  logic [3:0]   ctx_granules_added;
  logic [7:0]   ctx_granules_removed;

  foe_reorder_contexts #(
    .CONTEXTS (N)
  ) u_contexts (
    .clk               (clk),
    .reset             (reset),
    .search_valid      (f3_table),
    .search_set0       (f3_set0),
    .search_set1       (f3_set1),
    .search_start      (f3_slot.offset),
    .search_end        (f3_end),
    .search_last       (~f3_slot.mf),
    .search_granules   (f3_slot.granules),
    .search_way        (f3_key_equal[1]),
    .flow_match0       (ctx_match[0]),
    .flow_match1       (ctx_match[1]),
    .conflict          (ctx_conflict),
    .append_found      (ctx_append_found),
    .append_select     (ctx_append_select),
    .append_bytes      (ctx_append_bytes),
    .append_csum       (ctx_append_csum),
    .append_granules   (ctx_append_granules),
    .append_tail       (ctx_append_tail),
    .prepend_found     (ctx_prepend_found),
    .prepend_select    (ctx_prepend_select),
    .prepend_bytes     (ctx_prepend_bytes),
    .prepend_csum      (ctx_prepend_csum),
    .prepend_granules  (ctx_prepend_granules),
    .prepend_head      (ctx_prepend_head),
    .prepend_range     (ctx_prepend_range),
    .prepend_tail      (ctx_prepend_tail),
    .prepend_end       (ctx_prepend_end),
    .prepend_last      (ctx_prepend_last),
    .free_found        (ctx_free_found),
    .free_select       (ctx_free_select),
    .over_cap          (ctx_over_cap),
    .write_select      (ctx_write_select),
    .write_new         (ctx_write_new),
    .write_front       (ctx_write_front),
    .write_back        (ctx_write_back),
    .write_flow        (ctx_write_flow),
    .write_start       (f4_slot.offset),
    .write_head        (f4_slot.head),
    .write_range       (f4_slot.head_range),
    .write_end         (ctx_write_end),
    .write_last        (ctx_write_last),
    .write_tail        (ctx_write_tail),
    .write_bytes       (ctx_write_bytes),
    .write_csum        (ctx_write_csum),
    .write_granules    (ctx_write_granules),
    .release_select    (ctx_release_select),
    .orphan_select     (ctx_orphan_select),
    .granules_added    (ctx_granules_added),
    .granules_removed  (ctx_granules_removed),
    .reap_pick         (~phase),
    .reap_grant        (reap_grant),
    .reap_valid        (reap_valid),
    .reap_head         (reap_head),
    .reap_range        (reap_range),
    .reap_tail         (reap_tail),
    .contexts_in_use   (contexts_in_use)
  );

  // F4: outcome for each way as if the request used it, then the used way is selected
  entry_t       f4_entry [2];
  logic [15:0]  f4_sum [2];
  logic [15:0]  f4_csum [2];
  logic [7:0]   f4_set [2];
  logic [1:0]   expired;
  logic [1:0]   hit;
  logic [1:0]   use_way;
  logic [1:0]   timed_out;
  logic         fragment;
  logic         miss;
  logic         stale;
  logic         no_entry;

  assign f4_entry[0] = f4_entry0;
  assign f4_entry[1] = f4_entry1;
  assign f4_sum[0] = f4_sum0;
  assign f4_sum[1] = f4_sum1;
  assign f4_csum[0] = f4_csum0;
  assign f4_csum[1] = f4_csum1;
  assign f4_set[0] = f4_set0;
  assign f4_set[1] = f4_set1;

  assign fragment = f4_table & ~f4_sweep;

  assign expired[0] = f4_entry0.valid & (f4_age0 >= {1'b0, timeout_limit});
  assign expired[1] = f4_entry1.valid & (f4_age1 >= {1'b0, timeout_limit});
  assign hit[0] = fragment & f4_key_equal[0] & ~expired[0];
  assign hit[1] = fragment & f4_key_equal[1] & ~expired[1];

  // only a sweep times out an entry, so that a fragment slot adds at most one job. A fragment
  // whose key an expired entry still holds is dropped as no entry until the sweep, so that no
  // two entries hold one key and the context search by way stays unambiguous.
  assign stale = fragment & ((f4_key_equal[0] & expired[0]) | (f4_key_equal[1] & expired[1]));
  assign miss = fragment & ~hit[0] & ~hit[1];
  assign no_entry = miss & (stale | (f4_entry0.valid & f4_entry1.valid));
  assign use_way[0] = hit[0] | (miss & ~stale & ~f4_entry0.valid);
  assign use_way[1] = hit[1] | (miss & ~stale & f4_entry0.valid & ~f4_entry1.valid);
  assign timed_out[0] = f4_sweep & expired[0];
  assign timed_out[1] = f4_sweep & expired[1];

  // per-way outcome
  logic [1:0]  dup;
  logic [1:0]  in_order;
  logic [1:0]  gap_fill;
  logic [1:0]  complete;
  logic [1:0]  oversize;
  logic [1:0]  deliver;
  logic [1:0]  no_context;
  logic [1:0]  park;
  logic [15:0] chain_bytes [2];
  logic [15:0] chain_csum [2];
  entry_t      updated [2];
  job_t        delivery [2];
  job_t        expiry [2];

  // the context search results belong to the way whose key matched
  logic [1:0] candidates;
  logic [1:0] append_found;
  logic [1:0] prepend_found;

  assign candidates[1] = f4_key_equal[1];
  assign candidates[0] = ~f4_key_equal[1] & f4_entry0.valid;
  assign append_found = candidates & {2{ctx_append_found}};
  assign prepend_found = candidates & {2{ctx_prepend_found}};

  // sums with the contexts are formed once, on the way the contexts belong to
  logic [15:0] candidate_sum;
  logic [15:0] candidate_csum;
  logic [15:0] gap_sum;
  logic [15:0] gap_csum;
  logic [15:0] park_bytes;
  logic [15:0] park_csum;
  logic [7:0]  park_granules;

  assign candidate_sum = f4_key_equal[1] ? f4_sum1 : f4_sum0;
  assign candidate_csum = f4_key_equal[1] ? f4_csum1 : f4_csum0;
  assign gap_sum = candidate_sum + ctx_prepend_bytes;
  assign gap_csum = ones_add(candidate_csum, ctx_prepend_csum);
  // a context pick that found nothing is all zeros, so the sums need no found gate
  assign park_bytes = ctx_append_bytes + f4_slot.length + ctx_prepend_bytes;
  assign park_csum = ones_add3(ctx_append_csum, f4_slot.csum, ctx_prepend_csum);
  assign park_granules = ctx_append_granules + 8'(f4_slot.granules) + ctx_prepend_granules;

  for (genvar w = 0; w < 2; w++) begin : g_outcome
    entry_t      entry;
    entry_t      next_entry;
    job_t        deliver_job;
    job_t        expire_job;
    logic        out_of_order;
    logic [13:0] chain_next;
    logic [7:0]  chain_head;
    range_t      chain_range;
    logic        chain_vlan;
    logic [7:0]  chain_tail;

    assign entry = f4_entry[w];

    assign dup[w] = f4_below[w] | (candidates[w] & ctx_conflict);
    assign in_order[w] = f4_in_order[w] & ~dup[w];
    assign out_of_order = ~f4_in_order[w] & ~dup[w];
    assign gap_fill[w] = in_order[w] & prepend_found[w];
    assign complete[w] = in_order[w] & (~f4_slot.mf | (gap_fill[w] & ctx_prepend_last));
    assign chain_bytes[w] = gap_fill[w] ? gap_sum : f4_sum[w];
    assign oversize[w] = gap_fill[w] ? (gap_sum >= 16'(PARTIAL_BYTES)) : f4_oversize[w];
    assign deliver[w] = in_order[w] & (complete[w] | oversize[w] | free_low);
    assign chain_csum[w] = gap_fill[w] ? gap_csum : f4_csum[w];
    assign chain_next = gap_fill[w] ? ctx_prepend_end : f4_end;
    assign chain_head = entry.chain_valid ? entry.head : f4_slot.head;
    assign chain_range = entry.chain_valid ? entry.head_range : f4_slot.head_range;
    assign chain_vlan = entry.chain_valid ? entry.vlan : f4_slot.vlan;
    assign chain_tail = gap_fill[w] ? ctx_prepend_tail : f4_slot.tail;
    assign no_context[w] = out_of_order & (ctx_over_cap | free_low | ~(append_found[w] | prepend_found[w] | ctx_free_found));
    assign park[w] = out_of_order & ~no_context[w];

    // new entry, the chain fields are cleared in F5 after a delivery
    always_comb begin
      next_entry = entry;
      if (use_way[w]) begin
        next_entry.valid = ~complete[w];
        next_entry.key = f4_slot.key;
        next_entry.last_activity = now;
        if (in_order[w]) begin
          next_entry.chain_valid = 1'b1;
          next_entry.head = chain_head;
          next_entry.head_range = chain_range;
          next_entry.vlan = chain_vlan;
          next_entry.tail = chain_tail;
          next_entry.next_offset = chain_next;
          next_entry.pending_bytes = chain_bytes[w];
          next_entry.pending_csum = chain_csum[w];
        end
      end else if (timed_out[w]) begin
        next_entry.valid = 1'b0;
      end
    end

    always_comb begin
      deliver_job = '0;
      deliver_job.head = chain_head;
      deliver_job.head_range.last = chain_range.last;
      deliver_job.head_range.bank = chain_range.bank;
      deliver_job.tail = chain_tail;
      deliver_job.rewrite = 1'b1;
      deliver_job.mf = ~complete[w];
      deliver_job.offset = {entry.start_offset[12:0], 3'b000};
      deliver_job.flow = {1'(w), f4_set[w]};
      deliver_job.ident = f4_slot.key[23:8];
      deliver_job.vlan = chain_vlan;
    end

    always_comb begin
      expire_job = '0;
      expire_job.head = entry.head;
      expire_job.head_range.last = entry.head_range.last;
      expire_job.head_range.bank = entry.head_range.bank;
      expire_job.tail = entry.tail;
      expire_job.rewrite = 1'b1;
      expire_job.mf = 1'b1;
      expire_job.offset = {entry.start_offset[12:0], 3'b000};
      expire_job.payload_bytes = entry.pending_bytes;
      expire_job.status = STATUS_TIMEOUT;
      expire_job.flow = {1'(w), f4_set[w]};
      expire_job.csum = entry.pending_csum;
      expire_job.ident = entry.key[23:8];
      expire_job.vlan = entry.vlan;
    end

    assign updated[w] = next_entry;
    assign delivery[w] = deliver_job;
    assign expiry[w] = expire_job;
  end

  // selection by the used way
  logic        way;
  logic        used_chain_valid;
  logic [7:0]  used_tail;
  logic        sel_in_order;
  logic        sel_dup;
  logic        sel_gap_fill;
  logic        sel_no_context;
  logic        sel_park;
  logic        sel_append;
  logic        sel_prepend;
  logic        used;
  job_t        release_job;
  job_t        pass_job;
  job_t        request_job;
  logic        request_job_valid;
  logic        drop;

  assign way = use_way[1];
  assign used_chain_valid = way ? f4_entry1.chain_valid : f4_entry0.chain_valid;
  assign used_tail = way ? f4_entry1.tail : f4_entry0.tail;
  assign used = use_way[0] | use_way[1];
  assign sel_in_order = used & in_order[way];
  assign sel_dup = used & dup[way];
  assign sel_gap_fill = used & gap_fill[way];
  assign sel_no_context = used & no_context[way];
  assign sel_park = used & park[way];
  assign sel_append = sel_park & append_found[way];
  assign sel_prepend = sel_park & prepend_found[way];
  assign drop = no_entry | sel_dup | sel_no_context;

  always_comb begin
    release_job = '0;
    release_job.release_only = 1'b1;
    release_job.head = f4_slot.head;
    release_job.head_range = f4_slot.head_range;
    release_job.tail = f4_slot.tail;

    pass_job = '0;
    pass_job.head = f4_slot.head;
    pass_job.head_range = f4_slot.head_range;
    pass_job.tail = f4_slot.tail;
    if (f4_slot.kind == REQ_UNFRAGMENTED) begin
      pass_job.status = STATUS_UNFRAGMENTED;
      pass_job.csum = f4_slot.csum;
      pass_job.ident = f4_slot.key[23:8];
    end else begin
      pass_job.status = STATUS_NON_IPV4;
    end

    // a delivery from the table is validated in F5 by the deliver flag
    if (f4_table) begin
      request_job = drop ? release_job : delivery[way];
      request_job_valid = drop;
    end else begin
      request_job = (f4_slot.kind == REQ_DROP) ? release_job : pass_job;
      request_job_valid = f4_valid;
    end
  end

  // context updates, written at the end of F4. A completed flow never keeps a context,
  // because a context beyond the last fragment is refused as an overlap.
  always_comb begin
    ctx_write_select = '0;
    if (sel_park) begin
      if (append_found[way]) begin
        ctx_write_select = ctx_append_select;
      end else if (prepend_found[way]) begin
        ctx_write_select = ctx_prepend_select;
      end else begin
        ctx_write_select = ctx_free_select;
      end
    end
    ctx_write_new = ~append_found[way] & ~prepend_found[way];
    ctx_write_front = ~append_found[way];
    ctx_write_back = append_found[way] | ~prepend_found[way];
    ctx_write_flow = {way, f4_set[way]};
    ctx_write_end = prepend_found[way] ? ctx_prepend_end : f4_end;
    ctx_write_last = prepend_found[way] ? ctx_prepend_last : ~f4_slot.mf;
    ctx_write_tail = prepend_found[way] ? ctx_prepend_tail : f4_slot.tail;
    ctx_write_bytes = ctx_write_new ? f4_slot.length : park_bytes;
    ctx_write_csum = ctx_write_new ? f4_slot.csum : park_csum;
    ctx_write_granules = ctx_write_new ? 8'(f4_slot.granules) : park_granules;
    ctx_release_select = (sel_gap_fill | (sel_append & sel_prepend)) ? ctx_prepend_select : '0;
    ctx_orphan_select = (timed_out[0] ? ctx_match[0] : '0) | (timed_out[1] ? ctx_match[1] : '0);
    ctx_granules_added = sel_park ? f4_slot.granules : 4'd0;
    ctx_granules_removed = sel_gap_fill ? ctx_prepend_granules : 8'd0;
  end

  // F4 to F5
  always_ff @(posedge clk) begin
    if (reset) begin
      f5_table <= 1'b0;
      f5_job_valid <= '0;
      f5_link_valid <= '0;
      f5_no_entry <= 1'b0;
      f5_duplicate <= 1'b0;
      f5_no_context <= 1'b0;
      f5_timeout <= '0;
    end else begin
      f5_table <= f4_table;
      if (f4_sweep) begin
        f5_job_valid[0] <= timed_out[0] & f4_entry0.chain_valid;
        f5_job_valid[1] <= timed_out[1] & f4_entry1.chain_valid;
      end else begin
        f5_job_valid[0] <= (timed_out[0] & f4_entry0.chain_valid) | (timed_out[1] & f4_entry1.chain_valid);
        f5_job_valid[1] <= request_job_valid;
      end
      f5_link_valid[0] <= (sel_in_order & used_chain_valid) | sel_append;
      f5_link_valid[1] <= sel_gap_fill | sel_prepend;
      f5_no_entry <= no_entry;
      f5_duplicate <= sel_dup;
      f5_no_context <= sel_no_context;
      f5_timeout <= timed_out;
    end
  end

  always_ff @(posedge clk) begin
    f5_set0 <= f4_set0;
    f5_set1 <= f4_set1;
    f5_raw0 <= updated[0];
    f5_raw1 <= updated[1];
    f5_write <= use_way | timed_out;
    f5_deliver <= use_way & deliver;
    f5_free <= (use_way & complete) | timed_out;
    f5_job0 <= timed_out[0] ? expiry[0] : expiry[1];
    f5_job1 <= f4_sweep ? expiry[1] : request_job;
    f5_chain_bytes <= chain_bytes[way];
    f5_chain_csum <= chain_csum[way];
    f5_status <= complete[way] ? STATUS_COMPLETE : (oversize[way] ? STATUS_PARTIAL_16K : STATUS_PARTIAL_PRESSURE);
    f5_link0.granule <= sel_in_order ? used_tail : ctx_append_tail;
    f5_link0.entry.next <= f4_slot.head;
    f5_link0.entry.next_range <= f4_slot.head_range;
    f5_link1.granule <= f4_slot.tail;
    f5_link1.entry.next <= ctx_prepend_head;
    f5_link1.entry.next_range <= ctx_prepend_range;
  end

  // F5: chain fields cleared after a delivery, state fields cleared when the entry is freed

  for (genvar w = 0; w < 2; w++) begin : g_finish
    entry_t raw;
    entry_t done;

    assign raw = f5_raw[w];

    always_comb begin
      done = raw;
      if (f5_free[w]) begin
        done.chain_valid = 1'b0;
        done.next_offset = '0;
        done.start_offset = '0;
        done.pending_bytes = '0;
        done.pending_csum = '0;
      end else if (f5_deliver[w]) begin
        done.chain_valid = 1'b0;
        done.start_offset = raw.next_offset;
        done.pending_bytes = '0;
        done.pending_csum = '0;
      end
    end

    assign f5_entry[w] = done;
  end

  // F5 to F6
  always_ff @(posedge clk) begin
    if (reset) begin
      f6_table <= 1'b0;
      f6_job_valid <= '0;
      f6_link_valid <= '0;
      f6_timeout1 <= 1'b0;
    end else begin
      f6_table <= f5_table;
      f6_job_valid[0] <= f5_job_valid[0];
      f6_job_valid[1] <= f5_job_valid[1] | (|f5_deliver);
      f6_link_valid <= f5_link_valid;
      f6_timeout1 <= f5_timeout[1];
    end
  end

  always_ff @(posedge clk) begin
    f6_set0 <= f5_set0;
    f6_set1 <= f5_set1;
    f6_job0 <= f5_job0;
    f6_job1 <= f5_job1;
    if (|f5_deliver) begin
      f6_job1.payload_bytes <= f5_chain_bytes;
      f6_job1.csum <= f5_chain_csum;
      f6_job1.status <= f5_status;
    end
    f6_link0 <= f5_link0;
    f6_link1 <= f5_link1;
  end

  // F6: links and jobs leave together
  assign ft_link_valid = f6_link_valid;
  assign ft_link[0] = f6_link0;
  assign ft_link[1] = f6_link1;

  assign ev_no_entry = f5_no_entry;
  assign ev_duplicate = f5_duplicate;
  assign ev_no_context = f5_no_context;
  assign ev_timeout = f5_timeout[0] | f6_timeout1;

  // job queue: the first job of a slot enters in F6, a second one in F7,
  // and the reaper takes the odd cycles that F7 leaves free
  always_ff @(posedge clk) begin
    if (reset) begin
      f7_job_valid <= 1'b0;
    end else begin
      f7_job_valid <= f6_job_valid[0] & f6_job_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    f7_job <= f6_job1;
  end

  always_comb begin
    reap_job = '0;
    reap_job.release_only = 1'b1;
    reap_job.head = reap_head;
    reap_job.head_range = reap_range;
    reap_job.tail = reap_tail;
  end

  // room for a reaper job in the next odd cycle, formed in the even cycle before from the
  // slots that can still add jobs then, F6's first job taken as two rows
  logic       reap_room;
  logic [3:0] jobs_after_even;
  logic [4:0] rows_after_even;
  logic       launch_any;

  assign launch_any = launch_held | launch_live | launch_sweep;
  assign jobs_after_even = 4'(|f6_job_valid) + 4'(&f6_job_valid) + 4'(slot_jobs(f4_valid, f4_sweep))
                         + 4'(slot_jobs(f2_valid, f2_sweep)) + 4'(slot_jobs(launch_any, launch_sweep));
  assign rows_after_even = {3'd0, |f6_job_valid, 1'b0} + {3'd0, &f6_job_valid, 1'b0}
                         + 5'(slot_rows(f4_valid, f4_table, f4_sweep)) + 5'(slot_rows(f2_valid, f2_table, f2_sweep))
                         + 5'(slot_rows(launch_any, launch_table, launch_sweep));

  always_ff @(posedge clk) begin
    if (reset) begin
      reap_room <= 1'b0;
    end else begin
      reap_room <= fits(jobs_after_even, 9'(rows_after_even) + 9'(claimed_rows), 6'd1, 6'd3, queue_free_places,
                        queue_free_rows);
    end
  end

  assign reap_grant = phase & reap_valid & ~f7_job_valid & reap_room;

  // free rows less those that the slots in flight and the held request can still add, formed
  // in every cycle and compared with the claims in the next
  logic [5:0] rows_pending;
  logic [8:0] rows_spare;
  logic       host_held;

  assign rows_pending = {4'd0, f7_job_valid, 1'b0} + {4'd0, f6_job_valid[0], 1'b0}
                      + (f6_job_valid[1] ? (f6_table ? 6'd2 : 6'd1) : 6'd0) + 6'(f5_rows)
                      + 6'(slot_rows(f4_valid, f4_table, f4_sweep)) + 6'(slot_rows(f3_valid, f3_table, f3_sweep))
                      + 6'(slot_rows(f2_valid, f2_table, f2_sweep)) + 6'(slot_rows(f1_valid, f1_table, f1_sweep))
                      + (hold_valid ? (hold_slot.kind == REQ_FRAGMENT ? 6'd2 : 6'd1) : 6'd0);

  // the parser drops a frame whose rows do not fit, unless the host has held dma_rx back since
  // the job queue was last empty, when the frame waits for its rows as every request does
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_spare <= '0;
      host_held <= 1'b0;
      job_rows_open <= 1'b0;
    end else begin
      rows_spare <= 9'(queue_free_rows) - 9'(rows_pending);
      host_held <= (host_held | host_holding) & ~queue_empty;
      job_rows_open <= $signed(rows_spare) >= $signed(9'(claimed_rows) + 9'(CLAIM_ROW_MARGIN)) || host_held;
    end
  end

  always_comb begin
    if (f6_job_valid[0]) begin
      queue_job = f6_job0;
    end else if (f6_job_valid[1]) begin
      queue_job = f6_job1;
    end else if (f7_job_valid) begin
      queue_job = f7_job;
    end else begin
      queue_job = reap_job;
    end
  end

  assign queue_push = f6_job_valid[0] | f6_job_valid[1] | f7_job_valid | reap_grant;
  assign job = queue_head;
  assign queue_pop = job_valid & job_ready;

  // a fence in every cycle that can bring a new head; every link of a job's chain has entered
  // the link-write queue by the cycle of its push, so the head leaves once the writes counted
  // at its fence have left
  assign link_fence = ~queue_not_empty | queue_pop;
  assign job_valid = queue_not_empty & link_fence_clear;

  foe_job_queue u_jobs (
    .clk         (clk),
    .reset       (reset),
    .push        (queue_push),
    .push_job    (queue_job),
    .pop         (queue_pop),
    .not_empty   (queue_not_empty),
    .head        (queue_head),
    .free_places (queue_free_places),
    .free_rows   (queue_free_rows),
    .empty       (queue_empty),
    .spill_req   (spill_req),
    .spill_write (spill_write),
    .spill_row   (spill_row),
    .spill_wdata (spill_wdata),
    .spill_gnt   (spill_gnt),
    .spill_valid (spill_valid),
    .spill_rdata (spill_rdata)
  );

endmodule
