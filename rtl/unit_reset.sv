// =============================================================================
// unit_reset.sv              Reset register of one unit in the clk domain
// =============================================================================

// Each unit takes the synchronized core reset through a register of its own,
// placed with the unit, so that no unit's reset pins sit behind a net that
// crosses the die. Every unit's register sees the same synchronized reset and
// releases at the same edge, one cycle after the synchronizer.

module unit_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Asserted at once with the synchronized reset, released one edge later
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The tester drives every reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
