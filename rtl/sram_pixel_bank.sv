// =============================================================================
// sram_pixel_bank.sv         256 x 32 pixel-store bank
// =============================================================================

module sram_pixel_bank (
  input  logic        clk,

  // Port 0, read and write
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // Port 1, read only, data one cycle after the request
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (port1_dout)
  );

  // Read data is valid only after the falling edge, so it is registered
  // directly at the macro with no logic in front.
  always_ff @(posedge clk) begin
    rd_data <= port1_dout;
  end

endmodule
