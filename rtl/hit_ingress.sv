// =============================================================================
// hit_ingress.sv             Hit pins, skid buffer and time base
// =============================================================================

module hit_ingress
  import posadas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Hit pins
  input  logic                hit_valid,
  output logic                hit_ready,
  input  logic [HIT_W-1:0]    hit_data,
  input  logic                hold,

  // Time base and capture
  input  logic [2:0]          cfg_tick_exp,
  input  logic                cfg_tick_write,
  input  logic                cfg_time_adjust_valid,
  input  logic [TOA_BITS-1:0] cfg_time_adjust,
  input  logic                cfg_capture_arm,
  output logic                capture_valid,
  output logic [TOA_BITS-1:0] capture_toa,
  output logic [TOA_BITS-1:0] capture_time,
  output logic [TOA_BITS-1:0] time_now,
  output logic                hit_accepted,

  // Hits to the builder
  input  logic                pause,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [HIT_W-1:0]    out_hit,

  // Close time for the builder
  output logic                queue_toa_valid,
  output logic [TOA_BITS-1:0] queue_toa,
  output logic [TOA_BITS-1:0] idle_now
);

  localparam int SKID_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Pin stage
  // ---------------------------------------------------------------------------

  logic               pin_valid;
  logic               pin_ready;
  logic [HIT_W-1:0]   pin_data;
  logic               pin_taken;
  logic [TOA_BITS-1:0] pin_toa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= hit_valid;
      pin_ready <= hit_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= hit_data;
  end

  // A hit was taken at the last edge when valid and ready were both high
  assign pin_taken    = pin_valid & pin_ready;
  assign pin_toa      = pin_data[HIT_TOA_HI:HIT_TOA_LO];
  assign hit_accepted = pin_taken;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [HIT_W-1:0] skid_data [SKID_DEPTH];
  logic [1:0]       skid_write_ptr;
  logic [1:0]       skid_read_ptr;
  logic [2:0]       skid_count;
  logic             skid_pop;
  logic [2:0]       skid_committed;
  logic             ready_next;

  // A lane's write pause holds the skid head back from the builder
  logic paused;
  logic skid_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
    end else begin
      paused <= pause;
    end
  end

  assign skid_any  = (skid_count != 3'd0);
  assign out_valid = skid_any && !paused;
  assign out_hit   = skid_data[skid_read_ptr];
  assign skid_pop  = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (pin_taken) begin
      skid_data[skid_write_ptr] <= pin_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_ptr <= 2'd0;
      skid_read_ptr  <= 2'd0;
      skid_count     <= 3'd0;
    end else begin
      if (pin_taken) begin
        skid_write_ptr <= skid_write_ptr + 2'd1;
      end
      if (skid_pop) begin
        skid_read_ptr <= skid_read_ptr + 2'd1;
      end
      skid_count <= skid_count + {2'd0, pin_taken} - {2'd0, skid_pop};
    end
  end

  // Ready is set only if the buffer can take the hit in the pin register,
  // the hit that the current ready may take and one more, with no pops.
  assign skid_committed = skid_count + {2'd0, pin_taken} + {2'd0, hit_ready};
  assign ready_next     = !hold && (skid_committed <= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(pin_taken && skid_count == 3'(SKID_DEPTH) && !skid_pop));

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  logic [6:0]          prescaler;
  logic [6:0]          tick_mask;
  logic                tick;
  logic [TOA_BITS-1:0] time_adjust;
  logic [TOA_BITS-1:0] time_next;
  logic [TOA_BITS-1:0] time_taken;

  assign tick_mask   = 7'((8'd1 << cfg_tick_exp) - 8'd1);
  assign tick        = ((prescaler & tick_mask) == tick_mask);
  assign time_adjust = cfg_time_adjust_valid ? cfg_time_adjust : '0;
  assign time_next   = time_now + TOA_BITS'(tick) + time_adjust;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler  <= 7'd0;
      time_now   <= '0;
      time_taken <= '0;
    end else begin
      if (cfg_tick_write || tick) begin
        prescaler <= 7'd0;
      end else begin
        prescaler <= prescaler + 7'd1;
      end
      time_now   <= time_next;
      time_taken <= time_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  logic capture_armed;

  // time_taken is the time base of the cycle that ended with the taking edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed <= 1'b0;
      capture_valid <= 1'b0;
      capture_toa   <= '0;
      capture_time  <= '0;
    end else if (cfg_capture_arm) begin
      capture_armed <= 1'b1;
      capture_valid <= 1'b0;
    end else if (capture_armed && pin_taken) begin
      capture_armed <= 1'b0;
      capture_valid <= 1'b1;
      capture_toa   <= pin_toa;
      capture_time  <= time_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Lag and close time
  // ---------------------------------------------------------------------------

  logic [TOA_BITS-1:0] lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (pin_taken) begin
      lag <= time_taken - pin_toa;
    end
  end

  assign idle_now = time_now - lag;

  // The oldest hit held here is the skid head, else the hit in the pin
  // register, which was either taken or is still waiting on the pins
  assign queue_toa_valid = skid_any | pin_valid;
  assign queue_toa       = skid_any ? out_hit[HIT_TOA_HI:HIT_TOA_LO] : pin_toa;

endmodule
