// ============================================================================
// ahb_slave.sv  -  AHB-Lite slave with wait states and irq
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // IDLE and BUSY get the same response, so only htrans[1] is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        bus_start,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata,
  input  logic        bus_ready,
  input  logic        bus_alive,
  input  logic        flag_cand_ready,
  input  logic        flag_done,
  input  logic        flag_error
);

  localparam logic [9:0] IRQ_EN_INDEX = 10'h003;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_OPEN,
    PHASE_ERROR
  } phase_t;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic transfer;
  logic word_access;
  logic local_access;

  assign transfer     = hsel && hready && htrans[1];
  assign word_access  = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign local_access = (haddr[11:2] == IRQ_EN_INDEX);

  // ==========================================================================
  // Data phase
  // ==========================================================================

  phase_t     phase;
  logic       data_write;
  logic [9:0] data_index;
  logic       irq_en_write;
  logic [2:0] irq_en;
  logic [2:0] irq_en_next;

  assign bus_start = (phase == PHASE_START) && bus_ready;
  assign bus_write = data_write;
  assign bus_addr  = data_index;
  assign bus_wdata = hwdata;

  // A read of IRQ_EN right behind a write to it takes the new value
  assign irq_en_next = irq_en_write ? hwdata[5:3] : irq_en;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase        <= PHASE_IDLE;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      hrdata       <= 32'h0000_0000;
      data_write   <= 1'b0;
      data_index   <= 10'h000;
      irq_en_write <= 1'b0;
    end else begin
      irq_en_write <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;

          if (transfer) begin
            data_write <= hwrite;
            data_index <= haddr[11:2];

            if (!word_access) begin
              phase     <= PHASE_ERROR;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (local_access) begin
              irq_en_write <= hwrite;
              if (!hwrite) begin
                hrdata <= {26'h0, irq_en_next, 3'b000};
              end
            end else begin
              phase     <= PHASE_START;
              hreadyout <= 1'b0;
            end
          end
        end

        PHASE_START: begin
          if (bus_ready) begin
            phase <= PHASE_OPEN;
          end else if (!bus_alive) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end

        PHASE_OPEN: begin
          if (bus_done) begin
            phase     <= PHASE_IDLE;
            hreadyout <= 1'b1;
            hrdata    <= bus_rdata;
          end else if (bus_error) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end

        PHASE_ERROR: begin
          phase     <= PHASE_IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_en <= 3'b000;
      irq    <= 1'b0;
    end else begin
      irq_en <= irq_en_next;
      irq    <= |({flag_error, flag_done, flag_cand_ready} & irq_en);
    end
  end

endmodule
