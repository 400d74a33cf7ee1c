// =============================================================================
// lane_cordic.sv             Principal axis by two CORDIC runs
// =============================================================================

module lane_cordic (
  input  logic               clk,
  input  logic               scan_en,

  // Sequence
  input  logic               capture,
  input  logic               start,
  input  logic               vector,
  input  logic               turn,
  input  logic               rotate,

  // Cxy in the cycle of capture, A = Cxx - Cyy in the cycle of start
  input  logic signed [57:0] product,
  input  logic [5:0]         product_width,

  // Axis in units of 1/16384, valid after the last rotate cycle
  output logic signed [17:0] axis_x,
  output logic signed [17:0] axis_y
);

  // ---------------------------------------------------------------------------
  // Angle table
  // ---------------------------------------------------------------------------

  localparam int ITERATIONS = 14;
  localparam int TURN_STEPS = 4;
  localparam int ROTATION_START = 9949;

  function automatic int angle_of(int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic signed [17:0] angle(logic [3:0] i);
    return 18'(angle_of(int'(i)));
  endfunction

  // Sum of the first steps of the rotation run for the directions in code,
  // the first direction in its most significant bit (1 for z >= 0).
  function automatic int turn_offset(int steps, int code);
    int offset;
    offset = 0;
    for (int i = 0; i < steps; i++) begin
      if (code[steps-1-i]) begin
        offset += angle_of(i);
      end else begin
        offset -= angle_of(i);
      end
    end
    return offset;
  endfunction

  // Point reached by the first TURN_STEPS rotation steps from (9949, 0)
  function automatic logic [35:0] turn_point(int code);
    int x;
    int y;
    int previous_x;
    x = ROTATION_START;
    y = 0;
    for (int i = 0; i < TURN_STEPS; i++) begin
      previous_x = x;
      if (code[TURN_STEPS-1-i]) begin
        x = x - (y >>> i);
        y = y + (previous_x >>> i);
      end else begin
        x = x + (y >>> i);
        y = y - (previous_x >>> i);
      end
    end
    return {18'(x), 18'(y)};
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic cordic_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (capture | start | vector | turn | rotate),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  // ---------------------------------------------------------------------------
  // Normalise and start the vectoring run
  // ---------------------------------------------------------------------------

  // B = 2 Cxy is kept shifted right by its own least shift. Shifting it
  // further once A is known gives the same floor as one shift of B.
  logic signed [13:0] short_b;
  logic [5:0]         b_shift;
  logic [5:0]         b_width;
  logic               b_zero;

  logic [5:0]         capture_width;
  logic [5:0]         capture_shift;
  logic [5:0]         width;
  logic [5:0]         shift;
  logic signed [13:0] shifted;
  logic signed [13:0] a;
  logic signed [13:0] b;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic signed [17:0] start_z;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;
  logic signed [17:0] first_z;

  // One shifter serves B in the capture cycle and A in the start cycle
  always_comb begin
    capture_width = product_width + 6'd1;
    capture_shift = capture_width > 6'd14 ? capture_width - 6'd14 : 6'd0;

    width = product_width > b_width ? product_width : b_width;
    shift = width > 6'd14 ? width - 6'd14 : 6'd0;

    if (capture) begin
      shifted = 14'($signed({product[56:0], 1'b0}) >>> capture_shift);
    end else begin
      shifted = 14'(product >>> shift);
    end
    a = shifted;
    b = short_b >>> (shift - b_shift);

    if (a >= 0) begin
      start_x = 18'(a);
      start_y = 18'(b);
      start_z = 18'sd0;
    end else if (b >= 0) begin
      start_x = 18'(b);
      start_y = -18'(a);
      start_z = 18'sd16384;
    end else begin
      start_x = -18'(b);
      start_y = 18'(a);
      start_z = -18'sd16384;
    end

    // Step 0 has no shift
    if (start_y >= 0) begin
      first_x = start_x + start_y;
      first_y = start_y - start_x;
      first_z = start_z + angle(4'd0);
    end else begin
      first_x = start_x - start_y;
      first_y = start_y + start_x;
      first_z = start_z - angle(4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Two steps a cycle
  // ---------------------------------------------------------------------------

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] z;
  logic [3:0]         index;
  logic               axis_zero;

  logic [3:0]         next_index;
  logic signed [17:0] middle_x;
  logic signed [17:0] middle_y;
  logic signed [17:0] middle_z;
  logic signed [17:0] step_x;
  logic signed [17:0] step_y;
  logic signed [17:0] step_z;
  logic               first_positive;
  logic               second_positive;

  // The vectoring run steps towards y = 0 and the rotation run towards
  // z = 0. Both right sides use the values from before the step.
  always_comb begin
    next_index = index + 4'd1;

    first_positive = vector ? y >= 0 : z < 0;
    if (first_positive) begin
      middle_x = x + (y >>> index);
      middle_y = y - (x >>> index);
      middle_z = z + angle(index);
    end else begin
      middle_x = x - (y >>> index);
      middle_y = y + (x >>> index);
      middle_z = z - angle(index);
    end

    second_positive = vector ? middle_y >= 0 : middle_z < 0;
    if (second_positive) begin
      step_x = middle_x + (middle_y >>> next_index);
      step_y = middle_y - (middle_x >>> next_index);
      step_z = middle_z + angle(next_index);
    end else begin
      step_x = middle_x - (middle_y >>> next_index);
      step_y = middle_y + (middle_x >>> next_index);
      step_z = middle_z - angle(next_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Turn from vectoring to rotation
  // ---------------------------------------------------------------------------

  // The last vectoring step only moves z. The first TURN_STEPS rotation
  // steps start from a constant point, so their directions come from
  // comparing theta with the partial angle sums and their result from a
  // table of 16 points.
  logic signed [17:0]        last_z;
  logic signed [17:0]        theta;
  logic [TURN_STEPS-1:0]     direction;
  logic signed [17:0]        turn_x;
  logic signed [17:0]        turn_y;
  logic signed [17:0]        turn_z;
  logic [(1<<TURN_STEPS)-2:0] above;

  always_comb begin
    last_z = y >= 0 ? z + angle(4'(ITERATIONS - 1)) : z - angle(4'(ITERATIONS - 1));
    theta  = last_z >>> 1;

    for (int level = 0; level < TURN_STEPS; level++) begin
      for (int code = 0; code < (1 << level); code++) begin
        above[(1 << level) - 1 + code] = theta >= 18'(turn_offset(level, code));
      end
    end

    direction = '0;
    for (int level = 0; level < TURN_STEPS; level++) begin
      direction = {direction[TURN_STEPS-2:0], above[(1 << level) - 1 + int'(direction)]};
    end

    turn_x = '0;
    turn_y = '0;
    turn_z = '0;
    for (int code = 0; code < (1 << TURN_STEPS); code++) begin
      if (int'(direction) == code) begin
        {turn_x, turn_y} = turn_point(code);
        turn_z           = theta - 18'(turn_offset(TURN_STEPS, code));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge cordic_clk) begin
    if (capture) begin
      short_b <= shifted;
      b_shift <= capture_shift;
      b_width <= capture_width;
      b_zero  <= product == '0;
    end

    if (start) begin
      x         <= first_x;
      y         <= first_y;
      z         <= first_z;
      index     <= 4'd1;
      axis_zero <= b_zero && product == '0;
    end else if (vector) begin
      x     <= step_x;
      y     <= step_y;
      z     <= step_z;
      index <= index + 4'd2;
    end else if (turn) begin
      x     <= turn_x;
      y     <= turn_y;
      z     <= turn_z;
      index <= 4'(TURN_STEPS);
    end else if (rotate) begin
      if (next_index == 4'(ITERATIONS - 1) && axis_zero) begin
        x <= 18'sd16384;
        y <= 18'sd0;
      end else begin
        x <= step_x;
        y <= step_y;
      end
      z     <= step_z;
      index <= index + 4'd2;
    end
  end

  assign axis_x = x;
  assign axis_y = y;

endmodule
