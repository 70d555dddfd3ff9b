// ============================================================================
// mem_buffer.sv  -  buffer bank, 512x32, with port registers
// ============================================================================

module mem_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // ==========================================================================
  // Port 0 input registers
  // ==========================================================================

  logic        select_n;
  logic        write_n;
  logic [8:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 1'b1;
      write_n  <= 1'b1;
    end else begin
      select_n <= !(wr_en || rd_en);
      write_n  <= !wr_en;
    end
  end

  // The capture write takes the port when both ask
  always_ff @(posedge clk) begin
    address    <= wr_en ? wr_addr : rd_addr;
    write_data <= wr_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_dout0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= !select_n && write_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      rd_data <= macro_dout0;
    end
  end

endmodule
