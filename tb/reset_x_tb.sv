// =============================================================================
// reset_x_tb.sv              Control outputs known after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;
  import posadas_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  localparam real CLK_PERIOD  = 9.259;
  localparam real PCLK_PERIOD = 40.0;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS  = 160.0;

  localparam int SETTLE_CYCLES  = 4;
  localparam int IDLE_CYCLES    = 800;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int HIT_COUNT      = 48;

  logic                clk;
  logic                pclk;
  logic                rst_n;
  logic                presetn;
  logic                t0;
  logic                hit_valid;
  logic                hit_ready;
  logic [HIT_W-1:0]    hit_data;
  logic                event_valid;
  logic                event_ready;
  logic [EVENT_W-1:0]  event_data;
  logic                hist_valid;
  logic                hist_ready;
  logic [31:0]         hist_data;
  logic                apb_sel;
  logic                apb_enable;
  logic                apb_write;
  logic [11:0]         apb_addr;
  logic [31:0]         apb_wdata;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  posadas u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .t0          (t0),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .event_data  (event_data),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_data   (hist_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The two clocks start out of phase, since they are asynchronous
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 3.0);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  logic checking;
  int   samples;
  int   unknowns;
  int   hits_taken;
  int   events_taken;
  int   words_taken;

  task automatic check_known(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      check_known("hit_ready", hit_ready);
      check_known("event_valid", event_valid);
      check_known("hist_valid", hist_valid);
    end
  end

  // Traffic seen, so that a pass is not on an idle design alone
  always @(posedge clk) begin
    if (checking) begin
      hits_taken   += int'(hit_valid === 1'b1 && hit_ready === 1'b1);
      events_taken += int'(event_valid === 1'b1 && event_ready === 1'b1);
      words_taken  += int'(hist_valid === 1'b1 && hist_ready === 1'b1);
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (checking) begin
      check_known("apb_ready", apb_ready);
      check_known("apb_slverr", apb_slverr);
    end
  end

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int cycles;
    @(posedge pclk);
    #1;
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < 100);
    if (apb_ready !== 1'b1) begin
      $error("APB access to %h did not complete", addr);
    end
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Clusters of four pixels, twelve ToA ticks apart
  function automatic logic [HIT_W-1:0] hit_word(input int index);
    logic [7:0]  column;
    logic [7:0]  row;
    logic [19:0] toa;
    column = 8'(20 + 10 * (index / 4) + index % 2);
    row    = 8'(30 + (index % 4) / 2);
    toa    = 20'(100 + 12 * (index / 4));
    return {column, row, toa, 10'd200, 2'b00};
  endfunction

  initial begin
    checking     = 1'b0;
    samples      = 0;
    unknowns     = 0;
    hits_taken   = 0;
    events_taken = 0;
    words_taken  = 0;
    t0           = 1'b0;
    hit_valid    = 1'b0;
    hit_data     = '0;
    event_ready  = 1'b1;
    hist_ready   = 1'b1;
    apb_sel      = 1'b0;
    apb_enable   = 1'b0;
    apb_write    = 1'b0;
    apb_addr     = '0;
    apb_wdata    = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;

    // Both resets at their minimum length, from an unknown state
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
    #(CORE_RESET_NS - APB_RESET_NS);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    // Clear sweep and idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Configuration access and a short burst of hits
    fork
      begin
        apb_access(1'b0, REG_ID, '0);
        apb_access(1'b0, REG_STATUS, '0);
        apb_access(1'b1, REG_TILE, 32'h0000_0000);
      end
      begin
        for (int index = 0; index < HIT_COUNT; index++) begin
          @(posedge clk);
          #1;
          hit_valid = 1'b1;
          hit_data  = hit_word(index);
          do begin
            @(posedge clk);
          end while (hit_ready !== 1'b1);
          #1;
          hit_valid = 1'b0;
        end
      end
    join

    // Flush, then let events and a readout stream with ready toggling
    apb_access(1'b1, REG_CONTROL, 32'h0000_0001);
    apb_access(1'b1, REG_CONTROL, 32'h0000_0002);
    repeat (TRAFFIC_CYCLES) begin
      @(posedge clk);
      #1;
      event_ready = $urandom_range(0, 1);
      hist_ready  = $urandom_range(0, 1);
    end

    $display("reset_x_check: %0d hits, %0d events and %0d histogram words taken",
             hits_taken, events_taken, words_taken);
    if (unknowns == 0) begin
      $display("reset_x_check: pass, %0d samples of 5 control outputs known", samples);
    end else begin
      $error("reset_x_check: fail, %0d of %0d samples unknown", unknowns, samples);
    end
    $finish;
  end

endmodule
