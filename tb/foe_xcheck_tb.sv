`timescale 1ps/1ps

module foe_xcheck_tb;

  localparam int CLK_HALF = 490;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_OFFSET = 2345;
  localparam int RESET_CYCLES = 48;
  localparam int CHECK_FROM = 0;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int WATCHDOG_PS = 2_000_000;
  localparam logic [31:0] ID_VALUE = 32'h464F_0100;

  // pclk edges fall on odd picoseconds and clk edges on even ones, so the two never coincide
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #CLK_HALF clk = !clk;

  initial begin
    #PCLK_OFFSET;
    forever begin
      pclk = !pclk;
      #PCLK_HALF;
    end
  end

  // inputs start unknown unless the interface requires a value at power-up
  logic         rst_n;
  logic         presetn;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in;

  logic [255:0] mac_rx_tdata;
  logic [31:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;
  logic         mac_rx_tuser;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_tx_tready;

  logic         dma_rx_tready;
  logic [255:0] dma_tx_tdata;
  logic [31:0]  dma_tx_tkeep;
  logic         dma_tx_tlast;
  logic [95:0]  dma_tx_tuser;
  logic         dma_tx_tvalid = 1'b0;

  logic [11:0]  apb_paddr;
  logic         apb_psel = 1'b0;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;

  // outputs
  logic         mac_rx_tready;
  logic [255:0] mac_tx_tdata;
  logic [31:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tvalid;
  logic [255:0] dma_rx_tdata;
  logic [31:0]  dma_rx_tkeep;
  logic         dma_rx_tlast;
  logic [127:0] dma_rx_tuser;
  logic         dma_rx_tvalid;
  logic         dma_tx_tready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  foe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .dma_rx_tdata  (dma_rx_tdata),
    .dma_rx_tkeep  (dma_rx_tkeep),
    .dma_rx_tlast  (dma_rx_tlast),
    .dma_rx_tuser  (dma_rx_tuser),
    .dma_rx_tvalid (dma_rx_tvalid),
    .dma_rx_tready (dma_rx_tready),
    .dma_tx_tdata  (dma_tx_tdata),
    .dma_tx_tkeep  (dma_tx_tkeep),
    .dma_tx_tlast  (dma_tx_tlast),
    .dma_tx_tuser  (dma_tx_tuser),
    .dma_tx_tvalid (dma_tx_tvalid),
    .dma_tx_tready (dma_tx_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  int cycle = -RESET_CYCLES - 1;
  bit finished = 1'b0;

  task automatic fail(input string name);
    if (!finished) begin
      finished = 1'b1;
      $display("XCHECK FAIL %s %0d", name, cycle);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("XCHECK PASS");
      $finish;
    end
  endtask

  initial begin
    #WATCHDOG_PS;
    fail("watchdog");
  end

  // the apb outputs are defined from the first pclk edge in the apb reset
  bit apb_reset_seen = 1'b0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_seen <= 1'b1;
    end
  end

  // cycle 0 is the first clk edge after rst_n rises
  always @(posedge clk) begin
    cycle++;
    if (cycle < 0) begin
      if (mac_rx_tready !== 1'b0) fail("mac_rx_tready");
      if (mac_tx_tvalid !== 1'b0) fail("mac_tx_tvalid");
      if (dma_rx_tvalid !== 1'b0) fail("dma_rx_tvalid");
      if (dma_tx_tready !== 1'b0) fail("dma_tx_tready");
      if (apb_reset_seen) begin
        if (apb_pready !== 1'b0) fail("apb_pready");
        if (apb_pslverr !== 1'b0) fail("apb_pslverr");
        if (apb_prdata !== 32'h0) fail("apb_prdata");
      end
    end else if (cycle >= CHECK_FROM) begin
      if ($isunknown(mac_rx_tready)) fail("mac_rx_tready");
      if ($isunknown(mac_tx_tvalid)) fail("mac_tx_tvalid");
      if ($isunknown(dma_rx_tvalid)) fail("dma_rx_tvalid");
      if ($isunknown(dma_tx_tready)) fail("dma_tx_tready");
      if ($isunknown(apb_pready)) fail("apb_pready");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr");
      if ($isunknown(apb_prdata)) fail("apb_prdata");
      if ($isunknown(mac_tx_tlast)) fail("mac_tx_tlast");
      if ($isunknown(dma_rx_tlast)) fail("dma_rx_tlast");
      if ($isunknown(scan_out)) fail("scan_out");
    end
  end

  // apb read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;

    @(posedge pclk);
    apb_penable <= 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if ($isunknown(apb_pready)) fail("apb_pready");
      if (waited > APB_WAIT_LIMIT) fail("apb_pready");
    end while (apb_pready !== 1'b1);

    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'bx;
    apb_paddr <= 'x;
    apb_pwrite <= 1'bx;
  endtask

  // sequence
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #100;
    rst_n = 1'b0;
    presetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    mac_tx_tready = 1'b1;
    dma_rx_tready = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    apb_read(12'h000, read_data, read_error);
    if ($isunknown(read_error)) fail("apb_pslverr");
    if ($isunknown(read_data)) fail("apb_prdata");
    if (read_error !== 1'b0) fail("apb_pslverr");
    if (read_data !== ID_VALUE) fail("apb_prdata");

    repeat (16) @(posedge clk);
    pass();
  end

endmodule
