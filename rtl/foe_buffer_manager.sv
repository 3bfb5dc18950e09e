module foe_buffer_manager
  import foe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  output logic        free_valid,
  output logic [7:0]  free_granule,
  input  logic        free_take,

  input  logic        rel_valid,
  input  logic [7:0]  rel_granule,

  input  logic        plink_valid,
  input  link_write_t plink,
  input  logic [1:0]  ft_link_valid,
  input  link_write_t ft_link [2],
  input  logic        link_fence,
  output logic        link_fence_clear,

  input  logic        lrd_req,
  input  logic [7:0]  lrd_granule,
  output logic        lrd_gnt,
  output logic        lrd_valid,
  output link_t       lrd_entry,

  output logic [8:0]  free_count,

  input  logic        spill_req,
  input  logic        spill_write,
  input  logic [7:0]  spill_row,
  input  logic [63:0] spill_wdata,
  output logic        spill_gnt,
  output logic        spill_valid,
  output logic [63:0] spill_rdata
);

  localparam int PREFETCH_DEPTH = 8;
  localparam int LINK_QUEUE_DEPTH = 8;
  localparam int LINK_YIELD_COUNT = 2;
  localparam int PW = $clog2(PREFETCH_DEPTH);
  localparam int LW = $clog2(LINK_QUEUE_DEPTH);

  // free granule count over fresh counter, ring, prefetch and staging
  logic take;

  assign take = free_take & free_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'(GRANULES);
    end else begin
      free_count <= free_count + 9'(rel_valid) - 9'(take);
    end
  end

  // prefetch fifo toward the parser
  logic [7:0] prefetch [PREFETCH_DEPTH];
  logic [PW-1:0] prefetch_read;
  logic [PW-1:0] prefetch_write;
  logic [PW:0]   prefetch_count;
  logic [PW+1:0] prefetch_claimed;
  logic          prefetch_room;
  logic       push_word;
  logic       push_one;
  logic [7:0] push_granule;

  // fresh granules after reset
  logic [8:0] fresh;
  logic       fresh_left;

  assign fresh_left = ~fresh[8];

  // release staging, four pointers make one ring word
  logic [7:0] staging [4];
  logic [2:0] staging_count;
  logic       staging_full;
  logic       push_fresh;
  logic       push_release;
  logic       push_staging;

  // free-pointer ring in rows 0 to 63, job rows above
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;
  logic [5:0]  ring_read_word;
  logic [5:0]  ring_write_word;
  logic [6:0]  ring_words;
  logic        ring_read_wanted;
  logic        ring_read;
  logic        ring_waiting;
  logic        ring_read_macro;
  logic        ring_read_capture;
  logic        ring_data_valid;
  logic [63:0] ring_data;
  logic        ring_busy;
  logic        spill_read_macro;
  logic        spill_read_capture;

  // a ring word in flight holds four places until it is pushed
  assign ring_busy = ring_read_macro | ring_read_capture | ring_data_valid;
  assign prefetch_claimed = (PW+2)'(prefetch_count) + (ring_busy ? (PW+2)'(4) : '0);
  assign prefetch_room = prefetch_claimed < (PW+2)'(PREFETCH_DEPTH);
  assign staging_full = staging_count == 3'd4;

  // one push a cycle, a ring word of four or a single granule
  assign push_word = ring_data_valid;
  assign push_fresh = ~ring_data_valid & prefetch_room & fresh_left;
  assign push_release = ~ring_data_valid & prefetch_room & ~fresh_left & rel_valid;
  assign push_staging = ~ring_data_valid & prefetch_room & ~fresh_left & ~rel_valid & (staging_count != '0) & ~staging_full;
  assign push_one = push_fresh | push_release | push_staging;

  // the read leaves room for its word after a single push of the same cycle
  assign ring_read_wanted = ~staging_full & (ring_words != '0) & ~ring_busy
                          & (prefetch_count + (PW+1)'(push_one) <= (PW+1)'(PREFETCH_DEPTH - 4));

  always_comb begin
    if (fresh_left) begin
      push_granule = fresh[7:0];
    end else if (rel_valid) begin
      push_granule = rel_granule;
    end else begin
      push_granule = staging[staging_count[1:0] - 2'd1];
    end
  end

  assign free_valid = prefetch_count != '0;
  assign free_granule = prefetch[prefetch_read];

  always_ff @(posedge clk) begin
    if (push_word) begin
      for (int i = 0; i < 4; i++) begin
        prefetch[prefetch_write + PW'(i)] <= ring_data[8*i +: 8];
      end
    end else if (push_one) begin
      prefetch[prefetch_write] <= push_granule;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_read <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
      fresh <= '0;
    end else begin
      if (take) begin
        prefetch_read <= prefetch_read + PW'(1);
      end
      if (push_word) begin
        prefetch_write <= prefetch_write + PW'(4);
      end else if (push_one) begin
        prefetch_write <= prefetch_write + PW'(1);
      end
      prefetch_count <= prefetch_count + (push_word ? (PW+1)'(4) : (PW+1)'(push_one)) - (PW+1)'(take);
      if (push_fresh) begin
        fresh <= fresh + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_count <= '0;
    end else if (staging_full) begin
      staging_count <= {2'b00, rel_valid & ~push_release};
    end else if (rel_valid && !push_release) begin
      staging_count <= staging_count + 3'd1;
    end else if (push_staging) begin
      staging_count <= staging_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid && !push_release) begin
      staging[staging_count[1:0]] <= rel_granule;
    end
  end

  // ring macro inputs: a full staging register is written first, and a job row goes ahead
  // of a ring read unless that read has already waited a cycle. The grant does not wait for
  // the ring read's prefetch test, which is too long to pass on to the job queue.
  assign spill_gnt = spill_req & ~staging_full & ~ring_waiting;
  assign ring_read = ring_read_wanted & ~spill_gnt;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_ce <= 1'b0;
      ring_we <= 1'b0;
    end else begin
      ring_ce <= staging_full | ring_read | spill_gnt;
      ring_we <= staging_full | (spill_gnt & spill_write);
    end
  end

  always_ff @(posedge clk) begin
    if (staging_full) begin
      ring_addr <= {2'b00, ring_write_word};
      ring_wdata <= {32'd0, staging[3], staging[2], staging[1], staging[0]};
    end else if (ring_read) begin
      ring_addr <= {2'b00, ring_read_word};
    end else begin
      ring_addr <= spill_row;
      ring_wdata <= spill_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read_word <= '0;
      ring_write_word <= '0;
      ring_words <= '0;
      ring_read_macro <= 1'b0;
      ring_read_capture <= 1'b0;
      ring_data_valid <= 1'b0;
      spill_read_macro <= 1'b0;
      spill_read_capture <= 1'b0;
      spill_valid <= 1'b0;
      ring_waiting <= 1'b0;
    end else begin
      if (staging_full) begin
        ring_write_word <= ring_write_word + 6'd1;
      end
      if (ring_read) begin
        ring_read_word <= ring_read_word + 6'd1;
      end
      ring_words <= ring_words + 7'(staging_full) - 7'(ring_read);
      ring_read_macro <= ring_read;
      ring_read_capture <= ring_read_macro;
      ring_data_valid <= ring_read_capture;
      ring_waiting <= ring_read_wanted & spill_gnt;
      spill_read_macro <= spill_gnt & ~spill_write;
      spill_read_capture <= spill_read_macro;
      spill_valid <= spill_read_capture;
    end
  end

  // one output register for ring words and job rows, each used in the cycle after its capture
  always_ff @(posedge clk) begin
    if (ring_read_capture || spill_read_capture) begin
      ring_data <= ring_rdata;
    end
  end

  assign spill_rdata = ring_data;

  foe_sram_256x64 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  // link-write queue, up to three writes enter in one cycle
  link_write_t link_queue [LINK_QUEUE_DEPTH];
  logic [LW-1:0] link_read;
  logic [LW-1:0] link_write;
  logic [LW:0]   link_count;
  logic [1:0]    link_pushes;
  logic          link_pop;
  logic [LW-1:0] ft_position [2];
  logic          link_yield;
  logic          link_we;
  logic          chase_waiting;
  logic          link_queue_empty;
  logic [LW:0]   link_count_next;
  logic [LW:0]   link_ahead;

  assign ft_position[0] = link_write + LW'(plink_valid);
  assign ft_position[1] = link_write + LW'(plink_valid) + LW'(ft_link_valid[0]);
  assign link_pushes = 2'(plink_valid) + 2'(ft_link_valid[0]) + 2'(ft_link_valid[1]);
  assign link_queue_empty = link_count == '0;
  assign link_count_next = link_count + (LW+1)'(link_pushes) - (LW+1)'(link_pop);

  // the chase of a returned link entry, or of one refused in the cycle before, takes the
  // cycle after a write while two or fewer writes are queued; it never passes a write of its
  // own chain, since a job leaves the job queue only after the writes ahead of it
  assign link_yield = link_we & (lrd_valid | chase_waiting) & (link_count <= (LW+1)'(LINK_YIELD_COUNT));
  assign link_pop = !link_queue_empty & !link_yield;

  always_ff @(posedge clk) begin
    if (plink_valid) begin
      link_queue[link_write] <= plink;
    end
    for (int i = 0; i < 2; i++) begin
      if (ft_link_valid[i]) begin
        link_queue[ft_position[i]] <= ft_link[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_read <= '0;
      link_write <= '0;
      link_count <= '0;
    end else begin
      link_write <= link_write + LW'(link_pushes);
      if (link_pop) begin
        link_read <= link_read + LW'(1);
      end
      link_count <= link_count_next;
    end
  end

  // link writes ahead of the job queue's head, counted at a fence with the writes entering in
  // that cycle and counted down as they leave, so that younger writes never hold the head
  always_ff @(posedge clk) begin
    if (reset) begin
      link_ahead <= '0;
    end else if (link_fence) begin
      link_ahead <= link_count_next;
    end else if (link_pop && link_ahead != '0) begin
      link_ahead <= link_ahead - (LW+1)'(1);
    end
  end

  assign link_fence_clear = link_ahead == '0;

  // writes queued or entering for the granule that a granted read addresses
  logic [LINK_QUEUE_DEPTH-1:0] link_queued_hit;
  logic [2:0] link_entering_hit;

  always_comb begin
    link_write_t queued;
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      queued = link_queue[i];
      link_queued_hit[i] = (LW+1)'(LW'(i) - link_read) < link_count && queued.granule == lrd_granule;
    end
  end

  link_write_t ft_link_first;
  link_write_t ft_link_second;

  assign ft_link_first = ft_link[0];
  assign ft_link_second = ft_link[1];
  assign link_entering_hit[0] = plink_valid && plink.granule == lrd_granule;
  assign link_entering_hit[1] = ft_link_valid[0] && ft_link_first.granule == lrd_granule;
  assign link_entering_hit[2] = ft_link_valid[1] && ft_link_second.granule == lrd_granule;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (32'(link_count) + 32'(link_pushes) - 32'(link_pop) <= LINK_QUEUE_DEPTH);
      assert (link_ahead <= link_count);
      assert (!(lrd_gnt && link_queued_hit != '0));
      assert (!(lrd_gnt && link_entering_hit != '0));
      assert (32'(prefetch_count) + (push_word ? 32'd4 : 32'(push_one)) - 32'(take) <= PREFETCH_DEPTH);
      assert (!(take && !free_valid));
      assert (free_count <= 9'(GRANULES));
      assert (!(ring_read_capture && spill_read_capture));
    end
  end

  // link macro
  logic        link_ce;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] link_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        link_read_macro;
  link_write_t link_head;

  assign link_head = link_queue[link_read];
  assign lrd_gnt = lrd_req & ~link_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ce <= 1'b0;
      link_we <= 1'b0;
      link_read_macro <= 1'b0;
      lrd_valid <= 1'b0;
      chase_waiting <= 1'b0;
    end else begin
      link_ce <= link_pop | lrd_req;
      link_we <= link_pop;
      link_read_macro <= lrd_gnt;
      lrd_valid <= link_read_macro;
      chase_waiting <= lrd_valid & link_pop;
    end
  end

  // the readout can send the read data straight back as the address, so it takes no hold mux
  // here, and the address matters only in a cycle that enables the macro
  always_ff @(posedge clk) begin
    if (link_pop) begin
      link_addr <= link_head.granule;
      link_wdata <= {8'h00, link_head.entry};
    end else begin
      link_addr <= lrd_granule;
    end
  end

  // read data leaves unregistered, and the readout registers it
  assign lrd_entry = link_rdata[23:0];

  foe_sram_256x32 u_link (
    .clk   (clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

endmodule
