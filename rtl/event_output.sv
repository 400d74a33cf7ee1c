// =============================================================================
// event_output.sv            Lane arbiter and event port
// =============================================================================

module event_output
  import posadas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,

  // Lanes
  input  logic [LANES-1:0]         lane_event_valid,
  output logic [LANES-1:0]         lane_event_ready,
  input  logic [LANES*EVENT_W-1:0] lane_event,

  // Event port
  output logic                     event_valid,
  input  logic                     event_ready,
  output logic [EVENT_W-1:0]       event_data,

  // Histogram
  output logic                     hist_event_valid,
  output logic [EVENT_W-1:0]       hist_event,
  input  logic                     hist_event_space,

  output logic                     event_sent
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int SKID_DEPTH = 2;

  logic [LANE_BITS-1:0] last_grant;
  logic [LANE_BITS-1:0] grant_index;
  logic                 take;

  logic                 stage1_valid;
  logic [EVENT_W-1:0]   stage1_event;
  logic                 stage1_move;
  logic                 stage1_free;

  logic                 stage2_valid;
  logic [EVENT_W-1:0]   stage2_event;
  logic                 stage2_move;
  logic                 stage2_free;

  logic [1:0]           skid_level;
  logic                 pin_valid;
  logic                 sent;

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  always_comb begin
    grant_index = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_event_valid[lane]) begin
        grant_index = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_event_valid[lane] && LANE_BITS'(lane) > last_grant) begin
        grant_index = LANE_BITS'(lane);
      end
    end
  end

  assign take = (|lane_event_valid) & stage1_free & ~hold;

  always_comb begin
    lane_event_ready = '0;
    lane_event_ready[grant_index] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= LANE_BITS'(LANES - 1);
    end else if (take) begin
      last_grant <= grant_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline toward the pins
  // ---------------------------------------------------------------------------

  // An event enters the skid buffer only while the histogram has room for
  // every event that can still transfer, so a transferred event is always
  // counted.
  assign stage2_move = stage2_valid & (skid_level != 2'(SKID_DEPTH)) & hist_event_space;
  assign stage2_free = ~stage2_valid | stage2_move;
  assign stage1_move = stage1_valid & stage2_free;
  assign stage1_free = ~stage1_valid | stage1_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= take | (stage1_valid & ~stage1_move);
      stage2_valid <= stage1_move | (stage2_valid & ~stage2_move);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage1_event <= lane_event[grant_index*EVENT_W +: EVENT_W];
    end
    if (stage1_move) begin
      stage2_event <= stage1_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer and pins
  // ---------------------------------------------------------------------------

  stream_pin_stage #(
    .WIDTH (EVENT_W),
    .DEPTH (SKID_DEPTH)
  ) u_pins (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_move),
    .in_data   (stage2_event),
    .level     (skid_level),
    .out_valid   (event_valid),
    .out_ready   (event_ready),
    .out_data    (event_data),
    .shown_valid (pin_valid)
  );

  // ---------------------------------------------------------------------------
  // Transferred event to the histogram
  // ---------------------------------------------------------------------------

  // The copy follows the pins while valid is high, so in the cycle after a
  // transfer it still holds the word that was taken.
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      hist_event <= event_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= pin_valid & event_ready;
    end
  end

  assign hist_event_valid = sent;
  assign event_sent       = sent;

endmodule
