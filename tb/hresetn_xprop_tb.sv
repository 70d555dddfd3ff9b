// ============================================================================
// hresetn_xprop_tb.sv  -  hresetn assertion between hclk edges, four-state
// ============================================================================

`timescale 1ns / 1ps

module hresetn_xprop_tb;

  localparam real CLK_PERIOD_NS  = 13.333;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_OFFSET_NS = 7.3;
  localparam time DRIVE_DELAY    = 1ns;

  // A register whose data input changes this close before its clock edge
  // is taken as metastable: its output is unknown until the next edge
  localparam real SETUP_WINDOW_NS = 0.5;

  localparam int RESET_HCLK_CYCLES  = 4;
  localparam int SETTLE_HCLK_CYCLES = 12;
  localparam int WAIT_LIMIT         = 64;

  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_CAPCFG    = 12'h010;
  localparam logic [11:0] ADDR_RATE_STEP = 12'h014;
  localparam logic [11:0] ADDR_TRAJ_FREQ = 12'h104;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;

  logic [7:0]  fe_i;
  logic [7:0]  fe_q;
  logic        fe_valid;
  logic        fe_strobe;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ssb_search dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .fe_valid  (fe_valid),
    .fe_strobe (fe_strobe),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  assign hready = (hreadyout !== 1'b0);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Metastability of the hresetn register
  // ==========================================================================

  // The register that the engine side's reset comes from, and the strobe
  // that a replayed access would fire, as synthesis names them
  wire sampled = dut.hresetn_sampled;
  wire strobe  = dut.u_bridge.reg_strobe;

  realtime hresetn_change;
  realtime sampled_change;
  int      metastable_edges;

  initial begin
    hresetn_change = -1.0e6;
    sampled_change = -1.0e6;
  end

  always @(hresetn)
    hresetn_change = $realtime;

  always @(sampled)
    sampled_change = $realtime;

  // The output is unknown when it changed on an hclk edge that came less
  // than the setup window after hresetn changed
  always @(posedge hclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(0.01);
    if (sampled_change == edge_time && edge_time - hresetn_change < SETUP_WINDOW_NS) begin
      metastable_edges++;
      force dut.hresetn_sampled = 1'bx;
      @(posedge hclk);
      release dut.hresetn_sampled;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int    failures;
  bit    monitoring;
  string notes;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("FAIL  %s", message);
  endfunction

  always @(posedge clk) begin
    if (monitoring && $isunknown(strobe))
      fail($sformatf("reg_strobe unknown at %0.3f ns", $realtime));
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < WAIT_LIMIT);

    #(DRIVE_DELAY);
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = 3'b010;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = wdata;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < WAIT_LIMIT);

    rdata = hrdata;
    error = hresp;
    if (waits >= WAIT_LIMIT)
      fail($sformatf("%s of 0x%03h unfinished after %0d wait states", write ? "write" : "read", address, waits));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%03h: response %b", address, error));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s: 0x%03h reads %h (response %b), expected %h", what, address, data, error, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // hresetn falls this long before an hclk edge, inside and outside the
  // setup window
  real offsets [5] = '{0.05, 0.2, 0.45, 3.0, 10.0};

  initial begin
    failures         = 0;
    monitoring       = 1'b0;
    metastable_edges = 0;

    rst_n     = 1'b0;
    hresetn   = 1'b0;
    fe_i      = 8'h00;
    fe_q      = 8'h00;
    fe_valid  = 1'b0;
    fe_strobe = 1'b0;
    hsel      = 1'b0;
    haddr     = 12'h000;
    htrans    = TRANS_IDLE;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hwdata    = 32'h0000_0000;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 16'h0000;

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    monitoring = 1'b1;

    // A capture waits for strobes, so a replayed CAPTURE would be refused
    // and set ERROR
    reg_write(ADDR_CAPCFG, 32'h0015_0007);
    reg_write(ADDR_RATE_STEP, 32'h0000_005A);
    reg_write(ADDR_TRAJ_FREQ, 32'h00C3_A5F0);
    reg_write(ADDR_CTRL, 32'h0000_0005);

    foreach (offsets[trial]) begin
      // Asserted between edges, released on an edge as AHB-Lite requires
      @(posedge hclk);
      #(HCLK_PERIOD_NS - offsets[trial]);
      hresetn = 1'b0;
      repeat (RESET_HCLK_CYCLES) @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

      reg_check(ADDR_STATUS,    32'h0000_0001, $sformatf("hresetn %0.2f ns before an edge", offsets[trial]));
      reg_check(ADDR_CTRL,      32'h0000_0004, $sformatf("hresetn %0.2f ns before an edge", offsets[trial]));
      reg_check(ADDR_CAPCFG,    32'h0015_0007, $sformatf("hresetn %0.2f ns before an edge", offsets[trial]));
      reg_check(ADDR_RATE_STEP, 32'h0000_005A, $sformatf("hresetn %0.2f ns before an edge", offsets[trial]));
      reg_check(ADDR_TRAJ_FREQ, 32'h00C3_A5F0, $sformatf("hresetn %0.2f ns before an edge", offsets[trial]));
    end
    monitoring = 1'b0;

    if (failures == 0) begin
      $display("PASS hresetn-xprop %0d assertions of hresetn up to %0.2f ns before an hclk edge, %0d metastable edges, reg_strobe and the registers known",
               $size(offsets), offsets[0], metastable_edges);
      $finish;
    end
    $display("FAIL hresetn-xprop %0d failures, %0d metastable edges", failures, metastable_edges);
    $fatal(1);
  end

endmodule
