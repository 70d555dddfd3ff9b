// ============================================================================
// sss_unit.sv  -  SSS FFT and cell-group correlation
// ============================================================================

module sss_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             clear,
  /* verilator lint_off SYMRSVDWORD */
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic             in_valid,
  input  logic [6:0]       in_index,
  input  logic [8:0]       in_i,
  input  logic [8:0]       in_q,
  input  logic [1:0]       sss_cand,
  input  logic [3:0]       sss_burst,
  input  logic [1:0]       sss_rate,
  output logic             sss_ready,
  output logic             sss_done,
  output logic             upd_valid,
  output logic [6:0]       upd_index,
  output logic [15:0]      upd_i,
  output logic [15:0]      upd_q,
  output logic [1:0]       upd_cand,
  output logic [3:0]       upd_burst,
  output logic [1:0]       upd_rate,
  output logic             upd_first,
  input  logic             comb_busy,
  output logic             fft_read,
  output logic [7:0]       fft_raddr,
  input  logic [31:0]      fft_rdata,
  output logic             fft_write,
  output logic [7:0]       fft_waddr,
  output logic [31:0]      fft_wdata,
  output logic             corr_read,
  output logic [8:0]       corr_raddr,
  input  logic [31:0]      met_rdata,
  input  logic [3:0][1:0]  cand_root,
  input  logic [3:0][15:0] cand_i,
  input  logic [3:0][15:0] cand_q,
  output logic [3:0][8:0]  sss_nid1,
  output logic [3:0][24:0] sss_metric,
  output logic [3:0]       sss_valid
);

  // ==========================================================================
  // Butterfly addressing
  // ==========================================================================

  // The upper input index has a zero inserted at bit position stage
  function automatic logic [6:0] upper_index(input logic [5:0] butterfly, input logic [2:0] stage);
    logic [6:0] low_mask;
    low_mask = (7'd1 << stage) - 7'd1;
    return ({1'b0, butterfly} & low_mask) | (({1'b0, butterfly} & ~low_mask) << 1);
  endfunction

  function automatic logic [6:0] lower_index(input logic [5:0] butterfly, input logic [2:0] stage);
    return upper_index(butterfly, stage) | (7'd1 << stage);
  endfunction

  function automatic logic [5:0] twiddle_index(input logic [5:0] butterfly, input logic [2:0] stage);
    return 6'(butterfly << (3'd6 - stage));
  endfunction

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] reversed;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reversed[bit_index] = value[6 - bit_index];
    end
    return reversed;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FFT,
    SEND,
    WAIT,
    CORR
  } state_t;

  state_t     state;
  logic [1:0] header_cand;
  logic [3:0] header_burst;
  logic [1:0] header_rate;
  logic [7:0] received;
  logic       accept;
  logic [2:0] stage;
  logic [7:0] step;
  logic [1:0] wait_count;
  logic       corr_start;
  logic       corr_finish;

  // A burst starts only at sample 0, so the tail of a pass cut off by abort
  // cannot open a new one.
  assign accept = in_valid && (((state == IDLE) && (in_index == 7'd0)) ||
                               ((state == LOAD) && !received[7]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      header_cand  <= 2'd0;
      header_burst <= 4'd0;
      header_rate  <= 2'd0;
      received     <= 8'd0;
      stage        <= 3'd0;
      step         <= 8'd0;
      wait_count   <= 2'd0;
      corr_start   <= 1'b0;
    end else if (abort) begin
      state      <= IDLE;
      received   <= 8'd0;
      stage      <= 3'd0;
      step       <= 8'd0;
      wait_count <= 2'd0;
      corr_start <= 1'b0;
    end else begin
      corr_start <= 1'b0;
      if (accept) begin
        received <= received + 8'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state        <= LOAD;
            header_cand  <= sss_cand;
            header_burst <= sss_burst;
            header_rate  <= sss_rate;
          end
        end

        // The last sample is written in this cycle, and the first read may
        // follow in the next one
        LOAD: begin
          if (received[7]) begin
            state    <= FFT;
            received <= 8'd0;
            stage    <= 3'd0;
            step     <= 8'd0;
          end
        end

        // 128 reads, then the pipeline drains so that the next stage reads
        // only finished words
        FFT: begin
          step <= step + 8'd1;
          if (step == 8'd134) begin
            step  <= 8'd0;
            stage <= stage + 3'd1;
            if (stage == 3'd6) begin
              state <= SEND;
            end
          end
        end

        SEND: begin
          step <= step + 8'd1;
          if (step == 8'd130) begin
            step       <= 8'd0;
            wait_count <= 2'd0;
            if (header_burst == 4'd11) begin
              state <= WAIT;
            end else begin
              state <= IDLE;
            end
          end
        end

        // comb_busy counts from the third cycle after the last update,
        // because the combiner may raise it up to two cycles late
        WAIT: begin
          if (wait_count != 2'd2) begin
            wait_count <= wait_count + 2'd1;
          end else if (!comb_busy) begin
            state      <= CORR;
            corr_start <= 1'b1;
          end
        end

        CORR: begin
          if (corr_finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sss_ready = (state == IDLE);

  assign upd_cand  = header_cand;
  assign upd_burst = header_burst;
  assign upd_rate  = header_rate;
  assign upd_first = (header_burst == 4'd0);

  // ==========================================================================
  // Sample input
  // ==========================================================================

  logic       sample_valid;
  logic [6:0] sample_index;
  logic [8:0] sample_i;
  logic [8:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_index <= in_index;
      sample_i     <= in_i;
      sample_q     <= in_q;
    end
  end

  // ==========================================================================
  // Read sequencing and tags
  // ==========================================================================

  logic       stage_read;
  logic       send_read;
  logic [6:0] read_count;
  logic [5:0] read_butterfly;
  logic [6:0] read_index;

  assign read_count     = step[6:0];
  assign read_butterfly = read_count[6:1];
  assign stage_read     = (state == FFT) && !step[7];
  assign send_read      = (state == SEND) && (step < 8'd127);

  // Each butterfly reads its lower input first
  assign read_index = read_count[0] ? upper_index(read_butterfly, stage) :
                                      lower_index(read_butterfly, stage);

  assign fft_read  = stage_read || send_read;
  assign fft_raddr = stage_read ? {stage[0], read_index} :
                     send_read  ? {1'b1, read_count + 7'd64} :
                                  8'd0;

  logic       corr_reading;
  logic       corr_last_read;
  logic [8:0] corr_address;
  logic [6:0] read_tag;
  logic [6:0] last_tag;
  logic       arrival;
  logic       z_valid;
  logic       z_last;

  assign corr_read  = corr_reading;
  assign corr_raddr = corr_reading ? corr_address : 9'd0;

  // Read data arrives three cycles after the request, z four cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= 7'd0;
      last_tag <= 7'd0;
    end else if (abort) begin
      read_tag <= 7'd0;
      last_tag <= 7'd0;
    end else begin
      read_tag <= {read_tag[5:0], fft_read || corr_reading};
      last_tag <= {last_tag[5:0], corr_last_read};
    end
  end

  assign arrival = read_tag[2];
  assign z_valid = read_tag[6] && (state == CORR);
  assign z_last  = last_tag[6];

  // ==========================================================================
  // Gated datapath clock
  // ==========================================================================

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state == FFT) || (state == CORR)),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================

  // Two real multipliers serve the FFT (b times W, real part in the first
  // cycle of a butterfly and imaginary part in the second) and the correlator
  // (S times P, real part only). The weights of the real part are WR and -WI,
  // so the second stage always adds. Each multiplier splits its weight into
  // bytes, and the first stage registers the two partial products.
  logic               load_lower;
  logic               load_upper;
  logic [6:0]         arrival_count;
  logic [4:0]         butterfly_tag;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [8:0]  slice_i [2];
  logic signed [8:0]  slice_q [2];
  logic signed [24:0] partial_i [2];
  logic signed [24:0] partial_q [2];
  logic               corr_mode;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] combined;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;
  logic [1:0]         target_cand;

  assign load_lower  = arrival && (state == FFT) && !arrival_count[0];
  assign load_upper  = arrival && (state == FFT) && arrival_count[0];
  assign target_cand = header_cand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= 7'd0;
      butterfly_tag <= 5'd0;
    end else if (abort || (state != FFT) || (step == 8'd134)) begin
      arrival_count <= 7'd0;
      butterfly_tag <= 5'd0;
    end else begin
      butterfly_tag <= {butterfly_tag[3:0], load_lower};
      if (arrival) begin
        arrival_count <= arrival_count + 7'd1;
      end
    end
  end

  // The low byte is unsigned, the high byte carries the sign
  assign slice_i[0] = {1'b0, weight_i[7:0]};
  assign slice_i[1] = {weight_i[15], weight_i[15:8]};
  assign slice_q[0] = {1'b0, weight_q[7:0]};
  assign slice_q[1] = {weight_q[15], weight_q[15:8]};

  // A registered copy of the CORR state keeps the decode out of the
  // operand and result selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_mode <= 1'b0;
    end else begin
      corr_mode <= !abort && (((state == CORR) && !corr_finish) ||
                              ((state == WAIT) && (wait_count == 2'd2) && !comb_busy));
    end
  end

  assign twiddle_re = ssb_tables_pkg::fft_w_re(twiddle_index(arrival_count[6:1], stage));
  assign twiddle_im = ssb_tables_pkg::fft_w_im(twiddle_index(arrival_count[6:1], stage));

  assign combined = 33'(partial_i[0]) + (33'(partial_i[1]) <<< 8) +
                    33'(partial_q[0]) + (33'(partial_q[1]) <<< 8);

  always_ff @(posedge datapath_clk) begin
    if (load_lower || (arrival && corr_mode)) begin
      operand_i <= corr_mode ? met_rdata[15:0]  : fft_rdata[15:0];
      operand_q <= corr_mode ? met_rdata[31:16] : fft_rdata[31:16];
    end

    if (corr_start) begin
      weight_i <= cand_i[target_cand];
      weight_q <= cand_q[target_cand];
    end else if (load_lower) begin
      weight_i <= twiddle_re;
      weight_q <= -twiddle_im;
    end else if (load_upper) begin
      weight_i <= twiddle_im;
      weight_q <= twiddle_re;
    end

    for (int slice = 0; slice < 2; slice++) begin
      partial_i[slice] <= 25'(operand_i) * 25'(slice_i[slice]);
      partial_q[slice] <= 25'(operand_q) * 25'(slice_q[slice]);
    end

    // The correlator scales by 2^-15, the FFT by 2^-14
    if (corr_mode) begin
      product_re <= combined[32:15];
    end else if (butterfly_tag[1]) begin
      product_re <= combined[31:14];
    end
    if (butterfly_tag[2]) begin
      product_im <= combined[31:14];
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  logic signed [15:0] upper_hold_re;
  logic signed [15:0] upper_hold_im;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] upper_re_sum;
  logic signed [18:0] upper_im_sum;
  logic signed [18:0] lower_re_sum;
  logic signed [18:0] lower_im_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic [6:0]         write_count;
  logic [5:0]         write_butterfly;
  logic [6:0]         write_index;
  logic               stage_write;

  // The upper input is needed three cycles after it arrives
  always_ff @(posedge datapath_clk) begin
    if (load_upper) begin
      upper_hold_re <= fft_rdata[15:0];
      upper_hold_im <= fft_rdata[31:16];
    end
    upper_re <= upper_hold_re;
    upper_im <= upper_hold_im;
  end

  always_comb begin
    upper_re_sum = 19'(upper_re) + 19'(product_re);
    upper_im_sum = 19'(upper_im) + 19'(product_im);
    lower_re_sum = 19'(upper_re) - 19'(product_re);
    lower_im_sum = 19'(upper_im) - 19'(product_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 7'd0;
    end else if (abort || (state != FFT) || (step == 8'd134)) begin
      write_count <= 7'd0;
    end else if (stage_write) begin
      write_count <= write_count + 7'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (butterfly_tag[3]) begin
      lower_re <= lower_re_sum[16:1];
      lower_im <= lower_im_sum[16:1];
    end
  end

  assign stage_write     = butterfly_tag[3] || butterfly_tag[4];
  assign write_butterfly = write_count[6:1];
  assign write_index     = write_count[0] ? lower_index(write_butterfly, stage) :
                                            upper_index(write_butterfly, stage);

  // ==========================================================================
  // FFT store writes
  // ==========================================================================

  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign scaled_i = {{2{sample_i[8]}}, sample_i, 5'd0};
  assign scaled_q = {{2{sample_q[8]}}, sample_q, 5'd0};

  always_comb begin
    fft_write = sample_valid || stage_write;
    if (sample_valid) begin
      fft_waddr = {1'b0, bit_reverse(sample_index)};
      fft_wdata = {scaled_q, scaled_i};
    end else if (butterfly_tag[3]) begin
      fft_waddr = {!stage[0], write_index};
      fft_wdata = {upper_im_sum[16:1], upper_re_sum[16:1]};
    end else if (butterfly_tag[4]) begin
      fft_waddr = {!stage[0], write_index};
      fft_wdata = {lower_im, lower_re};
    end else begin
      fft_waddr = 8'd0;
      fft_wdata = 32'd0;
    end
  end

  // ==========================================================================
  // Subcarriers to the combiner
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_index <= 7'd0;
      upd_i     <= 16'd0;
      upd_q     <= 16'd0;
    end else if (abort) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= arrival && (state == SEND);
      if (arrival && (state == SEND)) begin
        upd_index <= upd_valid ? upd_index + 7'd1 : 7'd0;
        upd_i     <= fft_rdata[15:0];
        upd_q     <= fft_rdata[31:16];
      end
    end
  end

  // ==========================================================================
  // Correlation reads
  // ==========================================================================

  // 42 passes of 127 reads, each followed by 8 idle cycles in which the
  // previous pass's sums are compared
  logic [5:0] corr_pass;
  logic [7:0] corr_step;
  logic       corr_reads_done;
  logic [8:0] corr_base;

  assign corr_base      = {target_cand, 7'd0} - {7'd0, target_cand};
  assign corr_reading   = (state == CORR) && !corr_start && !corr_reads_done && (corr_step < 8'd127);
  assign corr_last_read = corr_reading && (corr_step == 8'd126);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pass       <= 6'd0;
      corr_step       <= 8'd0;
      corr_reads_done <= 1'b0;
      corr_address    <= 9'd0;
    end else if (abort || corr_start) begin
      corr_pass       <= 6'd0;
      corr_step       <= 8'd0;
      corr_reads_done <= 1'b0;
      corr_address    <= corr_base;
    end else if ((state == CORR) && !corr_reads_done) begin
      corr_step <= corr_step + 8'd1;
      if (corr_reading) begin
        corr_address <= corr_address + 9'd1;
      end
      if (corr_last_read && (corr_pass == 6'd41)) begin
        corr_reads_done <= 1'b1;
      end
      if (corr_step == 8'd134) begin
        corr_step    <= 8'd0;
        corr_pass    <= corr_pass + 6'd1;
        corr_address <= corr_base;
      end
    end
  end

  // ==========================================================================
  // SSS sequences
  // ==========================================================================

  // N_ID1 = 8 p + k for pass p and accumulator k. Eight consecutive N_ID1
  // never cross a multiple of 112, so m0 is common to the pass and m1 is
  // 8 (p mod 14) + k. Both m-sequences advance one element per subcarrier.
  logic [1:0] sequence_group;
  logic [3:0] sequence_block;
  logic [1:0] load_group;
  logic [3:0] load_block;
  logic [6:0] x0_start;
  logic [6:0] x1_start;
  logic [6:0] x0_window;
  logic [7:0] x1_window;
  logic [1:0] target_root;

  assign target_root = cand_root[target_cand];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_group <= 2'd0;
      sequence_block <= 4'd0;
    end else if (corr_start) begin
      sequence_group <= 2'd0;
      sequence_block <= 4'd0;
    end else if (z_valid && z_last) begin
      sequence_group <= load_group;
      sequence_block <= load_block;
    end
  end

  always_comb begin
    if (corr_start) begin
      load_group = 2'd0;
      load_block = 4'd0;
    end else if (sequence_block == 4'd13) begin
      load_group = sequence_group + 2'd1;
      load_block = 4'd0;
    end else begin
      load_group = sequence_group;
      load_block = sequence_block + 4'd1;
    end
    x0_start = ({5'd0, load_group} * 7'd15) + ({5'd0, target_root} * 7'd5);
    x1_start = {load_block, 3'd0};
  end

  always_ff @(posedge datapath_clk) begin
    if (corr_start || (z_valid && z_last)) begin
      x0_window <= ssb_tables_pkg::SSS_X0[x0_start +: 7];
      x1_window <= ssb_tables_pkg::SSS_X1[x1_start +: 8];
    end else if (z_valid) begin
      x0_window <= {x0_window[4] ^ x0_window[0], x0_window[6:1]};
      x1_window <= {x1_window[2] ^ x1_window[1], x1_window[7:1]};
    end
  end

  // ==========================================================================
  // Correlation sums and best N_ID1
  // ==========================================================================

  logic signed [17:0] z_positive;
  logic signed [17:0] z_negative;
  logic signed [24:0] accumulator [8];
  logic        [7:0]  negate;
  logic signed [24:0] best_metric;
  logic        [8:0]  best_nid1;
  logic               compare_active;
  logic        [2:0]  compare_count;
  logic        [8:0]  compare_nid1;
  logic               compare_take;
  logic signed [24:0] next_metric;
  logic        [8:0]  next_nid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
      compare_count  <= 3'd0;
      compare_nid1   <= 9'd0;
    end else if (abort || corr_start) begin
      compare_active <= 1'b0;
      compare_count  <= 3'd0;
      compare_nid1   <= 9'd0;
    end else if (compare_active) begin
      compare_count <= compare_count + 3'd1;
      compare_nid1  <= compare_nid1 + 9'd1;
      if (compare_count == 3'd7) begin
        compare_active <= 1'b0;
      end
    end else if (z_valid && z_last) begin
      compare_active <= 1'b1;
    end
  end

  // d(m) = -1 where the two m-sequence bits differ
  assign negate = x1_window ^ {8{x0_window[0]}};

  // z and -z are registered so that each sum needs only a select and an add
  always_ff @(posedge datapath_clk) begin
    z_positive <= product_re;
    z_negative <= -product_re;
  end

  // The first N_ID1 always replaces the start value, which lies below any sum
  assign compare_take = accumulator[0] > best_metric;
  assign next_metric  = compare_take ? accumulator[0] : best_metric;
  assign next_nid1    = compare_take ? compare_nid1 : best_nid1;
  assign corr_finish  = compare_active && (compare_count == 3'd7) && (compare_nid1 == 9'd335);

  // The compare shifts the sums down and fills with zeros, which clears them
  // for the next pass
  always_ff @(posedge datapath_clk) begin
    if (corr_start) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= 25'sd0;
      end
      best_metric <= {1'b1, 24'd0};
      best_nid1   <= 9'd0;
    end else if (compare_active) begin
      for (int k = 0; k < 7; k++) begin
        accumulator[k] <= accumulator[k + 1];
      end
      accumulator[7] <= 25'sd0;
      best_metric    <= next_metric;
      best_nid1      <= next_nid1;
    end else if (z_valid) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= accumulator[k] + 25'(negate[k] ? z_negative : z_positive);
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_nid1   <= '0;
      sss_metric <= '0;
      sss_valid  <= 4'd0;
      sss_done   <= 1'b0;
    end else begin
      sss_done <= corr_finish && !abort;
      if (clear) begin
        sss_valid <= 4'd0;
      end
      if (corr_finish && !abort) begin
        sss_nid1[target_cand]   <= next_nid1;
        sss_metric[target_cand] <= next_metric;
        sss_valid[target_cand]  <= 1'b1;
      end
    end
  end

endmodule
