// =============================================================================
// lane_moments.sv            Charge-weighted sums and pass 2 split terms
// =============================================================================

module lane_moments
  import posadas_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Words of both passes
  input  logic               clear,
  input  logic               word_valid,
  input  logic               second_pass,
  input  logic [27:0]        word,

  // Sums over the cluster. With at most 1024 words of ToT 1023, S0 is
  // below 2^20 and X, Y below 2^28.
  output logic [19:0]        charge,
  output logic [27:0]        sum_x,
  output logic [27:0]        sum_y,
  output logic signed [36:0] sum_difference,
  output logic [35:0]        sum_cross,
  output logic [10:0]        hits,
  output logic [1:0]         flags,

  // Pass 2 split terms S0 x - X and Y - S0 y, with the word's ToT
  output logic signed [28:0] split_u,
  output logic signed [28:0] split_v,
  output logic [9:0]         split_tot
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic products_valid;
  logic products_second;
  logic difference_valid;
  logic moments_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_valid   <= 1'b0;
      products_second  <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      products_valid   <= word_valid;
      products_second  <= second_pass;
      difference_valid <= products_valid && !products_second;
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
  logic [19:0] factor;

  assign column = word[PW_COL_HI:PW_COL_LO];
  assign row    = word[PW_ROW_HI:PW_ROW_LO];
  assign tot    = word[PW_TOT_HI:PW_TOT_LO];

  // Pass 2 weights the position by S0 in place of the ToT
  assign factor = second_pass ? charge : 20'(tot);

  logic [9:0]  word_tot;
  logic [7:0]  word_column;
  logic [7:0]  word_row;
  logic [27:0] word_x;
  logic [27:0] word_y;
  logic [1:0]  word_flags;

  always_ff @(posedge moments_clk) begin
    word_tot    <= tot;
    word_column <= column;
    word_row    <= row;
    word_x      <= factor * column;
    word_y      <= factor * row;
    word_flags  <= word[PW_FLAGS_HI:PW_FLAGS_LO];
  end

  // ---------------------------------------------------------------------------
  // Stage B: accumulate, or split terms in pass 2
  // ---------------------------------------------------------------------------

  logic [25:0]        moment_xy;
  logic signed [18:0] charge_difference;
  logic [8:0]         position_sum;
  logic signed [26:0] square_difference;

  // q x^2 - q y^2 is formed as (q x - q y)(x + y), one product in place of
  // two. Its magnitude stays below 1023 x 255^2, so 27 bits hold it.
  assign moment_xy         = word_x[17:0] * word_row;
  assign charge_difference = $signed({1'b0, word_x[17:0]}) - $signed({1'b0, word_y[17:0]});
  assign position_sum      = 9'(word_column) + 9'(word_row);
  assign square_difference = charge_difference * $signed({1'b0, position_sum});

  always_ff @(posedge moments_clk) begin
    if (clear) begin
      charge    <= '0;
      sum_x     <= '0;
      sum_y     <= '0;
      sum_cross <= '0;
      hits      <= '0;
      flags     <= '0;
    end else if (products_valid && !products_second) begin
      charge    <= charge + 20'(word_tot);
      sum_x     <= sum_x + word_x;
      sum_y     <= sum_y + word_y;
      sum_cross <= sum_cross + 36'(moment_xy);
      hits      <= hits + 11'd1;
      flags     <= flags | word_flags;
    end
  end

  always_ff @(posedge moments_clk) begin
    if (products_valid && products_second) begin
      split_u   <= $signed({1'b0, word_x}) - $signed({1'b0, sum_x});
      split_v   <= $signed({1'b0, sum_y}) - $signed({1'b0, word_y});
      split_tot <= word_tot;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: square difference
  // ---------------------------------------------------------------------------

  // The difference of the squares is summed a cycle after the other sums.
  // The lane takes it two cycles after them, so the extra stage costs no time.
  logic signed [26:0] difference;

  always_ff @(posedge moments_clk) begin
    if (products_valid && !products_second) begin
      difference <= square_difference;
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
