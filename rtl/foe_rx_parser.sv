module foe_rx_parser
  import foe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic         free_valid,
  input  logic [7:0]   free_granule,
  output logic         free_take,
  output logic [1:0]   spare_granules,
  output logic         plink_valid,
  output link_write_t  plink,
  output logic         pw_valid,
  output logic [7:0]   pw_granule,
  output logic [1:0]   pw_bank,
  output logic [255:0] pw_data,
  output logic         req_valid,
  output request_t     req,
  input  logic         req_hold,
  input  logic         job_rows_open,
  output logic [7:0]   claimed_rows,
  output logic         over_rate,
  output logic         ev_frame,
  output logic         ev_malformed,
  output logic         ev_no_buffer
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    logic user;
  } beat_t;

  typedef struct packed {
    logic bad;
    logic ipv4;
    logic fragment;
    logic no_buffer;
    logic [1:0] claim;
    logic [87:0] key;
    logic [12:0] offset;
    logic mf;
    logic [15:0] length;
    logic [10:0] frame_bytes;
    logic [6:0] payload_start;
    logic [7:0] head;
    logic [6:0] head_end;
    logic [1:0] head_bank;
    logic [7:0] tail;
    logic [3:0] granules;
    logic vlan;
  } frame_info_t;

  localparam int INFO_DEPTH = 4;

  logic advance;

  // port flops
  beat_t port_beat;
  logic port_tvalid;
  logic port_tready;
  logic port_valid;

  always_ff @(posedge clk) begin
    port_beat.data <= mac_rx_tdata;
    port_beat.keep <= mac_rx_tkeep;
    port_beat.last <= mac_rx_tlast;
    port_beat.user <= mac_rx_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_tvalid <= 1'b0;
      port_tready <= 1'b0;
    end else begin
      port_tvalid <= mac_rx_tvalid;
      port_tready <= mac_rx_tready;
    end
  end

  assign port_valid = port_tvalid && port_tready;

  // input skid buffer
  beat_t skid [2];
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  beat_t head;
  logic head_valid;
  logic head_first;
  logic [5:0] head_beat;
  logic [5:0] beat_count;
  logic last_taken;
  logic hold_single;
  logic take;
  logic to_skid;
  logic from_skid;
  logic [1:0] skid_count_next;

  assign head = skid_count != 2'd0 ? skid[skid_read] : port_beat;
  assign head_valid = skid_count != 2'd0 || port_valid;
  assign head_beat = beat_count;
  assign head_first = beat_count == 6'd0;

  // a one-beat frame right behind a frame end waits one cycle to keep requests two cycles apart
  assign hold_single = head_first && head.last && last_taken;
  assign take = advance && head_valid && !hold_single;
  assign from_skid = take && skid_count != 2'd0;
  assign to_skid = port_valid && !(take && skid_count == 2'd0);
  assign skid_count_next = skid_count + 2'(to_skid) - 2'(from_skid);

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid[skid_write] <= port_beat;
    end
  end

  // tready assumes a beat arrives whenever it was high, so it never looks at tvalid
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      mac_rx_tready <= 1'b1;
      beat_count <= 6'd0;
      last_taken <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (from_skid) begin
        skid_read <= !skid_read;
      end
      if (to_skid) begin
        skid_write <= !skid_write;
      end
      mac_rx_tready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !mac_rx_tready);
      if (take) begin
        if (head.last) begin
          beat_count <= 6'd0;
        end else if (beat_count != 6'd63) begin
          beat_count <= beat_count + 6'd1;
        end
      end
      if (advance) begin
        last_taken <= take && head.last;
      end
    end
  end

  // keep rules
  logic head_keep_bad;
  logic [4:0] head_last_byte;
  logic [31:0] keep_end;

  always_comb begin
    keep_end = head.keep & ~{1'b0, head.keep[31:1]};
    head_last_byte = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep_end[i]) begin
        head_last_byte = head_last_byte | 5'(i);
      end
    end
    if (head.last) begin
      head_keep_bad = !head.keep[0] || (|(~head.keep[30:0] & head.keep[31:1]));
    end else begin
      head_keep_bad = !(&head.keep);
      head_last_byte = 5'd31;
    end
  end

  // input rate against the 200GbE line, in half bytes: the credit gains 24.5 bytes a cycle (the
  // line at 980 ps), loses each taken beat's bytes and 24 bytes of preamble, gap and FCS a frame,
  // and is held within one burst of 2 KB either side of zero
  localparam int LINE_HALF_BYTES = 49;
  localparam int BURST_HALF_BYTES = 4096;

  logic [6:0] taken_bytes;
  logic signed [13:0] rate_credit;
  logic signed [14:0] rate_credit_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_bytes <= '0;
    end else begin
      taken_bytes <= !take ? 7'd0 : (head.last ? 7'(head_last_byte) + 7'd25 : 7'd32);
    end
  end

  assign rate_credit_next = 15'(rate_credit) + 15'(LINE_HALF_BYTES) - 15'({taken_bytes, 1'b0});

  always_ff @(posedge clk) begin
    if (reset) begin
      rate_credit <= 14'(BURST_HALF_BYTES);
      over_rate <= 1'b0;
    end else begin
      if (rate_credit_next > 15'(BURST_HALF_BYTES)) begin
        rate_credit <= 14'(BURST_HALF_BYTES);
      end else if (rate_credit_next < -15'(BURST_HALF_BYTES)) begin
        rate_credit <= -14'(BURST_HALF_BYTES);
      end else begin
        rate_credit <= 14'(rate_credit_next);
      end
      over_rate <= rate_credit < 0;
    end
  end

  // header fields of beat 0
  logic head_vlan;
  logic head_ipv4;
  logic [7:0] ip_byte [18];
  logic [15:0] type_outer;
  logic [15:0] type_inner;

  assign type_outer = {head.data[12*8 +: 8], head.data[13*8 +: 8]};
  assign type_inner = {head.data[16*8 +: 8], head.data[17*8 +: 8]};
  assign head_vlan = type_outer == 16'h8100;
  assign head_ipv4 = head_vlan ? type_inner == 16'h0800 : type_outer == 16'h0800;

  for (genvar i = 0; i < 14; i++) begin : g_ip_byte
    assign ip_byte[i] = head_vlan ? head.data[(18+i)*8 +: 8] : head.data[(14+i)*8 +: 8];
  end

  for (genvar i = 14; i < 18; i++) begin : g_ip_byte_plain
    assign ip_byte[i] = head.data[(14+i)*8 +: 8];
  end

  logic field_vlan;
  logic field_ipv4;
  logic field_version_ok;
  logic [3:0] field_ihl;
  logic [15:0] field_total_length;
  logic [15:0] field_ident;
  logic field_mf;
  logic [12:0] field_offset;
  logic [7:0] field_protocol;
  logic [31:0] field_source;
  logic [31:0] field_destination;

  always_ff @(posedge clk) begin
    if (take && head_first) begin
      field_vlan <= head_vlan;
      field_ipv4 <= head_ipv4;
      field_version_ok <= ip_byte[0][7:4] == 4'd4;
      field_ihl <= ip_byte[0][3:0];
      field_total_length <= {ip_byte[2], ip_byte[3]};
      field_ident <= {ip_byte[4], ip_byte[5]};
      field_mf <= ip_byte[6][5];
      field_offset <= {ip_byte[6][4:0], ip_byte[7]};
      field_protocol <= ip_byte[9];
      if (head_vlan) begin
        field_source <= {ip_byte[12], ip_byte[13], 16'h0000};
        field_destination <= 32'h0;
      end else begin
        field_source <= {ip_byte[12], ip_byte[13], ip_byte[14], ip_byte[15]};
        field_destination <= {ip_byte[16], ip_byte[17], 16'h0000};
      end
    end else if (take && head_beat == 6'd1) begin
      if (field_vlan) begin
        field_source[15:0] <= {head.data[7:0], head.data[15:8]};
        field_destination <= {head.data[23:16], head.data[31:24], head.data[39:32], head.data[47:40]};
      end else begin
        field_destination[15:0] <= {head.data[7:0], head.data[15:8]};
      end
    end
  end

  // header arithmetic, one cycle behind the fields
  logic [6:0] payload_start;
  logic [16:0] payload_last;
  logic [10:0] ip_bytes;
  logic [15:0] payload_length;
  logic header_short;
  logic payload_zero;
  logic ihl_ok;
  logic [15:0] header_bytes;

  assign header_bytes = {10'd0, field_ihl, 2'b00};

  always_ff @(posedge clk) begin
    payload_start <= (field_vlan ? 7'd18 : 7'd14) + {1'b0, field_ihl, 2'b00};
    payload_last <= {1'b0, field_total_length} + (field_vlan ? 17'd17 : 17'd13);
    ip_bytes <= field_total_length[10:0] + (field_vlan ? 11'd18 : 11'd14);
    payload_length <= field_total_length - header_bytes;
    header_short <= field_total_length < header_bytes;
    payload_zero <= field_total_length == header_bytes;
    ihl_ok <= field_ihl >= 4'd5;
  end

  // stage 1 registers
  logic s1_valid;
  logic [255:0] s1_data;
  logic s1_last;
  logic s1_user;
  logic s1_first;
  logic [5:0] s1_index;
  logic [4:0] s1_last_byte;
  logic s1_keep_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && take) begin
      s1_data <= head.data;
      s1_last <= head.last;
      s1_user <= head.user;
      s1_first <= head_first;
      s1_index <= head_beat;
      s1_last_byte <= head_last_byte;
      s1_keep_bad <= head_keep_bad;
    end
  end

  // stored part of the beat, padding past the IPv4 total length is left out
  logic [16:0] limit;
  logic [11:0] limit_beat;
  logic [1:0] start_beat;
  logic beat_in_range;
  logic beat_at_limit;
  logic beat_stored;
  logic beat_final;
  logic [4:0] beat_end;
  logic [6:0] end_byte;

  assign limit = field_ipv4 ? payload_last : 17'h1ffff;
  assign limit_beat = limit[16:5];
  assign start_beat = payload_start[6:5];
  assign beat_in_range = s1_index == 6'd0 || limit_beat >= {6'd0, s1_index};
  assign beat_at_limit = s1_index != 6'd0 && limit_beat == {6'd0, s1_index};
  assign beat_stored = beat_in_range && s1_index < 6'd48;
  assign beat_final = s1_last || beat_at_limit || s1_index == 6'd47;
  assign end_byte = {s1_index[1:0], beat_end};

  always_comb begin
    if (beat_at_limit) begin
      beat_end = limit[4:0];
    end else if (s1_last) begin
      beat_end = s1_last_byte;
    end else begin
      beat_end = 5'd31;
    end
  end

  // checksum byte masks
  logic [5:0] header_from;
  logic [5:0] header_to;
  logic [5:0] payload_from;
  logic [5:0] payload_to;
  logic [31:0] header_mask;
  logic [31:0] payload_mask;

  always_comb begin
    if (s1_index == 6'd0) begin
      header_from = field_vlan ? 6'd18 : 6'd14;
      header_to = 6'd32;
    end else begin
      header_from = 6'd0;
      if (s1_index < {4'd0, start_beat}) begin
        header_to = 6'd32;
      end else if (s1_index == {4'd0, start_beat}) begin
        header_to = {1'b0, payload_start[4:0]};
      end else begin
        header_to = 6'd0;
      end
    end
    if (s1_index < {4'd0, start_beat}) begin
      payload_from = 6'd32;
    end else if (s1_index == {4'd0, start_beat}) begin
      payload_from = {1'b0, payload_start[4:0]};
    end else begin
      payload_from = 6'd0;
    end
    if (limit_beat > {6'd0, s1_index}) begin
      payload_to = 6'd32;
    end else if (beat_at_limit) begin
      payload_to = {1'b0, limit[4:0]} + 6'd1;
    end else begin
      payload_to = 6'd0;
    end
    for (int i = 0; i < 32; i++) begin
      header_mask[i] = field_ipv4 && 6'(i) >= header_from && 6'(i) < header_to;
      payload_mask[i] = field_ipv4 && s1_index != 6'd0 && 6'(i) >= payload_from && 6'(i) < payload_to;
    end
  end

  // granule allocation and chain of the frame
  logic [7:0] local_granules [2];
  logic [1:0] local_count;
  logic local_read;
  logic local_write;
  logic local_valid;
  logic [7:0] local_granule;
  logic [1:0] next_bank;
  logic [7:0] chain_head;
  logic [1:0] chain_head_bank;
  logic [6:0] chain_head_end;
  logic [7:0] chain_current;
  logic [1:0] chain_current_bank;
  logic [7:0] chain_previous;
  logic [3:0] chain_granules;
  logic chain_no_buffer;
  logic [1:0] chain_claim;
  logic frame_keep_bad;

  logic s1_move;
  logic frame_shut;
  logic [1:0] frame_claim;
  logic [1:0] first_claim;
  logic frame_no_buffer;
  logic need_granule;
  logic got_granule;
  logic miss_granule;
  logic beat_write;
  logic [7:0] beat_granule;
  logic [1:0] beat_granule_bank;
  logic granule_close;
  logic first_granule;
  logic [3:0] granules_next;
  logic keep_bad_next;

  assign s1_move = advance && s1_valid;

  // job rows for the frame are claimed at its first beat, two for an IPv4 fragment and one
  // otherwise. A frame refused them is dropped whole and takes no granule.
  assign frame_shut = s1_first && !job_rows_open;
  assign first_claim = field_ipv4 && (field_mf || field_offset != 13'd0) ? 2'd2 : 2'd1;
  assign frame_claim = s1_first ? (frame_shut ? 2'd0 : first_claim) : chain_claim;
  assign frame_no_buffer = s1_first ? frame_shut : chain_no_buffer;
  assign need_granule = beat_stored && s1_index[1:0] == 2'd0 && !frame_no_buffer;
  assign got_granule = need_granule && local_valid;
  assign miss_granule = need_granule && !local_valid;
  assign beat_write = beat_stored && !frame_no_buffer && !miss_granule;
  assign beat_granule = got_granule ? local_granule : chain_current;
  assign beat_granule_bank = got_granule ? next_bank : chain_current_bank;
  assign granule_close = beat_write && (s1_index[1:0] == 2'd3 || beat_final);
  assign first_granule = s1_index[5:2] == 4'd0;
  assign granules_next = (s1_first ? 4'd0 : chain_granules) + 4'(got_granule);
  assign keep_bad_next = s1_keep_bad || (!s1_first && frame_keep_bad);
  // two granules are kept on hand because a frame end and the next frame start can allocate in consecutive cycles
  assign free_take = free_valid && local_count != 2'd2;
  assign local_valid = local_count != 2'd0;
  assign local_granule = local_granules[local_read];
  assign spare_granules = local_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_count <= 2'd0;
      local_read <= 1'b0;
      local_write <= 1'b0;
      next_bank <= 2'd0;
    end else begin
      local_count <= local_count + 2'(free_take) - 2'(s1_move && got_granule);
      if (free_take) begin
        local_write <= !local_write;
      end
      if (s1_move && got_granule) begin
        local_read <= !local_read;
      end
      if (s1_move && beat_write) begin
        next_bank <= next_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      local_granules[local_write] <= free_granule;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      chain_granules <= granules_next;
      chain_no_buffer <= frame_no_buffer || miss_granule;
      chain_claim <= frame_claim;
      frame_keep_bad <= keep_bad_next;
      if (got_granule) begin
        chain_current <= local_granule;
        chain_current_bank <= next_bank;
        chain_previous <= chain_current;
        if (first_granule) begin
          chain_head <= local_granule;
          chain_head_bank <= next_bank;
        end
      end
      if (granule_close && first_granule) begin
        chain_head_end <= end_byte;
      end
    end
  end

  // payload write, intra-frame link and checksum masks
  logic s2_valid;
  logic s2_first;
  logic s2_last;
  logic [31:0] s2_header_mask;
  logic [31:0] s2_payload_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      pw_valid <= 1'b0;
      plink_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      pw_valid <= s1_move && beat_write;
      plink_valid <= s1_move && granule_close && !first_granule;
      if (advance) begin
        s2_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      pw_data <= s1_data;
      pw_granule <= beat_granule;
      pw_bank <= next_bank;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_header_mask <= header_mask;
      s2_payload_mask <= payload_mask;
      plink.granule <= got_granule ? chain_current : chain_previous;
      plink.entry.next <= beat_granule;
      plink.entry.next_range.start <= 7'd0;
      plink.entry.next_range.last <= end_byte;
      plink.entry.next_range.bank <= beat_granule_bank;
    end
  end

  // frame summary, written as the last beat leaves stage 1
  frame_info_t info [INFO_DEPTH];
  frame_info_t info_next;
  logic [1:0] info_write;
  logic [1:0] info_read;
  logic [2:0] info_count;
  logic info_push;
  logic info_pop;
  logic [10:0] frame_last;
  logic [15:0] frame_length;
  logic offset_overflow;
  logic ip_bad;
  logic frame_bad;

  assign frame_last = {s1_index, s1_last_byte};
  assign frame_length = 16'(frame_last) + 16'd1;
  assign offset_overflow = {1'b0, payload_length} + {1'b0, field_offset, 3'b000} > 17'h0ffff;
  assign ip_bad = !field_version_ok || !ihl_ok || header_short
    || payload_last > {6'd0, frame_last} || offset_overflow
    || (field_mf && (payload_length[2:0] != 3'd0 || payload_zero))
    || (field_offset != 13'd0 && payload_zero);
  assign frame_bad = keep_bad_next || s1_user || frame_last < 11'd59 || frame_last > 11'd1517
    || (field_ipv4 && ip_bad);
  assign info_push = s1_move && s1_last;

  always_comb begin
    info_next.bad = frame_bad;
    info_next.ipv4 = field_ipv4;
    info_next.fragment = field_mf || field_offset != 13'd0;
    info_next.no_buffer = frame_no_buffer || miss_granule;
    info_next.claim = frame_claim;
    info_next.key = {field_source, field_destination, field_ident, field_protocol};
    info_next.offset = field_offset;
    info_next.mf = field_mf;
    info_next.length = field_ipv4 ? payload_length : frame_length;
    info_next.frame_bytes = field_ipv4 ? ip_bytes : frame_length[10:0];
    info_next.payload_start = payload_start;
    info_next.head = first_granule && got_granule ? local_granule : chain_head;
    info_next.head_end = granule_close && first_granule ? end_byte : chain_head_end;
    info_next.head_bank = first_granule && got_granule ? next_bank : chain_head_bank;
    info_next.tail = beat_granule;
    info_next.granules = granules_next;
    info_next.vlan = field_vlan;
  end

  always_ff @(posedge clk) begin
    if (info_push) begin
      info[info_write] <= info_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      info_write <= 2'd0;
      info_read <= 2'd0;
      info_count <= 3'd0;
    end else begin
      if (info_push) begin
        info_write <= info_write + 2'd1;
      end
      if (info_pop) begin
        info_read <= info_read + 2'd1;
      end
      info_count <= info_count + 3'(info_push) - 3'(info_pop);
    end
  end

  // checksum trees, header and payload
  logic [15:0] header_word [16];
  logic [15:0] payload_word [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int h = 0; h < 2; h++) begin
        header_word[j][15-8*h -: 8] = s2_header_mask[2*j+h] ? pw_data[(2*j+h)*8 +: 8] : 8'h00;
        payload_word[j][15-8*h -: 8] = s2_payload_mask[2*j+h] ? pw_data[(2*j+h)*8 +: 8] : 8'h00;
      end
    end
  end

  logic s3_valid;
  logic s3_first;
  logic s3_last;
  logic [16:0] s3_header [8];
  logic [16:0] s3_payload [8];
  logic s4_valid;
  logic s4_first;
  logic s4_last;
  logic [17:0] s4_header [4];
  logic [17:0] s4_payload [4];
  logic s5_valid;
  logic s5_first;
  logic s5_last;
  logic [18:0] s5_header [2];
  logic [18:0] s5_payload [2];
  logic s6_valid;
  logic s6_first;
  logic s6_last;
  logic [19:0] s6_header;
  logic [19:0] s6_payload;
  logic s7_last;
  logic [15:0] header_low;
  logic header_carry;
  logic [9:0] header_high;
  logic [15:0] payload_low;
  logic payload_carry;
  logic [9:0] payload_high;
  logic [16:0] header_low_next;
  logic [16:0] payload_low_next;
  logic s8_last;
  logic [16:0] header_fold;
  logic [16:0] payload_fold;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_last <= 1'b0;
      s8_last <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_last <= s6_valid && s6_last;
      s8_last <= s7_last;
    end
  end

  // the carry out of the low half is added one beat later, so the loop holds a 16-bit adder
  assign header_low_next = s6_first ? {1'b0, s6_header[15:0]}
    : {1'b0, header_low} + {1'b0, s6_header[15:0]} + 17'(header_carry);
  assign payload_low_next = s6_first ? {1'b0, s6_payload[15:0]}
    : {1'b0, payload_low} + {1'b0, s6_payload[15:0]} + 17'(payload_carry);

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s6_first <= s5_first;
      s6_last <= s5_last;
      for (int j = 0; j < 8; j++) begin
        s3_header[j] <= {1'b0, header_word[2*j]} + {1'b0, header_word[2*j+1]};
        s3_payload[j] <= {1'b0, payload_word[2*j]} + {1'b0, payload_word[2*j+1]};
      end
      for (int j = 0; j < 4; j++) begin
        s4_header[j] <= {1'b0, s3_header[2*j]} + {1'b0, s3_header[2*j+1]};
        s4_payload[j] <= {1'b0, s3_payload[2*j]} + {1'b0, s3_payload[2*j+1]};
      end
      for (int j = 0; j < 2; j++) begin
        s5_header[j] <= {1'b0, s4_header[2*j]} + {1'b0, s4_header[2*j+1]};
        s5_payload[j] <= {1'b0, s4_payload[2*j]} + {1'b0, s4_payload[2*j+1]};
      end
      s6_header <= {1'b0, s5_header[0]} + {1'b0, s5_header[1]};
      s6_payload <= {1'b0, s5_payload[0]} + {1'b0, s5_payload[1]};
      if (s6_valid) begin
        header_low <= header_low_next[15:0];
        header_carry <= header_low_next[16];
        header_high <= (s6_first ? 10'd0 : header_high) + 10'(s6_header[19:16]);
        payload_low <= payload_low_next[15:0];
        payload_carry <= payload_low_next[16];
        payload_high <= (s6_first ? 10'd0 : payload_high) + 10'(s6_payload[19:16]);
      end
      header_fold <= {1'b0, header_low} + {7'd0, header_high} + 17'(header_carry);
      payload_fold <= {1'b0, payload_low} + {7'd0, payload_high} + 17'(payload_carry);
    end
  end

  // frame decision
  frame_info_t info_head;
  logic [15:0] payload_check;
  logic header_good;
  logic decide_malformed;
  logic decide_no_buffer;
  logic [1:0] decide_kind;
  logic pending;
  logic pending_emit;
  logic [1:0] pending_kind;
  logic [1:0] pending_reason;
  logic [15:0] pending_csum;
  logic [6:0] pending_start;

  assign info_head = info[info_read];
  assign payload_check = payload_fold[15:0] + 16'(payload_fold[16]);
  // a fold with a carry leaves at most 0x03ff below it, so the check needs no increment
  assign header_good = !header_fold[16] && header_fold[15:0] == 16'hffff;
  assign decide_malformed = info_head.bad || (info_head.ipv4 && !header_good);
  assign decide_no_buffer = info_head.no_buffer;

  always_comb begin
    if (decide_malformed || decide_no_buffer) begin
      decide_kind = REQ_DROP;
    end else if (!info_head.ipv4) begin
      decide_kind = REQ_NON_IPV4;
    end else if (info_head.fragment) begin
      decide_kind = REQ_FRAGMENT;
    end else begin
      decide_kind = REQ_UNFRAGMENTED;
    end
  end

  // the whole parser stalls while a request waits on req_hold
  assign advance = !(pending && pending_emit && req_hold);
  assign info_pop = pending && advance;
  assign req_valid = pending && pending_emit && !req_hold;

  // rows claimed by frames not yet passed to the flow table. First beats are at least 2 cycles
  // apart, so the count from the flop is never two claims behind.
  logic [1:0] claim_taken;
  logic [1:0] claim_passed;

  assign claim_taken = s1_move && s1_first ? frame_claim : 2'd0;
  assign claim_passed = info_pop ? info_head.claim : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed_rows <= '0;
    end else begin
      claimed_rows <= claimed_rows + 8'(claim_taken) - 8'(claim_passed);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      ev_frame <= 1'b0;
      ev_malformed <= 1'b0;
      ev_no_buffer <= 1'b0;
    end else begin
      if (advance) begin
        pending <= s8_last;
      end
      ev_frame <= advance && s8_last;
      ev_malformed <= advance && s8_last && decide_malformed;
      ev_no_buffer <= advance && s8_last && !decide_malformed && decide_no_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s8_last) begin
      pending_emit <= info_head.granules != 4'd0;
      pending_kind <= decide_kind;
      pending_reason <= decide_malformed ? DROP_MALFORMED : DROP_NO_BUFFER;
      pending_csum <= decide_kind == REQ_FRAGMENT || decide_kind == REQ_UNFRAGMENTED ? payload_check : 16'h0000;
      pending_start <= decide_kind == REQ_FRAGMENT ? info_head.payload_start : 7'd0;
    end
  end

  // request, straight from the summary entry of the frame
  always_comb begin
    req.kind = pending_kind;
    req.drop_reason = pending_reason;
    req.key = info_head.key;
    req.offset = info_head.offset;
    req.length = info_head.length;
    req.mf = info_head.mf;
    req.head = info_head.head;
    req.head_range.start = pending_start;
    req.head_range.last = info_head.head_end;
    req.head_range.bank = info_head.head_bank;
    req.tail = info_head.tail;
    req.granules = info_head.granules;
    req.csum = pending_csum;
    req.vlan = info_head.vlan;
    req.frame_bytes = info_head.frame_bytes;
  end

  // checks
  logic request_gap;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_gap <= 1'b0;
    end else begin
      request_gap <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(info_push && !info_pop && info_count == 3'(INFO_DEPTH)));
      assert (!(req_valid && request_gap));
      assert (!(pending && s8_last));
      assert (32'(claimed_rows) + 32'(claim_taken) >= 32'(claim_passed));
      assert (!(to_skid && !from_skid && skid_count == 2'd2));
    end
  end

endmodule
