// =============================================================================
// sram_pixel_bank.sv         256 x 32 pixel-store bank
// =============================================================================

module sram_pixel_bank (
  input  logic        clk,

  // Port 0, read or write
  input  logic        port0_en,
  input  logic        port0_write,
  input  logic [7:0]  port0_addr,
  input  logic [31:0] port0_wr_data,
  output logic [31:0] port0_rd_data,

  // Port 1, read only
  input  logic        port1_en,
  input  logic [7:0]  port1_addr,
  output logic [31:0] port1_rd_data
);

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_en),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wr_data),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (~port1_en),
    .addr1  (port1_addr),
    .dout1  (port1_dout)
  );

  // Read data is valid only after the falling edge, so both ports are
  // registered directly at the macro with no logic in front.
  always_ff @(posedge clk) begin
    port0_rd_data <= port0_dout;
    port1_rd_data <= port1_dout;
  end

endmodule
