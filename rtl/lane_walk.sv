// =============================================================================
// lane_walk.sv               Entry-order read walk of a close lane
// =============================================================================

module lane_walk
  import posadas_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Pass control
  input  logic                       load,
  input  logic [ENTRIES-1:0]         load_mask,
  output logic                       last,

  // Fill read port into the builder
  output logic [ENTRY_BITS-1:0]      fill_index,
  input  logic [FILL_FIELD_W-1:0]    fill_data,

  // Reads
  output logic                       rd_en,
  output logic [1:0]                 rd_bank,
  output logic [PIX_ROW_BITS-1:0]    rd_row,
  output logic                       rd_first,
  input  logic                       rd_held
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | ENTRY_BITS'(entry);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic walk_clk;
  logic active;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load | active),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  // ---------------------------------------------------------------------------
  // Fill fetch
  // ---------------------------------------------------------------------------

  // An index leaves a flip-flop here, the builder registers the entry's fill
  // and start, and they are taken from its flip-flop one cycle later.
  logic [ENTRIES-1:0]    fetch_mask;
  logic [ENTRIES-1:0]    fetch_source;
  logic [ENTRIES-1:0]    fetch_pick;
  logic                  fetch_valid;
  logic                  arrive_valid;
  logic [ENTRY_BITS-1:0] arrive_index;
  logic                  fetch_issue;
  logic                  fetch_room;

  logic [2:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;

  assign fetch_source = load ? load_mask : fetch_mask;
  assign fetch_pick   = lowest_one(fetch_source);

  // Entries queued, in flight or taken by the cursor this cycle
  assign fetch_room  = 3'(queue_count) + 3'(fetch_valid) + 3'(arrive_valid) - 3'(queue_pop) < 3'(QUEUE_DEPTH);
  assign fetch_issue = (load || active) && fetch_source != '0 && (load || fetch_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid  <= fetch_issue;
      arrive_valid <= fetch_valid && !load;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load || fetch_issue) begin
      fetch_mask <= fetch_source & ~(fetch_issue ? fetch_pick : '0);
    end
    if (fetch_issue) begin
      fill_index <= encode(fetch_pick);
    end
    arrive_index <= fill_index;
  end

  // ---------------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] queue_index [QUEUE_DEPTH];
  logic [FILL_BITS-1:0]  queue_fill  [QUEUE_DEPTH];
  logic [1:0]            queue_start [QUEUE_DEPTH];
  logic [FILL_BITS-1:0]  arrive_fill;
  logic [1:0]            arrive_start;

  assign arrive_fill  = fill_data[FILL_BITS-1:0];
  assign arrive_start = fill_data[FILL_START_LO +: 2];

  // ---------------------------------------------------------------------------
  // Cursor
  // ---------------------------------------------------------------------------

  // The next word comes from the entry under the cursor, else from the head
  // of the queue, else from the fill arriving in this cycle.
  logic                  cursor_valid;
  logic [ENTRY_BITS-1:0] cursor_index;
  logic [FILL_BITS-1:0]  cursor_fill;
  logic [1:0]            cursor_start;
  logic [4:0]            cursor_word;

  logic                  from_queue;
  logic                  from_arrival;
  logic                  source_valid;
  logic [ENTRY_BITS-1:0] source_index;
  logic [FILL_BITS-1:0]  source_fill;
  logic [1:0]            source_start;
  logic [4:0]            source_word;
  logic                  advance;
  logic                  take;
  logic                  entry_end;
  logic                  more_entries;
  logic [1:0]            push_slot;

  assign from_queue   = !cursor_valid && queue_count != '0;
  assign from_arrival = !cursor_valid && queue_count == '0 && arrive_valid;
  assign source_valid = cursor_valid || from_queue || from_arrival;

  always_comb begin
    if (cursor_valid) begin
      source_index = cursor_index;
      source_fill  = cursor_fill;
      source_start = cursor_start;
      source_word  = cursor_word;
    end else if (from_queue) begin
      source_index = queue_index[0];
      source_fill  = queue_fill[0];
      source_start = queue_start[0];
      source_word  = '0;
    end else begin
      source_index = arrive_index;
      source_fill  = arrive_fill;
      source_start = arrive_start;
      source_word  = '0;
    end
  end

  // The request of each cycle is formed a cycle ahead, so that rd_en and
  // rd_row leave flip-flops. A held request stays in them.
  assign advance      = !rd_en || !rd_held;
  assign take         = advance && source_valid;
  assign entry_end    = FILL_BITS'(source_word) + FILL_BITS'(1) == source_fill;
  assign more_entries = (queue_count != '0 && !from_queue) || queue_count > 3'd1
                     || (arrive_valid && !from_arrival) || fetch_valid || fetch_mask != '0;

  assign queue_pop  = take && from_queue;
  assign queue_push = arrive_valid && !(take && from_arrival);
  assign push_slot  = 2'(queue_count - 3'(queue_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= '0;
      cursor_valid <= 1'b0;
    end else if (load) begin
      queue_count  <= '0;
      cursor_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (take) begin
        cursor_valid <= !entry_end;
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (queue_pop) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
        queue_index[slot] <= queue_index[slot+1];
        queue_fill[slot]  <= queue_fill[slot+1];
        queue_start[slot] <= queue_start[slot+1];
      end
    end
    if (queue_push) begin
      queue_index[push_slot] <= arrive_index;
      queue_fill[push_slot]  <= arrive_fill;
      queue_start[push_slot] <= arrive_start;
    end

    if (take) begin
      cursor_index <= source_index;
      cursor_fill  <= source_fill;
      cursor_start <= source_start;
      cursor_word  <= source_word + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic final_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else if (load) begin
      rd_en <= 1'b0;
    end else if (advance) begin
      rd_en <= source_valid;
    end
  end

  // Word k of an entry lies in bank (start + k) mod 4, row 8e + k / 4
  always_ff @(posedge walk_clk) begin
    if (take) begin
      rd_bank    <= source_start + source_word[1:0];
      rd_row     <= {source_index, source_word[4:2]};
      rd_first   <= source_word == '0;
      final_word <= entry_end && !more_entries;
    end
  end

  assign last = rd_en && !rd_held && final_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (last) begin
      active <= 1'b0;
    end
  end

endmodule
