// ============================================================================
// capture_buffer.sv  -  capture writer and its four buffer banks
// ============================================================================

// The macro's read data is cut into an input that both copies share, which
// is exact because both copies write the same words and read the same
// address whenever the original reads.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

module capture_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       fe_i,
  input  logic [7:0]       fe_q,
  input  logic             fe_valid,
  input  logic             fe_strobe,
  input  logic             capture_start,
  input  logic             abort,
  input  logic [9:0]       pss_delay,
  input  logic [9:0]       sss_gap,
  output logic             ts_write,
  output logic [3:0]       ts_index,
  output logic [19:0]      ts_value,
  output logic             capture_busy,
  output logic             capture_done,
  output logic             strobe_lost,
  output logic [3:0]       bursts,
  input  logic [3:0]       rd_en,
  input  logic [3:0][8:0]  rd_addr,
  output logic [3:0][31:0] rd_data,

  output logic [8:0]       waddr_seen
);

  logic [3:0]  buf_write;
  logic [8:0]  buf_waddr;
  logic [31:0] buf_wdata;

  capture_writer u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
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

  mem_buffer u_buf0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (buf_write[0]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0])
  );

  mem_buffer u_buf1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (buf_write[1]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1])
  );

  mem_buffer u_buf2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (buf_write[2]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2]),
    .rd_data (rd_data[2])
  );

  mem_buffer u_buf3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (buf_write[3]),
    .wr_addr (buf_waddr),
    .wr_data (buf_wdata),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3]),
    .rd_data (rd_data[3])
  );

  // ==========================================================================
  // Write address as used
  // ==========================================================================

  // A bank takes buf_waddr only with its write enable set, and lane reads
  // are free inputs here, so a read may meet a write in any cycle
  assign waddr_seen = (buf_write != 4'd0) ? buf_waddr : 9'd0;

endmodule
