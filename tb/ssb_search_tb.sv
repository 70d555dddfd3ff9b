// ============================================================================
// ssb_search_tb.sv  -  self-checking top-level testbench
// ============================================================================

module ssb_search_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h00C;
  localparam logic [11:0] ADDR_CAPCFG     = 12'h010;
  localparam logic [11:0] ADDR_RATE_STEP  = 12'h014;
  localparam logic [11:0] ADDR_PSS_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_TIMESTAMP  = 12'h040;
  localparam logic [11:0] ADDR_TRAJ       = 12'h100;
  localparam logic [11:0] ADDR_CAND       = 12'h200;

  localparam logic [31:0] CTRL_CAPTURE = 32'h0000_0001;
  localparam logic [31:0] CTRL_SEARCH  = 32'h0000_0002;
  localparam logic [31:0] CTRL_AUTO    = 32'h0000_0004;
  localparam logic [31:0] CTRL_ABORT   = 32'h0000_0008;

  localparam logic [31:0] ST_CAP_BUSY    = 32'h0000_0001;
  localparam logic [31:0] ST_SEARCH_BUSY = 32'h0000_0002;
  localparam logic [31:0] ST_SSS_BUSY    = 32'h0000_0004;
  localparam logic [31:0] ST_CAND_READY  = 32'h0000_0008;
  localparam logic [31:0] ST_DONE        = 32'h0000_0010;
  localparam logic [31:0] ST_ERROR       = 32'h0000_0020;
  localparam logic [31:0] ST_STROBE_LOST = 32'h0000_0080;
  localparam logic [31:0] ST_BUSY        = 32'h0000_0007;
  localparam logic [31:0] ST_FLAGS       = 32'h0000_00B8;
  localparam logic [31:0] ST_BURSTS      = 32'h0000_0F00;
  localparam logic [31:0] ST_ALL         = 32'h0000_0FBF;

  localparam logic [31:0] IRQ_ALL = 32'h0000_0038;

  localparam logic [23:0] ID_FIXED = 24'h55B5_01;

  // Writable bits of the RW registers
  localparam logic [31:0] MASK_CTRL       = 32'h0000_0004;
  localparam logic [31:0] MASK_IRQ_EN     = 32'h0000_0038;
  localparam logic [31:0] MASK_CAPCFG     = 32'h03FF_03FF;
  localparam logic [31:0] MASK_RATE_STEP  = 32'h0000_00FF;
  localparam logic [31:0] MASK_TRAJ_DELAY = 32'h0000_FF1F;
  localparam logic [31:0] MASK_TRAJ_FREQ  = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_TRAJ_RATE  = 32'h0000_FFFF;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  STIMULUS_DEPTH = 1 << 18;
  localparam int  LIST_DEPTH     = 256;
  localparam int  FAIL_LIMIT     = 20;
  localparam time DRIVE_DELAY    = 1ns;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_OFFSET_NS = 7.3;

  localparam int MAX_WAITS        = 16;
  localparam int STUCK_WAITS      = 200;
  localparam int IRQ_HCLK_CYCLES  = 4;
  localparam int REFUSED_EDGES    = 2;
  localparam int SERVED_EDGE      = 6;
  localparam int RESET_SEEN_EDGES = 4;

  // Hang limits, well above the expected figures
  localparam int CAND_TIMEOUT = 40_000;
  localparam int DONE_TIMEOUT = 200_000;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period_ns;
  real hclk_stretch_ns;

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

  task automatic start_clocks();
    real high_ns;

    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(high_ns * 1ns) clk = 1'b0;
        #((clk_period_ns - high_ns) * 1ns) clk = 1'b1;
      end
      begin
        #(HCLK_OFFSET_NS * 1ns) hclk = 1'b1;
        forever begin
          #(HCLK_PERIOD_NS * 0.5 * 1ns) hclk = 1'b0;
          #((HCLK_PERIOD_NS * 0.5 + hclk_stretch_ns) * 1ns) hclk = 1'b1;
          hclk_stretch_ns = 0.0;
        end
      end
    join_none
  endtask

  // Edge counters
  longint clk_cycle;
  longint hclk_edge;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge hclk)
    hclk_edge <= hclk_edge + 1;

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Moves every later hclk edge by the given time, to sweep the phase of
  // hclk against clk
  task automatic hclk_shift(real shift_ns);
    @(posedge hclk);
    hclk_stretch_ns = shift_ns;
    @(posedge hclk);
  endtask

  // Engine reset history, in hclk edges
  longint rst_fall_edge;
  longint rst_rise_edge;

  always @(negedge rst_n)
    rst_fall_edge = hclk_edge;

  always @(posedge rst_n)
    rst_rise_edge = hclk_edge;

  task automatic engine_reset_pulse(real low_ns);
    rst_n = 1'b0;
    #(low_ns * 1ns);
    rst_n = 1'b1;
  endtask

  // Starts and ends at a rising hclk edge plus the drive delay, as the system
  // releases hresetn on hclk
  task automatic fabric_reset_pulse(int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    failures;
  string test_name;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %t: %s", test_name, $realtime, message);
    if (failures == FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // $finish ends the run only at the end of the time step, so the caller is
  // held here until then
  task automatic stop(string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
    #(1ns);
  endtask

  function automatic string direction(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome(logic done, logic error);
    if (!done)
      return "no response";
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic void check_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  // ==========================================================================
  // Other slave and address decoder
  // ==========================================================================

  // The bus takes hready from whichever slave owns the data phase. The other
  // slave inserts other_waits wait states into each of its transfers.
  logic dut_data_phase;
  logic other_data_phase;
  int   other_waits;
  int   other_count;

  assign hready = dut_data_phase ? hreadyout : (!other_data_phase || other_count >= other_waits);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dut_data_phase   <= 1'b0;
      other_data_phase <= 1'b0;
      other_count      <= 0;
    end else if (hready) begin
      dut_data_phase   <= hsel;
      other_data_phase <= !hsel && htrans[1];
      other_count      <= 0;
    end else begin
      other_count <= other_count + 1;
    end
  end

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  // Outputs are sampled at the falling edge, mid-cycle, so that no check
  // races the design's own updates at the rising edge.
  logic monitor_on;
  logic error_first_seen;
  logic idle_phase;

  always @(negedge hclk) begin
    if (monitor_on) begin
      if (!hresetn) begin
        if (irq !== 1'b0)
          fail("irq high during hresetn");
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b, hresp %b during hresetn", hreadyout, hresp));
        error_first_seen <= 1'b0;
        idle_phase       <= 1'b0;
      end else begin
        if (dut_data_phase && error_first_seen && !(hresp && hreadyout))
          fail($sformatf("ERROR response without its second cycle (hresp %b, hreadyout %b)", hresp, hreadyout));
        if (dut_data_phase && hresp && hreadyout && !error_first_seen)
          fail("ERROR response without its first cycle");
        if (dut_data_phase && idle_phase && !(hreadyout && !hresp))
          fail("IDLE or BUSY transfer without a zero-wait OKAY");
        error_first_seen <= dut_data_phase && hresp && !hreadyout;
        if (hready)
          idle_phase <= hsel && !htrans[1];
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } bus_request_t;

  typedef struct {
    logic [31:0] data;
    logic        error;
    int          waits;
    logic        done;
    longint      address_edge;
    longint      end_edge;
  } bus_response_t;

  bus_request_t  bus_queue[$];
  bus_response_t bus_result[$];
  int            bus_accepted;
  logic          bus_now;
  logic          hwdata_first_only;

  function automatic bus_request_t bus_item(logic write, logic [11:0] address, logic [31:0] data,
                                            logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                                            logic select = 1'b1);
    bus_request_t item;

    item.select  = select;
    item.trans   = trans;
    item.write   = write;
    item.size    = size;
    item.address = address;
    item.data    = data;
    return item;
  endfunction

  task automatic bus_drive_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    haddr  = 12'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom);
  endtask

  // Response rules that hold for every transfer, from the refusal window
  // after rst_n to the fixed responses of the slave itself
  function automatic void bus_check(bus_request_t request, bus_response_t response);
    string  what;
    longint edges_after_rise;

    what = $sformatf("%s %03h (size %0d)", direction(request.write), request.address, request.size);
    if (!request.select || !request.trans[1] || !response.done)
      return;

    if (request.size != 3'd2 || request.address[1:0] != 2'b00) begin
      if (!response.error)
        fail($sformatf("%s: expected ERROR, seen OKAY", what));
      return;
    end

    if (request.address == ADDR_IRQ_EN) begin
      if (response.error || response.waits != 0)
        fail($sformatf("%s: expected OKAY without wait states, seen %s after %0d", what,
                       outcome(1'b1, response.error), response.waits));
      return;
    end

    if (rst_n && rst_rise_edge < response.address_edge) begin
      edges_after_rise = response.address_edge - rst_rise_edge;
      if (edges_after_rise <= REFUSED_EDGES && !response.error)
        fail($sformatf("%s: address phase at edge %0d after rst_n rose, expected ERROR, seen OKAY",
                       what, edges_after_rise));
      if (edges_after_rise >= SERVED_EDGE && response.error)
        fail($sformatf("%s: address phase at edge %0d after rst_n rose, expected OKAY, seen ERROR",
                       what, edges_after_rise));
      if (edges_after_rise >= SERVED_EDGE && response.waits > MAX_WAITS)
        fail($sformatf("%s: %0d wait states", what, response.waits));
    end else if (!rst_n && response.address_edge - rst_fall_edge >= RESET_SEEN_EDGES) begin
      if (!response.error)
        fail($sformatf("%s: rst_n low for %0d edges, expected ERROR, seen OKAY", what,
                       response.address_edge - rst_fall_edge));
    end
  endfunction

  // Runs bus_queue as one pipelined sequence and leaves one bus_result per
  // entry. Transfers still open when hresetn falls get no response (done 0).
  // With bus_now set, the first address phase is driven at once, which must
  // be just after a rising hclk edge.
  task automatic bus_execute();
    int   issue;
    int   data_index;
    int   data_cycles;
    int   waits;
    logic first;

    issue       = 0;
    data_index  = -1;
    data_cycles = 0;
    waits       = 0;
    first       = 1'b1;
    bus_result  = {};
    foreach (bus_queue[i])
      bus_result.push_back('{data: 32'h0, error: 1'b0, waits: 0, done: 1'b0, address_edge: 0, end_edge: 0});

    while (issue < bus_queue.size() || data_index >= 0) begin
      if (!(first && bus_now)) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end
      first = 1'b0;
      if (!hresetn)
        break;

      if (issue < bus_queue.size()) begin
        hsel   = bus_queue[issue].select;
        htrans = bus_queue[issue].trans;
        hwrite = bus_queue[issue].write;
        hsize  = bus_queue[issue].size;
        haddr  = bus_queue[issue].address;
      end else begin
        bus_drive_idle();
      end

      if (data_index >= 0 && bus_queue[data_index].write && !(hwdata_first_only && data_cycles > 0))
        hwdata = bus_queue[data_index].data;
      else
        hwdata = $urandom;

      @(negedge hclk);
      if (!hresetn)
        break;

      if (hready) begin
        if (data_index >= 0) begin
          bus_result[data_index].data     = hrdata;
          bus_result[data_index].error    = hresp;
          bus_result[data_index].waits    = waits;
          bus_result[data_index].done     = 1'b1;
          bus_result[data_index].end_edge = hclk_edge + 1;
          bus_check(bus_queue[data_index], bus_result[data_index]);
        end
        data_index  = -1;
        data_cycles = 0;
        if (issue < bus_queue.size()) begin
          data_index = issue;
          bus_result[issue].address_edge = hclk_edge + 1;
          if (bus_queue[issue].select && bus_queue[issue].trans[1])
            bus_accepted++;
          issue++;
        end
        waits = 0;
      end else begin
        waits++;
        data_cycles++;
        if (waits > STUCK_WAITS)
          stop($sformatf("transfer %0d of %0d: no response after %0d wait states", data_index, bus_queue.size(), waits));
      end
    end

    bus_queue = {};
    bus_drive_idle();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = $urandom;
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // One process serves every access and checks its response. Verilator
  // copies a task with timing controls into each caller, and a transfer
  // loop copied into every register access makes the bench too large to
  // compile.
  typedef enum int {
    ACCESS_QUEUE,
    ACCESS_SINGLE,
    ACCESS_WRITE,
    ACCESS_READ,
    ACCESS_CHECK
  } access_kind_t;

  access_kind_t  access_kind;
  logic          access_write;
  logic [11:0]   access_address;
  logic [31:0]   access_data;
  logic [31:0]   access_mask;
  logic          access_retry;
  string         access_what;
  bus_response_t access_response;
  int            access_requests;
  int            access_completions;

  task automatic access_serve();
    int    attempts;
    string what;

    attempts = access_retry ? 16 : 1;
    what     = access_what != "" ? access_what
             : $sformatf("%s %03h", direction(access_write), access_address);

    for (int attempt = 0; attempt < attempts; attempt++) begin
      if (access_kind != ACCESS_QUEUE)
        bus_queue.push_back(bus_item(access_write, access_address, access_data));
      bus_execute();
      bus_now = 1'b0;
      if (access_kind == ACCESS_QUEUE)
        return;
      access_response = bus_result[0];
      if (access_kind == ACCESS_SINGLE || (access_response.done && !access_response.error))
        break;
    end

    if (access_kind != ACCESS_SINGLE && (!access_response.done || access_response.error))
      fail($sformatf("%s: expected OKAY, seen %s (%0d attempts)", what,
                     outcome(access_response.done, access_response.error), attempts));
    else if (access_kind == ACCESS_CHECK && (access_response.data & access_mask) !== (access_data & access_mask))
      fail($sformatf("%s: expected %08h (mask %08h), seen %08h", what, access_data, access_mask, access_response.data));
  endtask

  initial begin
    bus_now            = 1'b0;
    access_requests    = 0;
    access_completions = 0;
    forever begin
      wait (access_requests != access_completions);
      access_serve();
      access_completions++;
    end
  end

  task automatic access(access_kind_t kind, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                        logic retry = 1'b0, logic now = 1'b0, string what = "", logic write = 1'b0);
    wait (access_completions == access_requests);
    access_kind    = kind;
    access_write   = kind == ACCESS_WRITE || (kind == ACCESS_SINGLE && write);
    access_address = address;
    access_data    = data;
    access_mask    = mask;
    access_retry   = retry;
    access_what    = what;
    bus_now        = now;
    access_requests++;
    wait (access_completions == access_requests);
  endtask

  task automatic bus_run(logic now = 1'b0);
    access(ACCESS_QUEUE, 12'h000, 32'h0, 32'h0, 1'b0, now);
  endtask

  // One transfer without checks of its own
  task automatic bus_single(logic write, logic [11:0] address, logic [31:0] data,
                            output bus_response_t response, input logic now = 1'b0);
    access(ACCESS_SINGLE, address, data, 32'h0, 1'b0, now, "", write);
    response = access_response;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    access(ACCESS_WRITE, address, data, 32'hFFFF_FFFF);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    access(ACCESS_READ, address, 32'h0, 32'hFFFF_FFFF);
    data = access_response.data;
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    access(ACCESS_CHECK, address, expected, mask);
  endtask

  // Firmware retries an ERROR in the refusal window after rst_n
  task automatic reg_read_retry(logic [11:0] address, output logic [31:0] data);
    access(ACCESS_READ, address, 32'h0, 32'hFFFF_FFFF, 1'b1);
    data = access_response.data;
  endtask

  task automatic reg_write_retry(logic [11:0] address, logic [31:0] data);
    access(ACCESS_WRITE, address, data, 32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic reg_check_retry(logic [11:0] address, logic [31:0] expected);
    access(ACCESS_CHECK, address, expected, 32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic status_check(logic [31:0] expected, string what, logic [31:0] mask = ST_ALL);
    access(ACCESS_CHECK, ADDR_STATUS, expected, mask, 1'b0, 1'b0, {"STATUS ", what});
  endtask

  task automatic status_wait(logic [31:0] bits, logic [31:0] level, int timeout, string what);
    logic [31:0] status;
    longint      start;

    start = clk_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & bits) == level)
        return;
      if (clk_cycle - start > timeout) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, timeout));
        return;
      end
      clk_wait(64);
    end
  endtask

  task automatic irq_wait(logic level, int timeout, string what);
    longint start;

    start = clk_cycle;
    while (irq !== level) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (clk_cycle - start > timeout) begin
        fail($sformatf("%s: irq not %b after %0d cycles", what, level, timeout));
        return;
      end
    end
  endtask

  // irq must follow within IRQ_HCLK_CYCLES of the last transfer's response
  task automatic irq_follows(logic level, string what);
    while (hclk_edge < bus_result[0].end_edge + IRQ_HCLK_CYCLES)
      @(posedge hclk);
    #(DRIVE_DELAY);
    if (irq !== level)
      fail($sformatf("%s: irq %b %0d hclk cycles after the write", what, irq, IRQ_HCLK_CYCLES));
  endtask

  // ==========================================================================
  // Front end
  // ==========================================================================

  task automatic fe_drive(logic [17:0] value);
    fe_strobe = value[17];
    fe_valid  = value[16];
    fe_q      = value[15:8];
    fe_i      = value[7:0];
  endtask

  task automatic fe_drive_quiet();
    fe_drive({2'b00, 16'($urandom)});
  endtask

  // count cycles of valid samples, with a strobe in the first if strobe is set
  task automatic fe_samples(logic strobe, int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      fe_drive({strobe && n == 0, 1'b1, 16'($urandom)});
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    fe_drive_quiet();
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [31:0] case_meta [0:7];
  logic [43:0] case_writes [0:LIST_DEPTH-1];
  logic [43:0] case_expect [0:LIST_DEPTH-1];
  logic [19:0] case_stimulus [0:STIMULUS_DEPTH-1];

  int          stimulus_lines;
  int          final_line;
  int          write_lines;
  int          expect_lines;

  task automatic case_load(string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    foreach (case_meta[i])
      case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[4] == 32'hFFFF_FFFF) begin
      stop($sformatf("case %s: meta.hex missing or short", name));
    end

    stimulus_lines = int'(case_meta[0]);
    final_line     = int'(case_meta[1]);
    write_lines    = int'(case_meta[2]);
    expect_lines   = int'(case_meta[3]);
    if (stimulus_lines > STIMULUS_DEPTH || write_lines > LIST_DEPTH || expect_lines > LIST_DEPTH
        || final_line >= stimulus_lines || write_lines == 0 || expect_lines == 0) begin
      stop($sformatf("case %s: meta.hex out of range", name));
    end

    // A line left at all ones shows a short file
    case_writes[write_lines - 1]      = '1;
    case_expect[expect_lines - 1]     = '1;
    case_stimulus[stimulus_lines - 1] = '1;
    $readmemh({folder, "writes.hex"}, case_writes);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    if (&case_writes[write_lines - 1] || &case_expect[expect_lines - 1] || &case_stimulus[stimulus_lines - 1]) begin
      stop($sformatf("case %s: a file is missing or shorter than meta.hex says", name));
    end

    if (case_writes[write_lines - 1] !== {ADDR_CTRL, CTRL_AUTO | CTRL_CAPTURE})
      fail($sformatf("case %s: last write is not CTRL = AUTO | CAPTURE", name));
  endtask

  function automatic logic [31:0] case_written(logic [11:0] address);
    logic [31:0] value;

    value = 32'h0;
    for (int n = 0; n < write_lines; n++)
      if (case_writes[n][43:32] == address)
        value = case_writes[n][31:0];
    return value;
  endfunction

  function automatic logic [31:0] case_expected(logic [11:0] address);
    logic [31:0] value;

    value = 32'h0;
    for (int n = 0; n < expect_lines; n++)
      if (case_expect[n][43:32] == address)
        value = case_expect[n][31:0];
    return value;
  endfunction

  task automatic case_apply_writes();
    logic [31:0] id;

    reg_read(ADDR_ID, id);
    check_value("ID", id, {ID_FIXED, case_meta[4][7:0]});
    if (irq !== 1'b0)
      fail("irq high before the capture");
    for (int n = 0; n < write_lines; n++)
      reg_write(case_writes[n][43:32], case_writes[n][31:0]);
  endtask

  // Stimulus replay. Options insert idle cycles and an extra strobe, which
  // the capture must ignore without any change to the results.
  int     gap_every;
  int     gap_length;
  int     lost_strobe_burst;
  int     lost_strobe_sample;
  longint final_line_cycle;
  int     strobes_seen;

  task automatic stream_stimulus();
    int   valid_after_strobe;
    logic inject;

    strobes_seen       = 0;
    valid_after_strobe = 0;
    for (int n = 0; n < stimulus_lines; n++) begin
      if (gap_every > 0 && n > 0 && n % gap_every == 0) begin
        repeat (gap_length) begin
          @(posedge clk);
          #(DRIVE_DELAY);
          fe_drive_quiet();
        end
      end

      @(posedge clk);
      #(DRIVE_DELAY);
      if (n == final_line)
        final_line_cycle = clk_cycle;

      if (case_stimulus[n][17]) begin
        strobes_seen++;
        valid_after_strobe = 0;
      end
      inject = lost_strobe_burst >= 0 && strobes_seen == lost_strobe_burst + 1 && case_stimulus[n][16]
               && valid_after_strobe == lost_strobe_sample;
      if (case_stimulus[n][16])
        valid_after_strobe++;
      fe_drive({case_stimulus[n][17] | inject, case_stimulus[n][16:0]});
    end

    @(posedge clk);
    #(DRIVE_DELAY);
    fe_drive_quiet();
  endtask

  // Reads of expect.hex. cleared lists STATUS flags that the bench has
  // cleared itself, so they are expected 0.
  task automatic case_compare(logic [31:0] cleared);
    logic [31:0] expected;

    for (int n = 0; n < expect_lines; n++) begin
      expected = case_expect[n][31:0];
      if (case_expect[n][43:32] == ADDR_STATUS)
        expected = expected & ~cleared;
      reg_check(case_expect[n][43:32], expected);
    end
  endtask

  // Candidate fields final at CAND_READY: address, root, MAG and PSS
  task automatic case_compare_candidates();
    logic [11:0] address;

    for (int n = 0; n < expect_lines; n++) begin
      address = case_expect[n][43:32];
      if (address >= ADDR_CAND && address < ADDR_CAND + 12'h040) begin
        case (address[3:0])
          4'h0:    reg_check(address, case_expect[n][31:0], 32'h0000_31FF);
          4'h4:    reg_check(address, case_expect[n][31:0]);
          4'h8:    reg_check(address, case_expect[n][31:0]);
          default: ;
        endcase
      end
    end
  endtask

  task automatic case_wait_done(logic [31:0] cleared);
    irq_wait(1'b1, DONE_TIMEOUT, "DONE interrupt");
    case_compare(cleared);
  endtask

  // ==========================================================================
  // Reset values
  // ==========================================================================

  task automatic reset_all();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hclk_wait(3);
    monitor_on = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk);
    #(3.1ns);
    rst_n = 1'b1;
    hclk_wait(SERVED_EDGE + 2);
  endtask

  // Every engine register at its reset value, IRQ_EN aside
  task automatic check_engine_reset_values(string what);
    logic [31:0] id;

    reg_read_retry(ADDR_ID, id);
    if (id[31:8] !== ID_FIXED || id[7:0] < 8'd3 || id[7:0] > 8'd6)
      fail($sformatf("%s: ID %08h", what, id));
    for (int address = 'h004; address < 'h300; address += 4)
      if (address != ADDR_IRQ_EN)
        reg_check(12'(address), 32'h0);
  endtask

  // ==========================================================================
  // Run: replay of one case
  // ==========================================================================

  task automatic run_case(string name, logic report_figure);
    longint      irq_cycle;
    longint      cycles;
    logic [31:0] pss_cycles;

    case_load(name);
    reset_all();
    case_apply_writes();
    fork
      stream_stimulus();
      begin
        irq_wait(1'b1, stimulus_lines + CAND_TIMEOUT, "CAND_READY interrupt");
        irq_cycle = clk_cycle;
      end
    join

    cycles = irq_cycle - final_line_cycle;
    if (report_figure)
      $display("FIGURE pss_cycles %0d", cycles);
    if (cycles < 0 || cycles > CAND_TIMEOUT)
      fail($sformatf("CAND_READY %0d cycles after the final sample", cycles));

    status_check(ST_CAND_READY | ST_SSS_BUSY | (case_expected(ADDR_STATUS) & ST_BURSTS), "at CAND_READY");
    reg_read(ADDR_PSS_CYCLES, pss_cycles);
    if (pss_cycles == 0 || longint'(pss_cycles) >= cycles)
      fail($sformatf("PSS_CYCLES %0d outside 1 to %0d", pss_cycles, cycles - 1));
    case_compare_candidates();

    reg_write(ADDR_STATUS, ST_CAND_READY);
    irq_follows(1'b0, "CAND_READY cleared");
    case_wait_done(ST_CAND_READY);

    reg_write(ADDR_STATUS, ST_DONE);
    irq_follows(1'b0, "DONE cleared");
    status_check(case_expected(ADDR_STATUS) & ~(ST_CAND_READY | ST_DONE), "after DONE cleared");
  endtask

  // ==========================================================================
  // Run: engine_reset
  // ==========================================================================

  task automatic engine_reset_open_access(logic write, int delay, real low_ns);
    bus_response_t response;
    int            accepted;
    logic [31:0]   seen;
    string         what;

    what = $sformatf("%s cut by a %0.1f ns rst_n pulse %0d cycles in", direction(write), low_ns, delay);
    reg_write_retry(ADDR_RATE_STEP, 32'h0000_00A5);
    hclk_wait(2);

    accepted = bus_accepted;
    fork
      bus_single(write, ADDR_RATE_STEP, 32'h0000_005C, response);
      begin
        wait (bus_accepted != accepted);
        @(posedge clk);
        clk_wait(delay);
        #(2.9ns);
        engine_reset_pulse(low_ns);
      end
    join

    if (!response.done)
      fail($sformatf("%s: no response", what));
    else if (!write && !response.error)
      check_value({what, ": read data"}, response.data, 32'h0000_00A5);

    // The next access returns its own data
    reg_read_retry(ADDR_ID, seen);
    check_value({what, ": next read of ID"}, seen[31:8], {8'h00, ID_FIXED});
    reg_check_retry(ADDR_RATE_STEP, 32'h0);
    clk_wait(40);
    reg_check(ADDR_RATE_STEP, 32'h0);
  endtask

  task automatic run_engine_reset();
    bus_response_t response;

    case_load("workload");
    reset_all();
    case_apply_writes();

    // One-cycle pulse in mid-capture
    fork
      stream_stimulus();
      begin
        wait (strobes_seen >= 3);
        clk_wait(200);
        status_check(ST_CAP_BUSY | 32'h0000_0200, "in burst 2", ST_BUSY | ST_BURSTS | ST_STROBE_LOST);
        @(posedge clk);
        #(4.7ns);
        engine_reset_pulse(clk_period_ns);
        check_engine_reset_values("after a one-cycle rst_n in mid-capture");
        reg_check(ADDR_IRQ_EN, IRQ_ALL);
      end
    join

    // Strobes after the reset are ignored
    status_check(32'h0, "after the capture's strobes");
    for (int burst = 0; burst < 12; burst++)
      reg_check(ADDR_TIMESTAMP + 12'(4 * burst), 32'h0);

    // One-cycle pulse during a search
    reg_write(ADDR_CTRL, CTRL_SEARCH);
    status_check(ST_SEARCH_BUSY, "after SEARCH");
    clk_wait(1500);
    @(posedge clk);
    #(8.2ns);
    engine_reset_pulse(clk_period_ns);
    check_engine_reset_values("after a one-cycle rst_n during a search");

    // Long pulse during a search, with a read in the first cycle after it
    reg_write(ADDR_CTRL, CTRL_SEARCH);
    status_check(ST_SEARCH_BUSY, "after SEARCH");
    clk_wait(3000);
    @(posedge clk);
    #(5.3ns);
    rst_n = 1'b0;
    hclk_wait(RESET_SEEN_EDGES + 1);
    bus_single(1'b0, ADDR_STATUS, 32'h0, response);
    if (!response.error)
      fail("STATUS read during rst_n: expected ERROR");
    hclk_wait(25);
    #(DRIVE_DELAY);
    fork
      begin
        #(7.7ns);
        rst_n = 1'b1;
      end
    join_none
    bus_single(1'b0, ADDR_STATUS, 32'h0, response, 1'b1);
    if (response.address_edge != rst_rise_edge + 1 || !response.error)
      fail("STATUS read at the first edge after rst_n: expected ERROR");
    check_engine_reset_values("after a long rst_n during a search");
    clk_wait(14000);
    status_check(32'h0, "after the abandoned search");
    if (irq !== 1'b0)
      fail("irq high after the abandoned search");

    // Open accesses cut by one-cycle and long pulses
    for (int delay = 0; delay <= 10; delay++) begin
      engine_reset_open_access(1'b0, delay, clk_period_ns);
      engine_reset_open_access(1'b1, delay, clk_period_ns);
      engine_reset_open_access(1'b0, delay, 30 * clk_period_ns);
      engine_reset_open_access(1'b1, delay, 30 * clk_period_ns);
    end

    // Strobes are ignored until a capture is armed, across an rst_n pulse
    // and an accepted write. A strobe in the first cycle after the arming
    // write is taken.
    fork
      begin
        @(posedge hclk);
        #(6.1ns);
        engine_reset_pulse(3 * clk_period_ns);
      end
      begin
        for (int n = 0; n < 60; n++)
          fe_samples(1'b1, 3);
      end
      begin
        hclk_wait(1);
        reg_write_retry(ADDR_CAPCFG, 32'h0);
      end
    join
    status_check(32'h0, "after strobes while not armed");

    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    fe_samples(1'b1, 320);
    clk_wait(2);
    fe_samples(1'b1, 320);
    clk_wait(20);
    status_check(ST_CAP_BUSY | 32'h0000_0200, "after two bursts");
    reg_check(ADDR_TIMESTAMP, 32'h0);
    reg_check(ADDR_TIMESTAMP + 12'h004, 32'd320);
    reg_write(ADDR_CTRL, CTRL_ABORT);
    status_check(32'h0, "after ABORT", ST_BUSY | ST_FLAGS);
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  // An open access cut by hresetn, then an access in the first cycle after
  // hresetn rises. A late repeat of the cut write shows as its value.
  task automatic fabric_reset_open_access(logic write, int delay, int cycles,
                                          logic [11:0] cut_address, logic [31:0] cut_mask,
                                          logic [11:0] next_address, logic [31:0] next_mask);
    bus_response_t response;
    int            accepted;
    logic [31:0]   old_value;
    logic [31:0]   next_value;
    logic [31:0]   seen;
    string         what;

    what = $sformatf("%s %03h cut by a %0d-cycle hresetn %0d cycles in", direction(write),
                     cut_address, cycles, delay);
    reg_read(cut_address, old_value);
    reg_read(next_address, next_value);

    accepted = bus_accepted;
    fork
      bus_single(write, cut_address, ~old_value, response);
      begin
        wait (bus_accepted != accepted);
        @(posedge hclk);
        hclk_wait(delay);
        #(DRIVE_DELAY);
        fabric_reset_pulse(cycles);
      end
    join

    if (!hresetn)
      fail("bus returned during hresetn");
    if (write) begin
      bus_single(1'b1, next_address, next_value ^ 32'h0000_0011, response, 1'b1);
      if (!response.done || response.error)
        fail({what, ": first write after hresetn not served"});
      reg_read(next_address, seen);
      check_value({what, ": write after hresetn"}, seen, (next_value ^ 32'h0000_0011) & next_mask);
      reg_write(next_address, next_value);
      reg_read(cut_address, seen);
      if (seen !== old_value && seen !== (~old_value & cut_mask))
        fail($sformatf("%s: register %08h, neither old %08h nor written", what, seen, old_value));
      clk_wait(30);
      reg_check(cut_address, seen);
    end else begin
      bus_single(1'b0, next_address, 32'h0, response, 1'b1);
      if (!response.done || response.error)
        fail({what, ": first read after hresetn not served"});
      else
        check_value({what, ": first read after hresetn"}, response.data, next_value);
    end
    reg_check(ADDR_IRQ_EN, 32'h0);
  endtask

  task automatic run_fabric_reset();
    bus_response_t response;

    case_load("workload");
    reset_all();
    case_apply_writes();

    fork
      stream_stimulus();
      begin
        // One-cycle pulse in mid-capture, cutting a read
        wait (strobes_seen >= 2);
        clk_wait(100);
        fabric_reset_open_access(1'b0, 1, 1, ADDR_STATUS, ST_ALL, ADDR_CAPCFG, MASK_CAPCFG);

        // Long pulse cutting a write to a trajectory, which no search uses yet
        wait (strobes_seen >= 5);
        fabric_reset_open_access(1'b1, 2, 25, ADDR_TRAJ + 12'h078, MASK_TRAJ_RATE, ADDR_TRAJ + 12'h068, MASK_TRAJ_RATE);
        reg_write(ADDR_TRAJ + 12'h078, case_written(ADDR_TRAJ + 12'h078));
        reg_write(ADDR_IRQ_EN, IRQ_ALL);
      end
    join
    status_wait(ST_SEARCH_BUSY, ST_SEARCH_BUSY, 200, "search start");

    // Long pulse during the search, which goes on
    clk_wait(2000);
    @(posedge hclk);
    #(DRIVE_DELAY);
    fabric_reset_pulse(25);
    bus_single(1'b0, ADDR_TRAJ + 12'h034, 32'h0, response, 1'b1);
    if (!response.done || response.error)
      fail("first read after hresetn in the search not served");
    else
      check_value("first read after hresetn in the search", response.data, case_written(ADDR_TRAJ + 12'h034));
    reg_check(ADDR_IRQ_EN, 32'h0);
    reg_write(ADDR_IRQ_EN, IRQ_ALL);

    // irq low during and after a pulse in the SSS stage
    irq_wait(1'b1, CAND_TIMEOUT, "CAND_READY interrupt");
    status_check(ST_CAND_READY | ST_SSS_BUSY, "at CAND_READY", ST_BUSY | ST_FLAGS);
    @(posedge hclk);
    #(DRIVE_DELAY);
    fabric_reset_pulse(1);
    hclk_wait(IRQ_HCLK_CYCLES);
    if (irq !== 1'b0)
      fail("irq high after hresetn cleared IRQ_EN");
    reg_write(ADDR_IRQ_EN, IRQ_ALL);
    irq_follows(1'b1, "IRQ_EN written after hresetn");

    reg_write(ADDR_STATUS, ST_CAND_READY);
    irq_follows(1'b0, "CAND_READY cleared");
    case_wait_done(ST_CAND_READY);

    // Cut accesses with the engine idle, at swept delays
    reg_write(ADDR_RATE_STEP, 32'h0000_0033);
    for (int delay = 0; delay <= 8; delay++) begin
      fabric_reset_open_access(1'b1, delay, 1, ADDR_CAPCFG, MASK_CAPCFG, ADDR_RATE_STEP, MASK_RATE_STEP);
      fabric_reset_open_access(1'b0, delay, 1, ADDR_RATE_STEP, MASK_RATE_STEP, ADDR_CAPCFG, MASK_CAPCFG);
      fabric_reset_open_access(1'b1, delay, 12, ADDR_RATE_STEP, MASK_RATE_STEP, ADDR_TRAJ + 12'h054, MASK_TRAJ_FREQ);
      fabric_reset_open_access(1'b0, delay, 12, ADDR_CAPCFG, MASK_CAPCFG, ADDR_TRAJ + 12'h058, MASK_TRAJ_RATE);
    end
  endtask

  // ==========================================================================
  // Run: reset_phases
  // ==========================================================================

  // rst_n rises rise_ns after a rising hclk edge, and one transfer has its
  // address phase end at edge edge_number after the rise. bus_check holds
  // the response to the window, and the effect of a write is checked here.
  task automatic refusal_trial(real rise_ns, int edge_number, logic write);
    bus_response_t response;
    logic [31:0]   seen;
    logic [31:0]   value;

    value = 32'($urandom) & MASK_CAPCFG | 32'h0000_0001;
    rst_n = 1'b0;
    hclk_wait(3);
    #(DRIVE_DELAY);
    fork
      begin
        #((rise_ns - 1.0) * 1ns);
        rst_n = 1'b1;
      end
    join_none
    if (edge_number > 1) begin
      hclk_wait(edge_number - 1);
      #(DRIVE_DELAY);
    end
    bus_single(write, write ? ADDR_CAPCFG : ADDR_ID, value, response, 1'b1);
    if (response.address_edge - rst_rise_edge != edge_number)
      fail($sformatf("bench: address phase at edge %0d, meant %0d", response.address_edge - rst_rise_edge, edge_number));
    if (!write && !response.error && response.data[31:8] !== {8'h00, ID_FIXED})
      fail($sformatf("ID read at edge %0d: %08h", edge_number, response.data));

    hclk_wait(SERVED_EDGE);
    reg_read(ADDR_CAPCFG, seen);
    if (write)
      check_value($sformatf("CAPCFG after a write at edge %0d with %s", edge_number, outcome(1'b1, response.error)),
                  seen, response.error ? 32'h0 : value);
  endtask

  // A one-cycle hresetn pulse delay edges after an access's address phase,
  // then a read of another register in the first cycle after the pulse
  task automatic hresetn_trial(int delay, logic write);
    bus_response_t response;
    int            accepted;
    logic [31:0]   seen;

    accepted = bus_accepted;
    fork
      bus_single(write, ADDR_RATE_STEP, 32'h0000_00C3, response);
      begin
        wait (bus_accepted != accepted);
        @(posedge hclk);
        hclk_wait(delay);
        #(DRIVE_DELAY);
        fabric_reset_pulse(1);
      end
    join
    bus_single(1'b0, ADDR_CAPCFG, 32'h0, response, 1'b1);
    if (!response.done || response.error)
      fail($sformatf("read after hresetn %0d edges in: not served", delay));
    else
      check_value($sformatf("read after hresetn %0d edges in", delay), response.data, 32'h0155_02AA);
    reg_read(ADDR_RATE_STEP, seen);
    if (seen !== 32'h0000_003C && seen !== 32'h0000_00C3)
      fail($sformatf("RATE_STEP %08h after a cut write", seen));
    clk_wait(30);
    reg_check(ADDR_RATE_STEP, seen);
    reg_write(ADDR_RATE_STEP, 32'h0000_003C);
  endtask

  task automatic run_reset_phases();
    reset_all();

    // Refusal window after rst_n, swept over both clock phases
    for (int shift = 0; shift < 7; shift++) begin
      hclk_shift(1.9);
      for (int step = 0; step < 15; step++)
        for (int edge_number = 1; edge_number <= 9; edge_number++)
          refusal_trial(1.3 + 1.3 * step, edge_number, 1'((step + edge_number) % 2));
    end

    // Swept one-cycle hresetn pulses just after the request left
    reg_write_retry(ADDR_CAPCFG, 32'h0155_02AA);
    reg_write(ADDR_RATE_STEP, 32'h0000_003C);
    for (int shift = 0; shift < 7; shift++) begin
      hclk_shift(1.9);
      for (int delay = 0; delay <= 6; delay++) begin
        hresetn_trial(delay, 1'b0);
        hresetn_trial(delay, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  task automatic run_ahb();
    reset_all();

    // IDLE and BUSY from the dut's point of view
    bus_queue.push_back(bus_item(1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_IDLE));
    bus_queue.push_back(bus_item(1'b1, ADDR_CTRL, CTRL_CAPTURE, 3'd2, TRANS_IDLE));
    bus_queue.push_back(bus_item(1'b0, ADDR_TRAJ, 32'h0, 3'd2, TRANS_NONSEQ));
    bus_queue.push_back(bus_item(1'b0, ADDR_TRAJ + 12'h004, 32'h0, 3'd2, TRANS_BUSY));
    bus_queue.push_back(bus_item(1'b0, ADDR_TRAJ + 12'h004, 32'h0, 3'd2, TRANS_SEQ));
    bus_run();
    foreach (bus_result[i])
      if (!bus_result[i].done || bus_result[i].error)
        fail($sformatf("IDLE, BUSY or burst transfer %0d: no OKAY", i));
    check_value("IDLE wait states", bus_result[0].waits, 0);
    check_value("BUSY wait states", bus_result[3].waits, 0);
    if (bus_result[2].waits == 0)
      fail("register read through the bridge without wait states");
    status_check(32'h0, "after an IDLE with CTRL.CAPTURE");

    // Sizes and alignment
    reg_write(ADDR_RATE_STEP, 32'h0000_0042);
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (size != 2 || offset != 0) begin
          bus_queue.push_back(bus_item(1'b0, ADDR_ID + 12'(offset), 32'h0, 3'(size)));
          bus_queue.push_back(bus_item(1'b1, ADDR_RATE_STEP + 12'(offset), 32'h0000_00FF, 3'(size)));
          bus_queue.push_back(bus_item(1'b1, ADDR_IRQ_EN + 12'(offset), IRQ_ALL, 3'(size)));
          bus_run();
          foreach (bus_result[i])
            if (!bus_result[i].error)
              fail($sformatf("size %0d at offset %0d: transfer %0d not ERROR", size, offset, i));
        end
      end
    end
    reg_check(ADDR_RATE_STEP, 32'h0000_0042);
    reg_check(ADDR_IRQ_EN, 32'h0);

    // Back-to-back reads and writes, each read after its own write
    bus_queue.push_back(bus_item(1'b1, ADDR_RATE_STEP, 32'h0000_0011));
    bus_queue.push_back(bus_item(1'b0, ADDR_RATE_STEP, 32'h0));
    bus_queue.push_back(bus_item(1'b1, ADDR_CAPCFG, 32'h0123_0321));
    bus_queue.push_back(bus_item(1'b1, ADDR_IRQ_EN, 32'h0000_0010));
    bus_queue.push_back(bus_item(1'b0, ADDR_CAPCFG, 32'h0));
    bus_queue.push_back(bus_item(1'b0, ADDR_IRQ_EN, 32'h0));
    bus_queue.push_back(bus_item(1'b0, ADDR_ID, 32'h0));
    bus_queue.push_back(bus_item(1'b0, ADDR_ID, 32'h0, 3'd1));
    bus_queue.push_back(bus_item(1'b1, ADDR_RATE_STEP, 32'h0000_0022));
    bus_queue.push_back(bus_item(1'b0, ADDR_RATE_STEP, 32'h0));
    bus_queue.push_back(bus_item(1'b1, ADDR_IRQ_EN, 32'h0));
    bus_run();
    check_value("back-to-back RATE_STEP", bus_result[1].data, 32'h0000_0011);
    check_value("back-to-back CAPCFG", bus_result[4].data, 32'h0123_0321);
    check_value("back-to-back IRQ_EN", bus_result[5].data, 32'h0000_0010);
    check_value("back-to-back ID", bus_result[6].data[31:8], {8'h00, ID_FIXED});
    check_value("back-to-back byte read", bus_result[7].error, 1'b1);
    check_value("back-to-back RATE_STEP again", bus_result[9].data, 32'h0000_0022);

    // Write data is taken in the first cycle of the data phase
    hwdata_first_only = 1'b1;
    reg_write(ADDR_TRAJ + 12'h024, 32'h00AB_CDEF);
    reg_write(ADDR_IRQ_EN, IRQ_ALL);
    hwdata_first_only = 1'b0;
    reg_check(ADDR_TRAJ + 12'h024, 32'h00AB_CDEF);
    reg_check(ADDR_IRQ_EN, IRQ_ALL);
    reg_write(ADDR_IRQ_EN, 32'h0);

    // Another slave's wait states hold hready low over our address phase
    other_waits = 5;
    bus_queue.push_back(bus_item(1'b1, ADDR_RATE_STEP, 32'h0000_0099, 3'd2, TRANS_NONSEQ, 1'b0));
    bus_queue.push_back(bus_item(1'b1, ADDR_RATE_STEP, 32'h0000_0077));
    bus_queue.push_back(bus_item(1'b0, ADDR_CAPCFG, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0));
    bus_queue.push_back(bus_item(1'b0, ADDR_RATE_STEP, 32'h0));
    bus_queue.push_back(bus_item(1'b1, ADDR_CTRL, CTRL_SEARCH, 3'd2, TRANS_NONSEQ, 1'b0));
    bus_queue.push_back(bus_item(1'b1, ADDR_IRQ_EN, 32'h0000_0008));
    bus_queue.push_back(bus_item(1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0));
    bus_queue.push_back(bus_item(1'b0, ADDR_IRQ_EN, 32'h0));
    bus_run();
    other_waits = 0;
    check_value("other slave's waits", bus_result[0].waits, 5);
    check_value("read after the other slave's waits", bus_result[3].data, 32'h0000_0077);
    check_value("IRQ_EN after the other slave's waits", bus_result[7].data, 32'h0000_0008);
    status_check(32'h0, "after a write to another slave");
    reg_write(ADDR_IRQ_EN, 32'h0);

    // Unlisted addresses
    reg_write(ADDR_CAPCFG, 32'h0155_0155);
    for (int address = 'h01C; address < 'h1000; address += 4) begin
      if ((address >= 'h01C && address < 'h040) || (address >= 'h070 && address < 'h100)
          || (address >= 'h180 && address < 'h200) || address >= 'h240
          || (address >= 'h100 && address < 'h180 && address[3:0] == 4'hC)) begin
        if (address < 'h300 || address[5:0] == 6'h10 || address[7:0] == 8'h04 || address >= 'hFF0) begin
          reg_write(12'(address), 32'hFFFF_FFFF);
          reg_check(12'(address), 32'h0);
        end
      end
    end
    reg_check(ADDR_CAPCFG, 32'h0155_0155);
    reg_check(ADDR_RATE_STEP, 32'h0000_0077);
    reg_check(ADDR_CTRL, 32'h0);
    status_check(32'h0, "after writes to unlisted addresses");
    for (int trajectory = 0; trajectory < 8; trajectory++)
      for (int offset = 0; offset < 12; offset += 4)
        reg_check(ADDR_TRAJ + 12'(16 * trajectory + offset), trajectory == 2 && offset == 4 ? 32'h00AB_CDEF : 32'h0);

    // irq against IRQ_EN and the ERROR flag of a rejected CAPTURE
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    status_check(ST_CAP_BUSY | ST_ERROR, "after a rejected CAPTURE");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN 0");
    reg_write(ADDR_IRQ_EN, 32'h0000_0020);
    irq_follows(1'b1, "IRQ_EN.ERROR set");
    reg_write(ADDR_IRQ_EN, 32'h0000_0018);
    irq_follows(1'b0, "IRQ_EN.ERROR clear");
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    irq_follows(1'b1, "IRQ_EN all ones");
    reg_check(ADDR_IRQ_EN, IRQ_ALL);
    reg_write(ADDR_STATUS, ST_ERROR);
    irq_follows(1'b0, "ERROR cleared");
    reg_write(ADDR_CTRL, CTRL_ABORT);
    status_check(32'h0, "after ABORT", ST_BUSY | ST_FLAGS);
    if (irq !== 1'b0)
      fail("irq high at the end");

    // With test_mode high and scan_en low the registers work as in function,
    // with both resets taken straight from the ports
    @(posedge hclk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    clk_wait(8);
    reg_write(ADDR_CAPCFG, 32'h0155_02AA);
    reg_check(ADDR_CAPCFG, 32'h0155_02AA & MASK_CAPCFG);
    reg_write(ADDR_IRQ_EN, 32'h0000_0008);
    reg_check(ADDR_IRQ_EN, 32'h0000_0008);
    @(posedge hclk);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    clk_wait(8);
    reg_check(ADDR_CAPCFG, 32'h0155_02AA & MASK_CAPCFG);
  endtask

  // ==========================================================================
  // Run: capture_rules
  // ==========================================================================

  task automatic run_capture_rules();
    logic [31:0] bursts;

    case_load("workload");
    bursts             = case_expected(ADDR_STATUS) & ST_BURSTS;
    gap_every          = 97;
    gap_length         = 5;
    lost_strobe_burst  = 3;
    lost_strobe_sample = 100;
    reset_all();
    case_apply_writes();
    reg_write(ADDR_IRQ_EN, 32'h0);

    fork
      stream_stimulus();
      begin
        // Strobe in burst 3's window, rejected commands in the capture
        wait (strobes_seen >= 5);
        status_check(ST_CAP_BUSY | ST_STROBE_LOST | 32'h0000_0400, "after a strobe in a burst",
                     ST_BUSY | ST_FLAGS | ST_BURSTS);
        reg_write(ADDR_STATUS, ST_STROBE_LOST);
        reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_CAPTURE);
        status_check(ST_CAP_BUSY | ST_ERROR, "after CAPTURE in a capture", ST_BUSY | ST_FLAGS);
        reg_write(ADDR_STATUS, ST_ERROR);
        reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_SEARCH);
        status_check(ST_CAP_BUSY | ST_ERROR, "after SEARCH in a capture", ST_BUSY | ST_FLAGS);
        reg_write(ADDR_STATUS, ST_ERROR);
      end
    join
    gap_every         = 0;
    lost_strobe_burst = -1;

    // A 13th strobe and commands in the search
    fe_samples(1'b1, 40);
    status_wait(ST_BUSY, ST_SEARCH_BUSY, 400, "search start");
    fe_samples(1'b1, 40);
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_CAPTURE);
    status_check(ST_SEARCH_BUSY | ST_ERROR | bursts, "after CAPTURE in the search");
    reg_write(ADDR_STATUS, ST_ERROR);
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_SEARCH);
    status_check(ST_SEARCH_BUSY | ST_ERROR | bursts, "after SEARCH in the search");
    reg_write(ADDR_STATUS, ST_ERROR);

    // Commands and a strobe in the SSS stage
    status_wait(ST_CAND_READY, ST_CAND_READY, CAND_TIMEOUT, "CAND_READY");
    case_compare_candidates();
    fe_samples(1'b1, 40);
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_CAPTURE);
    status_check(ST_SSS_BUSY | ST_CAND_READY | ST_ERROR | bursts, "after CAPTURE in the SSS stage");
    reg_write(ADDR_STATUS, ST_ERROR);

    // Results equal the undisturbed run's
    status_wait(ST_DONE, ST_DONE, DONE_TIMEOUT, "DONE");
    fe_samples(1'b1, 40);
    case_compare(32'h0);

    // ABORT while idle has no effect
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_ABORT);
    reg_check(ADDR_CTRL, CTRL_AUTO);
    case_compare(32'h0);

    // ABORT in a search, then a search again on the same buffers
    reg_write(ADDR_STATUS, ST_CAND_READY | ST_DONE);
    reg_write(ADDR_CTRL, CTRL_SEARCH);
    status_check(ST_SEARCH_BUSY | bursts, "after SEARCH");
    clk_wait(2000);
    reg_write(ADDR_CTRL, CTRL_ABORT);
    status_check(bursts, "after ABORT in the search");
    reg_write(ADDR_CTRL, CTRL_SEARCH);
    status_wait(ST_CAND_READY, ST_CAND_READY, CAND_TIMEOUT, "CAND_READY of the second search");
    case_compare_candidates();

    // ABORT with CAPTURE in the SSS stage does the abort alone
    reg_write(ADDR_CTRL, CTRL_ABORT | CTRL_CAPTURE);
    status_check(ST_CAND_READY | bursts, "after ABORT with CAPTURE in the SSS stage");
    clk_wait(3000);
    status_check(ST_CAND_READY | bursts, "after the aborted SSS stage");

    // CAPTURE with SEARCH in one write is rejected
    reg_write(ADDR_STATUS, ST_CAND_READY);
    reg_write(ADDR_CTRL, CTRL_CAPTURE | CTRL_SEARCH);
    status_check(ST_ERROR, "after CAPTURE with SEARCH", ST_BUSY | ST_FLAGS);
    reg_write(ADDR_STATUS, ST_ERROR);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    status_check(ST_CAP_BUSY, "after CAPTURE", ST_BUSY | ST_FLAGS | ST_BURSTS);
    fe_samples(1'b1, 60);
    reg_write(ADDR_CTRL, CTRL_ABORT | CTRL_SEARCH);
    status_check(32'h0, "after ABORT with SEARCH in a capture", ST_BUSY | ST_FLAGS | ST_BURSTS);
    fe_samples(1'b1, 60);
    fe_samples(1'b1, 60);
    status_check(32'h0, "after strobes while idle", ST_BUSY | ST_FLAGS);

    handover_sweep();
  endtask

  // ==========================================================================
  // Handover from an AUTO capture to its search
  // ==========================================================================

  // An AUTO capture of 12 bursts of 320 samples, and one STATUS read or
  // ABORT started access_edge hclk edges after the capture's first hclk
  // edge. The front end starts delay_cycles clk cycles after that edge, so
  // that with the hclk edges the access reaches the engine in every clk
  // cycle around the end of the capture.
  localparam int HANDOVER_BURSTS   = 12;
  localparam int HANDOVER_SAMPLES  = 320;
  localparam int HANDOVER_DELAYS   = 3;
  localparam int HANDOVER_SETTLE   = 100;

  task automatic handover_trial(logic abort_access, int delay_cycles, int access_edge,
                                output logic [31:0] seen);
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_CAPTURE);
    @(posedge hclk);
    fork
      begin
        clk_wait(delay_cycles);
        repeat (HANDOVER_BURSTS)
          fe_samples(1'b1, HANDOVER_SAMPLES);
      end
      begin
        hclk_wait(access_edge);
        if (abort_access)
          reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_ABORT);
        else
          reg_read(ADDR_STATUS, seen);
      end
    join
    clk_wait(HANDOVER_SETTLE);
    if (abort_access)
      reg_read(ADDR_STATUS, seen);
  endtask

  task automatic handover_sweep();
    int          last_edge;
    int          first_edge;
    string       what;
    logic [31:0] seen;
    int          capture_seen;
    int          search_seen;
    int          aborted_before;
    int          aborted_after;

    reset_all();
    reg_write(ADDR_IRQ_EN, 32'h0);
    reg_write(ADDR_CAPCFG, 32'h0);

    // hclk edge of the last sample, from the first edge of the capture. The
    // accesses reach the engine about four edges after they start.
    last_edge  = int'($ceil((HANDOVER_BURSTS * (HANDOVER_SAMPLES + 1)) * clk_period_ns / HCLK_PERIOD_NS));
    first_edge = last_edge - 7;
    last_edge  = last_edge - 2;

    // An ABORT at any cycle of the handover leaves the engine idle, with no
    // search started
    aborted_before = 0;
    aborted_after  = 0;
    for (int delay = 0; delay < HANDOVER_DELAYS; delay++) begin
      for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
        what = $sformatf("ABORT at edge %0d, front end %0d cycles late", edge_index, delay);
        handover_trial(1'b1, delay, edge_index, seen);
        if ((seen & ~ST_BURSTS) != 32'h0) begin
          fail($sformatf("%s: STATUS %08h %0d cycles later, expected idle", what, seen, HANDOVER_SETTLE));
          reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_ABORT);
          reg_write(ADDR_STATUS, ST_FLAGS);
        end else if ((seen & ST_BURSTS) == 32'h0000_0B00) begin
          aborted_before++;
        end else if ((seen & ST_BURSTS) == 32'h0000_0C00) begin
          aborted_after++;
        end else begin
          fail($sformatf("%s: STATUS %08h, expected BURSTS 11 or 12", what, seen));
        end
      end
    end
    if (aborted_before == 0 || aborted_after == 0)
      fail($sformatf("the aborts did not straddle the handover: %0d in the capture, %0d after it",
                     aborted_before, aborted_after));

    // STATUS shows a busy bit in every cycle across the handover
    capture_seen = 0;
    search_seen  = 0;
    for (int delay = 0; delay < HANDOVER_DELAYS; delay++) begin
      for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
        what = $sformatf("STATUS read at edge %0d, front end %0d cycles late", edge_index, delay);
        handover_trial(1'b0, delay, edge_index, seen);
        if ((seen & ST_BUSY) == 32'h0)
          fail($sformatf("%s: STATUS %08h has no busy bit", what, seen));
        if ((seen & ST_BUSY) == ST_CAP_BUSY)
          capture_seen++;
        if ((seen & ST_BUSY) == ST_SEARCH_BUSY)
          search_seen++;
        reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_ABORT);
        status_check(32'h0000_0C00, {"after ", what});
      end
    end
    if (capture_seen == 0 || search_seen == 0)
      fail($sformatf("the reads did not straddle the handover: %0d in the capture, %0d in the search",
                     capture_seen, search_seen));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  function automatic logic [31:0] traj_salt(int trajectory, int offset);
    logic [31:0] seed;
    seed = 32'(16 * trajectory + offset + 1) * 32'h9E37_79B1;
    return seed ^ (seed >> 13);
  endfunction

  function automatic logic [31:0] traj_mask(int offset);
    case (offset)
      0:       return MASK_TRAJ_DELAY;
      4:       return MASK_TRAJ_FREQ;
      default: return MASK_TRAJ_RATE;
    endcase
  endfunction

  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] id;
    logic [31:0] bursts;

    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    case_load("ties");
    bursts = case_expected(ADDR_STATUS) & ST_BURSTS;
    reset_all();

    // Reset values
    reg_check(ADDR_IRQ_EN, 32'h0);
    check_engine_reset_values("after reset");

    // Read and write of every RW register
    foreach (patterns[p]) begin
      reg_write(ADDR_CTRL, patterns[p] & ~(CTRL_CAPTURE | CTRL_SEARCH | CTRL_ABORT));
      reg_write(ADDR_IRQ_EN, patterns[p]);
      reg_write(ADDR_CAPCFG, patterns[p]);
      reg_write(ADDR_RATE_STEP, patterns[p]);
      reg_check(ADDR_CTRL, patterns[p] & MASK_CTRL);
      reg_check(ADDR_IRQ_EN, patterns[p] & MASK_IRQ_EN);
      reg_check(ADDR_CAPCFG, patterns[p] & MASK_CAPCFG);
      reg_check(ADDR_RATE_STEP, patterns[p] & MASK_RATE_STEP);
      // Each trajectory field gets its own value in every bit, so that a
      // write that reaches another trajectory's register shows
      for (int trajectory = 0; trajectory < 8; trajectory++)
        for (int offset = 0; offset < 12; offset += 4)
          reg_write(ADDR_TRAJ + 12'(16 * trajectory + offset), patterns[p] ^ traj_salt(trajectory, offset));
      for (int trajectory = 0; trajectory < 8; trajectory++)
        for (int offset = 0; offset < 12; offset += 4)
          reg_check(ADDR_TRAJ + 12'(16 * trajectory + offset),
                    (patterns[p] ^ traj_salt(trajectory, offset)) & traj_mask(offset));
    end

    // Every trajectory field is read back after each later write, so that a
    // write that also reaches another trajectory's register shows
    for (int written = 0; written < 24; written++) begin
      reg_write(ADDR_TRAJ + 12'(16 * (written / 3) + 4 * (written % 3)), traj_salt(written / 3, 4 * (written % 3)));
      for (int earlier = 0; earlier <= written; earlier++)
        reg_check(ADDR_TRAJ + 12'(16 * (earlier / 3) + 4 * (earlier % 3)),
                  traj_salt(earlier / 3, 4 * (earlier % 3)) & traj_mask(4 * (earlier % 3)));
    end
    status_check(32'h0, "after the RW patterns");

    // W1 bits, W1C flags and the RO bits of STATUS
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_SEARCH);
    reg_check(ADDR_CTRL, CTRL_AUTO);
    reg_write(ADDR_CTRL, CTRL_AUTO | CTRL_SEARCH);
    status_check(ST_SEARCH_BUSY | ST_ERROR, "after SEARCH twice");
    reg_write(ADDR_STATUS, ~(ST_ERROR | ST_CAND_READY | ST_DONE | ST_STROBE_LOST));
    status_check(ST_SEARCH_BUSY | ST_ERROR, "after a write of the RO bits");
    reg_write(ADDR_STATUS, ST_ERROR);
    status_check(ST_SEARCH_BUSY, "after ERROR cleared");
    reg_write(ADDR_CTRL, CTRL_ABORT);
    reg_check(ADDR_CTRL, 32'h0);
    status_check(32'h0, "after ABORT");

    reg_write(ADDR_CAPCFG, 32'h0);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    reg_check(ADDR_CTRL, 32'h0);
    fe_samples(1'b1, 50);
    fe_samples(1'b1, 50);
    status_check(ST_CAP_BUSY | ST_STROBE_LOST, "after a strobe in a burst");
    reg_write(ADDR_STATUS, ST_CAND_READY | ST_DONE | ST_ERROR);
    status_check(ST_CAP_BUSY | ST_STROBE_LOST, "after W1C of other flags");
    reg_write(ADDR_STATUS, ST_STROBE_LOST);
    status_check(ST_CAP_BUSY, "after STROBE_LOST cleared");
    reg_write(ADDR_CTRL, CTRL_ABORT);
    status_check(32'h0, "after ABORT of the capture", ST_BUSY | ST_FLAGS);

    // A case whose trajectory 0 is rewritten during the search after its
    // rounds, and restored before the SSS stage
    case_apply_writes();
    stream_stimulus();
    status_wait(ST_BUSY, ST_SEARCH_BUSY, 400, "search start");
    clk_wait(2600);
    for (int offset = 0; offset < 12; offset += 4) begin
      address = ADDR_TRAJ + 12'(offset);
      reg_write(address, ~case_written(address));
      reg_check(address, ~case_written(address) & traj_mask(offset));
    end
    clk_wait(1000);
    status_check(ST_SEARCH_BUSY, "after the trajectory writes", ST_BUSY | ST_FLAGS);
    for (int offset = 0; offset < 12; offset += 4)
      reg_write(ADDR_TRAJ + 12'(offset), case_written(ADDR_TRAJ + 12'(offset)));
    status_check(ST_SEARCH_BUSY, "after the trajectory restored", ST_BUSY | ST_FLAGS);

    status_wait(ST_DONE, ST_DONE, CAND_TIMEOUT + DONE_TIMEOUT, "DONE");
    case_compare(32'h0);

    // RO registers ignore writes
    reg_read(ADDR_ID, id);
    reg_write(ADDR_ID, ~id);
    reg_read(ADDR_PSS_CYCLES, value);
    reg_write(ADDR_PSS_CYCLES, ~value);
    for (int n = 0; n < expect_lines; n++)
      if (case_expect[n][43:32] != ADDR_STATUS)
        reg_write(case_expect[n][43:32], ~case_expect[n][31:0]);
    reg_write(ADDR_STATUS, ~ST_FLAGS);
    reg_check(ADDR_ID, id);
    reg_check(ADDR_PSS_CYCLES, value);
    if (value == 32'h0)
      fail("PSS_CYCLES 0 after a search");
    case_compare(32'h0);

    // W1C of CAND_READY and DONE
    reg_write(ADDR_STATUS, ST_DONE);
    status_check(ST_CAND_READY | bursts, "after DONE cleared");
    reg_write(ADDR_STATUS, ST_CAND_READY);
    status_check(bursts, "after CAND_READY cleared");
  endtask

  // ==========================================================================
  // Run: abort
  // ==========================================================================

  // Clock cycles from the CAND_READY interrupt to the ABORT write. ABORT
  // meets the first SSS pass before its lane streams for delays of about 11
  // to 17 cycles, which these bracket.
  localparam int ABORT_DELAYS [6] = '{8, 11, 13, 15, 17, 20};

  task automatic abort_and_search(string what);
    bus_queue.push_back(bus_item(1'b1, ADDR_CTRL, CTRL_ABORT));
    bus_queue.push_back(bus_item(1'b1, ADDR_STATUS, ST_CAND_READY));
    bus_queue.push_back(bus_item(1'b1, ADDR_CTRL, CTRL_SEARCH));
    bus_run();
    foreach (bus_result[i])
      if (!bus_result[i].done || bus_result[i].error)
        fail($sformatf("%s: write %0d not OKAY", what, i));
    hclk_wait(IRQ_HCLK_CYCLES);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after CAND_READY was cleared", what));
  endtask

  // The SSS stage is aborted at swept times just after it starts, and a
  // search on the same buffers follows at once. A lane that ran on after the
  // abort would stream its burst into the idle SSS unit, whose sums would
  // then overwrite the first lags of trajectory 0, root 0, in the new search.
  // Each such search is checked, then aborted late in its first SSS pass to
  // start the next trial.
  task automatic run_abort();
    string what;
    int    failures_before;

    case_load("abort");
    reset_all();
    case_apply_writes();
    stream_stimulus();

    foreach (ABORT_DELAYS[trial]) begin
      what = $sformatf("ABORT %0d cycles after CAND_READY", ABORT_DELAYS[trial]);
      irq_wait(1'b1, CAND_TIMEOUT, "CAND_READY interrupt");
      clk_wait(ABORT_DELAYS[trial]);
      abort_and_search(what);

      irq_wait(1'b1, CAND_TIMEOUT, {"CAND_READY interrupt after ", what});
      failures_before = failures;
      case_compare_candidates();
      if (failures > failures_before)
        fail({what, ": the next search's candidates differ from the model"});
      if (trial < $size(ABORT_DELAYS) - 1)
        abort_and_search({"the search after ", what});
    end

    // The last search runs to the end
    status_wait(ST_DONE, ST_DONE, DONE_TIMEOUT, "DONE");
    case_compare(32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);

    clk                = 1'b1;
    hclk               = 1'b0;
    rst_n              = 1'b0;
    hresetn            = 1'b0;
    clk_cycle          = 0;
    hclk_edge          = 0;
    hclk_stretch_ns    = 0.0;
    rst_fall_edge      = 0;
    rst_rise_edge      = 0;
    failures           = 0;
    monitor_on         = 1'b0;
    error_first_seen   = 1'b0;
    idle_phase         = 1'b0;
    other_waits        = 0;
    bus_accepted       = 0;
    hwdata_first_only  = 1'b0;
    gap_every          = 0;
    gap_length         = 0;
    lost_strobe_burst  = -1;
    lost_strobe_sample = 0;
    strobes_seen       = 0;
    final_line_cycle   = 0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = 16'h0000;
    hwdata             = 32'h0;
    bus_drive_idle();
    fe_drive({2'b00, 16'h0000});

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    start_clocks();

    case (test_name)
      "workload":      run_case("workload", 1'b1);
      "saturate":      run_case("saturate", 1'b0);
      "ties":          run_case("ties", 1'b0);
      "root0":         run_case("root0", 1'b0);
      "lags5":         run_case("lags5", 1'b0);
      "engine_reset":  run_engine_reset();
      "fabric_reset":  run_fabric_reset();
      "reset_phases":  run_reset_phases();
      "ahb":           run_ahb();
      "capture_rules": run_capture_rules();
      "registers":     run_registers();
      "abort":         run_abort();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(5ms);
    $display("BENCH FAIL %s: watchdog at %t", test_name, $realtime);
    $finish;
  end

endmodule
