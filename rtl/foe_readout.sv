module foe_readout
  import foe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         job_valid,
  input  job_t         job,
  output logic         job_ready,
  output logic         lrd_req,
  output logic [7:0]   lrd_granule,
  input  logic         lrd_gnt,
  input  logic         lrd_valid,
  input  link_t        lrd_entry,
  output logic         pr_req,
  output logic [7:0]   pr_granule,
  output logic [1:0]   pr_bank,
  input  logic         pr_gnt,
  input  logic         pr_valid,
  input  logic [255:0] pr_data,
  output logic         rel_valid,
  output logic [7:0]   rel_granule,
  output logic [255:0] dma_rx_tdata,
  output logic [31:0]  dma_rx_tkeep,
  output logic         dma_rx_tlast,
  output logic [127:0] dma_rx_tuser,
  output logic         dma_rx_tvalid,
  input  logic         dma_rx_tready,
  output logic         ev_delivery
);

  // granule of a chain in walk order
  typedef struct packed {
    logic [7:0] granule;
    range_t range;
    logic tail;
    logic job_head;
    logic release_only;
  } segment_t;

  // per delivery, header rewrite and completion descriptor
  typedef struct packed {
    logic rewrite;
    logic vlan;
    logic mf;
    logic [12:0] fragment_offset;
    logic [15:0] payload_bytes;
    logic [15:0] adjust;
  } rewrite_t;

  typedef struct packed {
    logic [2:0] status;
    logic [15:0] offset;
    logic [8:0] flow;
    logic [15:0] csum;
    logic [15:0] ident;
  } descriptor_t;

  // per payload read, travels with the data
  typedef struct packed {
    logic [2:0] job;
    logic vlan;
    logic first;
    logic last;
    logic emit;
    logic spill;
    logic [4:0] fill;
    logic [4:0] rotate;
    logic [5:0] count;
    logic [5:0] total;
  } read_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    logic [15:0] length;
    descriptor_t descriptor;
  } out_beat_t;

  localparam int SEGMENT_DEPTH = 4;
  localparam int DELIVERY_DEPTH = 6;
  localparam int LANDING_DEPTH = 3;

  // job intake, one job staged behind the walk
  job_t staged_job;
  logic staged_valid;
  logic staged_single;
  logic staged_granted;
  logic intake;
  logic promote;
  logic [2:0] segment_count;
  logic [2:0] segment_pending;
  logic [2:0] pending_held;
  logic [3:0] segment_claims;
  logic segment_pop;
  logic [2:0] delivery_count;
  logic claim_one;
  logic claim_two;
  logic delivery_room;

  assign job_ready = !staged_valid;
  assign intake = job_valid && job_ready;

  // segment places held by the fifo, the reads in flight and a head not yet pushed
  assign segment_claims = 4'(segment_count) + 4'(segment_pending);
  assign claim_one = segment_claims < 4'(SEGMENT_DEPTH);
  assign claim_two = segment_claims < 4'(SEGMENT_DEPTH - 1);
  assign delivery_room = staged_job.release_only || delivery_count < 3'(DELIVERY_DEPTH);

  // chain walk, two cycles a link
  logic [7:0] walk_head;
  range_t walk_head_range;
  logic walk_single;
  logic [7:0] walk_tail;
  logic walk_release_only;
  logic walk_start;
  logic walk_active;
  logic walk_reading;
  logic walk_clear;
  logic chase_pending;
  link_t return_entry;
  logic return_valid;
  logic return_last;
  logic ends;
  logic chase;
  logic retry;
  logic head_request;
  segment_t segment_in;
  logic segment_push;

  // the returned link is chased in the cycle it leaves the macro, and the staged job's head
  // link is read in the cycle the walk's last link returns, so reads stay two cycles apart
  assign ends = lrd_valid && lrd_entry.next == walk_tail;
  assign chase = lrd_valid && !ends && claim_one;
  assign retry = chase_pending && claim_one;
  assign head_request = staged_valid && !staged_single && !staged_granted && (!walk_reading || ends)
                     && !chase_pending && claim_two && delivery_room;
  assign lrd_req = chase || retry || head_request;
  assign lrd_granule = chase ? lrd_entry.next : chase_pending ? return_entry.next : staged_job.head;

  // the grant follows the read data, so it selects between counts formed ahead of it
  assign pending_held = segment_pending + 3'(promote) - 3'(segment_push);

  // a staged job whose head link is read moves to the walk in the next cycle
  assign walk_clear = !walk_active || (segment_push && segment_in.tail);
  assign promote = staged_valid && walk_clear && (staged_granted || (staged_single && claim_one && delivery_room));

  always_comb begin
    segment_in.release_only = walk_release_only;
    if (walk_start) begin
      segment_push = 1'b1;
      segment_in.granule = walk_head;
      segment_in.range = walk_head_range;
      segment_in.tail = walk_single;
      segment_in.job_head = 1'b1;
    end else begin
      segment_push = return_valid;
      segment_in.granule = return_entry.next;
      segment_in.range = return_entry.next_range;
      segment_in.tail = return_last;
      segment_in.job_head = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake) begin
      staged_job <= job;
      staged_single <= job.head == job.tail;
    end
    if (promote) begin
      walk_head <= staged_job.head;
      walk_head_range <= staged_job.head_range;
      walk_single <= staged_single;
      walk_tail <= staged_job.tail;
      walk_release_only <= staged_job.release_only;
    end
    if (lrd_valid) begin
      return_entry <= lrd_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
      staged_granted <= 1'b0;
      walk_start <= 1'b0;
      walk_active <= 1'b0;
      walk_reading <= 1'b0;
      chase_pending <= 1'b0;
      return_valid <= 1'b0;
      return_last <= 1'b0;
      segment_pending <= 3'd0;
    end else begin
      if (intake) begin
        staged_valid <= 1'b1;
      end else if (promote) begin
        staged_valid <= 1'b0;
      end
      if (promote) begin
        staged_granted <= 1'b0;
      end else if (head_request && lrd_gnt) begin
        staged_granted <= 1'b1;
      end
      walk_start <= promote;
      if (promote) begin
        walk_active <= 1'b1;
      end else if (segment_push && segment_in.tail) begin
        walk_active <= 1'b0;
      end
      if (head_request && lrd_gnt) begin
        walk_reading <= 1'b1;
      end else if (ends) begin
        walk_reading <= 1'b0;
      end
      if (lrd_valid && !ends) begin
        chase_pending <= !(chase && lrd_gnt);
      end else if (retry && lrd_gnt) begin
        chase_pending <= 1'b0;
      end
      return_valid <= lrd_valid;
      return_last <= ends;
      segment_pending <= lrd_req && lrd_gnt ? pending_held + 3'd1 : pending_held;
    end
  end

  // segment fifo
  segment_t segments [SEGMENT_DEPTH];
  logic [1:0] segment_write;
  logic [1:0] segment_read;
  segment_t segment_head;

  assign segment_head = segments[segment_read];

  always_ff @(posedge clk) begin
    if (segment_push) begin
      segments[segment_write] <= segment_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_write <= 2'd0;
      segment_read <= 2'd0;
      segment_count <= 3'd0;
    end else begin
      if (segment_push) begin
        segment_write <= segment_write + 2'd1;
      end
      if (segment_pop) begin
        segment_read <= segment_read + 2'd1;
      end
      segment_count <= segment_count + 3'(segment_push) - 3'(segment_pop);
    end
  end

  // delivery fifo
  rewrite_t rewrites [DELIVERY_DEPTH];
  descriptor_t descriptors [DELIVERY_DEPTH];
  rewrite_t rewrite_in;
  descriptor_t descriptor_in;
  logic [2:0] delivery_write;
  logic [2:0] delivery_read;
  logic delivery_push;
  logic delivery_pop;
  logic [16:0] adjust_sum;
  logic [15:0] adjust_carry;
  logic plain_status;

  assign delivery_push = promote && !staged_job.release_only;
  assign adjust_sum = {1'b0, staged_job.payload_bytes} + {3'd0, staged_job.mf, staged_job.offset[15:3]};
  assign adjust_carry = staged_job.payload_bytes + {2'd0, staged_job.mf, staged_job.offset[15:3]} + 16'd1;
  assign plain_status = staged_job.status == STATUS_UNFRAGMENTED || staged_job.status == STATUS_NON_IPV4;

  always_comb begin
    rewrite_in.rewrite = staged_job.rewrite;
    rewrite_in.vlan = staged_job.vlan;
    rewrite_in.mf = staged_job.mf;
    rewrite_in.fragment_offset = staged_job.offset[15:3];
    rewrite_in.payload_bytes = staged_job.payload_bytes;
    rewrite_in.adjust = adjust_sum[16] ? adjust_carry : adjust_sum[15:0];
    descriptor_in.status = staged_job.status;
    descriptor_in.offset = plain_status ? 16'd0 : staged_job.offset;
    descriptor_in.flow = plain_status ? 9'd0 : staged_job.flow;
    descriptor_in.csum = staged_job.status == STATUS_NON_IPV4 ? 16'd0 : staged_job.csum;
    descriptor_in.ident = staged_job.status == STATUS_NON_IPV4 ? 16'd0 : staged_job.ident;
  end

  always_ff @(posedge clk) begin
    if (delivery_push) begin
      rewrites[delivery_write] <= rewrite_in;
      descriptors[delivery_write] <= descriptor_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delivery_write <= 3'd0;
      delivery_read <= 3'd0;
      delivery_count <= 3'd0;
    end else begin
      if (delivery_push) begin
        delivery_write <= delivery_write == 3'(DELIVERY_DEPTH - 1) ? 3'd0 : delivery_write + 3'd1;
      end
      if (delivery_pop) begin
        delivery_read <= delivery_read == 3'(DELIVERY_DEPTH - 1) ? 3'd0 : delivery_read + 3'd1;
      end
      delivery_count <= delivery_count + 3'(delivery_push) - 3'(delivery_pop);
    end
  end

  // payload reads
  segment_t current;
  logic current_valid;
  logic [1:0] beat;
  logic [1:0] bank;
  logic [4:0] fill;
  logic [2:0] current_job;
  logic [2:0] next_job;
  logic [7:0] held_granule;
  logic [2:0] committed;
  logic consume;
  logic credit;
  logic [4:0] read_from;
  logic [4:0] read_to;
  logic [5:0] read_count;
  logic read_first;
  logic read_last;
  logic [4:0] fill_before;
  logic [5:0] fill_sum;
  logic granule_done;
  logic finish;
  logic load;
  logic release_held;
  logic release_tail;
  read_t read_info;
  // verilator lint_off UNUSEDSIGNAL
  rewrite_t current_delivery;
  // verilator lint_on UNUSEDSIGNAL

  assign read_first = current.job_head && beat == current.range.start[6:5];
  assign read_last = current.tail && beat == current.range.last[6:5];
  assign read_from = beat == current.range.start[6:5] ? current.range.start[4:0] : 5'd0;
  assign read_to = beat == current.range.last[6:5] ? current.range.last[4:0] : 5'd31;
  assign read_count = {1'b0, read_to} - {1'b0, read_from} + 6'd1;
  assign fill_before = read_first ? 5'd0 : fill;
  assign fill_sum = {1'b0, fill_before} + read_count;

  assign current_delivery = rewrites[current_job];

  always_comb begin
    read_info.job = current_job;
    read_info.vlan = current_delivery.vlan;
    read_info.first = read_first;
    read_info.last = read_last;
    read_info.emit = fill_sum[5] || read_last;
    read_info.spill = read_last && fill_sum > 6'd32;
    read_info.fill = fill_before;
    read_info.rotate = fill_before - read_from;
    read_info.count = read_count;
    read_info.total = fill_sum;
  end

  // reads stop while the landing buffer could not take every beat in flight
  assign credit = committed < 3'(LANDING_DEPTH) + 3'(consume);
  assign pr_req = current_valid && !current.release_only && credit;
  assign pr_granule = current.granule;
  assign pr_bank = bank;

  assign granule_done = pr_gnt && beat == current.range.last[6:5];
  assign finish = current_valid && (current.release_only || granule_done);
  assign load = segment_count != 3'd0 && (!current_valid || finish);
  assign segment_pop = load;

  // a granule is released once its payload is read and the walk has read its link
  assign release_held = load && !segment_head.job_head;
  assign release_tail = finish && current.tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_job <= 3'd0;
      committed <= 3'd0;
      rel_valid <= 1'b0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (load && segment_head.job_head && !segment_head.release_only) begin
        next_job <= next_job == 3'(DELIVERY_DEPTH - 1) ? 3'd0 : next_job + 3'd1;
      end
      committed <= committed + 3'(pr_gnt) - 3'(consume);
      rel_valid <= release_held || release_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= segment_head;
      beat <= segment_head.range.start[6:5];
      bank <= segment_head.range.bank + segment_head.range.start[6:5];
      if (segment_head.job_head) begin
        current_job <= next_job;
      end
    end else if (pr_gnt) begin
      beat <= beat + 2'd1;
      bank <= bank + 2'd1;
    end
    if (pr_gnt) begin
      fill <= fill_sum[4:0];
    end
    if (finish && !current.tail && !load) begin
      held_granule <= current.granule;
    end
    if (release_tail) begin
      rel_granule <= current.granule;
    end else if (release_held) begin
      rel_granule <= finish ? current.granule : held_granule;
    end
  end

  // read information follows the fixed payload read latency
  read_t read_pipe [3];
  logic [2:0] read_pipe_valid;

  always_ff @(posedge clk) begin
    read_pipe[0] <= read_info;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe_valid <= 3'd0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[1:0], pr_gnt};
    end
  end

  // landing buffer for beats that arrive while the packer is stalled
  logic [255:0] landing_data [LANDING_DEPTH];
  read_t landing_info [LANDING_DEPTH];
  logic [1:0] landing_write;
  logic [1:0] landing_read;
  logic [1:0] landing_count;
  logic source_valid;
  logic [255:0] source_data;
  read_t source_info;
  logic to_landing;
  logic from_landing;
  logic aligned_ready;

  assign source_valid = landing_count != 2'd0 || pr_valid;
  assign source_data = landing_count != 2'd0 ? landing_data[landing_read] : pr_data;
  assign source_info = landing_count != 2'd0 ? landing_info[landing_read] : read_pipe[2];
  assign consume = source_valid && aligned_ready;
  assign from_landing = consume && landing_count != 2'd0;
  assign to_landing = pr_valid && !(consume && landing_count == 2'd0);

  always_ff @(posedge clk) begin
    if (to_landing) begin
      landing_data[landing_write] <= pr_data;
      landing_info[landing_write] <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_write <= 2'd0;
      landing_read <= 2'd0;
      landing_count <= 2'd0;
    end else begin
      if (to_landing) begin
        landing_write <= landing_write == 2'(LANDING_DEPTH - 1) ? 2'd0 : landing_write + 2'd1;
      end
      if (from_landing) begin
        landing_read <= landing_read == 2'(LANDING_DEPTH - 1) ? 2'd0 : landing_read + 2'd1;
      end
      landing_count <= landing_count + 2'(to_landing) - 2'(from_landing);
    end
  end

  // byte rotation
  logic [5:0][255:0] rotated;

  assign rotated[0] = source_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    for (genvar i = 0; i < 32; i++) begin : g_byte
      assign rotated[level+1][8*i +: 8] = source_info.rotate[level]
        ? rotated[level][8*((i - (1 << level)) & 31) +: 8] : rotated[level][8*i +: 8];
    end
  end

  // header rewrite, old fields and carry-save sum
  // the beat's own terms are summed for each source ahead of the select, the adjust term last
  // ones' complement addition is order-free and gives 0x0000 only when every term is zero,
  // so the checksum does not change
  rewrite_t source_delivery;
  logic [3:0] old_ihl;
  logic [1:0] old_flags;
  logic [31:0] landing_terms;
  logic [31:0] read_terms;
  logic [15:0] beat_sum;
  logic [15:0] beat_carry;
  logic [15:0] sum_a;
  logic [15:0] carry_a;

  function automatic logic [15:0] around(input logic [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  // {carry, sum} of the old checksum, length, fragment word and header length
  function automatic logic [31:0] header_terms(input logic [255:0] data, input logic vlan);
    logic [7:0] field [12];
    logic [15:0] term [4];
    logic [15:0] sum;
    logic [15:0] carry;
    for (int i = 0; i < 12; i++) begin
      field[i] = vlan ? data[(18+i)*8 +: 8] : data[(14+i)*8 +: 8];
    end
    term[0] = ~{field[10], field[11]};
    term[1] = ~{field[2], field[3]};
    term[2] = {2'b11, ~field[6][5:0], ~field[7]};
    term[3] = {10'd0, field[0][3:0], 2'b00};
    sum = term[0] ^ term[1] ^ term[2];
    carry = around((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]));
    return {around((sum & carry) | (sum & term[3]) | (carry & term[3])), sum ^ carry ^ term[3]};
  endfunction

  assign source_delivery = rewrites[source_info.job];
  assign landing_terms = header_terms(landing_data[landing_read], source_info.vlan);
  assign read_terms = header_terms(pr_data, source_info.vlan);
  assign {beat_carry, beat_sum} = landing_count != 2'd0 ? landing_terms : read_terms;
  assign old_ihl = source_info.vlan ? source_data[18*8 +: 4] : source_data[14*8 +: 4];
  assign old_flags = source_info.vlan ? source_data[24*8+6 +: 2] : source_data[20*8+6 +: 2];
  assign sum_a = beat_sum ^ beat_carry ^ source_delivery.adjust;
  assign carry_a = around((beat_sum & beat_carry) | (beat_sum & source_delivery.adjust) |
                          (beat_carry & source_delivery.adjust));

  logic aligned_valid;
  logic [255:0] aligned_data;
  logic aligned_first;
  logic aligned_last;
  logic aligned_emit;
  logic aligned_spill;
  logic [4:0] aligned_fill;
  logic [5:0] aligned_count;
  logic [5:0] aligned_total;
  logic [15:0] aligned_sum;
  logic [15:0] aligned_carry;
  logic [3:0] aligned_ihl;
  logic [15:0] aligned_payload_bytes;
  logic [15:0] aligned_fragment;
  logic aligned_rewrite;
  logic aligned_vlan;
  logic merge_take;

  assign aligned_ready = !aligned_valid || merge_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else if (aligned_ready) begin
      aligned_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      aligned_data <= rotated[5];
      aligned_first <= source_info.first;
      aligned_last <= source_info.last;
      aligned_emit <= source_info.emit;
      aligned_spill <= source_info.spill;
      aligned_fill <= source_info.fill;
      aligned_count <= source_info.count;
      aligned_total <= source_info.total;
      aligned_sum <= sum_a;
      aligned_carry <= carry_a;
      aligned_ihl <= old_ihl;
      aligned_payload_bytes <= source_delivery.payload_bytes;
      aligned_fragment <= {old_flags, source_delivery.mf, source_delivery.fragment_offset};
      aligned_rewrite <= source_info.first && source_delivery.rewrite;
      aligned_vlan <= source_delivery.vlan;
    end
  end

  // header rewrite, end-around carry add
  logic [16:0] checksum_low;
  logic [15:0] checksum_high;
  logic [15:0] new_checksum;
  logic [15:0] aligned_length;

  assign checksum_low = {1'b0, aligned_sum} + {1'b0, aligned_carry};
  assign checksum_high = aligned_sum + aligned_carry + 16'd1;
  assign new_checksum = ~(checksum_low[16] ? checksum_high : checksum_low[15:0]);
  assign aligned_length = {10'd0, aligned_ihl, 2'b00} + aligned_payload_bytes;

  // merge into output beats
  descriptor_t merge_descriptor;
  logic [255:0] accumulator;
  logic [255:0] merged;
  logic flush_pending;
  logic [4:0] flush_fill;
  logic [15:0] length;
  logic [15:0] length_next;
  logic out_ready;
  logic out_push;
  logic out_final;
  logic [5:0] keep_count;
  logic [31:0] out_keep;
  out_beat_t out_beat;
  out_beat_t port_beat;

  assign merge_descriptor = descriptors[delivery_read];
  assign merge_take = aligned_valid && out_ready && !flush_pending;
  assign length_next = (aligned_first ? 16'd0 : length) + 16'(aligned_count);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = 5'(i) < aligned_fill ? accumulator[8*i +: 8] : aligned_data[8*i +: 8];
    end
    if (aligned_rewrite) begin
      if (aligned_vlan) begin
        merged[20*8 +: 16] = {aligned_length[7:0], aligned_length[15:8]};
        merged[24*8 +: 16] = {aligned_fragment[7:0], aligned_fragment[15:8]};
        merged[28*8 +: 16] = {new_checksum[7:0], new_checksum[15:8]};
      end else begin
        merged[16*8 +: 16] = {aligned_length[7:0], aligned_length[15:8]};
        merged[20*8 +: 16] = {aligned_fragment[7:0], aligned_fragment[15:8]};
        merged[24*8 +: 16] = {new_checksum[7:0], new_checksum[15:8]};
      end
    end
  end

  always_comb begin
    if (flush_pending) begin
      out_push = 1'b1;
      out_final = 1'b1;
      keep_count = {1'b0, flush_fill};
      out_beat.data = accumulator;
      out_beat.length = length;
    end else begin
      out_push = aligned_valid && aligned_emit;
      out_final = aligned_last && !aligned_spill;
      keep_count = out_final ? aligned_total : 6'd32;
      out_beat.data = merged;
      out_beat.length = length_next;
    end
    out_beat.keep = out_keep;
    out_beat.last = out_final;
    out_beat.descriptor = merge_descriptor;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_keep[i] = 6'(i) < keep_count;
    end
  end

  assign delivery_pop = out_push && out_ready && out_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      ev_delivery <= 1'b0;
    end else begin
      if (flush_pending && out_ready) begin
        flush_pending <= 1'b0;
      end else if (merge_take && aligned_spill) begin
        flush_pending <= 1'b1;
      end
      ev_delivery <= delivery_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      accumulator <= aligned_emit ? aligned_data : merged;
      length <= length_next;
      flush_fill <= aligned_total[4:0];
    end
  end

  // output register and skid buffer
  // tlast alone is reset
  function automatic out_beat_t last_only();
    out_beat_t mask;
    mask = '0;
    mask.last = 1'b1;
    return mask;
  endfunction

  localparam out_beat_t OUT_RESET_MASK = last_only();

  foe_skid_buffer #(
    .WIDTH      ($bits(out_beat_t)),
    .RESET_MASK (OUT_RESET_MASK)
  ) output_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (out_push && out_ready),
    .in_data   (out_beat),
    .in_ready  (out_ready),
    .out_valid (dma_rx_tvalid),
    .out_data  (port_beat),
    .out_ready (dma_rx_tready)
  );

  assign dma_rx_tdata = port_beat.data;
  assign dma_rx_tkeep = port_beat.keep;
  assign dma_rx_tlast = port_beat.last;
  assign dma_rx_tuser = {32'd0, port_beat.descriptor.ident, port_beat.descriptor.csum, 7'd0,
    port_beat.descriptor.flow, port_beat.descriptor.offset, 13'd0, port_beat.descriptor.status, port_beat.length};

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (pr_valid == read_pipe_valid[2]);
      assert (!(return_valid && walk_start));
      assert (!(lrd_valid && !walk_reading));
      assert (!(staged_granted && !promote));
      assert (segment_claims <= 4'(SEGMENT_DEPTH));
      assert (!(segment_push && !segment_pop && segment_count == 3'(SEGMENT_DEPTH)));
      assert (!(delivery_push && !delivery_pop && delivery_count == 3'(DELIVERY_DEPTH)));
      assert (!(to_landing && !from_landing && landing_count == 2'(LANDING_DEPTH)));
      assert (!(release_held && release_tail));
    end
  end

endmodule
