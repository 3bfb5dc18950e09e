module foe
  import foe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,

  output logic [255:0] dma_rx_tdata,
  output logic [31:0]  dma_rx_tkeep,
  output logic         dma_rx_tlast,
  output logic [127:0] dma_rx_tuser,
  output logic         dma_rx_tvalid,
  input  logic         dma_rx_tready,

  input  logic [255:0] dma_tx_tdata,
  input  logic [31:0]  dma_tx_tkeep,
  input  logic         dma_tx_tlast,
  input  logic [95:0]  dma_tx_tuser,
  input  logic         dma_tx_tvalid,
  output logic         dma_tx_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic reset;
  logic preset;
  logic core_reset_pclk;

  foe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  foe_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .reset     (preset)
  );

  // the pclk copy is set by the clk copy and not by the pin, so that every pulse on rst_n that resets
  // the core reaches the APB side too. It asserts at any point of the pclk cycle, and the bridge takes
  // it through a synchronizer of its own
  foe_reset_sync #(
    .STAGES (1)
  ) u_core_reset_pclk_sync (
    .clk       (pclk),
    .rst_n     (!reset),
    .scan_mode (scan_mode),
    .reset     (core_reset_pclk)
  );

  // unit connections
  logic        free_valid;
  logic [7:0]  free_granule;
  logic        free_take;
  logic        rel_valid;
  logic [7:0]  rel_granule;
  logic        plink_valid;
  link_write_t plink;
  logic [1:0]  ft_link_valid;
  link_write_t ft_link [2];
  logic        link_fence;
  logic        link_fence_clear;
  logic        lrd_req;
  logic [7:0]  lrd_granule;
  logic        lrd_gnt;
  logic        lrd_valid;
  link_t       lrd_entry;
  logic [8:0]  free_count;
  logic [1:0]  spare_granules;
  logic [8:0]  free_total;

  logic        pw_valid;
  logic [7:0]  pw_granule;
  logic [1:0]  pw_bank;
  logic [255:0] pw_data;
  logic        pr_req;
  logic [7:0]  pr_granule;
  logic [1:0]  pr_bank;
  logic        pr_gnt;
  logic        pr_valid;
  logic [255:0] pr_data;

  logic        req_valid;
  request_t    req;
  logic        req_hold;
  logic        job_valid;
  job_t        job;
  logic        job_ready;
  logic        spill_req;
  logic        spill_write;
  logic [7:0]  spill_row;
  logic [63:0] spill_wdata;
  logic        spill_gnt;
  logic        spill_valid;
  logic [63:0] spill_rdata;

  logic [15:0] timer_tick;
  logic [7:0]  timeout;
  logic [63:0] template_valid;
  logic        tpl_req;
  logic        tpl_write;
  logic [5:0]  tpl_index;
  logic [511:0] tpl_wdata;
  logic        tpl_ack;
  logic [511:0] tpl_rdata;
  logic [4:0]  contexts_in_use;

  logic        ev_frame;
  logic        ev_malformed;
  logic        ev_no_buffer;
  logic        ev_no_entry;
  logic        ev_duplicate;
  logic        ev_no_context;
  logic        ev_timeout;
  logic        ev_delivery;
  logic        ev_datagram;
  logic        ev_tx_frame;
  logic        ev_rejected;
  logic        ev_length_error;

  logic        job_rows_open;
  logic [7:0]  claimed_rows;
  logic        rx_over_rate;
  logic        rx_tready;
  logic        rx_out_tvalid;
  logic        tx_in_tready;
  logic        tx_out_tvalid;

  // receive
  foe_rx_parser u_rx_parser (
    .clk           (clk),
    .reset         (reset),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (rx_tready),
    .free_valid    (free_valid),
    .free_granule  (free_granule),
    .free_take     (free_take),
    .spare_granules (spare_granules),
    .plink_valid   (plink_valid),
    .plink         (plink),
    .pw_valid      (pw_valid),
    .pw_granule    (pw_granule),
    .pw_bank       (pw_bank),
    .pw_data       (pw_data),
    .req_valid     (req_valid),
    .req           (req),
    .req_hold      (req_hold),
    .job_rows_open (job_rows_open),
    .claimed_rows  (claimed_rows),
    .over_rate     (rx_over_rate),
    .ev_frame      (ev_frame),
    .ev_malformed  (ev_malformed),
    .ev_no_buffer  (ev_no_buffer)
  );

  // the smallest legal count, since the design is over its planned size at 12
  foe_flow_table #(
    .REORDER_CONTEXTS (8)
  ) u_flow_table (
    .clk              (clk),
    .reset            (reset),
    .req_valid        (req_valid),
    .req              (req),
    .req_hold         (req_hold),
    .claimed_rows     (claimed_rows),
    .rx_over_rate     (rx_over_rate),
    .job_rows_open    (job_rows_open),
    .host_holding     (rx_out_tvalid & ~dma_rx_tready),
    .free_count       (free_total),
    .ft_link_valid    (ft_link_valid),
    .ft_link          (ft_link),
    .link_fence       (link_fence),
    .link_fence_clear (link_fence_clear),
    .job_valid        (job_valid),
    .job              (job),
    .job_ready        (job_ready),
    .spill_req        (spill_req),
    .spill_write      (spill_write),
    .spill_row        (spill_row),
    .spill_wdata      (spill_wdata),
    .spill_gnt        (spill_gnt),
    .spill_valid      (spill_valid),
    .spill_rdata      (spill_rdata),
    .timer_tick       (timer_tick),
    .timeout          (timeout),
    .ev_no_entry      (ev_no_entry),
    .ev_duplicate     (ev_duplicate),
    .ev_no_context    (ev_no_context),
    .ev_timeout       (ev_timeout),
    .contexts_in_use  (contexts_in_use)
  );

  foe_buffer_manager u_buffer_manager (
    .clk              (clk),
    .reset            (reset),
    .free_valid       (free_valid),
    .free_granule     (free_granule),
    .free_take        (free_take),
    .rel_valid        (rel_valid),
    .rel_granule      (rel_granule),
    .plink_valid      (plink_valid),
    .plink            (plink),
    .ft_link_valid    (ft_link_valid),
    .ft_link          (ft_link),
    .link_fence       (link_fence),
    .link_fence_clear (link_fence_clear),
    .lrd_req          (lrd_req),
    .lrd_granule      (lrd_granule),
    .lrd_gnt          (lrd_gnt),
    .lrd_valid        (lrd_valid),
    .lrd_entry        (lrd_entry),
    .free_count       (free_count),
    .spill_req        (spill_req),
    .spill_write      (spill_write),
    .spill_row        (spill_row),
    .spill_wdata      (spill_wdata),
    .spill_gnt        (spill_gnt),
    .spill_valid      (spill_valid),
    .spill_rdata      (spill_rdata)
  );

  foe_payload_buffer u_payload_buffer (
    .clk        (clk),
    .reset      (reset),
    .pw_valid   (pw_valid),
    .pw_granule (pw_granule),
    .pw_bank    (pw_bank),
    .pw_data    (pw_data),
    .pr_req     (pr_req),
    .pr_granule (pr_granule),
    .pr_bank    (pr_bank),
    .pr_gnt     (pr_gnt),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data)
  );

  foe_readout u_readout (
    .clk           (clk),
    .reset         (reset),
    .job_valid     (job_valid),
    .job           (job),
    .job_ready     (job_ready),
    .lrd_req       (lrd_req),
    .lrd_granule   (lrd_granule),
    .lrd_gnt       (lrd_gnt),
    .lrd_valid     (lrd_valid),
    .lrd_entry     (lrd_entry),
    .pr_req        (pr_req),
    .pr_granule    (pr_granule),
    .pr_bank       (pr_bank),
    .pr_gnt        (pr_gnt),
    .pr_valid      (pr_valid),
    .pr_data       (pr_data),
    .rel_valid     (rel_valid),
    .rel_granule   (rel_granule),
    .dma_rx_tdata  (dma_rx_tdata),
    .dma_rx_tkeep  (dma_rx_tkeep),
    .dma_rx_tlast  (dma_rx_tlast),
    .dma_rx_tuser  (dma_rx_tuser),
    .dma_rx_tvalid (rx_out_tvalid),
    .dma_rx_tready (dma_rx_tready),
    .ev_delivery   (ev_delivery)
  );

  // transmit
  foe_segmenter u_segmenter (
    .clk             (clk),
    .reset           (reset),
    .dma_tx_tdata    (dma_tx_tdata),
    .dma_tx_tkeep    (dma_tx_tkeep),
    .dma_tx_tlast    (dma_tx_tlast),
    .dma_tx_tuser    (dma_tx_tuser),
    .dma_tx_tvalid   (dma_tx_tvalid),
    .dma_tx_tready   (tx_in_tready),
    .mac_tx_tdata    (mac_tx_tdata),
    .mac_tx_tkeep    (mac_tx_tkeep),
    .mac_tx_tlast    (mac_tx_tlast),
    .mac_tx_tvalid   (tx_out_tvalid),
    .mac_tx_tready   (mac_tx_tready),
    .template_valid  (template_valid),
    .tpl_req         (tpl_req),
    .tpl_write       (tpl_write),
    .tpl_index       (tpl_index),
    .tpl_wdata       (tpl_wdata),
    .tpl_ack         (tpl_ack),
    .tpl_rdata       (tpl_rdata),
    .ev_datagram     (ev_datagram),
    .ev_tx_frame     (ev_tx_frame),
    .ev_rejected     (ev_rejected),
    .ev_length_error (ev_length_error)
  );

  // registers
  foe_apb_regs u_apb_regs (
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
    .timer_tick      (timer_tick),
    .timeout         (timeout),
    .template_valid  (template_valid),
    .tpl_req         (tpl_req),
    .tpl_write       (tpl_write),
    .tpl_index       (tpl_index),
    .tpl_wdata       (tpl_wdata),
    .tpl_ack         (tpl_ack),
    .tpl_rdata       (tpl_rdata),
    .free_count      (free_total),
    .contexts_in_use (contexts_in_use),
    .ev_frame        (ev_frame),
    .ev_delivery     (ev_delivery),
    .ev_malformed    (ev_malformed),
    .ev_no_buffer    (ev_no_buffer),
    .ev_no_entry     (ev_no_entry),
    .ev_duplicate    (ev_duplicate),
    .ev_no_context   (ev_no_context),
    .ev_timeout      (ev_timeout),
    .ev_datagram     (ev_datagram),
    .ev_tx_frame     (ev_tx_frame),
    .ev_rejected     (ev_rejected),
    .ev_length_error (ev_length_error)
  );

  // granules held by the parser for its next frame are still free
  always_ff @(posedge clk) begin
    if (reset) begin
      free_total <= 9'd0;
    end else begin
      free_total <= free_count + 9'(spare_granules);
    end
  end

  // stream handshakes are forced low while the core is in reset
  assign mac_rx_tready = rx_tready & ~reset;
  assign dma_rx_tvalid = rx_out_tvalid & ~reset;
  assign dma_tx_tready = tx_in_tready & ~reset;
  assign mac_tx_tvalid = tx_out_tvalid & ~reset;

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
