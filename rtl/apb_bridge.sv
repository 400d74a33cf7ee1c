// =============================================================================
// apb_bridge.sv              APB slave and register handshake crossing
// =============================================================================

module apb_bridge (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Register access, clk domain
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // pclk signals
  logic        request;
  logic        acknowledge_sync;
  logic        core_running;
  logic [1:0]  reset_wait;
  logic        access_waiting;
  logic        access_start;
  logic        access_done;
  logic        access_abort;
  logic        core_wait;
  logic        core_timeout;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  // clk signals
  logic        request_sync;
  logic        request_taken;
  logic        request_rise;
  logic        acknowledge;
  logic        held_error;
  logic [31:0] held_rdata;

  // ===========================================================================
  // pclk half
  // ===========================================================================

  // Crossings into pclk
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (core_rst_n),
    .out   (core_running)
  );

  // Access decisions
  assign access_waiting = apb_sel && !apb_ready && !request;
  assign access_start   = access_waiting && !acknowledge_sync && core_running;
  assign core_wait      = access_waiting && !acknowledge_sync && !core_running;
  assign core_timeout   = core_wait && (reset_wait == 2'd3);
  assign access_done    = request && acknowledge_sync;
  assign access_abort   = request && !acknowledge_sync && !core_running;

  // An access that finds the core in reset waits three cycles before it
  // fails. The synchronized core state can lag the release of a core reset,
  // or the end of an APB reset, by that much, and an access right after
  // either must succeed.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reset_wait <= 2'd0;
    end else if (core_wait) begin
      reset_wait <= reset_wait + 2'd1;
    end else begin
      reset_wait <= 2'd0;
    end
  end

  // Request level and APB response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready  <= access_done || access_abort || core_timeout;
      apb_slverr <= (access_done && held_error) || access_abort || core_timeout;
      if (access_start) begin
        request <= 1'b1;
      end else if (access_done || access_abort) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access_done) begin
      apb_rdata <= held_rdata;
    end
  end

  // Access held while the request is high
  always_ff @(posedge pclk) begin
    if (access_start) begin
      held_write <= apb_write;
      held_addr  <= apb_addr;
      held_wdata <= apb_wdata;
    end
  end

  // Completion must fall in an access phase
  completion_in_access_phase : assert property (
    @(posedge pclk) apb_ready |-> apb_sel && apb_enable
  );

  // ===========================================================================
  // clk half
  // ===========================================================================

  // The synchronizer and the taken flag both reset to 1, so that a request
  // level left high across a core reset is never performed. Only a rise seen
  // after the reset starts an access.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (request),
    .out   (request_sync)
  );

  assign request_rise = request_sync && !request_taken;

  // Access and acknowledge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b1;
      reg_req       <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      request_taken <= request_sync;
      reg_req       <= request_rise;
      acknowledge   <= request_sync && (acknowledge || reg_done);
    end
  end

  always_ff @(posedge clk) begin
    if (request_rise) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Answer held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (reg_done) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
