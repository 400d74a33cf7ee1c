// =============================================================================
// lane_divider.sv            Radix-8 restoring divider by the charge
// =============================================================================

module lane_divider (
  input  logic        clk,
  input  logic        scan_en,

  // Divisor S0, or 2 S0 while double_divisor is high
  input  logic        set_divisor,
  input  logic [19:0] charge,
  input  logic        double_divisor,

  // A start or step cycle forms one quotient digit
  input  logic        start,
  input  logic        step,
  input  logic [20:0] start_remainder,
  input  logic [11:0] start_low,
  output logic [2:0]  digit,
  output logic [11:0] quotient
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic divider_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (set_divisor | start | step),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  // ---------------------------------------------------------------------------
  // Odd multiples of the charge
  // ---------------------------------------------------------------------------

  logic [19:0] multiple_1;
  logic [21:0] multiple_3;
  logic [22:0] multiple_5;
  logic [22:0] multiple_7;

  always_ff @(posedge divider_clk) begin
    if (set_divisor) begin
      multiple_1 <= charge;
      multiple_3 <= 22'(charge) + 22'({charge, 1'b0});
      multiple_5 <= 23'(charge) + 23'({charge, 2'b0});
      multiple_7 <= 23'({charge, 3'b0}) - 23'(charge);
    end
  end

  // ---------------------------------------------------------------------------
  // One digit
  // ---------------------------------------------------------------------------

  logic [20:0] remainder;
  logic [11:0] low;

  logic [20:0]      remainder_in;
  logic [11:0]      low_in;
  logic [23:0]      partial;
  logic [7:1][23:0] multiple;
  logic [23:0]      chosen;
  logic [20:0]      next_remainder;

  always_comb begin
    remainder_in = start ? start_remainder : remainder;
    low_in       = start ? start_low : low;
    partial      = {remainder_in, low_in[11:9]};

    multiple[1] = 24'(multiple_1);
    multiple[2] = 24'({multiple_1, 1'b0});
    multiple[3] = 24'(multiple_3);
    multiple[4] = 24'({multiple_1, 2'b0});
    multiple[5] = 24'(multiple_5);
    multiple[6] = 24'({multiple_3, 1'b0});
    multiple[7] = 24'(multiple_7);
    if (double_divisor) begin
      for (int j = 1; j < 8; j++) begin
        multiple[j] = {multiple[j][22:0], 1'b0};
      end
    end

    // The remainder stays below the divisor, so the digit is the number of
    // multiples that the partial remainder reaches.
    digit  = '0;
    chosen = '0;
    for (int j = 1; j < 8; j++) begin
      if (partial >= multiple[j]) begin
        digit  = 3'(j);
        chosen = multiple[j];
      end
    end
    next_remainder = 21'(partial - chosen);
  end

  always_ff @(posedge divider_clk) begin
    if (start || step) begin
      remainder <= next_remainder;
      low       <= {low_in[8:0], 3'b0};
      quotient  <= {start ? 9'd0 : quotient[8:0], digit};
    end
  end

endmodule
