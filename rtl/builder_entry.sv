// =============================================================================
// builder_entry.sv           One cluster builder entry
// =============================================================================

module builder_entry
  import posadas_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Prepare stage hit
  input  logic [7:0]             prepare_col,
  input  logic [7:0]             prepare_row,
  input  logic [TOA_BITS-1:0]    window_low,
  input  logic [WINDOW_BITS:0]   window_span,
  output logic                   prepare_window,

  // Load of the match stage, with the previous hit's writes folded in
  input  logic                   match_load,
  input  logic                   bypass_adjacent,
  input  logic                   bypass_window,
  input  logic [1:0]             bypass_side_col,
  input  logic [1:0]             bypass_side_row,
  input  logic [2:0]             bypass_pos_col,
  input  logic [2:0]             bypass_pos_row,
  output logic                   match_adjacent,
  output logic                   match_window,
  output logic                   match_inside,
  output logic [1:0]             match_side_col,
  output logic [1:0]             match_side_row,
  output logic [2:0]             match_pos_col,
  output logic [2:0]             match_pos_row,

  // Writes
  input  logic                   open_write,
  input  logic                   record_write,
  input  logic                   root_write,
  input  logic                   root_own,
  input  logic                   close_write,
  input  logic                   close_overflow,
  input  logic                   release_write,
  input  logic                   descriptor_take,
  input  logic [8:0]             new_origin_col,
  input  logic [8:0]             new_origin_row,
  input  logic [63:0]            write_bits,
  input  logic [TOA_BITS-1:0]    new_seed,
  input  logic [1:0]             new_start,
  input  logic [ENTRY_BITS-1:0]  merged_root,

  // Age of the seed
  input  logic [TOA_BITS-1:0]    age_time,
  input  logic [TOA_BITS-1:0]    age_threshold,
  input  logic                   age_limit_negative,
  output logic                   aged,

  // State
  output logic                   is_free,
  output logic                   is_open,
  output logic                   is_closing,
  output logic                   pending,
  output logic                   overflow,
  output logic [ENTRY_BITS-1:0]  root,
  output logic [FILL_BITS-1:0]   fill,
  output logic [1:0]             start,
  output logic [TOA_BITS-1:0]    seed
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic record_clk;
  logic open_clk;
  logic root_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (open_write | record_write),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  clock_gate u_open_gate (
    .clk       (clk),
    .enable    (open_write),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_write),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // ---------------------------------------------------------------------------
  // Stored fields
  // ---------------------------------------------------------------------------

  logic [63:0] bitmap;
  logic [8:0]  origin_col;
  logic [8:0]  origin_row;

  always_ff @(posedge record_clk) begin
    if (open_write) begin
      bitmap <= write_bits;
    end else begin
      bitmap <= bitmap | write_bits;
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (open_write) begin
      fill <= FILL_BITS'(1);
    end else begin
      fill <= fill + FILL_BITS'(1);
    end
  end

  always_ff @(posedge open_clk) begin
    origin_col <= new_origin_col;
    origin_row <= new_origin_row;
    seed       <= new_seed;
  end

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 2'd0;
    end else begin
      start <= new_start;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= '0;
    end else if (open_write && root_own) begin
      root <= ENTRY_BITS'(INDEX);
    end else begin
      root <= merged_root;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic entering_close;

  assign is_free        = !is_open && !is_closing;
  assign entering_close = close_write && (is_open || (is_free && open_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_open    <= 1'b0;
      is_closing <= 1'b0;
      pending    <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      if (entering_close) begin
        is_open    <= 1'b0;
        is_closing <= 1'b1;
        overflow   <= close_overflow;
      end else if (is_free && open_write) begin
        is_open <= 1'b1;
      end else if (is_closing && release_write) begin
        is_closing <= 1'b0;
      end
      pending <= entering_close || (pending && !descriptor_take);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(release_write && !is_closing));
  assert property (@(posedge clk) disable iff (!rst_n) !(open_write && !is_free));

  // ---------------------------------------------------------------------------
  // Prepare
  // ---------------------------------------------------------------------------

  logic signed [9:0] offset_col;
  logic signed [9:0] offset_row;
  logic [7:0]        near_col;
  logic [7:0]        near_row;
  logic [7:0]        row_touch;
  logic              adjacent;
  logic [1:0]        side_col;
  logic [1:0]        side_row;
  logic [TOA_BITS-1:0] window_offset;

  assign offset_col = $signed({2'b00, prepare_col}) - $signed({origin_col[8], origin_col});
  assign offset_row = $signed({2'b00, prepare_row}) - $signed({origin_row[8], origin_row});

  // Side is {above, below} the 8 x 8 window on each axis
  assign side_col = {!offset_col[9] && (offset_col[8:3] != 6'd0), offset_col[9]};
  assign side_row = {!offset_row[9] && (offset_row[8:3] != 6'd0), offset_row[9]};

  // Window columns and rows within one pixel of the hit
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      near_col[position] = (offset_col == 10'(position - 1)) ||
                           (offset_col == 10'(position)) ||
                           (offset_col == 10'(position + 1));
      near_row[position] = (offset_row == 10'(position - 1)) ||
                           (offset_row == 10'(position)) ||
                           (offset_row == 10'(position + 1));
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_touch[row] = |(bitmap[8*row +: 8] & near_col) && near_row[row];
    end
  end

  assign adjacent = |row_touch;

  // Seed within [t - W, t + W], taken from the low bound modulo 2^20
  assign window_offset  = seed - window_low;
  assign prepare_window = (window_offset <= TOA_BITS'(window_span));

  // ---------------------------------------------------------------------------
  // Match stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_adjacent <= 1'b0;
      match_window   <= 1'b0;
    end else if (match_load) begin
      if (open_write) begin
        match_adjacent <= bypass_adjacent;
        match_window   <= bypass_window;
      end else begin
        match_adjacent <= adjacent || (record_write && bypass_adjacent);
        match_window   <= prepare_window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_load) begin
      if (open_write) begin
        match_side_col <= bypass_side_col;
        match_side_row <= bypass_side_row;
        match_pos_col  <= bypass_pos_col;
        match_pos_row  <= bypass_pos_row;
      end else begin
        match_side_col <= side_col;
        match_side_row <= side_row;
        match_pos_col  <= offset_col[2:0];
        match_pos_row  <= offset_row[2:0];
      end
    end
  end

  assign match_inside = (match_side_col == 2'b00) && (match_side_row == 2'b00);

  // ---------------------------------------------------------------------------
  // Age
  // ---------------------------------------------------------------------------

  logic [TOA_BITS-1:0] age;
  logic [TOA_BITS-1:0] age_margin;

  assign age        = age_time - seed;
  assign age_margin = age_threshold - seed;

  // The margin wraps when the age and the limit differ in sign, and the age
  // alone then decides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= 1'b0;
    end else if (age[TOA_BITS-1] == age_limit_negative) begin
      aged <= !age_margin[TOA_BITS-1];
    end else begin
      aged <= !age[TOA_BITS-1];
    end
  end

endmodule
