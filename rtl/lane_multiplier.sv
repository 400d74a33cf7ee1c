// =============================================================================
// lane_multiplier.sv         Two-product difference in two stages
// =============================================================================

module lane_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Operands
  input  logic               operands_valid,
  input  logic signed [20:0] first_a,
  input  logic signed [36:0] first_b,
  input  logic signed [29:0] second_a,
  input  logic signed [28:0] second_b,

  // first_a * first_b - second_a * second_b, two cycles after the operands.
  // Every difference that the lane forms fits 58 bits.
  output logic signed [57:0] result,
  output logic [5:0]         result_width
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic partial_valid;
  logic multiplier_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operands_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (operands_valid | partial_valid),
    .scan_en   (scan_en),
    .gated_clk (multiplier_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: half products
  // ---------------------------------------------------------------------------

  // Each product is split at a multiplier bit so that a stage holds one
  // narrow multiplier and its carry-propagate adder.
  logic signed [48:0] first_low;
  logic signed [46:0] first_high;
  logic signed [44:0] second_low;
  logic signed [43:0] second_high;

  always_ff @(posedge multiplier_clk) begin
    first_low   <= $signed({1'b0, first_a[10:0]}) * first_b;
    first_high  <= $signed(first_a[20:11]) * first_b;
    second_low  <= $signed({1'b0, second_a[14:0]}) * second_b;
    second_high <= $signed(second_a[29:15]) * second_b;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum and signed width
  // ---------------------------------------------------------------------------

  logic signed [57:0] sum;
  logic [56:0]        sign_change;
  logic [5:0]         width;

  always_comb begin
    sum = 58'(first_low)
        + (58'(first_high) <<< 11)
        - 58'(second_low)
        - (58'(second_high) <<< 15);

    // Bit i is set where bits i and i + 1 differ, so the highest one gives
    // the number of bits that the signed value needs.
    sign_change = sum[56:0] ^ sum[57:1];
    width = 6'd1;
    for (int i = 0; i < 57; i++) begin
      if (sign_change[i]) begin
        width = 6'(i + 2);
      end
    end
  end

  always_ff @(posedge multiplier_clk) begin
    result       <= sum;
    result_width <= width;
  end

endmodule
