// ============================================================================
// ssb_search.sv  -  SSB search engine top level
// ============================================================================

module ssb_search #(
  parameter int LAGS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_strobe,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic engine_rst_n;
  logic fabric_rst_sync_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (engine_rst_n)
  );

  // The engine side sees hresetn through a register on hclk, so that the
  // port, which has the AHB-Lite input budget, has no path into clk. hresetn
  // clears the register at once and is released on hclk, so the register
  // never samples a falling hresetn and cannot pass on a runt. In test mode
  // the bridge's engine side takes rst_n instead, which scan controls.
  logic hresetn_sampled;
  logic bridge_reset_n;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hresetn_sampled <= 1'b0;
    end else begin
      hresetn_sampled <= 1'b1;
    end
  end

  assign bridge_reset_n = test_mode ? rst_n : hresetn_sampled;

  reset_sync u_hrst_sync (
    .clk        (clk),
    .rst_n      (bridge_reset_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_rst_sync_n)
  );

  // Scan ports are stitched after synthesis
  assign scan_out = 16'h0000;

  // ==========================================================================
  // AHB-Lite slave and register bridge
  // ==========================================================================

  logic        bus_start;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        bus_ready;
  logic        bus_alive;
  logic        flag_cand_ready;
  logic        flag_done;
  logic        flag_error;

  ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .bus_start       (bus_start),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_error       (bus_error),
    .bus_rdata       (bus_rdata),
    .bus_ready       (bus_ready),
    .bus_alive       (bus_alive),
    .flag_cand_ready (flag_cand_ready),
    .flag_done       (flag_done),
    .flag_error      (flag_error)
  );

  logic        reg_strobe;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        status_cand_ready;
  logic        status_done;
  logic        status_error;

  reg_bridge u_bridge (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .bus_start         (bus_start),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .bus_ready         (bus_ready),
    .bus_alive         (bus_alive),
    .flag_cand_ready   (flag_cand_ready),
    .flag_done         (flag_done),
    .flag_error        (flag_error),
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .fabric_rst_n      (fabric_rst_sync_n),
    .reg_strobe        (reg_strobe),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .status_cand_ready (status_cand_ready),
    .status_done       (status_done),
    .status_error      (status_error)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        capture_start;
  logic        search_start;
  logic        abort;
  logic [9:0]  pss_delay;
  logic [9:0]  sss_gap;
  logic [7:0]  rate_step;

  logic [2:0]  traj_sel;
  logic [4:0]  traj_delay0;
  logic [7:0]  traj_drift;
  logic [23:0] traj_freq;
  logic [15:0] traj_rate;

  logic        ts_write;
  logic [3:0]  ts_index;
  logic [19:0] ts_value;
  logic [3:0]  ts_sel;
  logic [19:0] ts_read;

  logic        capture_busy;
  logic        capture_done;
  logic        strobe_lost;
  logic [3:0]  bursts;
  logic        search_busy;
  logic        sss_busy;
  logic        cand_ready_set;
  logic        done_set;
  logic [19:0] pss_cycles;

  logic [3:0][1:0]  cand_root;
  logic [3:0][8:0]  cand_addr;
  logic [3:0][31:0] cand_mag;
  logic [3:0][15:0] cand_i;
  logic [3:0][15:0] cand_q;
  logic [3:0][8:0]  sss_nid1;
  logic [3:0][24:0] sss_metric;
  logic [3:0]       sss_valid_cand;

  reg_file #(
    .LAGS (LAGS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .reg_strobe        (reg_strobe),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .capture_start     (capture_start),
    .search_start      (search_start),
    .abort             (abort),
    .pss_delay         (pss_delay),
    .sss_gap           (sss_gap),
    .rate_step         (rate_step),
    .traj_sel          (traj_sel),
    .traj_delay0       (traj_delay0),
    .traj_drift        (traj_drift),
    .traj_freq         (traj_freq),
    .traj_rate         (traj_rate),
    .ts_write          (ts_write),
    .ts_index          (ts_index),
    .ts_value          (ts_value),
    .ts_sel            (ts_sel),
    .ts_read           (ts_read),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .strobe_lost       (strobe_lost),
    .bursts            (bursts),
    .search_busy       (search_busy),
    .sss_busy          (sss_busy),
    .cand_ready_set    (cand_ready_set),
    .done_set          (done_set),
    .pss_cycles        (pss_cycles),
    .cand_root         (cand_root),
    .cand_addr         (cand_addr),
    .cand_mag          (cand_mag),
    .cand_i            (cand_i),
    .cand_q            (cand_q),
    .sss_nid1          (sss_nid1),
    .sss_metric        (sss_metric),
    .sss_valid         (sss_valid_cand),
    .status_cand_ready (status_cand_ready),
    .status_done       (status_done),
    .status_error      (status_error)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [3:0]  buf_write;
  logic [8:0]  buf_waddr;
  logic [31:0] buf_wdata;

  capture_writer u_capture (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_valid      (fe_valid),
    .fe_strobe     (fe_strobe),
    .capture_start (capture_start),
    .abort         (abort),
    .pss_delay     (pss_delay),
    .sss_gap       (sss_gap),
    .buf_write     (buf_write),
    .buf_waddr     (buf_waddr),
    .buf_wdata     (buf_wdata),
    .ts_write      (ts_write),
    .ts_index      (ts_index),
    .ts_value      (ts_value),
    .capture_busy  (capture_busy),
    .capture_done  (capture_done),
    .strobe_lost   (strobe_lost),
    .bursts        (bursts)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0]  par_load;
  logic [9:0]  par_addr;
  logic [23:0] par_phase;
  logic [39:0] par_freq;
  logic [15:0] par_rate;
  logic [3:0]  pass_start;
  logic        pass_sss;
  logic [3:0]  lane_busy;
  logic [3:0]  res_valid;
  logic [2:0]  round_traj;
  logic [2:0]  round_group;
  logic [1:0]  round_index;
  logic        comb_busy;
  logic        sort_start;
  logic        sort_done;
  logic        sss_ready;
  logic        sss_done;
  logic [1:0]  sss_cand;
  logic [3:0]  sss_burst;
  logic [1:0]  sss_rate;

  search_sequencer #(
    .LAGS (LAGS)
  ) u_seq (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .search_start   (search_start),
    .abort          (abort),
    .pss_delay      (pss_delay),
    .sss_gap        (sss_gap),
    .traj_sel       (traj_sel),
    .traj_delay0    (traj_delay0),
    .traj_drift     (traj_drift),
    .traj_freq      (traj_freq),
    .traj_rate      (traj_rate),
    .ts_sel         (ts_sel),
    .ts_read        (ts_read),
    .par_load       (par_load),
    .par_addr       (par_addr),
    .par_phase      (par_phase),
    .par_freq       (par_freq),
    .par_rate       (par_rate),
    .pass_start     (pass_start),
    .pass_sss       (pass_sss),
    .lane_busy      (lane_busy),
    .res_valid      (res_valid[0]),
    .round_traj     (round_traj),
    .round_group    (round_group),
    .round_index    (round_index),
    .comb_busy      (comb_busy),
    .sort_start     (sort_start),
    .sort_done      (sort_done),
    .cand_addr      (cand_addr),
    .sss_ready      (sss_ready),
    .sss_done       (sss_done),
    .sss_cand       (sss_cand),
    .sss_burst      (sss_burst),
    .sss_rate       (sss_rate),
    .search_busy    (search_busy),
    .sss_busy       (sss_busy),
    .cand_ready_set (cand_ready_set),
    .done_set       (done_set),
    .pss_cycles     (pss_cycles)
  );

  // ==========================================================================
  // Buffer banks and lanes
  // ==========================================================================

  logic [3:0]             lane_mem_read;
  logic [3:0][8:0]        lane_mem_addr;
  logic [3:0][31:0]       lane_mem_data;
  logic [2:0]             drain_lag;
  logic [3:0][2:0][17:0]  lane_drain_i;
  logic [3:0][2:0][17:0]  lane_drain_q;
  logic [3:0]             lane_sss_valid;
  logic [3:0][6:0]        lane_sss_index;
  logic [3:0][8:0]        lane_sss_i;
  logic [3:0][8:0]        lane_sss_q;

  mem_buffer u_buf0 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .wr_en   (buf_write[0]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (lane_mem_read[0]),
    .rd_addr (lane_mem_addr[0]),
    .rd_data (lane_mem_data[0])
  );

  mem_buffer u_buf1 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .wr_en   (buf_write[1]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (lane_mem_read[1]),
    .rd_addr (lane_mem_addr[1]),
    .rd_data (lane_mem_data[1])
  );

  mem_buffer u_buf2 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .wr_en   (buf_write[2]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (lane_mem_read[2]),
    .rd_addr (lane_mem_addr[2]),
    .rd_data (lane_mem_data[2])
  );

  mem_buffer u_buf3 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .wr_en   (buf_write[3]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (lane_mem_read[3]),
    .rd_addr (lane_mem_addr[3]),
    .rd_data (lane_mem_data[3])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    search_lane #(
      .LAGS (LAGS)
    ) u_lane (
      .clk        (clk),
      .rst_n      (engine_rst_n),
      .test_mode  (test_mode),
      .par_load   (par_load[lane]),
      .par_addr   (par_addr),
      .par_phase  (par_phase),
      .par_freq   (par_freq),
      .par_rate   (par_rate),
      .pass_start (pass_start[lane]),
      .abort      (abort),
      .pass_sss   (pass_sss),
      .lane_busy  (lane_busy[lane]),
      .res_valid  (res_valid[lane]),
      .mem_read   (lane_mem_read[lane]),
      .mem_addr   (lane_mem_addr[lane]),
      .mem_data   (lane_mem_data[lane]),
      .drain_lag  (drain_lag),
      .drain_i    (lane_drain_i[lane]),
      .drain_q    (lane_drain_q[lane]),
      .sss_valid  (lane_sss_valid[lane]),
      .sss_index  (lane_sss_index[lane]),
      .sss_i      (lane_sss_i[lane]),
      .sss_q      (lane_sss_q[lane])
    );
  end

  // Only one lane streams at a time, and idle lanes drive zeros
  logic       stream_valid;
  logic [6:0] stream_index;
  logic [8:0] stream_i;
  logic [8:0] stream_q;

  assign stream_valid = |lane_sss_valid;
  assign stream_index = lane_sss_index[0] | lane_sss_index[1] | lane_sss_index[2] | lane_sss_index[3];
  assign stream_i     = lane_sss_i[0] | lane_sss_i[1] | lane_sss_i[2] | lane_sss_i[3];
  assign stream_q     = lane_sss_q[0] | lane_sss_q[1] | lane_sss_q[2] | lane_sss_q[3];

  // ==========================================================================
  // Combiner and metric banks
  // ==========================================================================

  logic             sss_upd_valid;
  logic [6:0]       sss_upd_index;
  logic [15:0]      sss_upd_i;
  logic [15:0]      sss_upd_q;
  logic [1:0]       sss_upd_cand;
  logic [3:0]       sss_upd_burst;
  logic [1:0]       sss_upd_rate;
  logic             sss_upd_first;

  logic [2:0]       comb_read;
  logic [2:0][8:0]  comb_raddr;
  logic [2:0]       comb_write;
  logic [2:0][8:0]  comb_waddr;
  logic [2:0][31:0] comb_wdata;
  logic [2:0][31:0] met_rdata;

  burst_combiner #(
    .LAGS (LAGS)
  ) u_comb (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .abort         (abort),
    .rate_step     (rate_step),
    .res_valid     (res_valid[0]),
    .round_traj    (round_traj),
    .round_group   (round_group),
    .round_index   (round_index),
    .drain_lag     (drain_lag),
    .lane_drain_i  (lane_drain_i),
    .lane_drain_q  (lane_drain_q),
    .sss_upd_valid (sss_upd_valid),
    .sss_upd_index (sss_upd_index),
    .sss_upd_i     (sss_upd_i),
    .sss_upd_q     (sss_upd_q),
    .sss_upd_cand  (sss_upd_cand),
    .sss_upd_burst (sss_upd_burst),
    .sss_upd_rate  (sss_upd_rate),
    .sss_upd_first (sss_upd_first),
    .met_read      (comb_read),
    .met_raddr     (comb_raddr),
    .met_rdata     (met_rdata),
    .met_write     (comb_write),
    .met_waddr     (comb_waddr),
    .met_wdata     (comb_wdata),
    .comb_busy     (comb_busy)
  );

  logic       sort_read;
  logic [8:0] sort_raddr;
  logic       corr_read;
  logic [8:0] corr_raddr;

  // Port 1 requests never overlap, and an idle requester drives address 0
  logic [2:0]      met_read;
  logic [2:0][8:0] met_raddr;

  assign met_read[0]  = comb_read[0] | sort_read | corr_read;
  assign met_raddr[0] = comb_raddr[0] | sort_raddr | corr_raddr;
  assign met_read[1]  = comb_read[1] | sort_read;
  assign met_raddr[1] = comb_raddr[1] | sort_raddr;
  assign met_read[2]  = comb_read[2] | sort_read;
  assign met_raddr[2] = comb_raddr[2] | sort_raddr;

  mem_metric u_met0 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .rd_en   (met_read[0]),
    .rd_addr (met_raddr[0]),
    .rd_data (met_rdata[0]),
    .wr_en   (comb_write[0]),
    .wr_addr (comb_waddr[0]),
    .wr_data (comb_wdata[0])
  );

  mem_metric u_met1 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .rd_en   (met_read[1]),
    .rd_addr (met_raddr[1]),
    .rd_data (met_rdata[1]),
    .wr_en   (comb_write[1]),
    .wr_addr (comb_waddr[1]),
    .wr_data (comb_wdata[1])
  );

  mem_metric u_met2 (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .rd_en   (met_read[2]),
    .rd_addr (met_raddr[2]),
    .rd_data (met_rdata[2]),
    .wr_en   (comb_write[2]),
    .wr_addr (comb_waddr[2]),
    .wr_data (comb_wdata[2])
  );

  // ==========================================================================
  // Peak sorter
  // ==========================================================================

  peak_sorter u_sort (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .sort_start (sort_start),
    .abort      (abort),
    .sort_read  (sort_read),
    .sort_raddr (sort_raddr),
    .met_rdata  (met_rdata),
    .sort_done  (sort_done),
    .cand_root  (cand_root),
    .cand_addr  (cand_addr),
    .cand_mag   (cand_mag),
    .cand_i     (cand_i),
    .cand_q     (cand_q)
  );

  // ==========================================================================
  // SSS unit and FFT store
  // ==========================================================================

  logic       fft_read;
  logic [7:0] fft_raddr;
  logic [31:0] fft_rdata;
  logic       fft_write;
  logic [7:0] fft_waddr;
  logic [31:0] fft_wdata;

  sss_unit u_sss (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .clear         (search_start),
    .abort         (abort),
    .in_valid      (stream_valid),
    .in_index      (stream_index),
    .in_i          (stream_i),
    .in_q          (stream_q),
    .sss_cand      (sss_cand),
    .sss_burst     (sss_burst),
    .sss_rate      (sss_rate),
    .sss_ready     (sss_ready),
    .sss_done      (sss_done),
    .upd_valid     (sss_upd_valid),
    .upd_index     (sss_upd_index),
    .upd_i         (sss_upd_i),
    .upd_q         (sss_upd_q),
    .upd_cand      (sss_upd_cand),
    .upd_burst     (sss_upd_burst),
    .upd_rate      (sss_upd_rate),
    .upd_first     (sss_upd_first),
    .comb_busy     (comb_busy),
    .fft_read      (fft_read),
    .fft_raddr     (fft_raddr),
    .fft_rdata     (fft_rdata),
    .fft_write     (fft_write),
    .fft_waddr     (fft_waddr),
    .fft_wdata     (fft_wdata),
    .corr_read     (corr_read),
    .corr_raddr    (corr_raddr),
    .met_rdata     (met_rdata[0]),
    .cand_root     (cand_root),
    .cand_i        (cand_i),
    .cand_q        (cand_q),
    .sss_nid1      (sss_nid1),
    .sss_metric    (sss_metric),
    .sss_valid     (sss_valid_cand)
  );

  mem_fft u_fftmem (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .rd_en   (fft_read),
    .rd_addr (fft_raddr),
    .rd_data (fft_rdata),
    .wr_en   (fft_write),
    .wr_addr (fft_waddr),
    .wr_data (fft_wdata)
  );

endmodule
