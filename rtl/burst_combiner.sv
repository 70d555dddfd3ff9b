// ============================================================================
// burst_combiner.sv  -  rate rotation and metric accumulation
// ============================================================================

module burst_combiner #(
  parameter int LAGS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                  abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [7:0]            rate_step,

  input  logic                  res_valid,
  input  logic [2:0]            round_traj,
  input  logic [2:0]            round_group,
  input  logic [1:0]            round_index,
  output logic [2:0]            drain_lag,
  input  logic [3:0][2:0][17:0] lane_drain_i,
  input  logic [3:0][2:0][17:0] lane_drain_q,

  input  logic                  sss_upd_valid,
  input  logic [6:0]            sss_upd_index,
  input  logic [15:0]           sss_upd_i,
  input  logic [15:0]           sss_upd_q,
  input  logic [1:0]            sss_upd_cand,
  input  logic [3:0]            sss_upd_burst,
  input  logic [1:0]            sss_upd_rate,
  input  logic                  sss_upd_first,

  output logic [2:0]            met_read,
  output logic [2:0][8:0]       met_raddr,
  input  logic [2:0][31:0]      met_rdata,
  output logic [2:0]            met_write,
  output logic [2:0][8:0]       met_waddr,
  output logic [2:0][31:0]      met_wdata,

  output logic                  comb_busy
);

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  // The issue stages and the shared address pipeline run on engine 0's
  // clock, which is enabled whenever any engine has work. An engine's clock
  // stops only once its history is empty, so a stale entry can never match.
  logic [2:0] engine_clk;
  logic [2:0] engine_enable;
  logic [2:0] engine_busy;
  logic [2:0] engine_pending;

  logic       drain_active;
  logic       update_valid;
  logic       angle_valid;
  logic       read_valid;
  logic       read_sss;
  logic       rotate_valid;
  logic       rotate_sss;
  logic       product_valid;
  logic       product_sss;
  logic       front_busy;
  logic       search_in_flight;

  assign front_busy       = drain_active | update_valid | angle_valid | read_valid | rotate_valid | product_valid;
  assign search_in_flight = (read_valid & ~read_sss) | (rotate_valid & ~rotate_sss) | (product_valid & ~product_sss);

  assign engine_enable[0] = abort | res_valid | sss_upd_valid | front_busy | (|engine_busy);
  assign engine_enable[1] = abort | search_in_flight | engine_busy[1];
  assign engine_enable[2] = abort | search_in_flight | engine_busy[2];

  // Busy until the last write can be read back from the bank
  assign comb_busy = front_busy | (|engine_pending);

  // ==========================================================================
  // Issue: round drain
  // ==========================================================================

  logic [2:0] job_traj;
  logic [1:0] job_round;
  logic [5:0] job_lag;
  logic [2:0] drain_index;
  logic [1:0] drain_hypothesis;
  logic [1:0] drain_lane;
  logic       drain_last;

  assign drain_last = (drain_index == 3'(LAGS - 1)) | (job_lag >= 6'd15);

  // Lag i outer, hypothesis h, lane k inner
  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      drain_active     <= 1'b0;
      drain_index      <= 3'd0;
      drain_hypothesis <= 2'd0;
      drain_lane       <= 2'd0;
      job_traj         <= 3'd0;
      job_round        <= 2'd0;
      job_lag          <= 6'd0;
    end else if (abort) begin
      drain_active <= 1'b0;
    end else if (res_valid) begin
      drain_active     <= 1'b1;
      drain_index      <= 3'd0;
      drain_hypothesis <= 2'd0;
      drain_lane       <= 2'd0;
      job_traj         <= round_traj;
      job_round        <= round_index;
      job_lag          <= 6'(LAGS * int'(round_group));
    end else if (drain_active) begin
      drain_lane <= drain_lane + 2'd1;
      if (drain_lane == 2'd3) begin
        drain_hypothesis <= drain_hypothesis + 2'd1;
        if (drain_hypothesis == 2'd3) begin
          drain_index <= drain_index + 3'd1;
          job_lag     <= job_lag + 6'd1;
          if (drain_last) begin
            drain_active <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Issue: SSS updates
  // ==========================================================================

  logic [6:0]  update_index;
  logic [15:0] update_i;
  logic [15:0] update_q;
  logic [1:0]  update_cand;
  logic [3:0]  update_burst;
  logic [1:0]  update_rate;
  logic        update_first;

  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sss_upd_valid & ~abort;
    end
  end

  always_ff @(posedge engine_clk[0]) begin
    update_index <= sss_upd_index;
    update_i     <= sss_upd_i;
    update_q     <= sss_upd_q;
    update_cand  <= sss_upd_cand;
    update_burst <= sss_upd_burst;
    update_rate  <= sss_upd_rate;
    update_first <= sss_upd_first;
  end

  // ==========================================================================
  // Issue select
  // ==========================================================================

  logic       issue_valid;
  logic       issue_first;
  logic [8:0] issue_address;
  logic [3:0] issue_burst;
  logic [1:0] issue_hypothesis;
  logic [7:0] burst_square;

  always_comb begin
    if (update_valid) begin
      issue_valid      = 1'b1;
      issue_first      = update_first;
      issue_address    = {update_cand, 7'd0} - 9'(update_cand) + 9'(update_index);
      issue_burst      = update_burst;
      issue_hypothesis = update_rate;
    end else begin
      issue_valid      = drain_active & (job_lag < 6'd16);
      issue_first      = (job_round == 2'd0) & (drain_lane == 2'd0);
      issue_address    = {job_traj, job_lag[3:0], drain_hypothesis};
      issue_burst      = {job_round, drain_lane};
      issue_hypothesis = drain_hypothesis;
    end
  end

  assign burst_square = 8'(issue_burst) * 8'(issue_burst);

  // ==========================================================================
  // Rotation index, first half of the rate product
  // ==========================================================================

  logic        angle_sss;
  logic        angle_first;
  logic [8:0]  angle_address;
  logic [1:0]  angle_hypothesis;
  logic [1:0]  angle_lane;
  logic [2:0]  angle_index;
  logic [7:0]  angle_low;
  logic [3:0]  angle_high;
  logic [15:0] angle_sample_i;
  logic [15:0] angle_sample_q;

  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle_index <= 3'd0;
    end else begin
      angle_valid <= issue_valid & ~abort;
      angle_index <= drain_index;
    end
  end

  // Only the product modulo 256 is kept, so the high nibble needs 4 bits
  always_ff @(posedge engine_clk[0]) begin
    angle_sss        <= update_valid;
    angle_first      <= issue_first;
    angle_address    <= issue_address;
    angle_hypothesis <= issue_hypothesis;
    angle_lane       <= drain_lane;
    angle_low        <= rate_step * 8'(burst_square[3:0]);
    angle_high       <= rate_step[3:0] * burst_square[7:4];
    angle_sample_i   <= update_i;
    angle_sample_q   <= update_q;
  end

  // ==========================================================================
  // Rotation index, second half, and metric read
  // ==========================================================================

  logic [7:0]  angle_step;
  logic [7:0]  angle;

  assign angle_step = angle_low + {angle_high, 4'd0};

  // Multiply by h - 2
  always_comb begin
    case (angle_hypothesis)
      2'd0:    angle = 8'd0 - {angle_step[6:0], 1'b0};
      2'd1:    angle = 8'd0 - angle_step;
      2'd2:    angle = 8'd0;
      default: angle = angle_step;
    endcase
  end

  logic        read_first;
  logic [8:0]  read_address;
  logic [1:0]  read_lane;
  logic [7:0]  read_angle;
  logic [15:0] read_sample_i;
  logic [15:0] read_sample_q;

  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      drain_lag  <= 3'd0;
    end else begin
      read_valid <= angle_valid & ~abort;
      drain_lag  <= angle_index;
    end
  end

  always_ff @(posedge engine_clk[0]) begin
    read_sss      <= angle_sss;
    read_first    <= angle_first;
    read_address  <= angle_address;
    read_lane     <= angle_lane;
    read_angle    <= angle;
    read_sample_i <= angle_sample_i;
    read_sample_q <= angle_sample_q;
  end

  // ==========================================================================
  // Rotation arithmetic
  // ==========================================================================

  // Radix-4 Booth digits of a 10-bit coefficient, three bits each:
  // {negative, two, one}, lowest digit first
  function automatic logic [14:0] booth_digits(input logic [9:0] coefficient);
    logic [10:0] padded;
    logic [2:0]  window;
    logic [14:0] digits;
    padded = {coefficient, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      window                = padded[2 * digit +: 3];
      digits[3 * digit]     = window[1] ^ window[0];
      digits[3 * digit + 1] = (window == 3'b100) | (window == 3'b011);
      digits[3 * digit + 2] = window[2];
    end
    return digits;
  endfunction

  // One partial product, sign-extended and shifted, before the negation carry
  function automatic logic [27:0] booth_row(
    input logic signed [17:0] operand,
    input logic [2:0]         digit,
    input int                 shift
  );
    logic [27:0] extended;
    logic [27:0] magnitude;
    extended  = 28'(operand);
    magnitude = (extended & {28{digit[0]}}) | ({extended[26:0], 1'b0} & {28{digit[1]}});
    return (magnitude ^ {28{digit[2]}}) << shift;
  endfunction

  function automatic logic [1:0][27:0] carry_save(
    input logic [27:0] first,
    input logic [27:0] second,
    input logic [27:0] third
  );
    logic [1:0][27:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Sum and carry of first x first_coefficient + second x second_coefficient,
  // modulo 2^28. The exact result fits in 28 bits, so the wrap is harmless.
  function automatic logic [1:0][27:0] rotate_partial(
    input logic signed [17:0] first,
    input logic [14:0]        first_digits,
    input logic signed [17:0] second,
    input logic [14:0]        second_digits
  );
    logic [27:0]      rows [0:9];
    logic [27:0]      negation;
    logic [1:0][27:0] level1_a;
    logic [1:0][27:0] level1_b;
    logic [1:0][27:0] level1_c;
    logic [1:0][27:0] level2_a;
    logic [1:0][27:0] level2_b;
    logic [1:0][27:0] level3_a;
    logic [1:0][27:0] level3_b;
    logic [1:0][27:0] level4;

    // Partial products and the negation carries of both coefficients
    negation = 28'd0;
    for (int digit = 0; digit < 5; digit++) begin
      rows[digit]                = booth_row(first, first_digits[3 * digit +: 3], 2 * digit);
      rows[digit + 5]            = booth_row(second, second_digits[3 * digit +: 3], 2 * digit);
      negation[2 * digit]        = first_digits[3 * digit + 2] ^ second_digits[3 * digit + 2];
      negation[2 * digit + 1]    = first_digits[3 * digit + 2] & second_digits[3 * digit + 2];
    end

    // Eleven rows to two in five levels
    level1_a = carry_save(rows[0], rows[1], rows[2]);
    level1_b = carry_save(rows[3], rows[4], rows[5]);
    level1_c = carry_save(rows[6], rows[7], rows[8]);
    level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
    level3_a = carry_save(level2_a[0], level2_a[1], level2_b[0]);
    level3_b = carry_save(level2_b[1], rows[9], negation);
    level4   = carry_save(level3_a[0], level3_a[1], level3_b[0]);
    return carry_save(level4[0], level4[1], level3_b[1]);
  endfunction

  // ==========================================================================
  // Rotation coefficients
  // ==========================================================================

  logic        rotate_first;
  logic [8:0]  rotate_address;
  logic [14:0] rotate_cos;
  logic [14:0] rotate_sin;

  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid & ~abort;
    end
  end

  always_ff @(posedge engine_clk[0]) begin
    rotate_sss     <= read_sss;
    rotate_first   <= read_first;
    rotate_address <= read_address;
    rotate_cos     <= booth_digits(ssb_tables_pkg::rot_cos(read_angle));
    rotate_sin     <= booth_digits(ssb_tables_pkg::rot_sin(read_angle));
  end

  // Turning by -v takes the digits of v with the sign flipped
  logic [14:0] negative_sin;

  assign negative_sin = rotate_sin ^ 15'b100_100_100_100_100;

  // ==========================================================================
  // Shared address pipeline
  // ==========================================================================

  logic            product_first;
  logic [8:0]      product_address;
  logic [8:0]      loop_address;
  logic [8:0]      write_address;
  logic [3:1][8:0] history_address;
  logic            same_loop;
  logic            same_write;
  logic [3:1]      same_history;

  always_ff @(posedge engine_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rotate_valid & ~abort;
    end
  end

  always_ff @(posedge engine_clk[0]) begin
    product_sss        <= rotate_sss;
    product_first      <= rotate_first;
    product_address    <= rotate_address;
    loop_address       <= product_address;
    write_address      <= loop_address;
    history_address[1] <= write_address;
    history_address[2] <= history_address[1];
    history_address[3] <= history_address[2];
  end

  // Compared one cycle ahead of the loop stage
  assign same_loop       = product_address == loop_address;
  assign same_write      = product_address == write_address;
  assign same_history[1] = product_address == history_address[1];
  assign same_history[2] = product_address == history_address[2];
  assign same_history[3] = product_address == history_address[3];

  // ==========================================================================
  // Engines, one per root
  // ==========================================================================

  // The lane results are selected from a flat copy, because Icarus cannot
  // index a multi-dimensional packed array with a variable.
  logic [215:0] lane_results_i;
  logic [215:0] lane_results_q;

  assign lane_results_i = lane_drain_i;
  assign lane_results_q = lane_drain_q;

  for (genvar engine = 0; engine < 3; engine++) begin : g_engine

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (engine_enable[engine]),
      .test_enable (test_mode),
      .gated_clk   (engine_clk[engine])
    );

    // ------------------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------------------

    // Engine 0 also takes the SSS values, scaled by 4
    logic signed [17:0] operand_i;
    logic signed [17:0] operand_q;

    always_ff @(posedge engine_clk[engine]) begin
      if (engine == 0 && read_sss) begin
        operand_i <= {read_sample_i, 2'b00};
        operand_q <= {read_sample_q, 2'b00};
      end else begin
        operand_i <= lane_results_i[read_lane * 54 + engine * 18 +: 18];
        operand_q <= lane_results_q[read_lane * 54 + engine * 18 +: 18];
      end
    end

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------

    // The dot products are kept in carry-save form between the two stages
    logic [1:0][27:0] partial_i;
    logic [1:0][27:0] partial_q;

    always_ff @(posedge engine_clk[engine]) begin
      partial_i <= rotate_partial(operand_i, rotate_cos, operand_q, rotate_sin);
      partial_q <= rotate_partial(operand_q, rotate_cos, operand_i, negative_sin);
    end

    // An 18-bit operand turned by a 10-bit unit vector stays within 28 bits,
    // and after the shift by 12 within 16 bits, so nothing is clipped here.
    logic signed [15:0] rotated_i;
    logic signed [15:0] rotated_q;

    always_ff @(posedge engine_clk[engine]) begin
      rotated_i <= 16'((partial_i[0] + partial_i[1]) >> 12);
      rotated_q <= 16'((partial_q[0] + partial_q[1]) >> 12);
    end

    // ------------------------------------------------------------------------
    // Forwarding select
    // ------------------------------------------------------------------------

    logic             loop_write;
    logic             loop_accumulate;
    logic             write_valid;
    logic [3:1]       history_valid;
    logic [15:0]      write_i;
    logic [15:0]      write_q;
    logic [3:1][15:0] history_i;
    logic [3:1][15:0] history_q;
    logic             match_write;
    logic [3:1]       match_history;
    logic             forward_loop;
    logic             forward_hit;
    logic [15:0]      forward_i;
    logic [15:0]      forward_q;

    assign match_write      = write_valid & same_write;
    assign match_history[1] = history_valid[1] & same_history[1];
    assign match_history[2] = history_valid[2] & same_history[2];
    assign match_history[3] = history_valid[3] & same_history[3];

    // A read issued up to five cycles after a write of the same entry misses
    // it in the bank. The newest such value is picked here, and the one still
    // in the loop adder is taken in the loop stage itself.
    always_ff @(posedge engine_clk[engine]) begin
      forward_loop <= loop_write & same_loop;
      forward_hit  <= match_write | (|match_history);
      if (match_write) begin
        forward_i <= write_i;
        forward_q <= write_q;
      end else if (match_history[1]) begin
        forward_i <= history_i[1];
        forward_q <= history_q[1];
      end else if (match_history[2]) begin
        forward_i <= history_i[2];
        forward_q <= history_q[2];
      end else begin
        forward_i <= history_i[3];
        forward_q <= history_q[3];
      end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write loop
    // ------------------------------------------------------------------------

    // A write already at the bank port goes ahead on abort, so its history
    // is kept until the bank shows it.
    always_ff @(posedge engine_clk[engine] or negedge rst_n) begin
      if (!rst_n) begin
        loop_write    <= 1'b0;
        write_valid   <= 1'b0;
        history_valid <= 3'd0;
      end else begin
        loop_write       <= product_valid & (engine == 0 || !product_sss) & ~abort;
        write_valid      <= loop_write & ~abort;
        history_valid[1] <= write_valid;
        history_valid[2] <= history_valid[1];
        history_valid[3] <= history_valid[2];
      end
    end

    always_ff @(posedge engine_clk[engine]) begin
      loop_accumulate <= ~product_first;
    end

    logic [15:0] stored_i;
    logic [15:0] stored_q;
    logic [15:0] previous_i;
    logic [15:0] previous_q;
    logic [16:0] loop_sum_i;
    logic [16:0] loop_sum_q;

    // The saturation nets are kept by name, because the saturation flag
    // of ECO 2 taps them together with loop_write and loop_accumulate.
    (* keep *) logic sat_i;
    (* keep *) logic sat_q;
    logic [15:0] loop_result_i;
    logic [15:0] loop_result_q;

    assign stored_i = forward_hit ? forward_i : met_rdata[engine][15:0];
    assign stored_q = forward_hit ? forward_q : met_rdata[engine][31:16];

    // A first write adds to zero
    assign previous_i = ~loop_accumulate ? 16'd0 : forward_loop ? write_i : stored_i;
    assign previous_q = ~loop_accumulate ? 16'd0 : forward_loop ? write_q : stored_q;

    assign loop_sum_i = {previous_i[15], previous_i} + {rotated_i[15], rotated_i};
    assign loop_sum_q = {previous_q[15], previous_q} + {rotated_q[15], rotated_q};

    assign sat_i = loop_sum_i[16] ^ loop_sum_i[15];
    assign sat_q = loop_sum_q[16] ^ loop_sum_q[15];

    assign loop_result_i = sat_i ? {loop_sum_i[16], {15{~loop_sum_i[16]}}} : loop_sum_i[15:0];
    assign loop_result_q = sat_q ? {loop_sum_q[16], {15{~loop_sum_q[16]}}} : loop_sum_q[15:0];

    always_ff @(posedge engine_clk[engine]) begin
      write_i      <= loop_result_i;
      write_q      <= loop_result_q;
      history_i[1] <= write_i;
      history_q[1] <= write_q;
      history_i[2] <= history_i[1];
      history_q[2] <= history_q[1];
      history_i[3] <= history_i[2];
      history_q[3] <= history_q[2];
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign met_read[engine]  = read_valid & ~read_first & (engine == 0 || !read_sss);
    assign met_raddr[engine] = met_read[engine] ? read_address : 9'd0;
    assign met_write[engine] = write_valid;
    assign met_waddr[engine] = write_address;
    assign met_wdata[engine] = {write_q, write_i};

    assign engine_busy[engine]    = loop_write | write_valid | (|history_valid);
    assign engine_pending[engine] = loop_write | write_valid | history_valid[1];

  end

endmodule
