// =============================================================================
// close_lane.sv              Two-pass cluster close to one event
// =============================================================================

module close_lane
  import posadas_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Descriptors
  output logic                          idle,
  input  logic                          start,
  input  logic [DESC_W-1:0]             desc,

  // Fill read port into the builder
  output logic [ENTRY_BITS-1:0]         fill_index,
  input  logic [FILL_FIELD_W-1:0]       fill_data,

  // Pixel store reads
  output logic                          rd_en,
  output logic [1:0]                    rd_bank,
  output logic [PIX_ROW_BITS-1:0]       rd_row,
  output logic                          rd_first,
  input  logic                          rd_held,
  input  logic [31:0]                   rd_data,

  // Hit intake pause
  output logic                          write_pause,

  // Entry release
  output logic                          release_valid,
  output logic [ENTRIES-1:0]            release_mask,

  // Offset table read port
  output logic [5:0]                    offset_index,
  input  logic [7:0]                    offset_entry,

  // Events
  output logic                          event_valid,
  input  logic                          event_ready,
  output logic [EVENT_W-1:0]            event_word
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Steps after the last read of pass 1
  localparam logic [4:0] AFTER_CROSS      = 5'd4;
  localparam logic [4:0] AFTER_DIFFERENCE = 5'd5;
  localparam logic [4:0] AFTER_CAPTURE    = 5'd6;
  localparam logic [4:0] AFTER_START      = 5'd7;
  localparam logic [4:0] AFTER_VECTOR     = 5'd8;
  localparam logic [4:0] AFTER_TURN       = 5'd14;
  localparam logic [4:0] AFTER_ROTATE     = 5'd15;
  localparam logic [4:0] AFTER_LAST       = 5'd19;
  localparam logic [4:0] AFTER_X          = 5'd5;
  localparam logic [4:0] AFTER_Y          = 5'd9;
  localparam logic [4:0] AFTER_Y_DONE     = 5'd13;

  // Pass 2 loads the walk so that its first read, three cycles later,
  // gives a projection that meets the axis written at the end of AFTER_LAST.
  localparam logic [4:0] AFTER_RELOAD     = 5'd13;

  // Steps after the last read of pass 2
  localparam logic [3:0] TAIL_DIVIDE      = 4'd6;
  localparam logic [3:0] TAIL_OFFSET      = 4'd7;
  localparam logic [3:0] TAIL_ENTRY       = 4'd9;
  localparam logic [3:0] TAIL_EVENT       = 4'd10;

  // Close time bounds
  localparam int BOUND_BASE     = 48;
  localparam int OUTSIDE_CYCLES = 28;

  // Holds after which hit intake is paused. Five hits can still be written
  // after that, each good for one more hold, so the holds fill exactly the
  // slack that the bound leaves beside the cycles without a read request.
  localparam int         LATE_HOLDS  = 5;
  localparam logic [4:0] PAUSE_HOLDS = 5'(BOUND_BASE - OUTSIDE_CYCLES - LATE_HOLDS);

  logic                 busy;
  logic                 second_pass;
  logic                 first_done;
  logic                 second_done;
  logic [4:0]           after_first;
  logic [3:0]           after_second;

  logic                 walk_load;
  logic [ENTRIES-1:0]   walk_mask;
  logic                 walk_last;

  logic                 accept;

  logic                 do_cross;
  logic                 do_difference;
  logic                 do_capture;
  logic                 do_start;
  logic                 do_vector;
  logic                 do_turn;
  logic                 do_rotate;
  logic                 do_reload;
  logic                 do_divide;
  logic                 do_digit;
  logic                 do_double;
  logic                 do_centroid_x;
  logic                 do_centroid_y;
  logic                 do_offset;
  logic                 do_entry;
  logic                 do_event;

  assign accept    = start && idle;
  assign idle      = !busy && !event_valid;
  assign walk_load = accept || do_reload;

  // Pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      second_pass  <= 1'b0;
      first_done   <= 1'b0;
      second_done  <= 1'b0;
      after_first  <= '0;
      after_second <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (do_event) begin
        busy <= 1'b0;
      end

      if (accept) begin
        second_pass <= 1'b0;
      end else if (do_reload) begin
        second_pass <= 1'b1;
      end

      first_done  <= walk_last && !second_pass;
      second_done <= walk_last && second_pass;

      if (first_done) begin
        after_first <= 5'd2;
      end else if (after_first == AFTER_LAST) begin
        after_first <= '0;
      end else if (after_first != '0) begin
        after_first <= after_first + 5'd1;
      end

      if (second_done) begin
        after_second <= 4'd2;
      end else if (after_second == TAIL_EVENT) begin
        after_second <= '0;
      end else if (after_second != '0) begin
        after_second <= after_second + 4'd1;
      end
    end
  end

  assign release_valid = second_done;

  // Steps decoded one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      do_cross      <= 1'b0;
      do_difference <= 1'b0;
      do_capture    <= 1'b0;
      do_start      <= 1'b0;
      do_vector     <= 1'b0;
      do_turn       <= 1'b0;
      do_rotate     <= 1'b0;
      do_reload     <= 1'b0;
      do_divide     <= 1'b0;
      do_digit      <= 1'b0;
      do_double     <= 1'b0;
      do_centroid_x <= 1'b0;
      do_centroid_y <= 1'b0;
      do_offset     <= 1'b0;
      do_entry      <= 1'b0;
      do_event      <= 1'b0;
    end else begin
      do_cross      <= after_first == AFTER_CROSS - 5'd1;
      do_difference <= after_first == AFTER_DIFFERENCE - 5'd1;
      do_capture    <= after_first == AFTER_CAPTURE - 5'd1;
      do_start      <= after_first == AFTER_START - 5'd1;
      do_vector     <= after_first >= AFTER_VECTOR - 5'd1 && after_first < AFTER_TURN - 5'd1;
      do_turn       <= after_first == AFTER_TURN - 5'd1;
      do_rotate     <= after_first >= AFTER_ROTATE - 5'd1 && after_first < AFTER_LAST;
      do_reload     <= after_first == AFTER_RELOAD - 5'd1;
      do_divide     <= after_first == AFTER_X - 5'd1
                    || after_first == AFTER_Y - 5'd1
                    || after_second == TAIL_DIVIDE - 4'd1;
      do_digit      <= (after_first >= AFTER_X && after_first < AFTER_Y_DONE - 5'd1 && after_first != AFTER_Y - 5'd1)
                    || after_second == TAIL_OFFSET - 4'd1;
      do_double     <= after_first >= AFTER_X - 5'd1 && after_first < AFTER_Y_DONE - 5'd1;
      do_centroid_x <= after_first == AFTER_Y - 5'd1;
      do_centroid_y <= after_first == AFTER_Y_DONE - 5'd1;
      do_offset     <= after_second == TAIL_OFFSET - 4'd1;
      do_entry      <= after_second == TAIL_ENTRY - 4'd1;
      do_event      <= after_second == TAIL_EVENT - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster descriptor and constants
  // ---------------------------------------------------------------------------

  logic                 cluster_clk;
  logic                 cluster_load;

  logic [ENTRIES-1:0]   cluster_mask;
  logic [TOA_BITS-1:0]  cluster_toa;
  logic                 cluster_overflow;
  logic                 zero_charge;
  logic [28:0]          sum_plus;
  logic signed [28:0]   sum_minus;
  logic [11:0]          centroid_x;
  logic [11:0]          centroid_y;

  logic [19:0]          charge;
  logic [27:0]          sum_x;
  logic [27:0]          sum_y;
  logic signed [36:0]   sum_difference;
  logic [35:0]          sum_cross;
  logic [10:0]          hits;
  logic [1:0]           flags;
  logic [11:0]          quotient;

  assign cluster_load = accept || do_cross || do_centroid_x || do_centroid_y;

  clock_gate u_cluster_gate (
    .clk       (clk),
    .enable    (cluster_load),
    .scan_en   (scan_en),
    .gated_clk (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    if (accept) begin
      cluster_mask     <= desc[DESC_MASK_LO +: ENTRIES];
      cluster_toa      <= desc[DESC_TOA_LO +: TOA_BITS];
      cluster_overflow <= desc[DESC_OVERFLOW];
    end

    if (do_cross) begin
      zero_charge <= charge == '0;
      sum_plus    <= 29'(sum_x) + 29'(sum_y);
      sum_minus   <= $signed(29'(sum_x)) - $signed(29'(sum_y));
    end

    if (do_centroid_x) begin
      centroid_x <= quotient;
    end

    if (do_centroid_y) begin
      centroid_y <= quotient;
    end
  end

  assign release_mask = cluster_mask;

  // ---------------------------------------------------------------------------
  // Read walk
  // ---------------------------------------------------------------------------

  assign walk_mask = accept ? desc[DESC_MASK_LO +: ENTRIES] : cluster_mask;

  lane_walk u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (walk_load),
    .load_mask  (walk_mask),
    .last       (walk_last),
    .fill_index (fill_index),
    .fill_data  (fill_data),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_row     (rd_row),
    .rd_first   (rd_first),
    .rd_held    (rd_held)
  );

  // Holds in this close
  logic [4:0]           holds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds       <= '0;
      write_pause <= 1'b0;
    end else begin
      if (accept) begin
        holds <= '0;
      end else if (rd_en && rd_held && holds != PAUSE_HOLDS) begin
        holds <= holds + 5'd1;
      end

      if (accept || second_done) begin
        write_pause <= 1'b0;
      end else if (rd_en && rd_held && holds == PAUSE_HOLDS - 5'd1) begin
        write_pause <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The macro takes the address at the end of the request cycle and its
  // data leaves the bank register two cycles after the request.
  logic                 request_valid;
  logic                 request_second;
  logic                 fetch_valid;
  logic                 fetch_second;
  logic                 word_valid;
  logic                 split_valid;
  logic [1:0]           sign_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_second <= 1'b0;
      fetch_valid    <= 1'b0;
      fetch_second   <= 1'b0;
      word_valid     <= 1'b0;
      split_valid    <= 1'b0;
      sign_valid     <= '0;
    end else begin
      request_valid  <= rd_en && !rd_held;
      request_second <= second_pass;
      fetch_valid    <= request_valid;
      fetch_second   <= request_second;
      word_valid     <= fetch_valid && fetch_second;
      split_valid    <= word_valid;
      sign_valid     <= {sign_valid[0], split_valid};
    end
  end

  logic                 split_clk;
  logic                 split_load;

  logic [PW_TOT_HI:0]   word;
  logic signed [28:0]   split_u;
  logic signed [28:0]   split_v;
  logic [9:0]           split_tot;
  logic [1:0][9:0]      sign_tot;
  logic [19:0]          charge_a;
  logic [19:0]          charge_a_next;
  logic [27:0]          word_charge_x;
  logic [27:0]          word_charge_y;

  logic signed [57:0]   product;
  logic [5:0]           product_width;

  assign split_load = (fetch_valid && fetch_second) || word_valid || split_valid || sign_valid != '0 || do_reload;

  clock_gate u_split_gate (
    .clk       (clk),
    .enable    (split_load),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  // Projection terms
  assign word_charge_x = charge * word[PW_COL_HI:PW_COL_LO];
  assign word_charge_y = charge * word[PW_ROW_HI:PW_ROW_LO];

  always_comb begin
    charge_a_next = charge_a;
    if (sign_valid[1] && !product[57]) begin
      charge_a_next = charge_a + 20'(sign_tot[1]);
    end
  end

  // Pass 2 word, projection terms, sign and charge
  always_ff @(posedge split_clk) begin
    if (fetch_valid && fetch_second) begin
      word <= rd_data[PW_TOT_HI:0];
    end

    if (word_valid) begin
      split_u   <= $signed({1'b0, word_charge_x}) - $signed({1'b0, sum_x});
      split_v   <= $signed({1'b0, sum_y}) - $signed({1'b0, word_charge_y});
      split_tot <= word[PW_TOT_HI:PW_TOT_LO];
    end

    if (split_valid || sign_valid[0]) begin
      sign_tot <= {sign_tot[0], split_tot};
    end

    if (do_reload) begin
      charge_a <= '0;
    end else if (sign_valid[1]) begin
      charge_a <= charge_a_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 1 sums
  // ---------------------------------------------------------------------------

  lane_moments u_moments (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (accept),
    .word_valid     (fetch_valid && !fetch_second),
    .word           (rd_data[PW_FLAGS_HI:0]),
    .charge         (charge),
    .sum_x          (sum_x),
    .sum_y          (sum_y),
    .sum_difference (sum_difference),
    .sum_cross      (sum_cross),
    .hits           (hits),
    .flags          (flags)
  );

  // ---------------------------------------------------------------------------
  // Shared multiplier
  // ---------------------------------------------------------------------------

  // Cxy = S0 Sxy - X Y, then A = S0 (Sxx - Syy) - (X + Y)(X - Y), then
  // ux (S0 x - X) - uy (Y - S0 y) for each word of pass 2
  logic signed [17:0]   axis_x;
  logic signed [17:0]   axis_y;

  logic                 operands_valid;
  logic signed [20:0]   first_a;
  logic signed [36:0]   first_b;
  logic signed [29:0]   second_a;
  logic signed [28:0]   second_b;

  assign operands_valid = split_valid || do_cross || do_difference;

  always_comb begin
    if (split_valid) begin
      first_a  = 21'(axis_x);
      first_b  = 37'(split_u);
      second_a = 30'(axis_y);
      second_b = split_v;
    end else if (do_difference) begin
      first_a  = $signed({1'b0, charge});
      first_b  = sum_difference;
      second_a = $signed({1'b0, sum_plus});
      second_b = sum_minus;
    end else begin
      first_a  = $signed({1'b0, charge});
      first_b  = $signed({1'b0, sum_cross});
      second_a = $signed({2'b0, sum_x});
      second_b = $signed({1'b0, sum_y});
    end
  end

  lane_multiplier u_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .operands_valid (operands_valid),
    .first_a        (first_a),
    .first_b        (first_b),
    .second_a       (second_a),
    .second_b       (second_b),
    .result         (product),
    .result_width   (product_width)
  );

  // ---------------------------------------------------------------------------
  // Principal axis
  // ---------------------------------------------------------------------------

  lane_cordic u_cordic (
    .clk           (clk),
    .scan_en       (scan_en),
    .capture       (do_capture),
    .start         (do_start),
    .vector        (do_vector),
    .turn          (do_turn),
    .rotate        (do_rotate),
    .product       (product),
    .product_width (product_width),
    .axis_x        (axis_x),
    .axis_y        (axis_y)
  );

  // ---------------------------------------------------------------------------
  // Centroid and asymmetry divisions
  // ---------------------------------------------------------------------------

  logic [32:0]          dividend;
  logic [20:0]          start_remainder;
  logic [11:0]          start_low;
  logic [2:0]           digit;

  // The centroid is floor((32 X + S0) / (2 S0)), four digits from
  // (32 X + S0) >> 12, which is below 2 S0 since the centroid is below 4096.
  always_comb begin
    // y starts in the cycle that takes x
    dividend = {do_centroid_x ? sum_y : sum_x, 5'b0} + 33'(charge);
    if (do_double) begin
      start_remainder = dividend[32:12];
      start_low       = dividend[11:0];
    end else begin
      start_remainder = 21'(charge_a_next);
      start_low       = '0;
    end
  end

  lane_divider u_divider (
    .clk             (clk),
    .scan_en         (scan_en),
    .set_divisor     (do_cross),
    .charge          (charge),
    .double_divisor  (do_double),
    .start           (do_divide),
    .step            (do_digit),
    .start_remainder (start_remainder),
    .start_low       (start_low),
    .digit           (digit),
    .quotient        (quotient)
  );

  // ---------------------------------------------------------------------------
  // Capture point and event
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] capture_point(logic [11:0]        centroid,
                                                logic signed [7:0]  offset,
                                                logic signed [17:0] axis);
    logic signed [27:0] sum;
    logic signed [13:0] point;
    sum   = 28'(offset * axis) + 28'({centroid, 1'b1, 13'd0});
    point = 14'(sum >>> 14);
    if (point < 0) begin
      return '0;
    end else if (point > 14'sd4095) begin
      return 12'd4095;
    end
    return 12'(point);
  endfunction

  logic                 event_clk;
  logic [5:0]           asymmetry;
  logic signed [7:0]    offset;
  logic [5:0]           asymmetry_next;

  assign asymmetry_next = {quotient[2:0], digit};
  assign offset_index   = asymmetry;

  clock_gate u_event_gate (
    .clk       (clk),
    .enable    (do_offset || do_entry || do_event),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  // The asymmetry index goes to the table, and its entry returns two
  // cycles later.
  always_ff @(posedge event_clk) begin
    if (do_offset) begin
      asymmetry <= asymmetry_next;
    end

    if (do_entry) begin
      offset <= offset_entry;
    end

    if (do_event) begin
      event_word[EV_X_HI:EV_X_LO]           <= zero_charge ? '0 : capture_point(centroid_x, offset, axis_x);
      event_word[EV_Y_HI:EV_Y_LO]           <= zero_charge ? '0 : capture_point(centroid_y, offset, axis_y);
      event_word[EV_TOA_HI:EV_TOA_LO]       <= cluster_toa;
      event_word[EV_COUNT_HI:EV_COUNT_LO]   <= hits[10] ? 10'd1023 : hits[9:0];
      event_word[EV_ASYM_HI:EV_ASYM_LO]     <= zero_charge ? '0 : asymmetry;
      event_word[EV_FLAGS_HI:EV_FLAGS_LO]   <= flags;
      event_word[EV_STATUS_HI:EV_STATUS_LO] <= {zero_charge, cluster_overflow};
    end
  end

  // Event handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (do_event) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Close time check
  // ---------------------------------------------------------------------------

  // Counted from the cycle that takes the descriptor to the cycle that offers
  // the event. The lane never waits for the event output inside that span,
  // since it keeps its finished event and takes no descriptor until the
  // event is taken, so no cycles are subtracted.
  logic [11:0]          close_cycles;
  logic [11:0]          read_cycles;
  int                   close_bound;

  assign close_bound = 2 * int'(hits) + BOUND_BASE;

  always_ff @(posedge clk) begin
    if (accept) begin
      close_cycles <= 12'd1;
      read_cycles  <= '0;
    end else if (busy) begin
      close_cycles <= close_cycles + 12'd1;
      read_cycles  <= read_cycles + 12'(rd_en);
    end

    // The slack of a short pass can hide an overrun elsewhere, so the cycles
    // without a read request are checked on their own.
    if (do_event) begin
      assert (int'(close_cycles) + 1 <= close_bound)
        else $error("lane %0d: %0d hits closed in %0d cycles, bound %0d",
                    LANE_INDEX, hits, int'(close_cycles) + 1, close_bound);
      assert (int'(close_cycles) + 1 - int'(read_cycles) <= OUTSIDE_CYCLES)
        else $error("lane %0d: %0d cycles without a read request", LANE_INDEX,
                    int'(close_cycles) + 1 - int'(read_cycles));
    end
  end

endmodule
