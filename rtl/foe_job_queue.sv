module foe_job_queue
  import foe_pkg::*;
#(
  parameter int DEPTH = JOB_QUEUE_DEPTH
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  job_t                       push_job,
  input  logic                       pop,
  output logic                       not_empty,
  output job_t                       head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int AW = $clog2(DEPTH);

  job_t entries [DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;

  assign not_empty = count != '0;
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_job;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      // the pointers wrap at DEPTH, which need not be a power of two
      if (push) begin
        write_pointer <= write_pointer == AW'(DEPTH - 1) ? '0 : write_pointer + AW'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == AW'(DEPTH - 1) ? '0 : read_pointer + AW'(1);
      end
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop);
    end
  end

  // the flow table reserves room for every slot in flight
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (32'(count) + 32'(push) - 32'(pop) <= DEPTH);
      assert (!pop || not_empty);
    end
  end

endmodule
