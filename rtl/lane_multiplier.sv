// =============================================================================
// lane_multiplier.sv         Two-product difference on two 16-bit units
// =============================================================================

module lane_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Operands
  input  logic               operands_valid,
  input  logic               high_half,
  input  logic signed [15:0] first_a,
  input  logic signed [36:0] first_b,
  input  logic signed [15:0] second_a,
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
  logic partial_high;
  logic multiplier_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_high  <= 1'b0;
    end else begin
      partial_valid <= operands_valid;
      partial_high  <= high_half;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (operands_valid | partial_valid),
    .scan_en   (scan_en),
    .gated_clk (multiplier_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: products
  // ---------------------------------------------------------------------------

  logic signed [52:0] first_product;
  logic signed [44:0] second_product;

  always_ff @(posedge multiplier_clk) begin
    first_product  <= first_a * first_b;
    second_product <= second_a * second_b;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum and signed width
  // ---------------------------------------------------------------------------

  // An operand wider than 16 bits is split at bit 15 and issued on two
  // consecutive cycles, low half first. The high half is then added at 2^15
  // to the low half that the result register still holds.
  logic signed [57:0] difference;
  logic signed [57:0] sum;
  logic [56:0]        sign_change;
  logic [5:0]         width;

  always_comb begin
    difference = 58'(first_product) - 58'(second_product);
    if (partial_high) begin
      sum = result + (difference <<< 15);
    end else begin
      sum = difference;
    end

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
