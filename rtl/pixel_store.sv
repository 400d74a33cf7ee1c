// =============================================================================
// pixel_store.sv             Four pixel banks and lane read rotation
// =============================================================================

module pixel_store
  import posadas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Builder writes
  input  logic                          wr_en,
  input  logic [1:0]                    wr_bank,
  input  logic [PIX_ROW_BITS-1:0]       wr_row,
  input  logic [31:0]                   wr_data,

  // Lane reads
  output logic [1:0]                    read_phase,
  input  logic [LANES-1:0]              rd_en,
  input  logic [LANES*PIX_ROW_BITS-1:0] rd_row,
  output logic [LANES*32-1:0]           rd_data
);

  // ---------------------------------------------------------------------------
  // Read rotation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= '0;
    end else begin
      read_phase <= read_phase + 2'd1;
    end
  end

  // Lane L owns bank (phase + L) mod 4, so bank b belongs to lane
  // (b - phase) mod 4, and to no lane when that is LANES or above.
  logic [PIX_BANKS-1:0]                   bank_rd_en;
  logic [PIX_BANKS-1:0][PIX_ROW_BITS-1:0] bank_rd_row;
  logic [1:0]                             owner;

  always_comb begin
    for (int b = 0; b < PIX_BANKS; b++) begin
      owner          = 2'(b) - read_phase;
      bank_rd_en[b]  = 1'b0;
      bank_rd_row[b] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (owner == 2'(lane)) begin
          bank_rd_en[b]  = rd_en[lane];
          bank_rd_row[b] = rd_row[lane*PIX_ROW_BITS +: PIX_ROW_BITS];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [PIX_BANKS-1:0][31:0] bank_rd_data;

  for (genvar b = 0; b < PIX_BANKS; b++) begin : g_bank
    sram_pixel_bank u_bank (
      .clk     (clk),
      .wr_en   (wr_en && wr_bank == 2'(b)),
      .wr_addr (wr_row),
      .wr_data (wr_data),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_row[b]),
      .rd_data (bank_rd_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data to the lane that asked two cycles earlier
  // ---------------------------------------------------------------------------

  // The macro takes the address at the end of the request cycle and the
  // wrapper registers its data one cycle later, when the phase has moved on
  // by two.
  logic [1:0] source_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_bank = read_phase + 2'(lane + 2);
      rd_data[lane*32 +: 32] = bank_rd_data[source_bank];
    end
  end

endmodule
