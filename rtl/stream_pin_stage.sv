// =============================================================================
// stream_pin_stage.sv        Output pin flip-flops behind a skid buffer
// =============================================================================

module stream_pin_stage #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Upstream
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  output logic [$clog2(DEPTH+1)-1:0] level,

  // Pins
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  // Copy of out_valid for the logic behind the pins
  output logic                       shown_valid
);

  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic                  filled;
  logic                  pop;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // The upstream side sees only the registered level, so out_ready reaches
  // nothing but the pin flip-flops, the read pointer and the level.
  assign filled = (level != '0);
  assign pop    = filled & (out_ready | ~shown_valid);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (in_valid && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !in_valid) begin
        level <= level - 1'b1;
      end
      assert (!(in_valid && level == LEVEL_BITS'(DEPTH)));
    end
  end

  // ---------------------------------------------------------------------------
  // Pin flip-flops
  // ---------------------------------------------------------------------------

  // The valid pin has a flip-flop of its own, with no load but the pin, so
  // that placement keeps it near the pin. Its copy drives the pop and the
  // units behind the pins (hist_valid missed its output delay in run 018).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      shown_valid <= 1'b0;
    end else begin
      out_valid   <= pop | (shown_valid & ~out_ready);
      shown_valid <= pop | (shown_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= entry[read_ptr];
    end
  end

endmodule
