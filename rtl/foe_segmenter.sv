module foe_segmenter (
  input  logic         clk,
  input  logic         reset,

  input  logic [255:0] dma_tx_tdata,
  input  logic [31:0]  dma_tx_tkeep,
  input  logic         dma_tx_tlast,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]  dma_tx_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dma_tx_tvalid,
  output logic         dma_tx_tready,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,

  input  logic [63:0]  template_valid,
  input  logic         tpl_req,
  input  logic         tpl_write,
  input  logic [5:0]   tpl_index,
  input  logic [511:0] tpl_wdata,
  output logic         tpl_ack,
  output logic [511:0] tpl_rdata,

  output logic         ev_datagram,
  output logic         ev_tx_frame,
  output logic         ev_rejected,
  output logic         ev_length_error
);

  localparam int MAX_LENGTH = 65507;
  localparam int MAX_FRAME = 1518;
  localparam int MAX_IP_LENGTH = 65535;

  // carry-save step, {carry, sum}
  function automatic logic [43:0] carry_save(input logic [21:0] a, input logic [21:0] b,
                                             input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // byte prefix mask, zero gives all ones
  function automatic logic [31:0] keep_mask(input logic [4:0] count);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = count == 5'd0 || 5'(i) < count;
    end
    return mask;
  endfunction

  typedef struct packed {
    logic [15:0] udp_checksum;
    logic [15:0] id;
    logic [15:0] mss;
    logic [15:0] length;
    logic [5:0]  index;
  } descriptor_t;

  // host input skid buffer
  logic [255:0] in_data [2];
  logic [31:0]  in_keep [2];
  logic         in_last [2];
  descriptor_t  in_user [2];
  logic         in_write_ptr;
  logic         in_read_ptr;
  logic [1:0]   in_count;
  logic [1:0]   in_count_next;
  logic         in_push;
  logic         in_pop;

  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  descriptor_t  head_user;

  assign in_push = dma_tx_tvalid && dma_tx_tready;
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_count <= 2'd0;
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      dma_tx_tready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      dma_tx_tready <= in_count_next <= 2'd1;
      if (in_push) begin
        in_write_ptr <= !in_write_ptr;
      end
      if (in_pop) begin
        in_read_ptr <= !in_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_data[in_write_ptr] <= dma_tx_tdata;
      in_keep[in_write_ptr] <= dma_tx_tkeep;
      in_last[in_write_ptr] <= dma_tx_tlast;
      in_user[in_write_ptr] <= {dma_tx_tuser[71:8], dma_tx_tuser[5:0]};
    end
  end

  assign head_valid = in_count != 2'd0;
  assign head_data = in_data[in_read_ptr];
  assign head_keep = in_keep[in_read_ptr];
  assign head_last = in_last[in_read_ptr];
  assign head_user = in_user[in_read_ptr];

  // template banks
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [511:0] mem_wdata;
  logic [511:0] mem_rdata;

  foe_sram_64x256 template_low (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[255:0]),
    .rdata (mem_rdata[255:0])
  );

  foe_sram_64x256 template_high (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[511:256]),
    .rdata (mem_rdata[511:256])
  );

  // datagram setup
  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_CHECK,
    SETUP_FETCH,
    SETUP_READ,
    SETUP_PARSE,
    SETUP_DECIDE,
    SETUP_START,
    SETUP_SUM1,
    SETUP_SUM2
  } setup_state_t;

  typedef enum logic [1:0] {
    FEED_FIRST,
    FEED_STREAM,
    FEED_FILL,
    FEED_DISCARD
  } feed_state_t;

  setup_state_t setup_state;
  feed_state_t  feed_state;

  logic [5:0]   desc_index;
  logic [15:0]  desc_length;
  logic [15:0]  desc_mss;
  logic [15:0]  desc_id;
  logic [15:0]  desc_udp_checksum;
  logic [15:0]  udp_length;
  logic         desc_bad;
  logic         desc_template_valid;

  logic [511:0] template_word;
  logic         template_held;
  logic         template_release;
  logic         fetch_issue;
  logic         tpl_issue;
  logic         tpl_read_busy;
  logic         tpl_read_pending;

  logic         parse_vlan;
  logic [3:0]   parse_ihl;
  logic [5:0]   parse_ihl_bytes;
  logic [6:0]   parse_ip_end;

  logic         hdr_vlan;
  logic [3:0]   hdr_ihl;
  logic [6:0]   hdr_ip_end;
  logic [16:0]  hdr_frame_bytes;
  logic [16:0]  hdr_datagram_bytes;
  logic         hdr_bad;
  logic [5:0]   udp_position;
  logic [19:0]  sum_include;
  logic [21:0]  sum_partial [5];
  logic [21:0]  sum_pair [2];
  logic [21:0]  sum_base;

  logic         setup_accept;
  logic         setup_reject;
  logic         generator_load;

  // header layout from the fetched template
  assign parse_vlan = template_word[12*8 +: 8] == 8'h81 && template_word[13*8 +: 8] == 8'h00;
  assign parse_ihl = parse_vlan ? template_word[18*8 +: 4] : template_word[14*8 +: 4];
  assign parse_ihl_bytes = {parse_ihl, 2'b00};
  assign parse_ip_end = (parse_vlan ? 7'd18 : 7'd14) + {1'b0, parse_ihl_bytes};
  assign hdr_frame_bytes = {10'h0, hdr_ip_end} + {1'b0, desc_mss};
  assign hdr_datagram_bytes = {1'b0, desc_length} + {11'h0, hdr_ihl, 2'b00} + 17'd8;

  // a pending template read goes ahead of the next fetch, so traffic cannot starve it
  assign fetch_issue = setup_state == SETUP_CHECK && !desc_bad && desc_template_valid &&
                       !template_held && !tpl_read_busy && !tpl_read_pending;
  assign setup_reject = (setup_state == SETUP_CHECK && desc_bad) ||
                        (setup_state == SETUP_START && hdr_bad);
  assign setup_accept = setup_state == SETUP_START && !hdr_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= SETUP_IDLE;
      template_held <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (feed_state == FEED_FIRST && head_valid) begin
            setup_state <= SETUP_CHECK;
          end
        end
        SETUP_CHECK: begin
          if (desc_bad) begin
            setup_state <= SETUP_IDLE;
          end else if (fetch_issue) begin
            setup_state <= SETUP_FETCH;
          end
        end
        SETUP_FETCH: setup_state <= SETUP_READ;
        SETUP_READ: setup_state <= SETUP_PARSE;
        SETUP_PARSE: setup_state <= SETUP_DECIDE;
        SETUP_DECIDE: setup_state <= SETUP_START;
        SETUP_START: begin
          if (hdr_bad) begin
            setup_state <= SETUP_IDLE;
          end else begin
            setup_state <= SETUP_SUM1;
          end
        end
        SETUP_SUM1: setup_state <= SETUP_SUM2;
        SETUP_SUM2: setup_state <= SETUP_IDLE;
        default: setup_state <= SETUP_IDLE;
      endcase

      // the read register supplies the headers until the last header beat of the datagram
      if (fetch_issue) begin
        template_held <= 1'b1;
      end else if (template_release || (setup_state == SETUP_START && hdr_bad)) begin
        template_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_IDLE) begin
      desc_index <= head_user.index;
      desc_length <= head_user.length;
      desc_mss <= head_user.mss;
      desc_id <= head_user.id;
      desc_udp_checksum <= head_user.udp_checksum;
      desc_bad <= head_user.length == 16'd0 || head_user.length > 16'(MAX_LENGTH) ||
                  head_user.mss[2:0] != 3'd0 || head_user.mss < 16'd16;
    end
    desc_template_valid <= setup_state == SETUP_IDLE ? template_valid[head_user.index]
                                                     : template_valid[desc_index];
  end

  // sum word j is template bytes 2j + 14 and 2j + 15, header word j or j - 2 behind a vlan tag
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_PARSE) begin
      hdr_vlan <= parse_vlan;
      hdr_ihl <= parse_ihl;
      hdr_ip_end <= parse_ip_end;
      udp_position <= parse_ip_end[5:0];
    end
    if (setup_state == SETUP_DECIDE) begin
      hdr_bad <= hdr_ihl < 4'd5 || hdr_ip_end > 7'd56 || hdr_frame_bytes > 17'(MAX_FRAME) ||
                 hdr_datagram_bytes > 17'(MAX_IP_LENGTH);
      for (int j = 0; j < 20; j++) begin
        logic [5:0] word;
        word = 6'(j) - (hdr_vlan ? 6'd2 : 6'd0);
        sum_include[j] <= {word, 1'b0} < {1'b0, hdr_ihl, 2'b00} &&
                          word != 6'd1 && word != 6'd2 && word != 6'd3 && word != 6'd5;
      end
    end
  end

  // checksum base over the header words other than length, id, flags and checksum, plus the new id
  logic [21:0] level0 [21];
  logic [21:0] level1 [14];
  logic [21:0] level2 [10];
  logic [21:0] level3 [7];
  logic [21:0] level4 [5];
  logic [21:0] level5 [4];
  logic [21:0] level6 [3];
  logic [21:0] level7 [2];

  always_comb begin
    for (int j = 0; j < 20; j++) begin
      level0[j] = sum_include[j] ?
                  {6'h0, template_word[(2*j+14)*8 +: 8], template_word[(2*j+15)*8 +: 8]} : 22'h0;
    end
    level0[20] = {6'h0, desc_id};
    for (int i = 0; i < 7; i++) begin
      {level1[2*i+1], level1[2*i]} = carry_save(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = carry_save(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[8] = level1[12];
    level2[9] = level1[13];
    for (int i = 0; i < 3; i++) begin
      {level3[2*i+1], level3[2*i]} = carry_save(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[6] = level2[9];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = carry_save(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    level4[4] = level3[6];
  end

  always_comb begin
    {level5[1], level5[0]} = carry_save(sum_partial[0], sum_partial[1], sum_partial[2]);
    level5[2] = sum_partial[3];
    level5[3] = sum_partial[4];
    {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = carry_save(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_START) begin
      for (int k = 0; k < 5; k++) begin
        sum_partial[k] <= level4[k];
      end
    end
    if (setup_state == SETUP_SUM1) begin
      for (int k = 0; k < 2; k++) begin
        sum_pair[k] <= level7[k];
      end
    end
    if (setup_state == SETUP_SUM2) begin
      sum_base <= sum_pair[0] + sum_pair[1];
    end
  end

  // template fetch, commit and read
  typedef enum logic [1:0] {
    TPL_IDLE,
    TPL_WRITE,
    TPL_READ,
    TPL_LOAD
  } tpl_state_t;

  tpl_state_t tpl_state;

  assign tpl_read_busy = tpl_state == TPL_READ || tpl_state == TPL_LOAD;
  assign tpl_read_pending = tpl_state == TPL_IDLE && tpl_req && !tpl_ack && !tpl_write;

  // a commit or read waits for a cycle without a fetch, and a read also needs the read register free
  assign tpl_issue = tpl_state == TPL_IDLE && tpl_req && !tpl_ack && !fetch_issue &&
                     (tpl_write || (!template_held && setup_state != SETUP_FETCH &&
                                    setup_state != SETUP_READ));

  always_ff @(posedge clk) begin
    if (reset) begin
      tpl_state <= TPL_IDLE;
      tpl_ack <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      tpl_ack <= 1'b0;
      mem_ce <= fetch_issue || tpl_issue;
      mem_we <= !fetch_issue && tpl_issue && tpl_write;
      case (tpl_state)
        TPL_IDLE: begin
          if (tpl_issue && tpl_write) begin
            tpl_state <= TPL_WRITE;
          end else if (tpl_issue) begin
            tpl_state <= TPL_READ;
          end
        end
        TPL_WRITE: begin
          tpl_state <= TPL_IDLE;
          tpl_ack <= 1'b1;
        end
        TPL_READ: tpl_state <= TPL_LOAD;
        TPL_LOAD: begin
          tpl_state <= TPL_IDLE;
          tpl_ack <= 1'b1;
        end
        default: tpl_state <= TPL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      mem_addr <= desc_index;
    end else if (tpl_issue) begin
      mem_addr <= tpl_index;
      mem_wdata <= tpl_wdata;
    end
  end

  // the id and the udp length and checksum go into the read register once per datagram
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_READ || tpl_state == TPL_LOAD) begin
      template_word <= mem_rdata;
    end else if (setup_state == SETUP_DECIDE) begin
      for (int i = 0; i < 64; i++) begin
        if (6'(i) == (hdr_vlan ? 6'd22 : 6'd18)) begin
          template_word[i*8 +: 8] <= desc_id[15:8];
        end else if (6'(i) == (hdr_vlan ? 6'd23 : 6'd19)) begin
          template_word[i*8 +: 8] <= desc_id[7:0];
        end else if (6'(i) == udp_position + 6'd4) begin
          template_word[i*8 +: 8] <= udp_length[15:8];
        end else if (6'(i) == udp_position + 6'd5) begin
          template_word[i*8 +: 8] <= udp_length[7:0];
        end else if (6'(i) == udp_position + 6'd6) begin
          template_word[i*8 +: 8] <= desc_udp_checksum[15:8];
        end else if (6'(i) == udp_position + 6'd7) begin
          template_word[i*8 +: 8] <= desc_udp_checksum[7:0];
        end
      end
    end
  end

  assign udp_length = desc_length + 16'd8;
  assign tpl_rdata = template_word;

  // host data feed, exactly the descriptor length in 32-byte beats per accepted datagram
  logic [10:0]  feed_last_beat;
  logic [31:0]  feed_last_keep;
  logic [10:0]  feed_beat;
  logic         feed_at_last;
  logic         feed_produce;
  logic [255:0] feed_data;
  logic         feed_error;

  logic         window_space;

  logic [255:0] head_masked;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_masked[i*8 +: 8] = head_keep[i] ? head_data[i*8 +: 8] : 8'h00;
    end
  end

  assign feed_at_last = feed_beat == feed_last_beat;

  always_comb begin
    feed_produce = 1'b0;
    in_pop = 1'b0;
    feed_data = head_masked;
    case (feed_state)
      FEED_STREAM: begin
        feed_produce = head_valid && window_space;
        in_pop = feed_produce;
      end
      FEED_FILL: begin
        feed_produce = window_space;
        feed_data = 256'h0;
      end
      FEED_DISCARD: begin
        in_pop = head_valid;
      end
      default: ;
    endcase
  end

  // short data is padded with zeros, extra data is dropped
  assign feed_error = feed_state == FEED_STREAM && feed_produce &&
                      ((head_last && (!feed_at_last || head_keep != feed_last_keep)) ||
                       (!head_last && feed_at_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_state <= FEED_FIRST;
      feed_beat <= 11'd0;
    end else begin
      case (feed_state)
        FEED_FIRST: begin
          feed_beat <= 11'd0;
          if (setup_accept) begin
            feed_state <= FEED_STREAM;
          end else if (setup_reject) begin
            feed_state <= FEED_DISCARD;
          end
        end
        FEED_STREAM: begin
          if (feed_produce) begin
            feed_beat <= feed_beat + 11'd1;
            if (head_last && feed_at_last) begin
              feed_state <= FEED_FIRST;
            end else if (head_last) begin
              feed_state <= FEED_FILL;
            end else if (feed_at_last) begin
              feed_state <= FEED_DISCARD;
            end
          end
        end
        FEED_FILL: begin
          if (feed_produce) begin
            feed_beat <= feed_beat + 11'd1;
            if (feed_at_last) begin
              feed_state <= FEED_FIRST;
            end
          end
        end
        FEED_DISCARD: begin
          if (head_valid && head_last) begin
            feed_state <= FEED_FIRST;
          end
        end
        default: feed_state <= FEED_FIRST;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_CHECK) begin
      feed_last_beat <= 11'((desc_length - 16'd1) >> 5);
      feed_last_keep <= keep_mask(desc_length[4:0]);
    end
  end

  // fragment records, one at a time
  logic         gen_busy;
  logic [1:0]   gen_step;
  logic         gen_first;
  logic [15:0]  gen_length;
  logic [15:0]  gen_mss;
  logic [15:0]  gen_mss_data;
  logic [5:0]   gen_ihl_bytes;
  logic [6:0]   gen_header_length;
  logic         gen_vlan;
  logic [15:0]  gen_remaining;
  logic [15:0]  gen_offset;
  logic         gen_is_last;
  logic [10:0]  gen_data_bytes;
  logic [10:0]  gen_frame_bytes;
  logic [21:0]  gen_sum;
  logic         base_pending;

  logic         rec_valid;
  logic         rec_last;
  logic         rec_vlan;
  logic [6:0]   rec_header_length;
  logic [5:0]   rec_chunks;
  logic [5:0]   rec_last_bytes;
  logic [5:0]   rec_beats;
  logic         rec_tail;
  logic [4:0]   rec_tail_bytes;
  logic [15:0]  rec_total_length;
  logic [15:0]  rec_flags_offset;
  logic [15:0]  rec_checksum;
  logic         rec_take;

  // header checksum with one end-around carry
  logic [21:0] sum_carry;
  logic [21:0] sum_save;
  logic [16:0] fold_sum;
  logic [15:0] fold_plus_one;
  logic        fold_carry;

  assign {sum_carry, sum_save} = carry_save(sum_base, {6'h0, rec_total_length},
                                                 {6'h0, rec_flags_offset});
  assign fold_sum = {1'b0, gen_sum[15:0]} + {11'h0, gen_sum[21:16]};
  assign fold_plus_one = gen_sum[15:0] + {10'h0, gen_sum[21:16]} + 16'd1;
  assign fold_carry = fold_sum[16];

  assign generator_load = setup_accept;
  assign base_pending = setup_state == SETUP_START || setup_state == SETUP_SUM1 ||
                        setup_state == SETUP_SUM2;

  // the checksum base and the read register stay valid for every record of the datagram,
  // because the next fetch waits until the header beats of its last fragment have left
  always_ff @(posedge clk) begin
    if (reset) begin
      gen_busy <= 1'b0;
      gen_step <= 2'd0;
      rec_valid <= 1'b0;
    end else begin
      if (rec_take) begin
        rec_valid <= 1'b0;
      end

      if (generator_load) begin
        gen_busy <= 1'b1;
        gen_first <= 1'b1;
        gen_step <= 2'd0;
        gen_length <= desc_length;
        gen_mss <= desc_mss;
        gen_mss_data <= desc_mss - 16'd8;
        gen_ihl_bytes <= {hdr_ihl, 2'b00};
        gen_header_length <= hdr_ip_end + 7'd8;
        gen_vlan <= hdr_vlan;
      end else if (gen_busy) begin
        case (gen_step)
          2'd0: begin
            if (!rec_valid) begin
              if (gen_first) begin
                gen_is_last <= {1'b0, gen_length} + 17'd8 <= {1'b0, gen_mss};
                gen_data_bytes <= 11'({1'b0, gen_length} + 17'd8 <= {1'b0, gen_mss} ? gen_length
                                                                                      : gen_mss_data);
                gen_remaining <= gen_length;
              end else begin
                gen_is_last <= gen_remaining <= gen_mss;
                gen_data_bytes <= 11'(gen_remaining <= gen_mss ? gen_remaining : gen_mss);
              end
              gen_step <= 2'd1;
            end
          end
          2'd1: begin
            gen_remaining <= gen_remaining - {5'h0, gen_data_bytes};
            rec_header_length <= gen_first ? gen_header_length : gen_header_length - 7'd8;
            gen_frame_bytes <= {4'h0, gen_first ? gen_header_length : gen_header_length - 7'd8} +
                               gen_data_bytes;
            rec_total_length <= {10'h0, gen_ihl_bytes} + {5'h0, gen_data_bytes} +
                                (gen_first ? 16'd8 : 16'd0);
            rec_flags_offset <= {2'b00, !gen_is_last, gen_first ? 13'd0 : gen_offset[15:3]};
            rec_chunks <= 6'((gen_data_bytes + 11'd31) >> 5);
            rec_last_bytes <= {1'b0, gen_data_bytes[4:0] - 5'd1} + 6'd1;
            gen_step <= 2'd2;
          end
          2'd2: begin
            if (!base_pending) begin
              gen_sum <= sum_carry + sum_save;
              rec_beats <= 6'((gen_frame_bytes + 11'd31) >> 5);
              rec_tail_bytes <= gen_frame_bytes[4:0];
              gen_step <= 2'd3;
            end
          end
          default: begin
            rec_checksum <= ~(fold_carry ? fold_plus_one : fold_sum[15:0]);
            rec_tail <= rec_beats != {4'h0, rec_header_length[6:5]} + rec_chunks;
            rec_last <= gen_is_last;
            rec_vlan <= gen_vlan;
            rec_valid <= 1'b1;
            gen_offset <= gen_first ? gen_mss : gen_offset + gen_mss;
            gen_first <= 1'b0;
            gen_step <= 2'd0;
            if (gen_is_last) begin
              gen_busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generator_load) begin
      assert (!gen_busy);
    end
  end

  // beat sequencer and host data window
  logic         advance;

  logic [255:0] window_data [2];
  logic [1:0]   window_count;
  logic [1:0]   window_pops;
  logic [1:0]   window_left;

  logic         seq_active;
  logic [1:0]   seq_header_slots;
  logic [5:0]   seq_chunks;
  logic         seq_has_chunks;
  logic         seq_last_chunk;
  logic         seq_tail;
  logic [1:0]   seq_position;
  logic [1:0]   seq_position_after;
  logic         seq_spans_last;
  logic         seq_crosses_last;
  logic [1:0]   seq_slot;
  logic         seq_last;
  logic         seq_vlan;
  logic [6:0]   seq_header_length;
  logic [5:0]   seq_shift;
  logic [4:0]   seq_tail_bytes;
  logic [15:0]  seq_total_length;
  logic [15:0]  seq_flags_offset;
  logic [15:0]  seq_checksum;

  logic         kind_header;
  logic         kind_chunk;
  logic         needs_high;
  logic         data_ready;
  logic         issue;
  logic         chunk_issue;
  logic         slot_last;
  logic         seq_load;
  logic [1:0]   position_next;
  logic [6:0]   load_end;
  logic [255:0] chunk_select;

  assign kind_header = seq_header_slots != 2'd0;
  assign kind_chunk = !kind_header && seq_has_chunks;
  assign needs_high = seq_last_chunk ? seq_spans_last : seq_position != 2'd0;
  assign data_ready = window_count != 2'd0 && (!needs_high || window_count == 2'd2);
  assign issue = advance && seq_active && (!kind_chunk || data_ready);
  assign chunk_issue = issue && kind_chunk;
  assign slot_last = !kind_header && (!seq_has_chunks || (seq_last_chunk && !seq_tail));

  // the last chunk of a datagram releases every window beat it touched
  always_comb begin
    window_pops = 2'd0;
    if (chunk_issue) begin
      if (!seq_last_chunk) begin
        window_pops = 2'd1;
      end else if (seq_last) begin
        window_pops = seq_spans_last ? 2'd2 : 2'd1;
      end else begin
        window_pops = {1'b0, seq_crosses_last};
      end
    end
  end

  assign window_left = window_count - window_pops;
  assign window_space = window_left != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 2'd0;
    end else begin
      window_count <= window_left + {1'b0, feed_produce};
    end
  end

  always_ff @(posedge clk) begin
    if (window_left == 2'd0) begin
      window_data[0] <= feed_data;
    end else if (window_pops != 2'd0) begin
      window_data[0] <= window_data[1];
    end
    if (window_space) begin
      window_data[1] <= feed_data;
    end
  end

  always_comb begin
    case (seq_position)
      2'd0: chunk_select = window_data[0];
      2'd1: chunk_select = {window_data[1][63:0], window_data[0][255:64]};
      2'd2: chunk_select = {window_data[1][127:0], window_data[0][255:128]};
      default: chunk_select = {window_data[1][191:0], window_data[0][255:192]};
    endcase
  end

  assign seq_load = rec_valid && (!seq_active || (issue && slot_last));
  assign rec_take = seq_load;
  assign position_next = !(chunk_issue && seq_last_chunk) ? seq_position :
                         seq_last ? 2'd0 : seq_position_after;
  assign load_end = {2'b00, position_next, 3'b000} + {1'b0, rec_last_bytes};

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_active <= 1'b0;
      seq_position <= 2'd0;
    end else begin
      seq_position <= position_next;
      if (seq_load) begin
        seq_active <= 1'b1;
      end else if (issue && slot_last) begin
        seq_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load) begin
      seq_header_slots <= rec_header_length[6:5];
      seq_chunks <= rec_chunks;
      seq_has_chunks <= 1'b1;
      seq_last_chunk <= rec_chunks == 6'd1;
      seq_tail <= rec_tail;
      seq_spans_last <= load_end > 7'd32;
      seq_crosses_last <= load_end >= 7'd32;
      seq_position_after <= load_end[4:3];
      seq_slot <= 2'd0;
      seq_last <= rec_last;
      seq_vlan <= rec_vlan;
      seq_header_length <= rec_header_length;
      seq_shift <= 6'd32 - {1'b0, rec_header_length[4:0]};
      seq_tail_bytes <= rec_tail_bytes;
      seq_total_length <= rec_total_length;
      seq_flags_offset <= rec_flags_offset;
      seq_checksum <= rec_checksum;
    end else if (issue) begin
      if (seq_slot != 2'd2) begin
        seq_slot <= seq_slot + 2'd1;
      end
      if (kind_header) begin
        seq_header_slots <= seq_header_slots - 2'd1;
      end else if (seq_has_chunks) begin
        seq_chunks <= seq_chunks - 6'd1;
        seq_has_chunks <= !seq_last_chunk;
        seq_last_chunk <= seq_chunks == 6'd2;
      end else begin
        seq_tail <= 1'b0;
      end
    end
  end

  // slot register, alignment and header merge
  logic         slot_valid;
  logic         slot_has_chunk;
  logic [255:0] slot_chunk;
  logic [1:0]   slot_index;
  logic         slot_end;
  logic         slot_last_fragment;
  logic         slot_datagram_last;
  logic         slot_vlan;
  logic [6:0]   slot_header_length;
  logic [5:0]   slot_shift;
  logic [4:0]   slot_tail_bytes;
  logic [15:0]  slot_total_length;
  logic [15:0]  slot_flags_offset;
  logic [15:0]  slot_checksum;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (advance) begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (chunk_issue) begin
        slot_chunk <= chunk_select;
      end
      slot_has_chunk <= chunk_issue;
      slot_index <= seq_slot;
      slot_end <= slot_last;
      slot_last_fragment <= seq_last;
      slot_datagram_last <= seq_last && slot_last;
      slot_vlan <= seq_vlan;
      slot_header_length <= seq_header_length;
      slot_shift <= seq_shift;
      slot_tail_bytes <= seq_tail_bytes;
      slot_total_length <= seq_total_length;
      slot_flags_offset <= seq_flags_offset;
      slot_checksum <= seq_checksum;
    end
  end

  logic [255:0] aligned;
  logic         slot_move;

  assign slot_move = advance && slot_valid;

  foe_tx_align align (
    .clk         (clk),
    .enable      (slot_move),
    .chunk_valid (slot_has_chunk),
    .chunk       (slot_chunk),
    .shift       (slot_shift),
    .aligned     (aligned)
  );

  logic         stage_valid;
  logic         stage_end;
  logic         stage_high;
  logic         stage_datagram_last;
  logic         stage_last_fragment;
  logic         stage_vlan;
  logic [31:0]  stage_header_mask;
  logic [31:0]  stage_keep;
  logic [15:0]  stage_total_length;
  logic [15:0]  stage_flags_offset;
  logic [15:0]  stage_checksum;
  logic [6:0]   header_lanes;

  // header bytes still to come in this beat
  always_comb begin
    case (slot_index)
      2'd0: header_lanes = slot_header_length;
      2'd1: header_lanes = slot_header_length > 7'd32 ? slot_header_length - 7'd32 : 7'd0;
      default: header_lanes = 7'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_end <= 1'b0;
    end else if (slot_move) begin
      stage_end <= slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_move) begin
      stage_high <= slot_index == 2'd1;
      stage_datagram_last <= slot_datagram_last;
      stage_last_fragment <= slot_last_fragment;
      stage_vlan <= slot_vlan;
      for (int i = 0; i < 32; i++) begin
        stage_header_mask[i] <= 7'(i) < header_lanes;
      end
      stage_keep <= slot_end ? keep_mask(slot_tail_bytes) : 32'hffff_ffff;
      stage_total_length <= slot_total_length;
      stage_flags_offset <= slot_flags_offset;
      stage_checksum <= slot_checksum;
    end
  end

  // per-fragment ipv4 fields go in the first beat, at byte 14 or 18 onwards
  logic [255:0] header_beat;
  logic [255:0] beat_data;

  always_comb begin
    header_beat = stage_high ? template_word[511:256] : template_word[255:0];
    if (!stage_high) begin
      if (stage_vlan) begin
        header_beat[20*8 +: 16] = {stage_total_length[7:0], stage_total_length[15:8]};
        header_beat[24*8 +: 16] = {stage_flags_offset[7:0], stage_flags_offset[15:8]};
        header_beat[28*8 +: 16] = {stage_checksum[7:0], stage_checksum[15:8]};
      end else begin
        header_beat[16*8 +: 16] = {stage_total_length[7:0], stage_total_length[15:8]};
        header_beat[20*8 +: 16] = {stage_flags_offset[7:0], stage_flags_offset[15:8]};
        header_beat[24*8 +: 16] = {stage_checksum[7:0], stage_checksum[15:8]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      beat_data[i*8 +: 8] = stage_header_mask[i] ? header_beat[i*8 +: 8] : aligned[i*8 +: 8];
    end
  end

  // mac output register and skid buffer
  logic         push;
  logic [255:0] skid_data [2];
  logic [31:0]  skid_keep [2];
  logic         skid_last [2];
  logic [1:0]   skid_count;
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic         out_load;
  logic         out_from_skid;
  logic         skid_write;
  logic [1:0]   held_next;

  assign push = advance && stage_valid;
  assign template_release = push && stage_high && stage_last_fragment;
  assign out_load = !mac_tx_tvalid || mac_tx_tready;
  assign out_from_skid = skid_count != 2'd0;
  assign skid_write = push && !(out_load && !out_from_skid);
  assign held_next = skid_count + {1'b0, mac_tx_tvalid} + {1'b0, push} -
                     {1'b0, mac_tx_tvalid && mac_tx_tready};

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_tx_tvalid <= 1'b0;
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      advance <= 1'b0;
    end else begin
      advance <= held_next != 2'd3;
      if (out_load) begin
        mac_tx_tvalid <= out_from_skid || push;
      end
      skid_count <= skid_count + {1'b0, skid_write} - {1'b0, out_load && out_from_skid};
      if (skid_write) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (out_load && out_from_skid) begin
        skid_read_ptr <= !skid_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (out_from_skid) begin
        mac_tx_tdata <= skid_data[skid_read_ptr];
        mac_tx_tkeep <= skid_keep[skid_read_ptr];
      end else begin
        mac_tx_tdata <= beat_data;
        mac_tx_tkeep <= stage_keep;
      end
    end
    if (skid_write) begin
      skid_data[skid_write_ptr] <= beat_data;
      skid_keep[skid_write_ptr] <= stage_keep;
    end
  end

  // tlast is defined from reset on, valid or not
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_tx_tlast <= 1'b0;
      skid_last[0] <= 1'b0;
      skid_last[1] <= 1'b0;
    end else begin
      if (out_load && out_from_skid) begin
        mac_tx_tlast <= skid_last[skid_read_ptr];
      end else if (out_load) begin
        mac_tx_tlast <= stage_end;
      end
      if (skid_write) begin
        skid_last[skid_write_ptr] <= stage_end;
      end
    end
  end

  // events

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_datagram <= 1'b0;
      ev_tx_frame <= 1'b0;
      ev_rejected <= 1'b0;
      ev_length_error <= 1'b0;
    end else begin
      ev_datagram <= push && stage_end && stage_datagram_last;
      ev_tx_frame <= push && stage_end;
      ev_rejected <= setup_reject;
      ev_length_error <= feed_error;
    end
  end

endmodule
