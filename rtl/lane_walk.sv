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

  // The owned bank is registered from the phase of the previous cycle so
  // that the cursor logic does not wait for the pixel store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank <= 2'(LANE_INDEX);
    end else begin
      rd_bank <= read_phase + 2'(LANE_INDEX + 1);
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
      offset[e]    = rd_bank - start_bank[e];
      final_row[e] = 3'((fill[e] - 6'd1 - FILL_BITS'(offset[e])) >> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor of the owned bank
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] remaining [PIX_BANKS];
  logic [2:0]         row       [PIX_BANKS];

  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0] lowest;
  logic [4:0]         entry;
  logic [2:0]         entry_final_row;
  logic               entry_done;
  logic               bank_done;
  logic               others_done;

  always_comb begin
    current         = remaining[rd_bank];
    lowest          = current & (~current + 1'b1);
    entry           = '0;
    entry_final_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lowest[e]) begin
        entry           = 5'(e);
        entry_final_row = final_row[e];
      end
    end
    entry_done = row[rd_bank] == entry_final_row;

    // Cursors empty after this cycle's read
    bank_done   = current == '0 || (entry_done && (current & (current - 1'b1)) == '0);
    others_done = 1'b1;
    for (int b = 0; b < PIX_BANKS; b++) begin
      if (2'(b) != rd_bank && remaining[b] != '0) begin
        others_done = 1'b0;
      end
    end
  end

  assign rd_en  = active && current != '0;
  assign rd_row = {entry, row[rd_bank]};
  assign last   = active && bank_done && others_done;

  always_ff @(posedge walk_clk) begin
    if (load) begin
      for (int b = 0; b < PIX_BANKS; b++) begin
        remaining[b] <= load_mask & present[b];
        row[b]       <= '0;
      end
    end else if (rd_en) begin
      if (entry_done) begin
        remaining[rd_bank] <= current & ~lowest;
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
