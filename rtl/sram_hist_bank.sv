// =============================================================================
// sram_hist_bank.sv          Histogram bank with its read-modify-write stage
// =============================================================================

module sram_hist_bank
  import posadas_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Operation bus
  input  logic                     op_valid,
  input  logic [1:0]               op_kind,
  input  logic [2:0]               op_bank,
  input  logic [HIST_ROW_BITS-1:0] op_row,

  // Shared readout bus, through the banks in order
  input  logic [31:0]              readout_in,
  output logic [31:0]              readout_out
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic                     fetch;
  logic                     sweep;
  logic                     store;
  logic [HIST_ROW_BITS-1:0] store_row;
  logic [31:0]              store_data;
  logic                     port_enable;
  logic                     port_write;
  logic [HIST_ROW_BITS-1:0] port_row;
  logic [31:0]              port_data;

  assign sweep = op_valid & (op_kind == HIST_OP_SWEEP);
  assign fetch = op_valid & (op_kind != HIST_OP_SWEEP) & (op_bank == 3'(BANK));

  assign port_enable = fetch | sweep | store;
  assign port_write  = sweep | store;
  assign port_row    = store ? store_row : op_row;
  assign port_data   = sweep ? '0 : store_data;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;
  logic [31:0] read_data;

  // Port 1 is tied inactive
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port_enable),
    .web0   (~port_write),
    .wmask0 (4'b1111),
    .addr0  (port_row),
    .din0   (port_data),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_dout)
  );

  // Read data is valid only after the falling edge, so it is registered
  // directly at the macro with no logic in front.
  always_ff @(posedge clk) begin
    read_data <= port0_dout;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic                     read_clk;
  logic                     read_valid;
  logic [1:0]               read_kind;
  logic [HIST_ROW_BITS-1:0] read_row;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_kind <= op_kind;
    read_row  <= op_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch;
      assert (!((fetch || sweep) && store));
    end
  end

  // ---------------------------------------------------------------------------
  // Modify stage
  // ---------------------------------------------------------------------------

  logic                     modify_clk;
  logic                     modify_valid;
  logic                     modify_readout;
  logic                     modify_clear;
  logic                     forward;
  logic                     take_last;
  logic                     take_read;
  logic                     last_clk;
  logic [31:0]              last_value;
  logic [31:0]              value;

  // The operation one ahead on this bank writes its row after this one has
  // read it, so a match takes that operation's result in place of the macro
  // data. Its result is zero after a clear, because last_value keeps the
  // word read for the readout bus. The choice is registered to keep it off
  // the increment path.
  assign forward = modify_valid & (store_row == read_row);

  clock_gate u_modify_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    store_row      <= read_row;
    modify_readout <= read_kind != HIST_OP_UPDATE;
    modify_clear   <= read_kind == HIST_OP_CLEAR;
    take_last      <= forward & ~modify_clear;
    take_read      <= ~forward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= read_valid;
    end
  end

  assign value = ({32{take_last}} & last_value) | ({32{take_read}} & read_data);
  assign store = modify_valid & (~modify_readout | modify_clear);

  always_comb begin
    if (modify_readout) begin
      store_data = modify_clear ? '0 : value;
    end else if (value == '1) begin
      store_data = value;
    end else begin
      store_data = value + 1'b1;
    end
  end

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (modify_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_value <= modify_readout ? value : store_data;
  end

  // ---------------------------------------------------------------------------
  // Readout word
  // ---------------------------------------------------------------------------

  logic readout_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_shown <= 1'b0;
    end else begin
      readout_shown <= modify_valid & modify_readout;
    end
  end

  // The shared bus is the OR of every bank's word
  assign readout_out = readout_in | ({32{readout_shown}} & last_value);

endmodule
