// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v  -  silent behavioural model, 512x32
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  // ==========================================================================
  // Port 0, read and write
  // ==========================================================================

  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(1ns) dout0 = 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(3ns) mem[addr0_reg];
  end

  // ==========================================================================
  // Port 1, read only
  // ==========================================================================

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(1ns) dout1 = 32'bx;
  end

  // A port 1 read of the word that port 0 writes in the same cycle is a race
  // in the macro, so it returns unknown data here.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= #(3ns) 32'bx;
      else
        dout1 <= #(3ns) mem[addr1_reg];
    end
  end

endmodule
