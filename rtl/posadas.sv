// =============================================================================
// posadas.sv                 Event processor top level
// =============================================================================

module posadas
  import posadas_pkg::*;
(
  // Core clock and reset
  input  logic                 clk,
  input  logic                 rst_n,

  // Time-of-flight start
  input  logic                 t0,

  // Hits
  input  logic                 hit_valid,
  output logic                 hit_ready,
  input  logic [HIT_W-1:0]     hit_data,

  // Events
  output logic                 event_valid,
  input  logic                 event_ready,
  output logic [EVENT_W-1:0]   event_data,

  // Histogram stream
  output logic                 hist_valid,
  input  logic                 hist_ready,
  output logic [31:0]          hist_data,

  // APB
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_sel,
  input  logic                 apb_enable,
  input  logic                 apb_write,
  input  logic [11:0]          apb_addr,
  input  logic [31:0]          apb_wdata,
  output logic [31:0]          apb_rdata,
  output logic                 apb_ready,
  output logic                 apb_slverr,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .scan_mode  (scan_mode),
    .rst_n_out  (apb_rst_n)
  );

  // Each unit of the clk domain takes the synchronized reset through its own
  // register. The bridge's clk side stays on the synchronizer, beside it at
  // the west edge.
  logic config_rst_n;
  logic ingress_rst_n;
  logic builder_rst_n;
  logic pixels_rst_n;
  logic queue_rst_n;
  logic events_rst_n;
  logic histogram_rst_n;
  logic [LANES-1:0] lane_reset_state;

  unit_reset u_config_reset    (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(config_rst_n));
  unit_reset u_ingress_reset   (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(ingress_rst_n));
  unit_reset u_builder_reset   (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(builder_rst_n));
  unit_reset u_pixels_reset    (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(pixels_rst_n));
  unit_reset u_queue_reset     (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(queue_rst_n));
  unit_reset u_events_reset    (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(events_rst_n));
  unit_reset u_histogram_reset (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(histogram_rst_n));

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // Register access in the clk domain
  logic                  reg_req;
  logic                  reg_write;
  logic [11:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_done;
  logic [31:0]           reg_rdata;
  logic                  reg_error;

  // Configuration
  logic [2:0]            cfg_tick_exp;
  logic                  cfg_tick_write;
  logic                  cfg_time_adjust_valid;
  logic [TOA_BITS-1:0]   cfg_time_adjust;
  logic                  cfg_capture_arm;
  logic [WINDOW_BITS-1:0] cfg_window;
  logic [WINDOW_BITS-1:0] cfg_margin;
  logic                  cfg_flush;
  logic                  cfg_readout_start;
  logic                  cfg_readout_clear;
  logic [7:0]            cfg_origin_col;
  logic [7:0]            cfg_origin_row;
  logic [2:0]            cfg_tile_shift;
  logic                  cfg_tof_write;
  logic [3:0]            cfg_tof_index;
  logic [TOA_BITS-1:0]   cfg_tof_value;
  logic [LANES*6-1:0]    offset_index;
  logic [LANES*8-1:0]    offset_entry;

  // Status into the register file
  logic [TOA_BITS-1:0]   time_now;
  logic                  capture_valid;
  logic [TOA_BITS-1:0]   capture_toa;
  logic [TOA_BITS-1:0]   capture_time;
  logic                  hit_accepted;
  logic                  event_sent;
  logic                  overflow_close;
  logic                  event_binned;
  logic                  event_unbinned;
  logic                  readout_busy;
  logic                  sweep_busy;
  logic                  t0_latest_valid;
  logic                  t0_previous_valid;
  logic                  t0_latest_expired;
  logic [TOA_BITS-1:0]   t0_latest;
  logic [TOA_BITS-1:0]   t0_previous;

  // Ingress to builder
  logic                  ing_valid;
  logic                  ing_ready;
  logic [HIT_W-1:0]      ing_hit;
  logic                  queue_toa_valid;
  logic [TOA_BITS-1:0]   queue_toa;
  logic [TOA_BITS-1:0]   idle_now;

  // Builder to pixel store
  logic                  store_wr_en;
  logic [1:0]            store_wr_bank;
  logic [PIX_ROW_BITS-1:0] store_wr_row;
  logic [31:0]           store_wr_data;

  // Builder, close queue and lanes
  logic                  desc_valid;
  logic [DESC_W-1:0]     desc;
  logic                  release_valid;
  logic [ENTRIES-1:0]    release_mask;

  logic [LANES-1:0]      lane_idle;
  logic [LANES-1:0]      lane_start;
  logic [DESC_W-1:0]     lane_desc;
  logic [LANES-1:0]      lane_release_valid;
  logic [LANES*ENTRIES-1:0] lane_release_mask;

  // Lane reads of the builder's fills and of the pixel store
  logic [LANES*ENTRY_BITS-1:0]   lane_fill_index;
  logic [LANES*FILL_FIELD_W-1:0] lane_fill_data;
  logic [LANES-1:0]      lane_rd_en;
  logic [LANES*2-1:0]    lane_rd_bank;
  logic [LANES*PIX_ROW_BITS-1:0] lane_rd_row;
  logic [LANES-1:0]      lane_rd_first;
  logic [LANES-1:0]      lane_rd_held;
  logic [LANES-1:0]      lane_write_pause;
  logic [LANES*32-1:0]   lane_rd_data;

  // Lanes to event output
  logic [LANES-1:0]      lane_event_valid;
  logic [LANES-1:0]      lane_event_ready;
  logic [LANES*EVENT_W-1:0] lane_event;

  // Event output to histogram
  logic                  hist_event_valid;
  logic [EVENT_W-1:0]    hist_event;
  logic                  hist_event_space;

  // ---------------------------------------------------------------------------
  // APB port and registers
  // ---------------------------------------------------------------------------

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  config_regs u_config_regs (
    .clk                   (clk),
    .rst_n                 (config_rst_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_done              (reg_done),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .cfg_tick_exp          (cfg_tick_exp),
    .cfg_tick_write        (cfg_tick_write),
    .cfg_time_adjust_valid (cfg_time_adjust_valid),
    .cfg_time_adjust       (cfg_time_adjust),
    .cfg_capture_arm       (cfg_capture_arm),
    .cfg_window            (cfg_window),
    .cfg_margin            (cfg_margin),
    .cfg_flush             (cfg_flush),
    .cfg_readout_start     (cfg_readout_start),
    .cfg_readout_clear     (cfg_readout_clear),
    .cfg_origin_col        (cfg_origin_col),
    .cfg_origin_row        (cfg_origin_row),
    .cfg_tile_shift        (cfg_tile_shift),
    .cfg_tof_write         (cfg_tof_write),
    .cfg_tof_index         (cfg_tof_index),
    .cfg_tof_value         (cfg_tof_value),
    .offset_index          (offset_index),
    .offset_entry          (offset_entry),
    .time_now              (time_now),
    .capture_valid         (capture_valid),
    .capture_toa           (capture_toa),
    .capture_time          (capture_time),
    .hit_accepted          (hit_accepted),
    .event_sent            (event_sent),
    .overflow_close        (overflow_close),
    .event_binned          (event_binned),
    .event_unbinned        (event_unbinned),
    .readout_busy          (readout_busy),
    .sweep_busy            (sweep_busy),
    .t0_latest_valid       (t0_latest_valid),
    .t0_previous_valid     (t0_previous_valid),
    .t0_latest_expired     (t0_latest_expired),
    .t0_latest             (t0_latest),
    .t0_previous           (t0_previous)
  );

  // ---------------------------------------------------------------------------
  // Hit ingress and time base
  // ---------------------------------------------------------------------------

  hit_ingress u_hit_ingress (
    .clk                   (clk),
    .rst_n                 (ingress_rst_n),
    .hit_valid             (hit_valid),
    .hit_ready             (hit_ready),
    .hit_data              (hit_data),
    .hold                  (sweep_busy),
    .cfg_tick_exp          (cfg_tick_exp),
    .cfg_tick_write        (cfg_tick_write),
    .cfg_time_adjust_valid (cfg_time_adjust_valid),
    .cfg_time_adjust       (cfg_time_adjust),
    .cfg_capture_arm       (cfg_capture_arm),
    .capture_valid         (capture_valid),
    .capture_toa           (capture_toa),
    .capture_time          (capture_time),
    .time_now              (time_now),
    .hit_accepted          (hit_accepted),
    .pause                 (|lane_write_pause),
    .out_valid             (ing_valid),
    .out_ready             (ing_ready),
    .out_hit               (ing_hit),
    .queue_toa_valid       (queue_toa_valid),
    .queue_toa             (queue_toa),
    .idle_now              (idle_now)
  );

  // ---------------------------------------------------------------------------
  // Cluster builder, pixel store and close queue
  // ---------------------------------------------------------------------------

  cluster_builder u_cluster_builder (
    .clk             (clk),
    .rst_n           (builder_rst_n),
    .scan_en         (scan_en),
    .in_valid        (ing_valid),
    .in_ready        (ing_ready),
    .in_hit          (ing_hit),
    .queue_toa_valid (queue_toa_valid),
    .queue_toa       (queue_toa),
    .idle_now        (idle_now),
    .cfg_window      (cfg_window),
    .cfg_margin      (cfg_margin),
    .cfg_flush       (cfg_flush),
    .store_wr_en     (store_wr_en),
    .store_wr_bank   (store_wr_bank),
    .store_wr_row    (store_wr_row),
    .store_wr_data   (store_wr_data),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .fill_index      (lane_fill_index),
    .fill_data       (lane_fill_data),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .overflow_close  (overflow_close)
  );

  pixel_store u_pixel_store (
    .clk          (clk),
    .rst_n        (pixels_rst_n),
    .wr_en        (store_wr_en),
    .wr_bank      (store_wr_bank),
    .wr_row       (store_wr_row),
    .wr_data      (store_wr_data),
    .rd_en        (lane_rd_en),
    .rd_bank      (lane_rd_bank),
    .rd_row       (lane_rd_row),
    .rd_first     (lane_rd_first),
    .rd_held      (lane_rd_held),
    .rd_data      (lane_rd_data)
  );

  close_queue u_close_queue (
    .clk                (clk),
    .rst_n              (queue_rst_n),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .lane_idle          (lane_idle),
    .lane_start         (lane_start),
    .lane_desc          (lane_desc),
    .lane_release_valid (lane_release_valid),
    .lane_release_mask  (lane_release_mask),
    .release_valid      (release_valid),
    .release_mask       (release_mask)
  );

  // ---------------------------------------------------------------------------
  // Close lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_rst_n;

    unit_reset u_lane_reset (.clk(clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(lane_rst_n));
    assign lane_reset_state[lane] = lane_rst_n;

    close_lane #(
      .LANE_INDEX (lane)
    ) u_close_lane (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .scan_en       (scan_en),
      .idle          (lane_idle[lane]),
      .start         (lane_start[lane]),
      .desc          (lane_desc),
      .fill_index    (lane_fill_index[lane*ENTRY_BITS +: ENTRY_BITS]),
      .fill_data     (lane_fill_data[lane*FILL_FIELD_W +: FILL_FIELD_W]),
      .rd_en         (lane_rd_en[lane]),
      .rd_bank       (lane_rd_bank[lane*2 +: 2]),
      .rd_row        (lane_rd_row[lane*PIX_ROW_BITS +: PIX_ROW_BITS]),
      .rd_first      (lane_rd_first[lane]),
      .rd_held       (lane_rd_held[lane]),
      .write_pause   (lane_write_pause[lane]),
      .rd_data       (lane_rd_data[lane*32 +: 32]),
      .release_valid (lane_release_valid[lane]),
      .release_mask  (lane_release_mask[lane*ENTRIES +: ENTRIES]),
      .offset_index  (offset_index[lane*6 +: 6]),
      .offset_entry  (offset_entry[lane*8 +: 8]),
      .event_valid   (lane_event_valid[lane]),
      .event_ready   (lane_event_ready[lane]),
      .event_word    (lane_event[lane*EVENT_W +: EVENT_W])
    );
  end

  // ---------------------------------------------------------------------------
  // Event output and histogram
  // ---------------------------------------------------------------------------

  event_output u_event_output (
    .clk               (clk),
    .rst_n             (events_rst_n),
    .hold              (sweep_busy),
    .lane_event_valid  (lane_event_valid),
    .lane_event_ready  (lane_event_ready),
    .lane_event        (lane_event),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_data        (event_data),
    .hist_event_valid  (hist_event_valid),
    .hist_event        (hist_event),
    .hist_event_space  (hist_event_space),
    .event_sent        (event_sent)
  );

  histogram u_histogram (
    .clk               (clk),
    .rst_n             (histogram_rst_n),
    .scan_en           (scan_en),
    .t0                (t0),
    .time_now          (time_now),
    .event_valid       (hist_event_valid),
    .event_word        (hist_event),
    .event_space       (hist_event_space),
    .cfg_origin_col    (cfg_origin_col),
    .cfg_origin_row    (cfg_origin_row),
    .cfg_tile_shift    (cfg_tile_shift),
    .cfg_tof_write     (cfg_tof_write),
    .cfg_tof_index     (cfg_tof_index),
    .cfg_tof_value     (cfg_tof_value),
    .cfg_readout_start (cfg_readout_start),
    .cfg_readout_clear (cfg_readout_clear),
    .hist_valid        (hist_valid),
    .hist_ready        (hist_ready),
    .hist_data         (hist_data),
    .readout_busy      (readout_busy),
    .sweep_busy        (sweep_busy),
    .event_binned      (event_binned),
    .event_unbinned    (event_unbinned),
    .t0_latest_valid   (t0_latest_valid),
    .t0_previous_valid (t0_previous_valid),
    .t0_latest_expired (t0_latest_expired),
    .t0_latest         (t0_latest),
    .t0_previous       (t0_previous)
  );

  // The bridge's clk side leaves reset one edge before the units, so no
  // register access may start while one of them is still held.
  always_ff @(posedge clk) begin
    if (reg_req && !scan_mode) begin
      assert (&{config_rst_n, ingress_rst_n, builder_rst_n, pixels_rst_n, queue_rst_n,
                events_rst_n, histogram_rst_n, lane_reset_state});
    end
  end

endmodule
