// =============================================================================
// hist_bin_map.sv            Event to histogram bin mapping
// =============================================================================

module hist_bin_map
  import posadas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Transferred event
  input  logic                          event_valid,
  input  logic [EVENT_W-1:0]            event_word,

  // t0 latches
  input  logic                          latest_valid,
  input  logic                          latest_expired,
  input  logic [TOA_BITS-1:0]           latest,
  input  logic                          previous_valid,
  input  logic                          previous_expired,
  input  logic [TOA_BITS-1:0]           previous,

  // Configuration
  input  logic [7:0]                    cfg_origin_col,
  input  logic [7:0]                    cfg_origin_row,
  input  logic [2:0]                    cfg_tile_shift,
  input  logic                          cfg_tof_write,
  input  logic [3:0]                    cfg_tof_index,
  input  logic [TOA_BITS-1:0]           cfg_tof_value,

  // Bin
  output logic                          bin_valid,
  output logic [11:0]                   bin,
  output logic                          event_binned,
  output logic                          event_unbinned
);

  // ---------------------------------------------------------------------------
  // Tile of one axis
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] tile_of(
    input logic [11:0] position,
    input logic [7:0]  origin,
    input logic [2:0]  shift
  );
    logic        [2:0]  limited;
    logic signed [12:0] offset;
    logic signed [12:0] scaled;
    limited = (shift > 3'd4) ? 3'd4 : shift;
    offset  = $signed({1'b0, position}) - $signed({1'b0, origin, 4'b0000});
    scaled  = offset >>> (4 + limited);
    tile_of = {(scaled >= 0) && (scaled < 16), scaled[3:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Latch, TOF and tiles
  // ---------------------------------------------------------------------------

  logic [TOA_BITS-1:0] toa;
  logic [TOA_BITS-1:0] since_latest;
  logic [TOA_BITS-1:0] since_previous;
  logic                use_latest;
  logic                latch_ok;
  logic [4:0]          column_tile;
  logic [4:0]          row_tile;

  assign toa            = event_word[EV_TOA_HI:EV_TOA_LO];
  assign since_latest   = toa - latest;
  assign since_previous = toa - previous;
  assign use_latest     = latest_valid & ~since_latest[TOA_BITS-1];
  assign latch_ok       = use_latest ? ~latest_expired : (previous_valid & ~previous_expired);

  assign column_tile = tile_of(event_word[EV_X_HI:EV_X_LO], cfg_origin_col, cfg_tile_shift);
  assign row_tile    = tile_of(event_word[EV_Y_HI:EV_Y_LO], cfg_origin_row, cfg_tile_shift);

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------

  logic                stage_clk;
  logic                stage_valid;
  logic [TOA_BITS-1:0] stage_tof;
  logic [3:0]          stage_column;
  logic [3:0]          stage_row;
  logic                stage_placed;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (event_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tof    <= use_latest ? since_latest : since_previous;
    stage_column <= column_tile[3:0];
    stage_row    <= row_tile[3:0];
    stage_placed <= latch_ok & column_tile[4] & row_tile[4] & ~event_word[STATUS_DEGENERATE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= event_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // TOF edge copy
  // ---------------------------------------------------------------------------

  logic [TOA_BITS-1:0] tof_edge [TOF_EDGES];

  for (genvar k = 0; k < TOF_EDGES; k++) begin : g_tof_edge
    logic                edge_clk;
    logic [TOA_BITS-1:0] edge_value;

    clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (cfg_tof_write && cfg_tof_index == 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_value <= TOA_BITS'(4096 * k);
      end else begin
        edge_value <= cfg_tof_value;
      end
    end

    assign tof_edge[k] = edge_value;
  end

  // ---------------------------------------------------------------------------
  // TOF bin and result
  // ---------------------------------------------------------------------------

  logic [TOF_EDGES-1:0] edge_passed;
  logic [4:0]           passed_count;
  logic [3:0]           tof_bin;
  logic                 binned;

  always_comb begin
    passed_count = '0;
    for (int k = 0; k < TOF_EDGES; k++) begin
      edge_passed[k] = (stage_tof >= tof_edge[k]);
      passed_count   = passed_count + 5'(edge_passed[k]);
    end
  end

  assign tof_bin   = 4'(passed_count - 5'd1);
  assign binned    = stage_placed & (|edge_passed);
  assign bin_valid = stage_valid & binned;
  assign bin       = {stage_row, stage_column, tof_bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_binned   <= 1'b0;
      event_unbinned <= 1'b0;
    end else begin
      event_binned   <= stage_valid & binned;
      event_unbinned <= stage_valid & ~binned;
    end
  end

endmodule
