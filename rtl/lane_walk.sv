// =============================================================================
// lane_walk.sv               Per-bank read cursors of a close lane
// =============================================================================

module lane_walk
  import posadas_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Pass control
  input  logic                       load,
  input  logic [ENTRIES-1:0]         load_mask,
  input  logic [ENTRIES*8-1:0]       entry_fill,
  output logic                       last,

  // Reads
  input  logic [1:0]                 read_phase,
  output logic [1:0]                 rd_bank,
  output logic                       rd_en,
  output logic [PIX_ROW_BITS-1:0]    rd_row
);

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
  // Words of each entry by bank
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][FILL_BITS-1:0] fill;
  logic [ENTRIES-1:0][1:0]           start_bank;
  logic [ENTRIES-1:0][1:0]           offset;
  logic [1:0]                        bank_offset;
  logic [PIX_BANKS-1:0][ENTRIES-1:0] present;
  logic [ENTRIES-1:0][2:0]           final_row;
  logic [1:0]                        next_bank;

  // The request of each cycle is formed a cycle ahead, for the bank that the
  // lane owns next, so that rd_en and rd_row leave flip-flops. The cursor of
  // that bank is not moved in the cycle that looks at it, because the lane
  // owns another bank then.
  assign next_bank = read_phase + 2'(LANE_INDEX + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank <= 2'(LANE_INDEX);
    end else begin
      rd_bank <= next_bank;
    end
  end

  // Word k of an entry lies in bank (start + k) mod 4, so bank b holds the
  // words k = j, j + 4, ... below fill, with j = (b - start) mod 4.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e]       = entry_fill[e*FILL_FIELD_W +: FILL_BITS];
      start_bank[e] = entry_fill[e*FILL_FIELD_W + FILL_START_LO +: 2];
      for (int b = 0; b < PIX_BANKS; b++) begin
        bank_offset   = 2'(b) - start_bank[e];
        present[b][e] = fill[e] > FILL_BITS'(bank_offset);
      end
      offset[e]    = next_bank - start_bank[e];
      final_row[e] = 3'((fill[e] - 6'd1 - FILL_BITS'(offset[e])) >> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor of the next owned bank
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] remaining [PIX_BANKS];
  logic [2:0]         row       [PIX_BANKS];

  logic [ENTRIES-1:0] next_current;
  logic [2:0]         next_row;
  logic [ENTRIES-1:0] next_lowest;
  logic [4:0]         next_entry;
  logic [2:0]         next_final_row;
  logic               next_entry_done;
  logic               next_bank_done;
  logic               next_active;

  always_comb begin
    if (load) begin
      next_current = load_mask & present[next_bank];
      next_row     = '0;
    end else begin
      next_current = remaining[next_bank];
      next_row     = row[next_bank];
    end
    next_lowest    = next_current & (~next_current + 1'b1);
    next_entry     = '0;
    next_final_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (next_lowest[e]) begin
        next_entry     = 5'(e);
        next_final_row = final_row[e];
      end
    end
    next_entry_done = next_row == next_final_row;

    // Cursor empty after that cycle's read
    next_bank_done = next_current == '0
                  || (next_entry_done && (next_current & (next_current - 1'b1)) == '0);
  end

  assign next_active = load || (active && !last);

  // ---------------------------------------------------------------------------
  // Request of the owned bank
  // ---------------------------------------------------------------------------

  logic               entry_done;
  logic               bank_done;
  logic [ENTRIES-1:0] after_read;
  logic               others_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= next_active && next_current != '0;
    end
  end

  always_ff @(posedge walk_clk) begin
    rd_row     <= {next_entry, next_row};
    entry_done <= next_entry_done;
    bank_done  <= next_bank_done;
    after_read <= next_current & ~next_lowest;
  end

  always_comb begin
    others_done = 1'b1;
    for (int b = 0; b < PIX_BANKS; b++) begin
      if (2'(b) != rd_bank && remaining[b] != '0) begin
        others_done = 1'b0;
      end
    end
  end

  assign last = active && bank_done && others_done;

  // ---------------------------------------------------------------------------
  // Cursor update
  // ---------------------------------------------------------------------------

  always_ff @(posedge walk_clk) begin
    if (load) begin
      for (int b = 0; b < PIX_BANKS; b++) begin
        remaining[b] <= load_mask & present[b];
        row[b]       <= '0;
      end
    end else if (rd_en) begin
      if (entry_done) begin
        remaining[rd_bank] <= after_read;
        row[rd_bank]       <= '0;
      end else begin
        row[rd_bank]       <= row[rd_bank] + 3'd1;
      end
    end
  end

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
