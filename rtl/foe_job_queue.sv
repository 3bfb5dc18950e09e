module foe_job_queue
  import foe_pkg::*;
#(
  parameter int FRONT = JOB_FRONT_DEPTH,
  parameter int BACK = JOB_BACK_DEPTH,
  parameter int SPILL_BASE = JOB_SPILL_BASE,
  parameter int SPILL_ROWS = JOB_SPILL_ROWS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            push,
  input  job_t                            push_job,
  input  logic                            pop,
  output logic                            not_empty,
  output job_t                            head,
  output logic [$clog2(FRONT+BACK+1)-1:0] free_places,
  output logic [7:0]                      free_rows,
  output logic                            empty,
  output logic                            spill_req,
  output logic                            spill_write,
  output logic [7:0]                      spill_row,
  output logic [63:0]                     spill_wdata,
  input  logic                            spill_gnt,
  input  logic                            spill_valid,
  input  logic [63:0]                     spill_rdata
);

  localparam int FW = $clog2(FRONT);
  localparam int BW = $clog2(BACK);
  localparam int SW = $clog2(SPILL_ROWS);
  localparam int CW = $clog2(FRONT+BACK+1);

  // row formats
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [63:0] compact_row(input job_t job);
    logic [1:0] kind;
    logic [15:0] word;
    if (job.release_only) begin
      kind = ROW_RELEASE;
      word = {9'd0, job.head_range.start};
    end else begin
      kind = job.status == STATUS_UNFRAGMENTED ? ROW_UNFRAGMENTED : ROW_NON_IPV4;
      word = job.csum;
    end
    return {kind, job.head, job.head_range.last, job.head_range.bank, job.tail, word, job.ident, 5'd0};
  endfunction

  function automatic job_t compact_job(input logic [63:0] row);
    job_t job;
    logic release_row;
    release_row = row[63:62] == ROW_RELEASE;
    job = '0;
    job.release_only = release_row;
    job.head = row[61:54];
    job.head_range.start = release_row ? row[27:21] : 7'd0;
    job.head_range.last = row[53:47];
    job.head_range.bank = row[46:45];
    job.tail = row[44:37];
    if (row[63:62] == ROW_UNFRAGMENTED) begin
      job.status = STATUS_UNFRAGMENTED;
    end else if (row[63:62] == ROW_NON_IPV4) begin
      job.status = STATUS_NON_IPV4;
    end
    job.csum = release_row ? 16'd0 : row[36:21];
    job.ident = row[20:5];
    return job;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // a full job takes two rows, the first with kind ROW_FULL
  localparam int FIRST_BITS = 62;
  localparam int SECOND_BITS = $bits(job_t) - FIRST_BITS;

  // readout side
  job_t          front [FRONT];
  logic [FW-1:0] front_write;
  logic [FW-1:0] front_read;
  logic [FW:0]   front_count;
  logic          front_push;
  job_t          front_in;

  // push side, each entry marked when it fits one row
  job_t          back [BACK];
  logic [BACK-1:0] back_compact;
  logic [BW-1:0] back_write;
  logic [BW-1:0] back_read;
  logic [BW:0]   back_count;
  logic          back_push;
  logic          back_second;
  logic          back_pop;
  job_t          back_head;
  logic          back_head_compact;

  // spill rows, reads in flight, and the first row of a full job read back, which waits in
  // the readout side's next entry until the second arrives
  logic [SW-1:0] spill_write_row;
  logic [SW-1:0] spill_read_row;
  logic [SW:0]   spill_count;
  logic [2:0]    reads;
  logic          first_valid;
  logic          front_first;
  job_t          landed;

  logic push_compact;
  logic quiet;
  logic direct;
  logic move;
  logic write_want;
  logic read_want;
  logic read_first;
  logic write_go;
  logic read_go;
  logic landing;
  logic land_first;
  logic [3:0] front_claims;
  logic [FW:0] front_count_next;
  logic [BW:0] back_count_next;
  logic [SW:0] spill_count_next;
  logic [2:0] reads_next;
  logic [7:0] free_rows_next;

  assign push_compact = job_compact(push_job);
  assign back_head = back[back_read];
  assign back_head_compact = back_compact[back_read];

  // every queued job is on the readout side
  assign quiet = back_count == '0 && spill_count == '0 && reads == '0;
  assign direct = push && quiet && front_count < (FW+1)'(FRONT);
  assign back_push = push && !direct;

  // the oldest job on the push side moves across while nothing lies between, unless its
  // first row is already written
  assign move = back_count != '0 && !back_second && spill_count == '0 && reads == '0
             && front_count < (FW+1)'(FRONT);

  // a read claims its place on the readout side when granted
  assign front_claims = 4'(front_count) + 4'(reads);
  assign write_want = back_count != '0 && !move;
  assign read_want = spill_count != '0 && front_claims < 4'(FRONT);
  assign read_first = front_claims < 4'd2;

  assign spill_req = write_want || read_want;
  assign spill_write = write_want && !(read_want && read_first);
  assign write_go = spill_gnt && spill_write;
  assign read_go = spill_gnt && !spill_write;
  assign back_pop = move || (write_go && (back_head_compact || back_second));
  assign spill_row = 8'(SPILL_BASE) + (spill_write ? 8'(spill_write_row) : 8'(spill_read_row));

  always_comb begin
    if (back_head_compact) begin
      spill_wdata = compact_row(back_head);
    end else if (back_second) begin
      spill_wdata = {back_head[SECOND_BITS-1:0], (64-SECOND_BITS)'(0)};
    end else begin
      spill_wdata = {ROW_FULL, back_head[$bits(job_t)-1 -: FIRST_BITS]};
    end
  end

  assign landing = spill_valid && (first_valid || spill_rdata[63:62] != ROW_FULL);
  assign land_first = spill_valid && !first_valid && spill_rdata[63:62] == ROW_FULL;
  assign front_push = direct || move || landing;
  assign front_first = direct || move || (spill_valid && !first_valid);

  assign landed = land_first ? {spill_rdata[FIRST_BITS-1:0], SECOND_BITS'(0)}
                : first_valid ? {FIRST_BITS'(0), spill_rdata[63 -: SECOND_BITS]} : compact_job(spill_rdata);

  always_comb begin
    if (spill_valid) begin
      front_in = landed;
    end else if (move) begin
      front_in = back_head;
    end else begin
      front_in = push_job;
    end
  end

  assign not_empty = front_count != '0;
  assign empty = quiet && front_count == '0;
  assign head = front[front_read];

  assign front_count_next = front_count + (FW+1)'(front_push) - (FW+1)'(pop);
  assign back_count_next = back_count + (BW+1)'(back_push) - (BW+1)'(back_pop);
  assign spill_count_next = spill_count + (SW+1)'(write_go) - (SW+1)'(read_go);
  assign reads_next = reads + 3'(read_go) - 3'(spill_valid);

  // rows free of the jobs not yet on the readout side
  assign free_rows_next = free_rows - (back_push ? (push_compact ? 8'd1 : 8'd2) : 8'd0)
                        + (move ? (back_head_compact ? 8'd1 : 8'd2) : 8'd0) + 8'(read_go);

  always_ff @(posedge clk) begin
    if (front_first) begin
      front[front_write][$bits(job_t)-1 -: FIRST_BITS] <= front_in[$bits(job_t)-1 -: FIRST_BITS];
    end
    if (front_push) begin
      front[front_write][SECOND_BITS-1:0] <= front_in[SECOND_BITS-1:0];
    end
    if (back_push) begin
      back[back_write] <= push_job;
      back_compact[back_write] <= push_compact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_write <= '0;
      front_read <= '0;
      front_count <= '0;
      back_write <= '0;
      back_read <= '0;
      back_count <= '0;
      back_second <= 1'b0;
      spill_write_row <= '0;
      spill_read_row <= '0;
      spill_count <= '0;
      free_rows <= 8'(SPILL_ROWS);
      free_places <= CW'(FRONT + BACK);
      reads <= '0;
      first_valid <= 1'b0;
    end else begin
      // every pointer wraps at its own depth, which need not be a power of two
      if (front_push) begin
        front_write <= front_write == FW'(FRONT - 1) ? '0 : front_write + FW'(1);
      end
      if (pop) begin
        front_read <= front_read == FW'(FRONT - 1) ? '0 : front_read + FW'(1);
      end
      front_count <= front_count_next;

      if (back_push) begin
        back_write <= back_write == BW'(BACK - 1) ? '0 : back_write + BW'(1);
      end
      if (back_pop) begin
        back_read <= back_read == BW'(BACK - 1) ? '0 : back_read + BW'(1);
      end
      back_count <= back_count_next;
      if (write_go) begin
        back_second <= !back_head_compact && !back_second;
      end

      if (write_go) begin
        spill_write_row <= spill_write_row == SW'(SPILL_ROWS - 1) ? '0 : spill_write_row + SW'(1);
      end
      if (read_go) begin
        spill_read_row <= spill_read_row == SW'(SPILL_ROWS - 1) ? '0 : spill_read_row + SW'(1);
      end
      spill_count <= spill_count_next;

      free_rows <= free_rows_next;

      reads <= reads_next;

      // flop places for the flow table: the readout side's jobs are taken while it holds
      // every queued job, and otherwise all of it and the push side's jobs on top
      if (back_count_next == '0 && spill_count_next == '0 && reads_next == '0) begin
        free_places <= CW'(FRONT + BACK) - CW'(front_count_next);
      end else begin
        free_places <= CW'(BACK) - CW'(back_count_next);
      end
      if (spill_valid) begin
        first_valid <= land_first;
      end
    end
  end

  // the flow table reserves a place for every job of the slots in flight
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || not_empty);
      assert (32'(front_count) + 32'(front_push) - 32'(pop) <= FRONT);
      assert (32'(back_count) + 32'(back_push) - 32'(back_pop) <= BACK);
      assert (!(write_go && spill_count == (SW+1)'(SPILL_ROWS)));
      assert (32'(free_rows) <= SPILL_ROWS);
      assert (!(spill_valid && reads == '0));
      assert (!(first_valid && front_count == (FW+1)'(FRONT)));
      assert (!(push && push_compact && compact_job(compact_row(push_job)) != push_job));
    end
  end

endmodule
