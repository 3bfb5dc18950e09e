module foe_reorder_contexts
  import foe_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                search_valid,
  input  logic [7:0]          search_set0,
  input  logic [7:0]          search_set1,
  input  logic [12:0]         search_start,
  input  logic [13:0]         search_end,
  input  logic                search_last,
  input  logic [3:0]          search_granules,

  input  logic                search_way,

  output logic [CONTEXTS-1:0] flow_match0,
  output logic [CONTEXTS-1:0] flow_match1,
  output logic                conflict,
  output logic                append_found,
  output logic [CONTEXTS-1:0] append_select,
  output logic [15:0]         append_bytes,
  output logic [15:0]         append_csum,
  output logic [7:0]          append_granules,
  output logic [7:0]          append_tail,
  output logic                prepend_found,
  output logic [CONTEXTS-1:0] prepend_select,
  output logic [15:0]         prepend_bytes,
  output logic [15:0]         prepend_csum,
  output logic [7:0]          prepend_granules,
  output logic [7:0]          prepend_head,
  output range_t              prepend_range,
  output logic [7:0]          prepend_tail,
  output logic [13:0]         prepend_end,
  output logic                prepend_last,
  output logic                free_found,
  output logic [CONTEXTS-1:0] free_select,
  output logic                over_cap,

  input  logic [CONTEXTS-1:0] write_select,
  input  logic                write_new,
  input  logic                write_front,
  input  logic                write_back,
  input  logic [8:0]          write_flow,
  input  logic [12:0]         write_start,
  input  logic [7:0]          write_head,
  input  range_t              write_range,
  input  logic [13:0]         write_end,
  input  logic                write_last,
  input  logic [7:0]          write_tail,
  input  logic [15:0]         write_bytes,
  input  logic [15:0]         write_csum,
  input  logic [7:0]          write_granules,
  input  logic [CONTEXTS-1:0] release_select,
  input  logic [CONTEXTS-1:0] orphan_select,
  input  logic [3:0]          granules_added,
  input  logic [7:0]          granules_removed,

  input  logic                reap_pick,
  input  logic                reap_grant,
  output logic                reap_valid,
  output logic [7:0]          reap_head,
  output range_t              reap_range,
  output logic [7:0]          reap_tail,

  output logic [4:0]          contexts_in_use
);

  typedef struct packed {
    logic        valid;
    logic        orphan;
    logic [8:0]  flow;
    logic [12:0] start;
    logic [13:0] stop;
    logic        last;
    logic [7:0]  head;
    range_t      head_range;
    logic [7:0]  tail;
    logic [7:0]  granules;
    logic [15:0] bytes;
    logic [15:0] csum;
  } context_t;

  context_t            contexts [CONTEXTS];
  logic [CONTEXTS-1:0] valid;
  logic [CONTEXTS-1:0] orphan;
  logic [8:0]          granule_total;
  logic [3:0]          pending_added;
  logic [7:0]          pending_removed;
  logic [CONTEXTS-1:0] reap_select;

  // one context per block, with its comparisons against the fragment
  logic [CONTEXTS-1:0] match0;
  logic [CONTEXTS-1:0] match1;
  logic [CONTEXTS-1:0] overlap;
  logic [CONTEXTS-1:0] adjacent_end;
  logic [CONTEXTS-1:0] adjacent_start;
  logic [CONTEXTS-1:0] idle;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    context_t context_reg;
    logic     start_before_end;
    logic     context_before_end;

    assign contexts[c] = context_reg;
    assign valid[c] = context_reg.valid;
    assign orphan[c] = context_reg.orphan;

    assign start_before_end = {1'b0, search_start} < context_reg.stop;
    assign context_before_end = {1'b0, context_reg.start} < search_end;
    assign match0[c] = context_reg.valid & ~context_reg.orphan & (context_reg.flow == {1'b0, search_set0});
    assign match1[c] = context_reg.valid & ~context_reg.orphan & (context_reg.flow == {1'b1, search_set1});
    assign overlap[c] = (start_before_end & context_before_end) | (context_reg.last & context_before_end) | (search_last & start_before_end);
    assign adjacent_end[c] = context_reg.stop == {1'b0, search_start};
    assign adjacent_start[c] = {1'b0, context_reg.start} == search_end;
    assign idle[c] = ~context_reg.valid;

    // updates at the end of the update stage
    always_ff @(posedge clk) begin
      if (reset) begin
        context_reg.valid <= 1'b0;
        context_reg.orphan <= 1'b0;
      end else begin
        if (write_select[c]) begin
          if (write_new) begin
            context_reg.valid <= 1'b1;
            context_reg.orphan <= 1'b0;
            context_reg.flow <= write_flow;
          end
          if (write_front) begin
            context_reg.start <= write_start;
            context_reg.head <= write_head;
            context_reg.head_range <= write_range;
          end
          if (write_back) begin
            context_reg.stop <= write_end;
            context_reg.last <= write_last;
            context_reg.tail <= write_tail;
          end
          context_reg.bytes <= write_bytes;
          context_reg.csum <= write_csum;
          context_reg.granules <= write_granules;
        end
        if (orphan_select[c]) begin
          context_reg.orphan <= 1'b1;
        end
        if (release_select[c] | (reap_grant & reap_select[c])) begin
          context_reg.valid <= 1'b0;
        end
      end
    end
  end

  // candidates of both ways, since the way is known only late in the search stage and selects last
  logic [CONTEXTS-1:0] way_match [2];
  logic [CONTEXTS-1:0] append_hit [2];
  logic [CONTEXTS-1:0] prepend_hit [2];
  logic [1:0]          way_conflict;
  logic [CONTEXTS-1:0] first_idle;
  context_t append_pick [2];
  context_t prepend_pick [2];
  context_t append_result;
  context_t prepend_result;

  assign way_match[0] = match0;
  assign way_match[1] = match1;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      append_hit[w] = way_match[w] & adjacent_end;
      prepend_hit[w] = way_match[w] & adjacent_start;
      way_conflict[w] = |(way_match[w] & overlap);
      append_pick[w] = '0;
      prepend_pick[w] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        append_pick[w] = append_pick[w] | (contexts[c] & {$bits(context_t){append_hit[w][c]}});
        prepend_pick[w] = prepend_pick[w] | (contexts[c] & {$bits(context_t){prepend_hit[w][c]}});
      end
    end
  end

  assign append_result = append_pick[search_way];
  assign prepend_result = prepend_pick[search_way];

  always_comb begin
    first_idle = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (idle[c]) begin
        first_idle = '0;
        first_idle[c] = 1'b1;
      end
    end
  end

  // search results for the next stage
  always_ff @(posedge clk) begin
    if (search_valid) begin
      flow_match0 <= match0;
      flow_match1 <= match1;
      conflict <= way_conflict[search_way];
      append_found <= |append_hit[search_way];
      append_select <= append_hit[search_way];
      append_bytes <= append_result.bytes;
      append_csum <= append_result.csum;
      append_granules <= append_result.granules;
      append_tail <= append_result.tail;
      prepend_found <= |prepend_hit[search_way];
      prepend_select <= prepend_hit[search_way];
      prepend_bytes <= prepend_result.bytes;
      prepend_csum <= prepend_result.csum;
      prepend_granules <= prepend_result.granules;
      prepend_head <= prepend_result.head;
      prepend_range <= prepend_result.head_range;
      prepend_tail <= prepend_result.tail;
      prepend_end <= prepend_result.stop;
      prepend_last <= prepend_result.last;
      free_found <= |idle;
      free_select <= first_idle;
      over_cap <= (granule_total + 9'(pending_added) + 9'(search_granules)) > 9'(CONTEXT_GRANULE_CAP);
    end
  end

  // orphan reaper, picks one orphan and releases its chain when granted
  logic [CONTEXTS-1:0] orphans;
  logic [CONTEXTS-1:0] first_orphan;
  context_t orphan_pick;
  logic [7:0] reap_granules;

  assign orphans = valid & orphan;

  always_comb begin
    first_orphan = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (orphans[c]) begin
        first_orphan = '0;
        first_orphan[c] = 1'b1;
      end
    end
    orphan_pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      orphan_pick = orphan_pick | (contexts[c] & {$bits(context_t){first_orphan[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reap_valid <= 1'b0;
    end else if (reap_pick) begin
      reap_valid <= |first_orphan;
    end else if (reap_grant) begin
      reap_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reap_pick) begin
      reap_select <= first_orphan;
      reap_head <= orphan_pick.head;
      reap_range <= orphan_pick.head_range;
      reap_tail <= orphan_pick.tail;
      reap_granules <= orphan_pick.granules;
    end
  end

  // the granule total follows one cycle after the update, the search adds the step still pending
  always_ff @(posedge clk) begin
    if (reset) begin
      granule_total <= '0;
      pending_added <= '0;
      pending_removed <= '0;
    end else begin
      pending_added <= granules_added;
      pending_removed <= granules_removed;
      if (reap_grant) begin
        granule_total <= granule_total + 9'(pending_added) - 9'(pending_removed) - 9'(reap_granules);
      end else begin
        granule_total <= granule_total + 9'(pending_added) - 9'(pending_removed);
      end
    end
  end

  // occupancy
  logic [4:0] in_use;

  always_comb begin
    in_use = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      in_use = in_use + 5'(valid[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      contexts_in_use <= '0;
    end else begin
      contexts_in_use <= in_use;
    end
  end

endmodule
