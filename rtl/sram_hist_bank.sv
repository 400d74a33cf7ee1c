// =============================================================================
// sram_hist_bank.sv          512 x 32 histogram bank
// =============================================================================

module sram_hist_bank (
  input  logic        clk,

  // Port 0, one read or one write a cycle
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;

  // Port 1 is tied inactive
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wr_data),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_dout)
  );

  // Read data is valid only after the falling edge, so it is registered
  // directly at the macro with no logic in front.
  always_ff @(posedge clk) begin
    rd_data <= port0_dout;
  end

endmodule
