// ============================================================================
// reg_file.sv  -  engine registers, commands and status flags
// ============================================================================

module reg_file #(
  parameter int LAGS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_strobe,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  // No writable field reaches above bit 25
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_rdata,

  output logic             capture_start,
  output logic             search_start,
  /* verilator lint_off SYMRSVDWORD */
  output logic             abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [9:0]       pss_delay,
  output logic [9:0]       sss_gap,
  output logic [7:0]       rate_step,

  input  logic [2:0]       traj_sel,
  output logic [4:0]       traj_delay0,
  output logic [7:0]       traj_drift,
  output logic [23:0]      traj_freq,
  output logic [15:0]      traj_rate,

  input  logic             ts_write,
  input  logic [3:0]       ts_index,
  input  logic [19:0]      ts_value,
  input  logic [3:0]       ts_sel,
  output logic [19:0]      ts_read,

  input  logic             capture_busy,
  input  logic             capture_done,
  input  logic             strobe_lost,
  input  logic [3:0]       bursts,
  input  logic             search_busy,
  input  logic             sss_busy,
  input  logic             cand_ready_set,
  input  logic             done_set,
  input  logic [19:0]      pss_cycles,

  input  logic [3:0][1:0]  cand_root,
  input  logic [3:0][8:0]  cand_addr,
  input  logic [3:0][31:0] cand_mag,
  input  logic [3:0][15:0] cand_i,
  input  logic [3:0][15:0] cand_q,
  input  logic [3:0][8:0]  sss_nid1,
  input  logic [3:0][24:0] sss_metric,
  input  logic [3:0]       sss_valid,

  output logic             status_cand_ready,
  output logic             status_done,
  output logic             status_error
);

  // ==========================================================================
  // Address map, word index
  // ==========================================================================

  localparam logic [9:0] INDEX_ID         = 10'h000;
  localparam logic [9:0] INDEX_CTRL       = 10'h001;
  localparam logic [9:0] INDEX_STATUS     = 10'h002;
  localparam logic [9:0] INDEX_CAPCFG     = 10'h004;
  localparam logic [9:0] INDEX_RATE_STEP  = 10'h005;
  localparam logic [9:0] INDEX_PSS_CYCLES = 10'h006;
  localparam logic [5:0] BLOCK_TIMESTAMP  = 6'h01;
  localparam logic [4:0] BLOCK_TRAJ       = 5'h02;
  localparam logic [5:0] BLOCK_CAND       = 6'h08;

  localparam logic [31:0] ID_VALUE = {16'h55b5, 8'h01, 8'(LAGS)};

  logic       register_write;
  logic       timestamp_hit;
  logic       traj_hit;
  logic       cand_hit;
  logic [3:0] timestamp_index;
  logic [2:0] traj_index;
  logic [1:0] cand_index;
  logic [1:0] field;

  assign register_write  = reg_strobe && reg_write;
  assign timestamp_hit   = (reg_addr[9:4] == BLOCK_TIMESTAMP) && (reg_addr[3:0] < 4'd12);
  assign traj_hit        = (reg_addr[9:5] == BLOCK_TRAJ);
  assign cand_hit        = (reg_addr[9:4] == BLOCK_CAND);
  assign timestamp_index = reg_addr[3:0];
  assign traj_index      = reg_addr[4:2];
  assign cand_index      = reg_addr[3:2];
  assign field           = reg_addr[1:0];

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic auto_search;
  logic auto_start;
  logic ctrl_write;
  logic engine_idle;
  logic command_abort;
  logic command_capture;
  logic command_search;
  logic accept_capture;
  logic accept_search;
  logic command_rejected;

  assign ctrl_write = register_write && (reg_addr == INDEX_CTRL);

  // The units take the registered abort in the cycle of capture_done, so an
  // ABORT written one cycle before the capture ends must cancel the
  // automatic search as well as one written in that cycle.
  assign auto_start = capture_done && auto_search && !abort;

  // A start already issued, or the automatic search about to be, counts as busy
  // until the unit raises its own busy flag.
  assign engine_idle = !capture_busy && !search_busy && !sss_busy
                    && !capture_start && !search_start && !auto_start;

  // ABORT wins over a start in the same write, and CAPTURE with SEARCH is refused
  assign command_abort    = ctrl_write && reg_wdata[3];
  assign command_capture  = ctrl_write && reg_wdata[0] && !command_abort;
  assign command_search   = ctrl_write && reg_wdata[1] && !command_abort;
  assign accept_capture   = command_capture && !command_search && engine_idle;
  assign accept_search    = command_search && !command_capture && engine_idle;
  assign command_rejected = (command_capture || command_search) && !accept_capture && !accept_search;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_search   <= 1'b0;
      capture_start <= 1'b0;
      search_start  <= 1'b0;
      abort         <= 1'b0;
    end else begin
      if (ctrl_write) begin
        auto_search <= reg_wdata[2];
      end
      capture_start <= accept_capture;
      search_start  <= accept_search || (auto_start && !command_abort);
      abort         <= command_abort;
    end
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  logic status_write;
  logic clear_cand_ready;
  logic clear_done;
  logic clear_error;
  logic clear_strobe_lost;
  logic flag_cand_ready;
  logic flag_done;
  logic flag_error;
  logic flag_strobe_lost;

  // STATUS write-one-to-clear decode, bit 6 reserved
  assign status_write      = register_write && (reg_addr == INDEX_STATUS);
  assign clear_cand_ready  = status_write && reg_wdata[3];
  assign clear_done        = status_write && reg_wdata[4];
  assign clear_error       = status_write && reg_wdata[5];
  assign clear_strobe_lost = status_write && reg_wdata[7];

  // A set in the same cycle as a clear leaves the flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_cand_ready  <= 1'b0;
      flag_done        <= 1'b0;
      flag_error       <= 1'b0;
      flag_strobe_lost <= 1'b0;
    end else begin
      flag_cand_ready  <= cand_ready_set   || (flag_cand_ready  && !clear_cand_ready);
      flag_done        <= done_set         || (flag_done        && !clear_done);
      flag_error       <= command_rejected || (flag_error       && !clear_error);
      flag_strobe_lost <= strobe_lost      || (flag_strobe_lost && !clear_strobe_lost);
    end
  end

  assign status_cand_ready = flag_cand_ready;
  assign status_done       = flag_done;
  assign status_error      = flag_error;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_delay <= 10'd0;
      sss_gap   <= 10'd0;
      rate_step <= 8'd0;
    end else if (register_write) begin
      if (reg_addr == INDEX_CAPCFG) begin
        pss_delay <= reg_wdata[9:0];
        sss_gap   <= reg_wdata[25:16];
      end
      if (reg_addr == INDEX_RATE_STEP) begin
        rate_step <= reg_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Trajectories
  // ==========================================================================

  logic [7:0][4:0]  delay0_table;
  logic [7:0][7:0]  drift_table;
  logic [7:0][23:0] freq_table;
  logic [7:0][15:0] rate_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay0_table <= '0;
      drift_table  <= '0;
      freq_table   <= '0;
      rate_table   <= '0;
    end else if (register_write && traj_hit) begin
      case (field)
        2'd0: begin
          delay0_table[traj_index] <= reg_wdata[4:0];
          drift_table[traj_index]  <= reg_wdata[15:8];
        end
        2'd1: begin
          freq_table[traj_index] <= reg_wdata[23:0];
        end
        2'd2: begin
          rate_table[traj_index] <= reg_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The sequencer registers what it reads
  assign traj_delay0 = delay0_table[traj_sel];
  assign traj_drift  = drift_table[traj_sel];
  assign traj_freq   = freq_table[traj_sel];
  assign traj_rate   = rate_table[traj_sel];

  // ==========================================================================
  // Burst timestamps
  // ==========================================================================

  logic [11:0][19:0] timestamp_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_table <= '0;
    end else if (ts_write && (ts_index < 4'd12)) begin
      timestamp_table[ts_index] <= ts_value;
    end
  end

  assign ts_read = (ts_sel < 4'd12) ? timestamp_table[ts_sel] : 20'd0;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [24:0] cand_metric;
  logic [31:0] cand_metric_word;

  assign cand_metric      = sss_metric[cand_index];
  assign cand_metric_word = {{7{cand_metric[24]}}, cand_metric};

  always_comb begin
    read_value = 32'h0000_0000;

    case (reg_addr)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_CTRL:       read_value[2] = auto_search;
      INDEX_STATUS:     read_value = {20'h00000, bursts, flag_strobe_lost, 1'b0,
                                      flag_error, flag_done, flag_cand_ready,
                                      sss_busy, search_busy || search_start, capture_busy};
      INDEX_CAPCFG:     read_value = {6'h00, sss_gap, 6'h00, pss_delay};
      INDEX_RATE_STEP:  read_value[7:0] = rate_step;
      INDEX_PSS_CYCLES: read_value[19:0] = pss_cycles;
      default: begin
      end
    endcase

    if (timestamp_hit) begin
      read_value[19:0] = timestamp_table[timestamp_index];
    end

    if (traj_hit) begin
      case (field)
        2'd0:    read_value = {16'h0000, drift_table[traj_index], 3'b000, delay0_table[traj_index]};
        2'd1:    read_value = {8'h00, freq_table[traj_index]};
        2'd2:    read_value = {16'h0000, rate_table[traj_index]};
        default: read_value = 32'h0000_0000;
      endcase
    end

    if (cand_hit) begin
      case (field)
        2'd0:    read_value = {sss_valid[cand_index], 6'h00, sss_nid1[cand_index],
                               2'b00, cand_root[cand_index], 3'b000, cand_addr[cand_index]};
        2'd1:    read_value = cand_mag[cand_index];
        2'd2:    read_value = {cand_q[cand_index], cand_i[cand_index]};
        default: read_value = cand_metric_word;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'h0000_0000;
    end else if (reg_strobe && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
