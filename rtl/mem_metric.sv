// ============================================================================
// mem_metric.sv  -  metric bank, 512x32, with port registers
// ============================================================================

module mem_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // ==========================================================================
  // Port 1 read registers
  // ==========================================================================

  logic       read_select_n;
  logic [8:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
    end else begin
      read_select_n <= !rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= rd_addr;
  end

  // ==========================================================================
  // Port 0 write registers
  // ==========================================================================

  // The extra stage carries the write across the long route to the macro
  logic        write_pending;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;
  logic        write_select_n;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending  <= 1'b0;
      write_select_n <= 1'b1;
    end else begin
      write_pending  <= wr_en;
      write_select_n <= !write_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= wr_addr;
    pending_data    <= wr_data;
    write_address   <= pending_address;
    write_data      <= pending_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_dout1;

  // Port 0 only writes, so its write enable follows its select
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_dout1)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      rd_data <= macro_dout1;
    end
  end

endmodule
