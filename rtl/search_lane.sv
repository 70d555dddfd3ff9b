// ============================================================================
// search_lane.sv  -  dechirp and PSS correlation of one burst
// ============================================================================

module search_lane #(
  parameter int LAGS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             par_load,
  input  logic [9:0]       par_addr,
  input  logic [23:0]      par_phase,
  input  logic [39:0]      par_freq,
  input  logic [15:0]      par_rate,
  input  logic             pass_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic             pass_sss,
  output logic             lane_busy,
  output logic             res_valid,

  output logic             mem_read,
  output logic [8:0]       mem_addr,
  input  logic [31:0]      mem_data,

  input  logic [2:0]       drain_lag,
  output logic [2:0][17:0] drain_i,
  output logic [2:0][17:0] drain_q,

  output logic             sss_valid,
  output logic [6:0]       sss_index,
  output logic [8:0]       sss_i,
  output logic [8:0]       sss_q
);

  localparam int          READ_LATENCY = 3;
  localparam logic [7:0]  PSS_LAST     = 8'(127 + LAGS - 1);
  localparam logic [7:0]  SSS_LAST     = 8'd127;
  localparam logic [7:0]  FIRST_STEP   = 8'(LAGS - 1);

  // ==========================================================================
  // Next-pass parameters
  // ==========================================================================

  logic [9:0]  next_addr;
  logic [23:0] next_phase;
  logic [39:0] next_freq;
  logic [15:0] next_rate;

  always_ff @(posedge clk) begin
    if (par_load) begin
      next_addr  <= par_addr;
      next_phase <= par_phase;
      next_freq  <= par_freq;
      next_rate  <= par_rate;
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  logic       pass_is_sss;
  logic       reading;
  logic [9:0] read_address;
  logic [7:0] read_count;
  logic       read_last;

  assign read_last = read_count == (pass_is_sss ? SSS_LAST : PSS_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_is_sss  <= 1'b0;
      reading      <= 1'b0;
      read_address <= '0;
      read_count   <= '0;
    end else if (abort) begin
      reading      <= 1'b0;
    end else if (pass_start) begin
      pass_is_sss  <= pass_sss;
      reading      <= 1'b1;
      read_address <= next_addr;
      read_count   <= '0;
    end else if (reading) begin
      reading      <= !read_last;
      read_address <= read_address + 10'd1;
      read_count   <= read_count + 8'd1;
    end
  end

  assign mem_read = reading;
  assign mem_addr = read_address[9:1];

  // Requests in flight are dropped by a new pass_start or an abort
  logic [READ_LATENCY-1:0] read_pending;
  logic [READ_LATENCY-1:0] read_half;
  logic                    data_valid;
  logic                    data_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else if (pass_start || abort) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    read_half <= {read_half[READ_LATENCY-2:0], read_address[0]};
  end

  assign data_valid = read_pending[READ_LATENCY-1];
  assign data_half  = read_half[READ_LATENCY-1];

  // ==========================================================================
  // Quadratic-phase NCO
  // ==========================================================================

  logic [23:0] phase;
  logic [39:0] frequency;
  logic [15:0] rate;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      phase     <= next_phase;
      frequency <= next_freq;
      rate      <= next_rate;
    end else if (data_valid) begin
      phase     <= phase + frequency[39:16];
      frequency <= frequency + {{24{rate[15]}}, rate};
    end
  end

  // ==========================================================================
  // Mixer
  // ==========================================================================

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= data_half ? mem_data[23:16] : mem_data[7:0];
    sample_q <= data_half ? mem_data[31:24] : mem_data[15:8];
  end

  // One copy of the table outputs per multiplier, to keep the fan-out of
  // each register to one partial-product array. Keep stops merging.
  logic signed [7:0] cosine_i;
  logic signed [7:0] cosine_q;
  logic signed [7:0] sine_i;
  logic signed [7:0] sine_q;

  (* keep *)
  always_ff @(posedge clk) begin
    cosine_i <= ssb_tables_pkg::nco_cos(phase[23:16]);
    cosine_q <= ssb_tables_pkg::nco_cos(phase[23:16]);
    sine_i   <= ssb_tables_pkg::nco_sin(phase[23:16]);
    sine_q   <= ssb_tables_pkg::nco_sin(phase[23:16]);
  end

  // Products
  logic signed [15:0] product_i_cos;
  logic signed [15:0] product_q_sin;
  logic signed [15:0] product_q_cos;
  logic signed [15:0] product_i_sin;

  always_ff @(posedge clk) begin
    product_i_cos <= sample_i * cosine_i;
    product_q_sin <= sample_q * sine_i;
    product_q_cos <= sample_q * cosine_q;
    product_i_sin <= sample_i * sine_q;
  end

  // The sums fit 16 bits because the tables never reach -128
  logic signed [8:0] mix_i;
  logic signed [8:0] mix_q;

  always_ff @(posedge clk) begin
    mix_i <= 9'((product_i_cos + product_q_sin) >>> 7);
    mix_q <= 9'((product_q_cos - product_i_sin) >>> 7);
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       sample_valid;
  logic       product_valid;
  logic       mix_valid;
  logic       stream_valid;
  logic [7:0] mix_count;
  logic [6:0] reference_index;
  logic       step_load;
  logic       step_valid;
  logic       step_last;
  logic       accumulator_clear;
  logic       transfer;
  logic       stream_last;

  assign step_load   = mix_valid && !pass_is_sss && (mix_count >= FIRST_STEP);
  assign stream_last = stream_valid && (mix_count == SSS_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      product_valid   <= 1'b0;
      mix_valid       <= 1'b0;
      stream_valid    <= 1'b0;
      mix_count       <= '0;
      reference_index <= '0;
      step_valid      <= 1'b0;
      step_last       <= 1'b0;
    end else if (pass_start || abort) begin
      sample_valid    <= 1'b0;
      product_valid   <= 1'b0;
      mix_valid       <= 1'b0;
      stream_valid    <= 1'b0;
      mix_count       <= '0;
      reference_index <= '0;
      step_valid      <= 1'b0;
      step_last       <= 1'b0;
    end else begin
      sample_valid    <= data_valid;
      product_valid   <= sample_valid;
      mix_valid       <= product_valid;
      stream_valid    <= product_valid && pass_is_sss;
      step_valid      <= step_load;
      step_last       <= step_load && (reference_index == 7'd127);
      if (mix_valid) begin
        mix_count <= mix_count + 8'd1;
      end
      if (step_load) begin
        reference_index <= reference_index + 7'd1;
      end
    end
  end

  // Pass status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_clear <= 1'b0;
      transfer          <= 1'b0;
      res_valid         <= 1'b0;
      lane_busy         <= 1'b0;
    end else begin
      accumulator_clear <= pass_start && !pass_sss;
      transfer          <= step_valid && step_last && !abort;
      res_valid         <= transfer && !abort;
      if (abort) begin
        lane_busy <= 1'b0;
      end else if (pass_start) begin
        lane_busy <= 1'b1;
      end else if (transfer || stream_last) begin
        lane_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SSS stream
  // ==========================================================================

  assign sss_valid = stream_valid;
  assign sss_index = stream_valid ? mix_count[6:0] : 7'd0;
  assign sss_i     = stream_valid ? mix_i : 9'd0;
  assign sss_q     = stream_valid ? mix_q : 9'd0;

  // ==========================================================================
  // Sample delay line
  // ==========================================================================

  // With A and B in {+1, -1}, A yI + B yQ and A yQ - B yI are each a signed
  // copy of yI + yQ or yI - yQ, so the two sums are formed once per sample.
  logic [LAGS-1:0][9:0] tap_sum;
  logic [LAGS-1:0][9:0] tap_difference;

  always_ff @(posedge clk) begin
    tap_sum[0]        <= 10'({mix_i[8], mix_i} + {mix_q[8], mix_q});
    tap_difference[0] <= 10'({mix_i[8], mix_i} - {mix_q[8], mix_q});
    for (int tap = 1; tap < LAGS; tap++) begin
      tap_sum[tap]        <= tap_sum[tap - 1];
      tap_difference[tap] <= tap_difference[tap - 1];
    end
  end

  // ==========================================================================
  // Reference bits
  // ==========================================================================

  logic [2:0] reference_i;
  logic [2:0] reference_q;

  for (genvar root = 0; root < 3; root++) begin : g_reference
    localparam logic [127:0] ROOT_REF_I = ssb_tables_pkg::PSS_REF_I[128 * root +: 128];
    localparam logic [127:0] ROOT_REF_Q = ssb_tables_pkg::PSS_REF_Q[128 * root +: 128];

    assign reference_i[root] = ROOT_REF_I[reference_index];
    assign reference_q[root] = ROOT_REF_Q[reference_index];
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================

  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_clear || step_valid),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  logic [LAGS-1:0][2:0][17:0] accumulator_i;
  logic [LAGS-1:0][2:0][17:0] accumulator_q;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [2:0] negate_i;
    logic [2:0] negate_q;
    logic [2:0] swap;

    // Each lag keeps its own copy of the reference controls, so that their
    // fan-out stays beside its correlators. Keep stops synthesis merging them.
    (* keep *)
    always_ff @(posedge clk) begin
      negate_i <= reference_i;
      negate_q <= ~reference_q;
      swap     <= reference_i ^ reference_q;
    end

    for (genvar root = 0; root < 3; root++) begin : g_root
      logic [9:0]  pick_i;
      logic [9:0]  pick_q;
      logic [17:0] addend_i;
      logic [17:0] addend_q;
      logic [17:0] next_i;
      logic [17:0] next_q;

      assign pick_i   = swap[root] ? tap_difference[LAGS - 1 - lag] : tap_sum[LAGS - 1 - lag];
      assign pick_q   = swap[root] ? tap_sum[LAGS - 1 - lag] : tap_difference[LAGS - 1 - lag];
      assign addend_i = {{8{pick_i[9]}}, pick_i} ^ {18{negate_i[root]}};
      assign addend_q = {{8{pick_q[9]}}, pick_q} ^ {18{negate_q[root]}};
      assign next_i   = accumulator_i[lag][root] + addend_i + 18'(negate_i[root]);
      assign next_q   = accumulator_q[lag][root] + addend_q + 18'(negate_q[root]);

      // The gated clock ticks only in the clear cycle and the 128 steps
      always_ff @(posedge accumulator_clk) begin
        if (accumulator_clear) begin
          accumulator_i[lag][root] <= '0;
          accumulator_q[lag][root] <= '0;
        end else begin
          accumulator_i[lag][root] <= next_i;
          accumulator_q[lag][root] <= next_q;
        end
      end
    end
  end

  // ==========================================================================
  // Holding registers and drain
  // ==========================================================================

  logic [LAGS-1:0][2:0][17:0] hold_i;
  logic [LAGS-1:0][2:0][17:0] hold_q;

  always_ff @(posedge clk) begin
    if (transfer) begin
      hold_i <= accumulator_i;
      hold_q <= accumulator_q;
    end
  end

  always_comb begin
    drain_i = '0;
    drain_q = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (drain_lag == 3'(lag)) begin
        drain_i = hold_i[lag];
        drain_q = hold_q[lag];
      end
    end
  end

endmodule
