// =============================================================================
// config_regs.sv             Configuration, status and counter registers
// =============================================================================

module config_regs
  import posadas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Register access
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_done,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  // Time base and capture
  output logic [2:0]                    cfg_tick_exp,
  output logic                          cfg_tick_write,
  output logic                          cfg_time_adjust_valid,
  output logic [TOA_BITS-1:0]           cfg_time_adjust,
  output logic                          cfg_capture_arm,

  // Cluster builder
  output logic [WINDOW_BITS-1:0]        cfg_window,
  output logic [WINDOW_BITS-1:0]        cfg_margin,
  output logic                          cfg_flush,

  // Histogram
  output logic                          cfg_readout_start,
  output logic                          cfg_readout_clear,
  output logic [7:0]                    cfg_origin_col,
  output logic [7:0]                    cfg_origin_row,
  output logic [2:0]                    cfg_tile_shift,
  output logic                          cfg_tof_write,
  output logic [3:0]                    cfg_tof_index,
  output logic [TOA_BITS-1:0]           cfg_tof_value,

  // Offset read ports, one a lane
  input  logic [LANES*6-1:0]            offset_index,
  output logic [LANES*8-1:0]            offset_entry,

  // Status
  input  logic [TOA_BITS-1:0]           time_now,
  input  logic                          capture_valid,
  input  logic [TOA_BITS-1:0]           capture_toa,
  input  logic [TOA_BITS-1:0]           capture_time,
  input  logic                          hit_accepted,
  input  logic                          event_sent,
  input  logic                          overflow_close,
  input  logic                          event_binned,
  input  logic                          event_unbinned,
  input  logic                          readout_busy,
  input  logic                          sweep_busy,
  input  logic                          t0_latest_valid,
  input  logic                          t0_previous_valid,
  input  logic                          t0_latest_expired,
  input  logic [TOA_BITS-1:0]           t0_latest,
  input  logic [TOA_BITS-1:0]           t0_previous
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic                 aligned;
  logic                 tof_select;
  logic                 offset_select;
  logic                 listed;
  logic                 read_only;
  logic                 access_error;
  logic [31:0]          named_value;
  logic [TOA_BITS-1:0]  tof_read;
  logic [7:0]           offset_read;
  logic [5:0]           status;

  logic                 write_strobe;
  logic                 write_control;
  logic                 write_tick;
  logic                 write_window;
  logic                 write_margin;
  logic                 write_time_adjust;
  logic                 write_tile;

  logic [31:0]          hits_count;
  logic [31:0]          events_count;
  logic [31:0]          overflows_count;
  logic [31:0]          binned_count;
  logic [31:0]          unbinned_count;

  logic [TOA_BITS-1:0]  tof_edges [TOF_EDGES];
  logic [7:0]           offsets [OFFSET_ENTRIES];

  assign aligned       = (reg_addr[1:0] == 2'b00);
  assign tof_select    = aligned && (reg_addr[11:6] == REG_TOF_EDGE[11:6]);
  assign offset_select = aligned && (reg_addr[11:8] == REG_OFFSET[11:8]);

  assign tof_read    = tof_edges[reg_addr[5:2]];
  assign offset_read = offsets[reg_addr[7:2]];

  assign status = {t0_latest_expired,
                   t0_previous_valid,
                   t0_latest_valid,
                   capture_valid,
                   sweep_busy,
                   readout_busy};

  // Read value of the named registers and access rights
  always_comb begin
    listed      = 1'b1;
    read_only   = 1'b1;
    named_value = '0;
    if (tof_select || offset_select) begin
      read_only = 1'b0;
    end else begin
      case (reg_addr)
        REG_ID: begin
          named_value = {ID_VALUE[31:8], 8'(LANES)};
        end
        REG_CONTROL: begin
          read_only = 1'b0;
        end
        REG_STATUS: begin
          named_value = 32'(status);
        end
        REG_TICK: begin
          read_only  = 1'b0;
          named_value = 32'(cfg_tick_exp);
        end
        REG_WINDOW: begin
          read_only  = 1'b0;
          named_value = 32'(cfg_window);
        end
        REG_MARGIN: begin
          read_only  = 1'b0;
          named_value = 32'(cfg_margin);
        end
        REG_TIME: begin
          named_value = 32'(time_now);
        end
        REG_TIME_ADJUST: begin
          read_only = 1'b0;
        end
        REG_CAPTURE_TOA: begin
          named_value = 32'(capture_toa);
        end
        REG_CAPTURE_TIME: begin
          named_value = 32'(capture_time);
        end
        REG_TILE: begin
          read_only  = 1'b0;
          named_value = {13'd0, cfg_tile_shift, cfg_origin_row, cfg_origin_col};
        end
        REG_T0_LATEST: begin
          named_value = 32'(t0_latest);
        end
        REG_T0_PREVIOUS: begin
          named_value = 32'(t0_previous);
        end
        REG_HITS: begin
          named_value = hits_count;
        end
        REG_EVENTS: begin
          named_value = events_count;
        end
        REG_OVERFLOWS: begin
          named_value = overflows_count;
        end
        REG_BINNED: begin
          named_value = binned_count;
        end
        REG_UNBINNED: begin
          named_value = unbinned_count;
        end
        default: begin
          listed = 1'b0;
        end
      endcase
    end
  end

  assign access_error = !listed || (reg_write && read_only);

  // Write strobes
  assign write_strobe      = reg_req && reg_write;
  assign write_control     = write_strobe && (reg_addr == REG_CONTROL);
  assign write_tick        = write_strobe && (reg_addr == REG_TICK);
  assign write_window      = write_strobe && (reg_addr == REG_WINDOW);
  assign write_margin      = write_strobe && (reg_addr == REG_MARGIN);
  assign write_time_adjust = write_strobe && (reg_addr == REG_TIME_ADJUST);
  assign write_tile        = write_strobe && (reg_addr == REG_TILE);

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  // The read takes two cycles. The three sources are registered in the cycle
  // of the request and joined in the next, which the bridge allows because
  // it waits for reg_done and holds the address until the acknowledge.
  logic                read_stage;
  logic                read_error;
  logic                read_tof;
  logic                read_offset;
  logic [TOA_BITS-1:0] read_tof_value;
  logic [7:0]          read_offset_value;
  logic [31:0]         read_named_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      reg_done   <= 1'b0;
    end else begin
      read_stage <= reg_req;
      reg_done   <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      read_error        <= access_error;
      read_tof          <= tof_select;
      read_offset       <= offset_select;
      read_tof_value    <= tof_read;
      read_offset_value <= offset_read;
      read_named_value  <= named_value;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage) begin
      reg_error <= read_error;
      if (read_error) begin
        reg_rdata <= '0;
      end else if (read_tof) begin
        reg_rdata <= 32'(read_tof_value);
      end else if (read_offset) begin
        reg_rdata <= 32'(read_offset_value);
      end else begin
        reg_rdata <= read_named_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tick_exp    <= TICK_RESET;
      cfg_window      <= WINDOW_RESET;
      cfg_margin      <= MARGIN_RESET;
      cfg_time_adjust <= '0;
      cfg_origin_col  <= '0;
      cfg_origin_row  <= '0;
      cfg_tile_shift  <= '0;
    end else begin
      if (write_tick) begin
        cfg_tick_exp <= reg_wdata[2:0];
      end
      if (write_window) begin
        cfg_window <= reg_wdata[WINDOW_BITS-1:0];
      end
      if (write_margin) begin
        cfg_margin <= reg_wdata[WINDOW_BITS-1:0];
      end
      if (write_time_adjust) begin
        cfg_time_adjust <= reg_wdata[TOA_BITS-1:0];
      end
      if (write_tile) begin
        cfg_origin_col <= reg_wdata[7:0];
        cfg_origin_row <= reg_wdata[15:8];
        cfg_tile_shift <= reg_wdata[18:16];
      end
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_flush             <= 1'b0;
      cfg_readout_start     <= 1'b0;
      cfg_readout_clear     <= 1'b0;
      cfg_capture_arm       <= 1'b0;
      cfg_tick_write        <= 1'b0;
      cfg_time_adjust_valid <= 1'b0;
    end else begin
      cfg_flush             <= write_control && reg_wdata[0];
      cfg_readout_start     <= write_control && reg_wdata[1];
      cfg_capture_arm       <= write_control && reg_wdata[3];
      cfg_tick_write        <= write_tick;
      cfg_time_adjust_valid <= write_time_adjust;
      if (write_control && reg_wdata[1]) begin
        cfg_readout_clear <= reg_wdata[2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_count      <= '0;
      events_count    <= '0;
      overflows_count <= '0;
      binned_count    <= '0;
      unbinned_count  <= '0;
    end else begin
      if (hit_accepted) begin
        hits_count <= hits_count + 32'd1;
      end
      if (event_sent) begin
        events_count <= events_count + 32'd1;
      end
      if (overflow_close) begin
        overflows_count <= overflows_count + 32'd1;
      end
      if (event_binned) begin
        binned_count <= binned_count + 32'd1;
      end
      if (event_unbinned) begin
        unbinned_count <= unbinned_count + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TOF edges and offset table
  // ---------------------------------------------------------------------------

  // Each entry has its own clock gate and takes the write data directly,
  // since these registers change only on writes.
  for (genvar k = 0; k < TOF_EDGES; k++) begin : g_tof_edge
    logic                edge_write;
    logic                edge_clk;
    logic [TOA_BITS-1:0] edge_value;

    assign edge_write = write_strobe && (reg_addr == REG_TOF_EDGE + 12'(4 * k));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (edge_write),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_value <= TOA_BITS'(4096 * k);
      end else begin
        edge_value <= reg_wdata[TOA_BITS-1:0];
      end
    end

    assign tof_edges[k] = edge_value;
  end

  for (genvar i = 0; i < OFFSET_ENTRIES; i++) begin : g_offset
    logic       entry_write;
    logic       entry_clk;
    logic [7:0] entry_value;

    assign entry_write = write_strobe && (reg_addr == REG_OFFSET + 12'(4 * i));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= reg_wdata[7:0];
      end
    end

    assign offsets[i] = entry_value;
  end

  // ---------------------------------------------------------------------------
  // TOF edge copy in the histogram
  // ---------------------------------------------------------------------------

  logic tof_write;
  logic tof_clk;

  assign tof_write = write_strobe && tof_select;

  clock_gate u_tof_gate (
    .clk       (clk),
    .enable    (tof_write),
    .scan_en   (scan_en),
    .gated_clk (tof_clk)
  );

  always_ff @(posedge tof_clk) begin
    cfg_tof_index <= reg_addr[5:2];
    cfg_tof_value <= reg_wdata[TOA_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tof_write <= 1'b0;
    end else begin
      cfg_tof_write <= tof_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset read ports
  // ---------------------------------------------------------------------------

  // The entry is registered here and again in the lane, so that neither
  // the index nor the entry crosses the die in the same cycle as the table
  // select or the capture point arithmetic.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset_port
    logic [5:0] index;
    logic [7:0] entry;

    assign index = offset_index[lane*6 +: 6];

    always_ff @(posedge clk) begin
      entry <= offsets[index];
    end

    assign offset_entry[lane*8 +: 8] = entry;
  end

endmodule
