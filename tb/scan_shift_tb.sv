// =============================================================================
// scan_shift_tb.sv           Shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  localparam real SHIFT_PERIOD = 40.0;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Functional inputs idle, outputs unread
  posadas u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .t0          (1'b0),
    .hit_valid   (1'b0),
    .hit_ready   (),
    .hit_data    (48'd0),
    .event_valid (),
    .event_ready (1'b0),
    .event_data  (),
    .hist_valid  (),
    .hist_ready  (1'b0),
    .hist_data   (),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    (12'd0),
    .apb_wdata   (32'd0),
    .apb_rdata   (),
    .apb_ready   (),
    .apb_slverr  (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains of the netlist
  // ---------------------------------------------------------------------------

  // Lengths, clocks and the check of every flip-flop by position
  `include "scan_chains.svh"

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Each chain gets 64 bits of 0011 runs and then a pseudo-random run longer
  // than the chain, so that a lost, doubled or swapped flip-flop changes what
  // comes out.
  localparam int RUN_BITS = 64;

  function automatic int max_length(input bit on_pclk);
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_PCLK[chain] == on_pclk && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CLK_SHIFTS  = 2 * max_length(1'b0) + RUN_BITS + 32;
  localparam int PCLK_SHIFTS = 2 * max_length(1'b1) + RUN_BITS + 32;
  localparam int STREAM_BITS = CLK_SHIFTS > PCLK_SHIFTS ? CLK_SHIFTS : PCLK_SHIFTS;

  logic stream [CHAIN_COUNT][STREAM_BITS];

  // 31-bit maximal-length LFSR, taps 31 and 28, seeded by chain
  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 31'h5A5A_1234 ^ (31'(chain + 1) << 7);
      for (int index = 0; index < STREAM_BITS; index++) begin
        if (index < RUN_BITS) begin
          stream[chain][index] = ((index + chain) >> 1) & 1;
        end else begin
          stream[chain][index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flip-flop check
  // ---------------------------------------------------------------------------

  int shifts [CHAIN_COUNT];
  int flop_errors;
  int flop_checks;

  task automatic check_flop(input int chain, input int position, input logic value);
    int bit_index;
    bit_index = shifts[chain] - 1 - position;
    if (bit_index < 0) begin
      return;
    end
    flop_checks++;
    if (value !== stream[chain][bit_index]) begin
      flop_errors++;
      if (flop_errors <= 20) begin
        $error("chain %0d position %0d holds %b after %0d shifts, %b expected",
               chain, position, value, shifts[chain], stream[chain][bit_index]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int out_errors;
  int out_checks;

  // Only the clock of one domain runs, so that a flip-flop on the wrong clock
  // stands still while its chain moves.
  task automatic shift(input bit on_pclk, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] == on_pclk) begin
          scan_in[chain] = stream[chain][shifts[chain]];
        end
      end
      #(SHIFT_PERIOD / 2.0);

      if (on_pclk) pclk = 1'b1;
      else         clk  = 1'b1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] == on_pclk) begin
          shifts[chain]++;
        end
      end
      #(SHIFT_PERIOD / 2.0);

      if (on_pclk) pclk = 1'b0;
      else         clk  = 1'b0;

      // Outputs once the chain is full
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] == on_pclk && shifts[chain] >= CHAIN_LENGTH[chain]) begin
          out_checks++;
          if (scan_out[chain] !== stream[chain][shifts[chain] - CHAIN_LENGTH[chain]]) begin
            out_errors++;
            if (out_errors <= 20) begin
              $error("scan_out[%0d] is %b after %0d shifts, %b expected", chain,
                     scan_out[chain], shifts[chain],
                     stream[chain][shifts[chain] - CHAIN_LENGTH[chain]]);
            end
          end
        end
      end

      // Every flip-flop over the last 32 shifts
      if (cycle >= cycles - 32) begin
        check_positions();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets stay high because scan_mode takes the synchronizers out.
  initial begin
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    #(SHIFT_PERIOD);

    shift(1'b0, CLK_SHIFTS);
    shift(1'b1, PCLK_SHIFTS);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift_check: chain %2d  %s  %4d flip-flops  %5d shifts",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk ", CHAIN_LENGTH[chain], shifts[chain]);
    end
    if (out_errors == 0 && flop_errors == 0 && out_checks > 0 && flop_checks > 0) begin
      $display("scan_shift_check: pass, %0d chains, %0d flip-flops, %0d outputs and %0d flip-flop states compared",
               CHAIN_COUNT, FLOP_COUNT, out_checks, flop_checks);
    end else begin
      $error("scan_shift_check: fail, %0d of %0d outputs and %0d of %0d flip-flop states wrong",
             out_errors, out_checks, flop_errors, flop_checks);
    end
    $finish;
  end

endmodule
