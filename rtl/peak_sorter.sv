// ============================================================================
// peak_sorter.sv  -  best four metrics of the PSS search
// ============================================================================

module peak_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sort_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic             sort_read,
  output logic [8:0]       sort_raddr,
  input  logic [2:0][31:0] met_rdata,
  output logic             sort_done,
  output logic [3:0][1:0]  cand_root,
  output logic [3:0][8:0]  cand_addr,
  output logic [3:0][31:0] cand_mag,
  output logic [3:0][15:0] cand_i,
  output logic [3:0][15:0] cand_q
);

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN,
    FETCH
  } state_t;

  state_t     state;
  logic [8:0] read_address;
  logic [1:0] fetch_slot;
  logic [2:0] read_tag;
  logic [2:0] fetch_tag;
  logic [1:0] store_slot;
  logic       sample_valid;
  logic       square_valid;
  logic       rows_valid;
  logic       half_valid;
  logic       magnitude_valid;
  logic       pipeline_busy;

  assign pipeline_busy = (|read_tag) || sample_valid || rows_valid || square_valid || half_valid || magnitude_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      read_address <= 9'd0;
      fetch_slot   <= 2'd0;
    end else if (abort) begin
      state        <= IDLE;
      read_address <= 9'd0;
      fetch_slot   <= 2'd0;
    end else if (sort_start) begin
      state        <= SCAN;
      read_address <= 9'd0;
      fetch_slot   <= 2'd0;
    end else begin
      case (state)
        SCAN: begin
          read_address <= read_address + 9'd1;
          if (read_address == 9'd511) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          fetch_slot <= fetch_slot + 2'd1;
          if (fetch_slot == 2'd3) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Both phases read all three banks at one address
  assign sort_read  = (state == SCAN) || (state == FETCH);
  assign sort_raddr = (state == SCAN)  ? read_address :
                      (state == FETCH) ? cand_addr[fetch_slot] :
                                         9'd0;

  // Read data arrives three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag   <= 3'd0;
      fetch_tag  <= 3'd0;
      store_slot <= 2'd0;
      sort_done  <= 1'b0;
    end else if (abort || sort_start) begin
      read_tag   <= 3'd0;
      fetch_tag  <= 3'd0;
      store_slot <= 2'd0;
      sort_done  <= 1'b0;
    end else begin
      read_tag  <= {read_tag[1:0], state == SCAN};
      fetch_tag <= {fetch_tag[1:0], state == FETCH};
      sort_done <= fetch_tag[2] && (store_slot == 2'd3);
      if (fetch_tag[2]) begin
        store_slot <= store_slot + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Squared magnitudes
  // ==========================================================================

  // A square is a sum of unsigned rows, with every cross product taken once
  // at double weight. A negative x is squared as c^2 + 2c + 1 with c = ~x, so
  // no negation is needed. The rows are summed in two halves, each into its
  // own register, so that neither adder tree is too deep for the slow corner.
  function automatic logic [30:0] square_rows(input logic [15:0] value, input int first, input int last);
    logic [14:0] folded;
    logic [30:0] total;
    folded = value[14:0] ^ {15{value[15]}};
    total  = (first == 0 && value[15]) ? {15'd0, folded, 1'b1} : 31'd0;
    for (int row = first; row <= last; row++) begin
      total = total + ((31'({folded >> (row + 1), 2'b01}) & {31{folded[row]}}) << (2 * row));
    end
    return total;
  endfunction

  logic        [15:0] sample_i  [3];
  logic        [15:0] sample_q  [3];
  logic        [30:0] rows_low_i  [3];
  logic        [30:0] rows_high_i [3];
  logic        [30:0] rows_low_q  [3];
  logic        [30:0] rows_high_q [3];
  logic        [30:0] square_i  [3];
  logic        [30:0] square_q  [3];
  logic        [16:0] low_sum   [3];
  logic        [14:0] high_i    [3];
  logic        [14:0] high_q    [3];
  logic        [31:0] magnitude [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      rows_valid      <= 1'b0;
      square_valid    <= 1'b0;
      half_valid      <= 1'b0;
      magnitude_valid <= 1'b0;
    end else if (abort || sort_start) begin
      sample_valid    <= 1'b0;
      rows_valid      <= 1'b0;
      square_valid    <= 1'b0;
      half_valid      <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      sample_valid    <= read_tag[2];
      rows_valid      <= sample_valid;
      square_valid    <= rows_valid;
      half_valid      <= square_valid;
      magnitude_valid <= half_valid;
    end
  end

  for (genvar root = 0; root < 3; root++) begin : g_root
    always_ff @(posedge clk) begin
      if (read_tag[2]) begin
        sample_i[root] <= met_rdata[root][15:0];
        sample_q[root] <= met_rdata[root][31:16];
      end
      rows_low_i[root]  <= square_rows(sample_i[root], 0, 7);
      rows_high_i[root] <= square_rows(sample_i[root], 8, 14);
      rows_low_q[root]  <= square_rows(sample_q[root], 0, 7);
      rows_high_q[root] <= square_rows(sample_q[root], 8, 14);
      square_i[root]    <= rows_low_i[root] + rows_high_i[root];
      square_q[root]    <= rows_low_q[root] + rows_high_q[root];
      // The sum of the squares takes two cycles, split at bit 16, so that
      // its carry chain stays well inside the period at the slow corner
      low_sum[root]   <= 17'(square_i[root][15:0]) + 17'(square_q[root][15:0]);
      high_i[root]    <= square_i[root][30:16];
      high_q[root]    <= square_q[root][30:16];
      magnitude[root] <= {16'(high_i[root]) + 16'(high_q[root]) + 16'(low_sum[root][16]), low_sum[root][15:0]};
    end
  end

  // ==========================================================================
  // Merge of three new metrics into the list
  // ==========================================================================

  // Items 0 to 3 are the list in order, items 4 to 6 the new metrics of roots
  // 0 to 2. An empty slot ranks below every metric, so the first four metrics
  // of a scan always enter.
  logic [3:0]       cand_valid;
  logic [8:0]       insert_address;
  logic [3:0]       beats [3];
  logic [6:0][2:0]  rank;
  logic [3:0]       next_valid;
  logic [3:0][31:0] next_mag;
  logic [3:0][1:0]  next_root;
  logic [3:0][8:0]  next_addr;

  always_comb begin
    for (int root = 0; root < 3; root++) begin
      for (int slot = 0; slot < 4; slot++) begin
        beats[root][slot] = !cand_valid[slot] || (magnitude[root] > cand_mag[slot]);
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      rank[slot] = 3'(slot);
      for (int root = 0; root < 3; root++) begin
        rank[slot] = rank[slot] + 3'(beats[root][slot]);
      end
    end

    // Ties between new metrics go to the lower root
    for (int root = 0; root < 3; root++) begin
      rank[4 + root] = 3'd0;
      for (int slot = 0; slot < 4; slot++) begin
        rank[4 + root] = rank[4 + root] + 3'(!beats[root][slot]);
      end
      for (int other = 0; other < 3; other++) begin
        if (other < root) begin
          rank[4 + root] = rank[4 + root] + 3'(magnitude[other] >= magnitude[root]);
        end else if (other > root) begin
          rank[4 + root] = rank[4 + root] + 3'(magnitude[other] > magnitude[root]);
        end
      end
    end

    for (int place = 0; place < 4; place++) begin
      next_valid[place] = 1'b0;
      next_mag[place]   = 32'd0;
      next_root[place]  = 2'd0;
      next_addr[place]  = 9'd0;
      for (int slot = 0; slot < 4; slot++) begin
        if (rank[slot] == 3'(place)) begin
          next_valid[place] = next_valid[place] | cand_valid[slot];
          next_mag[place]   = next_mag[place]   | cand_mag[slot];
          next_root[place]  = next_root[place]  | cand_root[slot];
          next_addr[place]  = next_addr[place]  | cand_addr[slot];
        end
      end
      for (int root = 0; root < 3; root++) begin
        if (rank[4 + root] == 3'(place)) begin
          next_valid[place] = 1'b1;
          next_mag[place]   = next_mag[place]  | magnitude[root];
          next_root[place]  = next_root[place] | 2'(root);
          next_addr[place]  = next_addr[place] | insert_address;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid     <= 4'd0;
      cand_mag       <= '0;
      cand_root      <= '0;
      cand_addr      <= '0;
      insert_address <= 9'd0;
    end else if (sort_start) begin
      cand_valid     <= 4'd0;
      cand_mag       <= '0;
      cand_root      <= '0;
      cand_addr      <= '0;
      insert_address <= 9'd0;
    end else if (magnitude_valid && !abort) begin
      cand_valid     <= next_valid;
      cand_mag       <= next_mag;
      cand_root      <= next_root;
      cand_addr      <= next_addr;
      insert_address <= insert_address + 9'd1;
    end
  end

  // ==========================================================================
  // Complex sums of the final list
  // ==========================================================================

  // The sums are read back at the four final addresses, which is cheaper
  // than carrying them through the merge
  logic [31:0] fetched_sum;

  always_comb begin
    case (cand_root[store_slot])
      2'd1:    fetched_sum = met_rdata[1];
      2'd2:    fetched_sum = met_rdata[2];
      default: fetched_sum = met_rdata[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_i <= '0;
      cand_q <= '0;
    end else if (fetch_tag[2] && !abort && !sort_start) begin
      cand_i[store_slot] <= fetched_sum[15:0];
      cand_q[store_slot] <= fetched_sum[31:16];
    end
  end

endmodule
