// ============================================================================
// search_sequencer.sv  -  search rounds, pass parameters, stage control
// ============================================================================

module search_sequencer #(
  parameter int LAGS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            search_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic            abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [9:0]      pss_delay,
  input  logic [9:0]      sss_gap,
  output logic [2:0]      traj_sel,
  input  logic [4:0]      traj_delay0,
  input  logic [7:0]      traj_drift,
  input  logic [23:0]     traj_freq,
  input  logic [15:0]     traj_rate,
  output logic [3:0]      ts_sel,
  input  logic [19:0]     ts_read,
  output logic [3:0]      par_load,
  output logic [9:0]      par_addr,
  output logic [23:0]     par_phase,
  output logic [39:0]     par_freq,
  output logic [15:0]     par_rate,
  output logic [3:0]      pass_start,
  output logic            pass_sss,
  input  logic [3:0]      lane_busy,
  input  logic            res_valid,
  output logic [2:0]      round_traj,
  output logic [2:0]      round_group,
  output logic [1:0]      round_index,
  input  logic            comb_busy,
  output logic            sort_start,
  input  logic            sort_done,
  input  logic [3:0][8:0] cand_addr,
  input  logic            sss_ready,
  input  logic            sss_done,
  output logic [1:0]      sss_cand,
  output logic [3:0]      sss_burst,
  output logic [1:0]      sss_rate,
  output logic            search_busy,
  output logic            sss_busy,
  output logic            cand_ready_set,
  output logic            done_set,
  output logic [19:0]     pss_cycles
);

  localparam int GROUPS = (16 + LAGS - 1) / LAGS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_CALC,
    STATE_READY,
    STATE_DRAIN,
    STATE_SETTLE,
    STATE_SORT,
    STATE_SSS_END
  } state_t;

  state_t state;

  // ==========================================================================
  // Pass context
  // ==========================================================================

  logic       sss_stage;
  logic [2:0] next_traj;
  logic [2:0] next_group;
  logic [1:0] next_index;
  logic [1:0] cand_count;
  logic [3:0] burst_count;
  logic       first_round;
  logic       in_flight;
  logic [1:0] settle_count;

  logic [4:0]  calc_step;
  logic [2:0]  calc_traj;
  logic [3:0]  calc_burst;
  logic [1:0]  calc_lane;
  logic [9:0]  calc_offset;
  logic [11:0] calc_delay;

  assign traj_sel = calc_traj;
  assign ts_sel   = calc_burst;

  // Round order
  logic       index_wrap;
  logic       group_wrap;
  logic       last_round;
  logic [2:0] following_traj;
  logic [2:0] following_group;
  logic [1:0] following_index;

  assign index_wrap = next_index == 2'd2;
  assign group_wrap = next_group == 3'(GROUPS - 1);
  assign last_round = index_wrap && group_wrap && (next_traj == 3'd7);

  always_comb begin
    following_traj  = next_traj;
    following_group = next_group;
    following_index = next_index + 2'd1;
    if (index_wrap) begin
      following_index = 2'd0;
      following_group = next_group + 3'd1;
      if (group_wrap) begin
        following_group = 3'd0;
        following_traj  = next_traj + 3'd1;
      end
    end
  end

  // Sample address and sample index of the pass, both less its start offset
  logic [1:0]  setup_row;
  logic [9:0]  row_base;
  logic [8:0]  setup_cand;
  logic [4:0]  lag_base;
  logic [9:0]  setup_offset;
  logic [11:0] setup_delay;

  assign setup_row    = sss_stage ? burst_count[3:2] : next_index;
  assign row_base     = {setup_row, 8'd0} + {2'd0, setup_row, 6'd0};
  assign setup_cand   = cand_addr[cand_count];
  assign lag_base     = sss_stage ? {1'b0, setup_cand[5:2]} : 5'(LAGS) * {2'd0, next_group};
  assign setup_offset = row_base + (sss_stage ? 10'd160 : 10'd0) + {5'd0, lag_base};
  assign setup_delay  = {2'd0, pss_delay} + (sss_stage ? 12'd160 + {2'd0, sss_gap} : 12'd0) + {7'd0, lag_base};

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic       calc_last;
  logic       round_go;
  logic       sss_go;
  logic [1:0] previous_lane;

  assign calc_last     = (state == STATE_CALC) && (calc_step == 5'd21);
  assign previous_lane = calc_lane - 2'd1;
  assign round_go      = (state == STATE_READY) && !sss_stage
                         && (!in_flight || res_valid)
                         && (!first_round || (lane_busy == 4'd0));
  assign sss_go        = (state == STATE_READY) && sss_stage
                         && sss_ready && !lane_busy[previous_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      sss_stage    <= 1'b0;
      next_traj    <= 3'd0;
      next_group   <= 3'd0;
      next_index   <= 2'd0;
      cand_count   <= 2'd0;
      burst_count  <= 4'd0;
      first_round  <= 1'b0;
      settle_count <= 2'd0;
      calc_step    <= 5'd0;
      calc_traj    <= 3'd0;
      calc_burst   <= 4'd0;
      calc_lane    <= 2'd0;
      calc_offset  <= 10'd0;
      calc_delay   <= 12'd0;
    end else if (abort) begin
      state        <= STATE_IDLE;
    end else if (search_start) begin
      state        <= STATE_SETUP;
      sss_stage    <= 1'b0;
      next_traj    <= 3'd0;
      next_group   <= 3'd0;
      next_index   <= 2'd0;
      first_round  <= 1'b1;
    end else begin
      case (state)
        STATE_SETUP: begin
          state       <= STATE_CALC;
          calc_step   <= 5'd0;
          calc_traj   <= sss_stage ? setup_cand[8:6] : next_traj;
          calc_burst  <= sss_stage ? burst_count : {next_index, 2'd0};
          calc_lane   <= sss_stage ? burst_count[1:0] : 2'd0;
          calc_offset <= setup_offset;
          calc_delay  <= setup_delay;
        end

        // PSS rounds load the four lanes back to back
        STATE_CALC: begin
          calc_step <= calc_step + 5'd1;
          if (calc_last) begin
            calc_step <= 5'd0;
            if (sss_stage || (calc_lane == 2'd3)) begin
              state <= STATE_READY;
            end else begin
              calc_lane  <= calc_lane + 2'd1;
              calc_burst <= calc_burst + 4'd1;
            end
          end
        end

        STATE_READY: begin
          if (round_go) begin
            first_round <= 1'b0;
            next_traj   <= following_traj;
            next_group  <= following_group;
            next_index  <= following_index;
            if (last_round) begin
              state <= STATE_DRAIN;
            end else begin
              state <= STATE_SETUP;
            end
          end
          if (sss_go) begin
            burst_count <= burst_count + 4'd1;
            if (burst_count == 4'd11) begin
              state <= STATE_SSS_END;
            end else begin
              state <= STATE_SETUP;
            end
          end
        end

        STATE_DRAIN: begin
          settle_count <= 2'd0;
          if (res_valid) begin
            state <= STATE_SETTLE;
          end
        end

        // The combiner raises comb_busy a few cycles after res_valid
        STATE_SETTLE: begin
          if (settle_count != 2'd2) begin
            settle_count <= settle_count + 2'd1;
          end else if (!comb_busy) begin
            state <= STATE_SORT;
          end
        end

        STATE_SORT: begin
          if (sort_done) begin
            state       <= STATE_SETUP;
            sss_stage   <= 1'b1;
            cand_count  <= 2'd0;
            burst_count <= 4'd0;
          end
        end

        STATE_SSS_END: begin
          if (sss_done) begin
            cand_count  <= cand_count + 2'd1;
            burst_count <= 4'd0;
            if (cand_count == 2'd3) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_SETUP;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // A product takes the unsigned operand in 6-bit digits, least significant
  // first. Stage 1 forms one digit's partial product, stage 2 adds it to the
  // running sum and shifts out six finished bits, so the widest carry chain
  // is 23 bits.
  logic               digit_load;
  logic               digit_first;
  logic signed [16:0] multiplicand;
  logic [23:0]        digits;
  logic signed [22:0] partial;
  logic signed [22:0] sum_high;
  logic [17:0]        sum_low;
  logic [36:0]        product;

  logic [20:0] time_value;
  logic [4:0]  delay0_value;
  logic [31:0] phase_slope;

  // Products: DRIFT x b loaded at step 0 and complete at step 3 (one digit),
  // R x T at steps 4 and 10, slope x T in halves at 11 and 17, 15 and 21
  always_comb begin
    case (calc_step)
      5'd0:    digit_load = 1'b1;
      5'd4:    digit_load = 1'b1;
      5'd11:   digit_load = 1'b1;
      5'd15:   digit_load = 1'b1;
      default: digit_load = 1'b0;
    endcase
    case (calc_step)
      5'd2:    digit_first = 1'b1;
      5'd6:    digit_first = 1'b1;
      5'd13:   digit_first = 1'b1;
      5'd17:   digit_first = 1'b1;
      default: digit_first = 1'b0;
    endcase
  end

  assign product = {sum_high[18:0], sum_low};

  always_ff @(posedge clk) begin
    if (digit_load) begin
      case (calc_step)
        5'd0: begin
          multiplicand <= {{9{traj_drift[7]}}, traj_drift};
          digits       <= {20'd0, calc_burst};
        end
        5'd4: begin
          multiplicand <= {par_rate[15], par_rate};
          digits       <= {3'd0, time_value};
        end
        5'd11: begin
          multiplicand <= {1'b0, phase_slope[15:0]};
          digits       <= {3'd0, time_value};
        end
        default: begin
          multiplicand <= {1'b0, phase_slope[31:16]};
          digits       <= {3'd0, time_value};
        end
      endcase
    end else begin
      digits <= {6'd0, digits[23:6]};
    end
  end

  always_ff @(posedge clk) begin
    partial <= 23'(multiplicand * $signed({1'b0, digits[5:0]}));
    if (digit_first) begin
      sum_high <= partial;
    end else begin
      sum_high <= (sum_high >>> 6) + partial;
    end
    sum_low <= {sum_high[5:0], sum_low[17:6]};
  end

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic signed [9:0] start_sum;
  logic [4:0]        start_offset;

  assign start_sum    = $signed({5'd0, delay0_value}) + $signed({{2{sum_high[11]}}, sum_high[11:4]});
  assign start_offset = start_sum[9] ? 5'd0 : (start_sum > 10'sd16) ? 5'd16 : start_sum[4:0];

  // T of the pass is built up in time_value: T_b, then the sample index of
  // the pass less s_b, then s_b.
  always_ff @(posedge clk) begin
    if (state == STATE_CALC) begin
      case (calc_step)
        5'd0: begin
          time_value   <= {1'b0, ts_read};
          delay0_value <= traj_delay0;
        end
        5'd1: begin
          time_value <= time_value + {9'd0, calc_delay};
        end
        5'd3: begin
          time_value <= time_value + {16'd0, start_offset};
        end
        5'd10: begin
          phase_slope <= {par_freq[39:16] + {{4{product[36]}}, product[36:17]}, product[16:9]};
        end
        default: begin
        end
      endcase
    end
  end

  // F0 waits in the top of par_freq until R x T is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_load  <= 4'd0;
      par_addr  <= 10'd0;
      par_phase <= 24'd0;
      par_freq  <= 40'd0;
      par_rate  <= 16'd0;
    end else begin
      par_load <= 4'd0;
      if ((state == STATE_CALC) && !abort) begin
        case (calc_step)
          5'd0: begin
            par_rate <= traj_rate;
            par_freq <= {traj_freq, 16'd0};
          end
          5'd3: begin
            par_addr <= calc_offset + {5'd0, start_offset};
          end
          5'd10: begin
            par_freq <= {par_freq[39:16] + {{3{product[36]}}, product[36:16]}, product[15:0]};
          end
          5'd17: begin
            par_phase <= product[31:8];
          end
          5'd21: begin
            par_phase           <= {par_phase[23:8] + product[15:0], par_phase[7:0]};
            par_load[calc_lane] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Pass starts
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start  <= 4'd0;
      pass_sss    <= 1'b0;
      in_flight   <= 1'b0;
      round_traj  <= 3'd0;
      round_group <= 3'd0;
      round_index <= 2'd0;
      sss_cand    <= 2'd0;
      sss_burst   <= 4'd0;
      sss_rate    <= 2'd0;
    end else if (abort || search_start) begin
      pass_start  <= 4'd0;
      pass_sss    <= 1'b0;
      in_flight   <= 1'b0;
    end else begin
      pass_start <= 4'd0;

      if (round_go) begin
        pass_start  <= 4'hf;
        pass_sss    <= 1'b0;
        in_flight   <= 1'b1;
        round_traj  <= next_traj;
        round_group <= next_group;
        round_index <= next_index;
      end else if (res_valid) begin
        in_flight   <= 1'b0;
      end

      if (sss_go) begin
        pass_start[calc_lane] <= 1'b1;
        pass_sss              <= 1'b1;
        sss_cand              <= cand_count;
        sss_burst             <= burst_count;
        sss_rate              <= setup_cand[1:0];
      end
    end
  end

  // ==========================================================================
  // Stage flags and search time
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_start     <= 1'b0;
      cand_ready_set <= 1'b0;
      done_set       <= 1'b0;
      search_busy    <= 1'b0;
      sss_busy       <= 1'b0;
    end else if (abort) begin
      sort_start     <= 1'b0;
      cand_ready_set <= 1'b0;
      done_set       <= 1'b0;
      search_busy    <= 1'b0;
      sss_busy       <= 1'b0;
    end else if (search_start) begin
      sort_start     <= 1'b0;
      cand_ready_set <= 1'b0;
      done_set       <= 1'b0;
      search_busy    <= 1'b1;
      sss_busy       <= 1'b0;
    end else begin
      sort_start     <= (state == STATE_SETTLE) && (settle_count == 2'd2) && !comb_busy;
      cand_ready_set <= (state == STATE_SORT) && sort_done;
      done_set       <= (state == STATE_SSS_END) && sss_done && (cand_count == 2'd3);

      if (cand_ready_set) begin
        search_busy <= 1'b0;
        sss_busy    <= 1'b1;
      end

      if (done_set) begin
        sss_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_cycles <= 20'd0;
    end else if (search_start && !abort) begin
      pss_cycles <= 20'd1;
    end else if (search_busy && !cand_ready_set && !abort && (pss_cycles != 20'hfffff)) begin
      pss_cycles <= pss_cycles + 20'd1;
    end
  end

endmodule
