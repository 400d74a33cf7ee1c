// =============================================================================
// lane_moments.sv            Pass 1 charge-weighted sums
// =============================================================================

module lane_moments
  import posadas_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Words of pass 1
  input  logic               clear,
  input  logic               word_valid,
  input  logic [27:0]        word,

  // Sums over the cluster. With at most 1024 words of ToT 1023, S0 is
  // below 2^20 and X, Y below 2^28.
  output logic [19:0]        charge,
  output logic [27:0]        sum_x,
  output logic [27:0]        sum_y,
  output logic signed [36:0] sum_difference,
  output logic [35:0]        sum_cross,
  output logic [10:0]        hits,
  output logic [1:0]         flags
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic products_valid;
  logic difference_valid;
  logic moments_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_valid   <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      products_valid   <= word_valid;
      difference_valid <= products_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clear | word_valid | products_valid | difference_valid),
    .scan_en   (scan_en),
    .gated_clk (moments_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage A: charge times position
  // ---------------------------------------------------------------------------

  logic [7:0]  column;
  logic [7:0]  row;
  logic [9:0]  tot;

  assign column = word[PW_COL_HI:PW_COL_LO];
  assign row    = word[PW_ROW_HI:PW_ROW_LO];
  assign tot    = word[PW_TOT_HI:PW_TOT_LO];

  logic [9:0]  word_tot;
  logic [7:0]  word_column;
  logic [7:0]  word_row;
  logic [17:0] word_x;
  logic [17:0] word_y;
  logic [1:0]  word_flags;

  always_ff @(posedge moments_clk) begin
    word_tot    <= tot;
    word_column <= column;
    word_row    <= row;
    word_x      <= tot * column;
    word_y      <= tot * row;
    word_flags  <= word[PW_FLAGS_HI:PW_FLAGS_LO];
  end

  // ---------------------------------------------------------------------------
  // Stage B: accumulate
  // ---------------------------------------------------------------------------

  logic [25:0]        square_x;
  logic [25:0]        square_y;
  logic [25:0]        moment_xy;
  logic signed [26:0] difference;

  assign square_x  = word_x * word_column;
  assign square_y  = word_y * word_row;
  assign moment_xy = word_x * word_row;

  always_ff @(posedge moments_clk) begin
    if (clear) begin
      charge    <= '0;
      sum_x     <= '0;
      sum_y     <= '0;
      sum_cross <= '0;
      hits      <= '0;
      flags     <= '0;
    end else if (products_valid) begin
      charge    <= charge + 20'(word_tot);
      sum_x     <= sum_x + 28'(word_x);
      sum_y     <= sum_y + 28'(word_y);
      sum_cross <= sum_cross + 36'(moment_xy);
      hits      <= hits + 11'd1;
      flags     <= flags | word_flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: square difference
  // ---------------------------------------------------------------------------

  // The difference of the squares is summed a cycle after the other sums.
  // The lane reads it one step after them, so the extra stage costs no time.
  always_ff @(posedge moments_clk) begin
    if (products_valid) begin
      difference <= $signed({1'b0, square_x}) - $signed({1'b0, square_y});
    end
  end

  always_ff @(posedge moments_clk) begin
    if (clear) begin
      sum_difference <= '0;
    end else if (difference_valid) begin
      sum_difference <= sum_difference + 37'(difference);
    end
  end

endmodule
