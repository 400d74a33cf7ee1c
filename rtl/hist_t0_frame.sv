// =============================================================================
// hist_t0_frame.sv           t0 latches and frame expiry
// =============================================================================

module hist_t0_frame
  import posadas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                t0,
  input  logic [TOA_BITS-1:0] time_now,

  output logic                latest_valid,
  output logic                latest_expired,
  output logic [TOA_BITS-1:0] latest,
  output logic                previous_valid,
  output logic                previous_expired,
  output logic [TOA_BITS-1:0] previous
);

  logic                t0_pin;
  logic                t0_seen;
  logic                strobe;

  logic [TOA_BITS-1:0] time_last;
  logic                advance;
  logic [TOA_BITS-1:0] frame_count;
  logic                frame_step;

  logic                latch_clk;
  logic                frame_clk;

  // ---------------------------------------------------------------------------
  // t0 pin register and edge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_pin  <= 1'b0;
      t0_seen <= 1'b0;
    end else begin
      t0_pin  <= t0;
      t0_seen <= t0_pin;
    end
  end

  assign strobe = t0_pin & ~t0_seen;

  // ---------------------------------------------------------------------------
  // Latches
  // ---------------------------------------------------------------------------

  clock_gate u_latch_gate (
    .clk       (clk),
    .enable    (strobe),
    .scan_en   (scan_en),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest   <= '0;
      previous <= '0;
    end else begin
      latest   <= time_now;
      previous <= latest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid     <= 1'b0;
      previous_valid   <= 1'b0;
      latest_expired   <= 1'b0;
      previous_expired <= 1'b0;
    end else if (strobe) begin
      latest_valid     <= 1'b1;
      previous_valid   <= latest_valid;
      latest_expired   <= 1'b0;
      previous_expired <= latest_expired;
    end else if (frame_step && frame_count == '1) begin
      latest_expired   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame counter
  // ---------------------------------------------------------------------------

  // An advance is a change of time_now by exactly +1 from the cycle before.
  // A TIME_ADJUST write is not an advance, and the tick of the cycle in which
  // it lands is lost with it. An adjust of +1 in a cycle without a tick counts
  // as one advance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_last <= '0;
    end else begin
      time_last <= time_now;
    end
  end

  assign advance    = (time_now == time_last + 1'b1);
  assign frame_step = advance & latest_valid & ~latest_expired;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (strobe | frame_step),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (strobe) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 1'b1;
    end
  end

endmodule
