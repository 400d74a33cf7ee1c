// =============================================================================
// close_queue.sv             Closed cluster queue and lane dispatch
// =============================================================================

module close_queue
  import posadas_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Descriptors from the builder
  input  logic                       desc_valid,
  input  logic [DESC_W-1:0]          desc,

  // Lanes
  input  logic [LANES-1:0]           lane_idle,
  output logic [LANES-1:0]           lane_start,
  output logic [DESC_W-1:0]          lane_desc,
  input  logic [LANES-1:0]           lane_release_valid,
  input  logic [LANES*ENTRIES-1:0]   lane_release_mask,

  // Releases to the builder
  output logic                       release_valid,
  output logic [ENTRIES-1:0]         release_mask
);

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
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
  // Store
  // ---------------------------------------------------------------------------

  // Queued descriptors cover disjoint sets of entries, so each is filed under
  // its lowest entry, its lead. The ToA and overflow bit are kept at the lead,
  // every entry keeps the lead it belongs to, and the queue holds only leads.
  logic [ENTRIES-1:0]    arrival_mask;
  logic [ENTRY_BITS-1:0] arrival_lead;
  logic [ENTRIES-1:0]    queued;
  logic [ENTRY_BITS-1:0] lead_of       [ENTRIES];
  logic [TOA_BITS-1:0]   lead_toa      [ENTRIES];
  logic [ENTRIES-1:0]    lead_overflow;

  assign arrival_mask = desc[DESC_MASK_LO +: ENTRIES];
  assign arrival_lead = encode(lowest_one(arrival_mask));

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      lead_toa[arrival_lead]      <= desc[DESC_TOA_LO +: TOA_BITS];
      lead_overflow[arrival_lead] <= desc[DESC_OVERFLOW];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (arrival_mask[entry]) begin
          lead_of[entry] <= arrival_lead;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order of closing
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] order [ENTRIES];
  logic [ENTRY_BITS-1:0] write_ptr;
  logic [ENTRY_BITS-1:0] read_ptr;
  logic [ENTRY_BITS:0]   count;
  logic                  pop;
  logic [ENTRY_BITS-1:0] pop_lead;
  logic [ENTRIES-1:0]    pop_mask;

  assign pop_lead = order[read_ptr];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pop_mask[entry] = queued[entry] && (lead_of[entry] == pop_lead);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      order[write_ptr] <= arrival_lead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      queued    <= '0;
    end else begin
      if (desc_valid) begin
        write_ptr <= write_ptr + ENTRY_BITS'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + ENTRY_BITS'(1);
      end
      count  <= count + (ENTRY_BITS+1)'(desc_valid) - (ENTRY_BITS+1)'(pop);
      queued <= (queued & ~(pop ? pop_mask : '0)) | (desc_valid ? arrival_mask : '0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(desc_valid && count == (ENTRY_BITS+1)'(ENTRIES) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(desc_valid && |(arrival_mask & queued)));

  // ---------------------------------------------------------------------------
  // Head and dispatch
  // ---------------------------------------------------------------------------

  logic               head_valid;
  logic [LANES-1:0]   started;
  logic [LANES-1:0]   lane_free;
  logic [LANES-1:0]   lane_below;
  logic               dispatch;

  // A lane that was started in the last cycle is passed over, in case its
  // idle flag falls one cycle late.
  assign lane_free = lane_idle & ~started;

  always_comb begin
    lane_below = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_below[lane] = lane_below[lane-1] | lane_free[lane-1];
    end
  end

  assign dispatch   = head_valid && (lane_free != '0);
  assign lane_start = dispatch ? (lane_free & ~lane_below) : '0;
  assign pop        = (count != '0) && (!head_valid || dispatch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      lane_desc  <= '0;
      started    <= '0;
    end else begin
      started <= lane_start;
      if (pop) begin
        head_valid <= 1'b1;
        lane_desc  <= {lead_overflow[pop_lead], lead_toa[pop_lead], pop_mask};
      end else if (dispatch) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] release_any;

  always_comb begin
    release_any = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_release_valid[lane]) begin
        release_any = release_any | lane_release_mask[lane*ENTRIES +: ENTRIES];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_mask  <= '0;
    end else begin
      release_valid <= |lane_release_valid;
      release_mask  <= release_any;
    end
  end

endmodule
