// =============================================================================
// pixel_store.sv             Four pixel banks and lane read ports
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
  input  logic [LANES-1:0]              rd_en,
  input  logic [LANES*2-1:0]            rd_bank,
  input  logic [LANES*PIX_ROW_BITS-1:0] rd_row,
  input  logic [LANES-1:0]              rd_first,
  output logic [LANES-1:0]              rd_held,
  output logic [LANES*32-1:0]           rd_data
);

  // ---------------------------------------------------------------------------
  // Entry start order
  // ---------------------------------------------------------------------------

  // earlier[i][j] is set when lane i started its current entry before lane j.
  // A held request repeats its first word, which is not a new start.
  logic [LANES-1:0][LANES-1:0] earlier;
  logic [LANES-1:0]            was_held;
  logic [LANES-1:0]            entry_start;

  assign entry_start = rd_en & rd_first & ~was_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_held <= '0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          earlier[i][j] <= i < j;
        end
      end
    end else begin
      was_held <= rd_held;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (entry_start[j] && !entry_start[i]) begin
            earlier[i][j] <= 1'b1;
          end else if (entry_start[i] && !entry_start[j]) begin
            earlier[i][j] <= 1'b0;
          end else if (entry_start[i] && entry_start[j]) begin
            earlier[i][j] <= i < j;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port grants
  // ---------------------------------------------------------------------------

  // Among the lanes that ask for one bank, the one that started its entry
  // first takes port 1 and the next takes port 0. A write deferred from the
  // previous cycle takes port 0 ahead of any read.
  logic [LANES-1:0][1:0]               lane_bank;
  logic [LANES-1:0][1:0]               rank;
  logic [LANES-1:0]                    on_port1;
  logic [LANES-1:0]                    on_port0;

  logic                                hold_valid;
  logic [1:0]                          hold_bank;
  logic [PIX_ROW_BITS-1:0]             hold_row;
  logic [31:0]                         hold_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = rd_bank[lane*2 +: 2];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && rd_en[other] && lane_bank[other] == lane_bank[lane]
            && earlier[other][lane] && rank[lane] != 2'd2) begin
          rank[lane] = rank[lane] + 2'd1;
        end
      end
      on_port1[lane] = rd_en[lane] && rank[lane] == 2'd0;
      on_port0[lane] = rd_en[lane] && rank[lane] == 2'd1
                    && !(hold_valid && hold_bank == lane_bank[lane]);
      rd_held[lane]  = rd_en[lane] && !on_port1[lane] && !on_port0[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------

  logic [PIX_BANKS-1:0]                   port1_en;
  logic [PIX_BANKS-1:0][PIX_ROW_BITS-1:0] port1_row;
  logic [PIX_BANKS-1:0]                   port0_en;
  logic [PIX_BANKS-1:0]                   port0_write;
  logic [PIX_BANKS-1:0][PIX_ROW_BITS-1:0] port0_row;
  logic [PIX_BANKS-1:0][31:0]             port0_data;
  logic [PIX_BANKS-1:0]                   port0_read;
  logic                                   defer;

  always_comb begin
    defer = 1'b0;
    for (int b = 0; b < PIX_BANKS; b++) begin
      port1_en[b]   = 1'b0;
      port1_row[b]  = '0;
      port0_read[b] = 1'b0;
      port0_row[b]  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_bank[lane] == 2'(b) && on_port1[lane]) begin
          port1_en[b]  = 1'b1;
          port1_row[b] = rd_row[lane*PIX_ROW_BITS +: PIX_ROW_BITS];
        end
        if (lane_bank[lane] == 2'(b) && on_port0[lane]) begin
          port0_read[b] = 1'b1;
          port0_row[b]  = rd_row[lane*PIX_ROW_BITS +: PIX_ROW_BITS];
        end
      end

      // Port 0: deferred write, second read, then this cycle's write
      port0_write[b] = 1'b0;
      port0_data[b]  = wr_data;
      if (hold_valid && hold_bank == 2'(b)) begin
        port0_write[b] = 1'b1;
        port0_row[b]   = hold_row;
        port0_data[b]  = hold_data;
      end else if (!port0_read[b] && wr_en && wr_bank == 2'(b)) begin
        port0_write[b] = 1'b1;
        port0_row[b]   = wr_row;
      end
      port0_en[b] = port0_write[b] || port0_read[b];

      if (wr_en && wr_bank == 2'(b) && (port0_read[b] || (hold_valid && hold_bank == 2'(b)))) begin
        defer = 1'b1;
      end
    end
  end

  // A deferred write is always done in the next cycle. The lanes read only
  // closed entries, which no hit has written for several cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= defer;
    end
  end

  always_ff @(posedge clk) begin
    if (defer) begin
      hold_bank <= wr_bank;
      hold_row  <= wr_row;
      hold_data <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [PIX_BANKS-1:0][31:0] port1_rd_data;
  logic [PIX_BANKS-1:0][31:0] port0_rd_data;

  for (genvar b = 0; b < PIX_BANKS; b++) begin : g_bank
    sram_pixel_bank u_bank (
      .clk           (clk),
      .port0_en      (port0_en[b]),
      .port0_write   (port0_write[b]),
      .port0_addr    (port0_row[b]),
      .port0_wr_data (port0_data[b]),
      .port0_rd_data (port0_rd_data[b]),
      .port1_en      (port1_en[b]),
      .port1_addr    (port1_row[b]),
      .port1_rd_data (port1_rd_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data to each lane two cycles after its request
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][1:0] request_bank;
  logic [LANES-1:0]      request_port0;
  logic [LANES-1:0][1:0] data_bank;
  logic [LANES-1:0]      data_port0;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_bank[lane]  <= lane_bank[lane];
      request_port0[lane] <= on_port0[lane];
      data_bank[lane]     <= request_bank[lane];
      data_port0[lane]    <= request_port0[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (data_port0[lane]) begin
        rd_data[lane*32 +: 32] = port0_rd_data[data_bank[lane]];
      end else begin
        rd_data[lane*32 +: 32] = port1_rd_data[data_bank[lane]];
      end
    end
  end

endmodule
