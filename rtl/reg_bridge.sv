// ============================================================================
// reg_bridge.sv  -  register access handshake between hclk and clk
// ============================================================================

module reg_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,
  output logic        bus_ready,
  output logic        bus_alive,
  output logic        flag_cand_ready,
  output logic        flag_done,
  output logic        flag_error,

  // Engine side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        status_cand_ready,
  input  logic        status_done,
  input  logic        status_error
);

  logic        request;
  logic        acknowledge;
  logic        engine_ready;
  logic        engine_alive;
  logic [31:0] read_hold;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_sync;
  logic        ready_sync;

  // Holding registers keep their value through either reset, so the engine
  // never sees the address or data change under an open request.
  always_ff @(posedge hclk) begin
    if (bus_start) begin
      hold_write <= bus_write;
      hold_addr  <= bus_addr;
      hold_wdata <= bus_wdata;
    end
  end

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_fabric_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({acknowledge, engine_ready}),
    .q     ({acknowledge_sync, ready_sync})
  );

  // Not reset by hresetn, so that the fabric knows at once whether the engine is up
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (engine_alive),
    .q     (bus_alive)
  );

  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({status_error, status_done, status_cand_ready}),
    .q     ({flag_error, flag_done, flag_cand_ready})
  );

  // Request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (bus_start) begin
      request <= 1'b1;
    end else if (bus_done || bus_error) begin
      request <= 1'b0;
    end
  end

  // An acknowledge that arrives with the fall of engine_ready still completes
  // the access, because the read data was held before the acknowledge rose.
  assign bus_done  = request && acknowledge_sync;
  assign bus_error = request && !acknowledge_sync && !ready_sync;
  assign bus_ready = ready_sync && !acknowledge_sync && !request;
  assign bus_rdata = read_hold;

  // ==========================================================================
  // Engine side
  // ==========================================================================

  logic        handshake_rst_n;
  logic        request_sync;
  logic        armed;
  logic        capture;

  assign handshake_rst_n = rst_n && fabric_rst_n;

  // Resets to 1 so that a request still open after a reset is never taken
  // as a new one.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Ready once the request has been seen low
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign engine_ready = armed;

  // Strobe and capture are reset by rst_n only, so that a fabric reset cannot
  // cut a register write short. The acknowledge, held low by the fabric reset
  // and gated by armed, drops the result instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_strobe <= 1'b0;
      capture    <= 1'b0;
    end else begin
      reg_strobe <= armed && request_sync && !acknowledge && !reg_strobe && !capture;
      capture    <= reg_strobe;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture && armed) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_hold <= reg_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_alive <= 1'b0;
    end else begin
      engine_alive <= 1'b1;
    end
  end

  // Held stable by the fabric while the request is open
  assign reg_write = hold_write;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
