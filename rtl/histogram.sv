// =============================================================================
// histogram.sv               Time-of-flight histogram, update and readout
// =============================================================================

module histogram
  import posadas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Time
  input  logic                          t0,
  input  logic [TOA_BITS-1:0]           time_now,

  // Transferred events
  input  logic                          event_valid,
  input  logic [EVENT_W-1:0]            event_word,
  output logic                          event_space,

  // Configuration
  input  logic [7:0]                    cfg_origin_col,
  input  logic [7:0]                    cfg_origin_row,
  input  logic [2:0]                    cfg_tile_shift,
  input  logic [TOF_EDGES*TOA_BITS-1:0] cfg_tof_edges,
  input  logic                          cfg_readout_start,
  input  logic                          cfg_readout_clear,

  // Histogram stream
  output logic                          hist_valid,
  input  logic                          hist_ready,
  output logic [31:0]                   hist_data,

  // Status
  output logic                          readout_busy,
  output logic                          sweep_busy,
  output logic                          event_binned,
  output logic                          event_unbinned,
  output logic                          t0_latest_valid,
  output logic                          t0_previous_valid,
  output logic                          t0_latest_expired,
  output logic [TOA_BITS-1:0]           t0_latest,
  output logic [TOA_BITS-1:0]           t0_previous
);

  localparam int QUEUE_DEPTH    = 8;
  localparam int QUEUE_PTR_BITS = 3;
  localparam int PORT_EVENTS    = 4;
  localparam int PIN_DEPTH      = 4;
  localparam int PIN_LEVEL_BITS = 3;

  // ---------------------------------------------------------------------------
  // t0 latches
  // ---------------------------------------------------------------------------

  logic t0_previous_expired;

  hist_t0_frame u_t0_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .t0               (t0),
    .time_now         (time_now),
    .latest_valid     (t0_latest_valid),
    .latest_expired   (t0_latest_expired),
    .latest           (t0_latest),
    .previous_valid   (t0_previous_valid),
    .previous_expired (t0_previous_expired),
    .previous         (t0_previous)
  );

  // ---------------------------------------------------------------------------
  // Bin mapping
  // ---------------------------------------------------------------------------

  logic        bin_valid;
  logic [11:0] bin;

  hist_bin_map u_bin_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_word       (event_word),
    .latest_valid     (t0_latest_valid),
    .latest_expired   (t0_latest_expired),
    .latest           (t0_latest),
    .previous_valid   (t0_previous_valid),
    .previous_expired (t0_previous_expired),
    .previous         (t0_previous),
    .cfg_origin_col   (cfg_origin_col),
    .cfg_origin_row   (cfg_origin_row),
    .cfg_tile_shift   (cfg_tile_shift),
    .cfg_tof_edges    (cfg_tof_edges),
    .bin_valid        (bin_valid),
    .bin              (bin),
    .event_binned     (event_binned),
    .event_unbinned   (event_unbinned)
  );

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  logic [11:0]               queue_bin [QUEUE_DEPTH];
  logic [QUEUE_PTR_BITS-1:0] queue_write_ptr;
  logic [QUEUE_PTR_BITS-1:0] queue_read_ptr;
  logic [QUEUE_PTR_BITS:0]   queue_count;
  logic [QUEUE_PTR_BITS:0]   queue_count_next;
  logic [11:0]               head_bin;
  logic                      issue_event;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic        slot_clk;
    logic [11:0] slot_bin;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (bin_valid && queue_write_ptr == QUEUE_PTR_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bin <= bin;
    end

    assign queue_bin[slot] = slot_bin;
  end

  assign head_bin = queue_bin[queue_read_ptr];

  always_comb begin
    queue_count_next = queue_count;
    if (bin_valid && !issue_event) begin
      queue_count_next = queue_count + 1'b1;
    end else if (issue_event && !bin_valid) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (bin_valid) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (issue_event) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count_next;
      assert (!(bin_valid && queue_count == (QUEUE_PTR_BITS + 1)'(QUEUE_DEPTH)));
    end
  end

  // event_space is high when the queue can take every event in the map stage
  // and the queue, the PORT_EVENTS that the event output may still deliver
  // (two in its skid buffer, one on its pins, one in its transferred copy)
  // and one more. The event output moves an event into its skid buffer only
  // while event_space is high, so a transferred event always finds a slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_space <= 1'b0;
    end else begin
      event_space <= (queue_count_next + (QUEUE_PTR_BITS + 1)'(event_valid))
                     <= (QUEUE_PTR_BITS + 1)'(QUEUE_DEPTH - PORT_EVENTS - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Readout sequencer
  // ---------------------------------------------------------------------------

  logic                      readout_clear_mode;
  logic [11:0]               readout_index;
  logic                      readout_issued_all;
  logic                      readout_drained;
  logic                      issue_readout;
  logic [PIN_LEVEL_BITS-1:0] pin_level;
  logic                      pin_valid;

  logic                      read_valid;
  logic                      read_readout;
  logic                      write_valid;
  logic                      write_readout;

  assign readout_drained = readout_issued_all
                         & ~(read_valid & read_readout)
                         & ~(write_valid & write_readout)
                         & (pin_level == '0)
                         & ~pin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy       <= 1'b0;
      readout_clear_mode <= 1'b0;
      readout_index      <= '0;
      readout_issued_all <= 1'b0;
    end else if (!readout_busy) begin
      if (cfg_readout_start) begin
        readout_busy       <= 1'b1;
        readout_clear_mode <= cfg_readout_clear;
        readout_index      <= '0;
        readout_issued_all <= 1'b0;
      end
    end else begin
      if (issue_readout) begin
        readout_index <= readout_index + 1'b1;
        if (readout_index == '1) begin
          readout_issued_all <= 1'b1;
        end
      end
      if (readout_drained) begin
        readout_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic        write_store;
  logic [11:0] write_bin;
  logic        store_busy;
  logic        event_ok;
  logic        readout_ok;
  logic        readout_room;
  logic        last_readout;
  logic        issue;
  logic [11:0] issue_bin;

  assign store_busy = write_valid & write_store;

  // Room in the pin stage is counted for every readout word already issued,
  // because the pipeline never stalls once an operation has been issued.
  assign readout_room = (pin_level
                         + PIN_LEVEL_BITS'(read_valid & read_readout)
                         + PIN_LEVEL_BITS'(write_valid & write_readout))
                        < PIN_LEVEL_BITS'(PIN_DEPTH);

  assign event_ok   = (queue_count != '0)
                    & ~(store_busy & (write_bin[2:0] == head_bin[2:0]))
                    & ~sweep_busy;
  assign readout_ok = readout_busy & ~readout_issued_all & readout_room
                    & ~(store_busy & (write_bin[2:0] == readout_index[2:0]))
                    & ~sweep_busy;

  assign issue_event   = event_ok & (~readout_ok | last_readout);
  assign issue_readout = readout_ok & (~event_ok | ~last_readout);
  assign issue         = issue_event | issue_readout;
  assign issue_bin     = issue_readout ? readout_index : head_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_readout <= 1'b0;
    end else begin
      if (issue) begin
        last_readout <= issue_readout;
      end
      assert (!(issue && store_busy && write_bin[2:0] == issue_bin[2:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic        read_clk;
  logic        read_clear;
  logic [11:0] read_bin;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bin     <= issue_bin;
    read_readout <= issue_readout;
    read_clear   <= readout_clear_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic                write_clk;
  logic                forward;
  logic [HIST_BANKS:0] write_pick;
  logic                last_clk;
  logic [31:0]         last_value;
  logic [31:0]         bank_read_data [HIST_BANKS];
  logic [31:0]         read_value;
  logic [31:0]         write_result;
  logic [31:0]         store_data;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The operation one ahead writes its bin after this one has read it, so a
  // match takes that operation's result in place of the bank data. The pick
  // is one-hot over the banks and the forwarded value (top bit), decided a
  // cycle early to keep the select off the read-modify-write path.
  assign forward = write_valid & (write_bin == read_bin);

  always_ff @(posedge write_clk) begin
    write_bin     <= read_bin;
    write_readout <= read_readout;
    write_store   <= ~read_readout | read_clear;

    write_pick[HIST_BANKS] <= forward;
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      write_pick[bank] <= ~forward & (read_bin[2:0] == 3'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_comb begin
    read_value = write_pick[HIST_BANKS] ? last_value : '0;
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      read_value = read_value | (write_pick[bank] ? bank_read_data[bank] : '0);
    end
  end

  always_comb begin
    if (write_readout) begin
      write_result = write_store ? '0 : read_value;
    end else if (read_value == '1) begin
      write_result = read_value;
    end else begin
      write_result = read_value + 1'b1;
    end
  end

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_value <= write_result;
  end

  assign store_data = sweep_busy ? '0 : write_result;

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

  logic [HIST_ROW_BITS-1:0] sweep_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row  <= '0;
    end else begin
      if (sweep_busy) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == '1) begin
          sweep_busy <= 1'b0;
        end
      end
      assert (!(event_valid && sweep_busy));
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < HIST_BANKS; bank++) begin : g_bank
    logic                     store_here;
    logic                     fetch_here;
    logic [HIST_ROW_BITS-1:0] row;

    assign store_here = store_busy & (write_bin[2:0] == 3'(bank));
    assign fetch_here = issue & (issue_bin[2:0] == 3'(bank));
    assign row        = sweep_busy ? sweep_row
                      : store_here ? write_bin[11:3]
                      : issue_bin[11:3];

    sram_hist_bank u_bank (
      .clk     (clk),
      .enable  (sweep_busy | store_here | fetch_here),
      .write   (sweep_busy | store_here),
      .addr    (row),
      .wr_data (store_data),
      .rd_data (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  stream_pin_stage #(
    .WIDTH (32),
    .DEPTH (PIN_DEPTH)
  ) u_pins (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (write_valid & write_readout),
    .in_data   (read_value),
    .level     (pin_level),
    .out_valid   (hist_valid),
    .out_ready   (hist_ready),
    .out_data    (hist_data),
    .shown_valid (pin_valid)
  );

endmodule
