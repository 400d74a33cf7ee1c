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
  input  logic                          cfg_tof_write,
  input  logic [3:0]                    cfg_tof_index,
  input  logic [TOA_BITS-1:0]           cfg_tof_value,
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
  localparam int PIN_DEPTH      = 6;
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
    .cfg_tof_write    (cfg_tof_write),
    .cfg_tof_index    (cfg_tof_index),
    .cfg_tof_value    (cfg_tof_value),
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
  logic [3:0]                readout_flight;

  logic                      op_valid;
  logic [1:0]                op_kind;
  logic [2:0]                op_bank;
  logic [HIST_ROW_BITS-1:0]  op_row;
  logic                      op_readout;
  logic                      read_valid;
  logic                      read_store;
  logic                      read_readout;
  logic [2:0]                read_bank;
  logic                      modify_readout;
  logic                      return_valid;
  logic [31:0]               return_word;

  // Readout words between issue and the pin stage
  assign readout_flight = 4'(op_valid & op_readout)
                        + 4'(read_valid & read_readout)
                        + 4'(modify_readout)
                        + 4'(return_valid);

  assign readout_drained = readout_issued_all
                         & (readout_flight == '0)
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

  logic                     bank_held;
  logic                     event_ok;
  logic                     readout_ok;
  logic                     readout_room;
  logic                     last_readout;
  logic                     issue;
  logic [11:0]              issue_bin;
  logic [1:0]               issue_kind;
  logic [HIST_ROW_BITS-1:0] sweep_row;

  // An operation issued now would read its bank in the cycle that the
  // operation issued two cycles ago writes it back.
  assign bank_held = read_valid & read_store;

  // Room in the pin stage is counted for every readout word already issued,
  // because the pipeline never stalls once an operation has been issued.
  assign readout_room = (4'(pin_level) + readout_flight) < 4'(PIN_DEPTH);

  assign event_ok   = (queue_count != '0)
                    & ~(bank_held & (read_bank == head_bin[2:0]))
                    & ~sweep_busy;
  assign readout_ok = readout_busy & ~readout_issued_all & readout_room
                    & ~(bank_held & (read_bank == readout_index[2:0]))
                    & ~sweep_busy;

  assign issue_event   = event_ok & (~readout_ok | last_readout);
  assign issue_readout = readout_ok & (~event_ok | ~last_readout);
  assign issue         = issue_event | issue_readout;
  assign issue_bin     = issue_readout ? readout_index : head_bin;
  assign issue_kind    = !issue_readout     ? HIST_OP_UPDATE
                       : readout_clear_mode ? HIST_OP_CLEAR
                       :                      HIST_OP_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_readout <= 1'b0;
    end else begin
      if (issue) begin
        last_readout <= issue_readout;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation bus
  // ---------------------------------------------------------------------------

  logic op_clk;

  clock_gate u_op_gate (
    .clk       (clk),
    .enable    (issue | sweep_busy),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind <= sweep_busy ? HIST_OP_SWEEP : issue_kind;
    op_bank <= issue_bin[2:0];
    op_row  <= sweep_busy ? sweep_row : issue_bin[11:3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue | sweep_busy;
    end
  end

  assign op_readout = (op_kind == HIST_OP_READ) | (op_kind == HIST_OP_CLEAR);

  // ---------------------------------------------------------------------------
  // Operations in the banks
  // ---------------------------------------------------------------------------

  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank    <= op_bank;
    read_store   <= (op_kind == HIST_OP_UPDATE) | (op_kind == HIST_OP_CLEAR);
    read_readout <= op_readout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      modify_readout <= 1'b0;
      return_valid   <= 1'b0;
    end else begin
      read_valid     <= op_valid;
      modify_readout <= read_valid & read_readout;
      return_valid   <= modify_readout;
      assert (!(issue && bank_held && read_bank == issue_bin[2:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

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

  logic [31:0] readout_chain [HIST_BANKS+1];

  assign readout_chain[0] = '0;

  for (genvar bank = 0; bank < HIST_BANKS; bank++) begin : g_bank
    sram_hist_bank #(
      .BANK (bank)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .op_valid    (op_valid),
      .op_kind     (op_kind),
      .op_bank     (op_bank),
      .op_row      (op_row),
      .readout_in  (readout_chain[bank]),
      .readout_out (readout_chain[bank+1])
    );
  end

  assign return_word = readout_chain[HIST_BANKS];

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  stream_pin_stage #(
    .WIDTH (32),
    .DEPTH (PIN_DEPTH)
  ) u_pins (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (return_valid),
    .in_data     (return_word),
    .level       (pin_level),
    .out_valid   (hist_valid),
    .out_ready   (hist_ready),
    .out_data    (hist_data),
    .shown_valid (pin_valid)
  );

endmodule
