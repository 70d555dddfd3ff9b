// ============================================================================
// capture_writer.sv  -  burst windows from the front end into banks
// ============================================================================

module capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_strobe,
  input  logic        capture_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [9:0]  pss_delay,
  input  logic [9:0]  sss_gap,
  output logic [3:0]  buf_write,
  output logic [8:0]  buf_waddr,
  output logic [31:0] buf_wdata,
  output logic        ts_write,
  output logic [3:0]  ts_index,
  output logic [19:0] ts_value,
  output logic        capture_busy,
  output logic        capture_done,
  output logic        strobe_lost,
  output logic [3:0]  bursts
);

  localparam int BURSTS = 12;

  // ==========================================================================
  // Front-end input registers
  // ==========================================================================

  logic       sample_valid;
  logic       sample_strobe;
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_strobe <= 1'b0;
    end else begin
      sample_valid  <= fe_valid;
      sample_strobe <= fe_strobe;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= fe_i;
    sample_q <= fe_q;
  end

  // ==========================================================================
  // Burst and window decode
  // ==========================================================================

  logic       armed;
  logic       in_burst;
  logic       awaiting_first;
  logic       counting;
  logic [9:0] skip_count;
  logic [8:0] window_position;
  logic [9:0] delay_setting;
  logic [9:0] gap_setting;

  logic accepting;
  logic burst_open;
  logic strobe_ignored;
  logic burst_sample;
  logic first_sample;
  logic store;
  logic pss_last;
  logic window_last;
  logic burst_end;
  logic capture_end;

  assign accepting      = armed && !abort;
  assign burst_open     = accepting && sample_strobe && !in_burst;
  assign strobe_ignored = accepting && sample_strobe && in_burst;
  assign burst_sample   = sample_valid && (burst_open || (accepting && in_burst));
  assign first_sample   = burst_sample && (burst_open || awaiting_first);
  assign store          = burst_sample && (skip_count == 10'd0);
  assign pss_last       = window_position == 9'd159;
  assign window_last    = window_position == 9'd319;
  assign burst_end      = store && window_last;
  assign capture_end    = burst_end && (bursts == 4'(BURSTS - 1));

  // ==========================================================================
  // Capture state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      in_burst       <= 1'b0;
      awaiting_first <= 1'b0;
      bursts         <= 4'd0;
    end else if (abort) begin
      armed          <= 1'b0;
      in_burst       <= 1'b0;
      awaiting_first <= 1'b0;
    end else if (capture_start) begin
      armed          <= 1'b1;
      in_burst       <= 1'b0;
      awaiting_first <= 1'b0;
      bursts         <= 4'd0;
    end else begin
      if (burst_open) begin
        in_burst <= 1'b1;
      end else if (burst_end) begin
        in_burst <= 1'b0;
      end

      if (burst_open) begin
        awaiting_first <= !sample_valid;
      end else if (first_sample) begin
        awaiting_first <= 1'b0;
      end

      if (burst_end) begin
        bursts <= bursts + 4'd1;
      end

      if (capture_end) begin
        armed <= 1'b0;
      end
    end
  end

  // Window settings are held for the whole capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_setting <= 10'd0;
      gap_setting   <= 10'd0;
    end else if (capture_start) begin
      delay_setting <= pss_delay;
      gap_setting   <= sss_gap;
    end
  end

  // ==========================================================================
  // Window counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count      <= 10'd0;
      window_position <= 9'd0;
    end else if (capture_start) begin
      skip_count      <= pss_delay;
      window_position <= 9'd0;
    end else if (burst_sample) begin
      if (!store) begin
        skip_count <= skip_count - 10'd1;
      end else if (pss_last) begin
        skip_count <= gap_setting;
      end else if (window_last) begin
        skip_count <= delay_setting;
      end

      if (store) begin
        window_position <= window_last ? 9'd0 : window_position + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Timestamp counter
  // ==========================================================================

  logic [19:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      sample_count <= 20'd0;
    end else if (capture_start) begin
      counting     <= 1'b0;
      sample_count <= 20'd0;
    end else begin
      if (first_sample) begin
        counting <= 1'b1;
      end

      if (accepting && sample_valid && (counting || first_sample)) begin
        sample_count <= sample_count + 20'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_write <= 1'b0;
      ts_index <= 4'd0;
      ts_value <= 20'd0;
    end else begin
      ts_write <= first_sample;
      if (first_sample) begin
        ts_index <= bursts;
        ts_value <= sample_count;
      end
    end
  end

  // ==========================================================================
  // Sample packing and bank writes
  // ==========================================================================

  logic [15:0] even_sample;
  logic [8:0]  burst_base;

  always_ff @(posedge clk) begin
    if (store && !window_position[0]) begin
      even_sample <= {sample_q, sample_i};
    end
  end

  // 160 words per burst row, from bursts div 4
  assign burst_base = {bursts[3:2], 7'd0} + {2'd0, bursts[3:2], 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_write <= 4'd0;
      buf_waddr <= 9'd0;
      buf_wdata <= 32'd0;
    end else begin
      buf_write <= 4'd0;
      if (store && window_position[0]) begin
        buf_write[bursts[1:0]] <= 1'b1;
        buf_waddr              <= burst_base + {1'b0, window_position[8:1]};
        buf_wdata              <= {sample_q, sample_i, even_sample};
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      strobe_lost  <= 1'b0;
    end else begin
      capture_done <= capture_end;
      strobe_lost  <= strobe_ignored;
      if (abort) begin
        capture_busy <= 1'b0;
      end else if (capture_start) begin
        capture_busy <= 1'b1;
      end else if (capture_done) begin
        capture_busy <= 1'b0;
      end
    end
  end

endmodule
