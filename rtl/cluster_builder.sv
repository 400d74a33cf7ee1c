// =============================================================================
// cluster_builder.sv         32-entry cluster match, merge and record
// =============================================================================

module cluster_builder
  import posadas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Hits from the ingress
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [HIT_W-1:0]         in_hit,
  input  logic                     queue_toa_valid,
  input  logic [TOA_BITS-1:0]      queue_toa,
  input  logic [TOA_BITS-1:0]      idle_now,

  // Configuration
  input  logic [WINDOW_BITS-1:0]   cfg_window,
  input  logic [WINDOW_BITS-1:0]   cfg_margin,
  input  logic                     cfg_flush,

  // Pixel store writes
  output logic                     store_wr_en,
  output logic [1:0]               store_wr_bank,
  output logic [PIX_ROW_BITS-1:0]  store_wr_row,
  output logic [31:0]              store_wr_data,

  // Close queue and lanes
  output logic                     desc_valid,
  output logic [DESC_W-1:0]        desc,
  input  logic                     release_valid,
  input  logic [ENTRIES-1:0]       release_mask,
  output logic                     overflow_close,

  // Lane fill reads
  input  logic [LANES*ENTRY_BITS-1:0]   fill_index,
  output logic [LANES*FILL_FIELD_W-1:0] fill_data
);

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | ENTRY_BITS'(entry);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS:0]   window_span;
  logic [TOA_BITS-1:0]    close_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= '0;
      window_span <= '0;
      close_limit <= '0;
    end else begin
      window      <= cfg_window;
      window_span <= {cfg_window, 1'b0};
      close_limit <= TOA_BITS'(cfg_window) + TOA_BITS'(cfg_margin) + TOA_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    entry_free;
  logic [ENTRIES-1:0]    entry_open;
  logic [ENTRIES-1:0]    entry_live;
  logic [ENTRIES-1:0]    entry_closing;
  logic [ENTRIES-1:0]    entry_pending;
  logic [ENTRIES-1:0]    entry_overflow;
  logic [ENTRIES-1:0]    entry_aged;
  logic [ENTRIES-1:0]    timed_next;
  logic [ENTRIES-1:0]    overflow_next;
  logic [ENTRIES-1:0]    entry_prepare_window;
  logic [ENTRIES-1:0]    entry_adjacent;
  logic [ENTRIES-1:0]    entry_window;
  logic [ENTRIES-1:0]    entry_inside;
  logic [ENTRIES-1:0]    entry_full;
  logic [1:0]            entry_side_col   [ENTRIES];
  logic [1:0]            entry_side_row   [ENTRIES];
  logic [2:0]            entry_pos_col    [ENTRIES];
  logic [2:0]            entry_pos_row    [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_root       [ENTRIES];
  logic [FILL_BITS-1:0]  entry_count      [ENTRIES];
  logic [1:0]            entry_start      [ENTRIES];
  logic [TOA_BITS-1:0]   entry_seed       [ENTRIES];
  logic [ENTRIES-1:0]    root_select      [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_full[entry]  = entry_count[entry][FILL_BITS-1];
      root_select[entry] = ENTRIES'(1) << entry_root[entry];
    end
  end

  // An entry marked to close in this cycle takes no hit
  assign entry_live = entry_open & ~timed_next & ~overflow_next;

  // ---------------------------------------------------------------------------
  // Prepare stage
  // ---------------------------------------------------------------------------

  logic                prepare_valid;
  logic [HIT_W-1:0]    prepare_hit;
  logic [TOA_BITS-1:0] prepare_low;
  logic                prepare_load;
  logic [7:0]          prepare_col;
  logic [7:0]          prepare_row;
  logic [TOA_BITS-1:0] prepare_toa;
  logic [TOA_BITS-1:0] in_toa;
  logic                match_load;

  assign in_toa       = in_hit[HIT_TOA_HI:HIT_TOA_LO];
  assign prepare_load = in_valid && in_ready;
  assign prepare_col  = prepare_hit[HIT_COL_HI:HIT_COL_LO];
  assign prepare_row  = prepare_hit[HIT_ROW_HI:HIT_ROW_LO];
  assign prepare_toa  = prepare_hit[HIT_TOA_HI:HIT_TOA_LO];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
    end else begin
      prepare_valid <= prepare_load || (prepare_valid && !match_load);
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_load) begin
      prepare_hit <= in_hit;
      prepare_low <= in_toa - TOA_BITS'(window);
    end
  end

  // ---------------------------------------------------------------------------
  // Match stage
  // ---------------------------------------------------------------------------

  logic                match_valid;
  logic [7:0]          match_col;
  logic [7:0]          match_row;
  logic [TOA_BITS-1:0] match_toa;
  logic [9:0]          match_tot;
  logic [1:0]          match_flags;
  logic                free_any;
  logic                waiting;

  // A hit moves on when the match stage is empty or is sure to be consumed,
  // which it is whenever an entry is free.
  assign match_load = prepare_valid && (!match_valid || free_any);
  assign in_ready   = !prepare_valid || !match_valid || free_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= waiting || match_load;
    end
  end

  always_ff @(posedge clk) begin
    if (match_load) begin
      match_col   <= prepare_col;
      match_row   <= prepare_row;
      match_toa   <= prepare_toa;
      match_tot   <= prepare_hit[HIT_TOT_HI:HIT_TOT_LO];
      match_flags <= prepare_hit[HIT_FLAGS_HI:HIT_FLAGS_LO];
    end
  end

  // ---------------------------------------------------------------------------
  // Match, merge and record
  // ---------------------------------------------------------------------------

  // Loop budget at ss_100C_1v60, 7.4 ns of logic between flip-flops. The
  // figures are from a synthesis at a 7.5 ns clock, wires by fan-out only.
  //   root flip-flop clock to output (not counted)              1.0
  //   root decode                                               1.4
  //   matched roots, AND-OR over 32 entries                     1.4
  //   lowest matched root and its encode                        1.6
  //   root select for merged and opened entries                 1.2
  //   fan-out of the merged root to 32 entries                  0.4
  //   last gate at the root flip-flop                           0.2
  //   logic                                                     6.2
  //   left for wire across the entry array                      1.2
  // The record path (recordable, lowest entry, pick, write bit) takes
  // 6.0 ns. Every entry field the match reads was formed in the prepare
  // stage, and the previous hit's writes are folded in when the stage loads.
  // Close decisions are registered and applied a cycle later, off this loop.

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] recordable;
  logic [ENTRIES-1:0] reference;
  logic [ENTRIES-1:0] record_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] open_select;
  logic               match_any;
  logic               record_any;
  logic               closing_any;
  logic               needs_free;
  logic               open_any;
  logic               consumed;

  assign match         = {ENTRIES{match_valid}} & entry_live & entry_adjacent & entry_window;
  assign recordable    = match & entry_inside & ~entry_full;
  assign match_any     = |match;
  assign record_any    = |recordable;
  assign reference     = lowest_one(match);
  assign record_select = lowest_one(recordable);
  assign free_any      = |entry_free;
  assign free_select   = lowest_one(entry_free);
  assign closing_any   = |entry_closing || |timed_next || |overflow_next;
  assign needs_free    = match_valid && !record_any;
  assign open_any      = needs_free && free_any;
  assign open_select   = open_any ? free_select : '0;
  assign consumed      = record_any || open_any;
  assign waiting       = needs_free && !free_any;

  // Merge
  logic [ENTRIES-1:0]    matched_root;
  logic [ENTRY_BITS-1:0] merged_root;
  logic [ENTRIES-1:0]    merged;
  logic [ENTRIES-1:0]    root_write;

  always_comb begin
    matched_root = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (match[entry]) begin
        matched_root = matched_root | root_select[entry];
      end
    end
  end

  assign merged_root = encode(lowest_one(matched_root));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merged[entry] = entry_open[entry] && |(root_select[entry] & matched_root);
    end
  end

  assign root_write = merged | open_select;

  // ---------------------------------------------------------------------------
  // Opened entry
  // ---------------------------------------------------------------------------

  // A hit either records or opens, never both, so one select serves the
  // record fields and the reference fields of an extension.
  logic [ENTRIES-1:0]   pick;
  logic [TOA_BITS-1:0]  pick_seed;
  logic [1:0]           pick_side_col;
  logic [1:0]           pick_side_row;
  logic [2:0]           pick_pos_col;
  logic [2:0]           pick_pos_row;
  logic [FILL_BITS-1:0] pick_count;
  logic [1:0]           pick_start;
  logic [TOA_BITS-1:0]  new_seed;
  logic [2:0]           new_pos_col;
  logic [2:0]           new_pos_row;
  logic [8:0]           new_origin_col;
  logic [8:0]           new_origin_row;
  logic [5:0]           write_pos;
  logic [63:0]          write_bits;
  logic [1:0]           start_count;

  assign pick = record_any ? record_select : reference;

  always_comb begin
    pick_seed     = '0;
    pick_side_col = '0;
    pick_side_row = '0;
    pick_pos_col  = '0;
    pick_pos_row  = '0;
    pick_count    = '0;
    pick_start    = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        pick_seed     = pick_seed     | entry_seed[entry];
        pick_side_col = pick_side_col | entry_side_col[entry];
        pick_side_row = pick_side_row | entry_side_row[entry];
        pick_pos_col  = pick_pos_col  | entry_pos_col[entry];
        pick_pos_row  = pick_pos_row  | entry_pos_row[entry];
        pick_count    = pick_count    | entry_count[entry];
        pick_start    = pick_start    | entry_start[entry];
      end
    end
  end

  // The hit's place in the opened window. An extension reaches away from
  // the reference window on each axis where the hit lies outside it.
  always_comb begin
    if (!match_any) begin
      new_pos_col = 3'd3;
      new_pos_row = 3'd3;
    end else begin
      if (pick_side_col[0]) begin
        new_pos_col = 3'd6;
      end else if (pick_side_col[1]) begin
        new_pos_col = 3'd1;
      end else begin
        new_pos_col = pick_pos_col;
      end
      if (pick_side_row[0]) begin
        new_pos_row = 3'd6;
      end else if (pick_side_row[1]) begin
        new_pos_row = 3'd1;
      end else begin
        new_pos_row = pick_pos_row;
      end
    end
  end

  // Inside the reference window the hit minus its place is the reference origin
  assign new_seed       = match_any ? pick_seed : match_toa;
  assign new_origin_col = {1'b0, match_col} - {6'd0, new_pos_col};
  assign new_origin_row = {1'b0, match_row} - {6'd0, new_pos_row};

  // One bitmap bit is written a cycle, decoded here for every entry
  assign write_pos  = record_any ? {pick_pos_row, pick_pos_col} : {new_pos_row, new_pos_col};
  assign write_bits = 64'd1 << write_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 2'd0;
    end else if (open_any) begin
      start_count <= start_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bypass for the next hit
  // ---------------------------------------------------------------------------

  // The prepare stage saw the entries before this cycle's writes. The next
  // hit's relation to the pixel written now comes from the two hits alone.
  logic [8:0] step_col;
  logic [8:0] step_row;
  logic       near_col;
  logic       near_row;
  logic       bypass_adjacent;
  logic       pair_window;
  logic       bypass_window;
  logic [1:0] bypass_side_col;
  logic [1:0] bypass_side_row;
  logic [2:0] bypass_pos_col;
  logic [2:0] bypass_pos_row;
  logic [TOA_BITS-1:0] pair_offset;

  assign step_col        = {1'b0, prepare_col} - {1'b0, match_col};
  assign step_row        = {1'b0, prepare_row} - {1'b0, match_row};
  assign near_col        = (step_col == 9'd0) || (step_col == 9'd1) || (step_col == 9'h1FF);
  assign near_row        = (step_row == 9'd0) || (step_row == 9'd1) || (step_row == 9'h1FF);
  assign bypass_adjacent = near_col && near_row;

  assign pair_offset   = match_toa - prepare_low;
  assign pair_window   = (pair_offset <= TOA_BITS'(window_span));
  assign bypass_window = match_any ? |(entry_prepare_window & reference) : pair_window;

  // Place in the opened entry, used only when the two hits are adjacent
  assign bypass_pos_col  = new_pos_col + step_col[2:0];
  assign bypass_pos_row  = new_pos_row + step_row[2:0];
  assign bypass_side_col = {(new_pos_col == 3'd7) && (step_col == 9'd1),
                            (new_pos_col == 3'd0) && (step_col == 9'h1FF)};
  assign bypass_side_row = {(new_pos_row == 3'd7) && (step_row == 9'd1),
                            (new_pos_row == 3'd0) && (step_row == 9'h1FF)};

  // ---------------------------------------------------------------------------
  // Close
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_TRY,
    SEARCH_SETTLE,
    SEARCH_JUDGE,
    SEARCH_CLOSE
  } search_state_t;

  search_state_t         search_state;
  logic                  search_start;
  logic                  search_busy;
  logic                  victim_fire;
  logic [ENTRY_BITS-1:0] victim_root;

  logic [ENTRIES-1:0] opened_last;
  logic               opened_last_extension;
  logic [ENTRIES-1:0] reference_last;
  logic               new_root_aged;
  logic [ENTRIES-1:0] aged_effective;
  logic [ENTRIES-1:0] young_root;
  logic [ENTRIES-1:0] old_root;
  logic [ENTRIES-1:0] timed_mark;
  logic               timed_enable;
  logic               overflow_match;
  logic [ENTRIES-1:0] overflow_mark;
  logic               overflow_kept;
  logic [ENTRIES-1:0] close_next;
  logic [ENTRIES-1:0] close_next_overflow;
  logic [ENTRIES-1:0] victim_close;
  logic               flush_request;
  logic               flush_fire;
  logic [ENTRIES-1:0] close_write;
  logic [ENTRIES-1:0] close_overflow;

  // Ages were formed a cycle early, before the last opened entry had its seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_last           <= '0;
      opened_last_extension <= 1'b0;
      reference_last        <= '0;
    end else begin
      opened_last           <= open_select;
      opened_last_extension <= match_any;
      reference_last        <= reference;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!opened_last[entry]) begin
        aged_effective[entry] = entry_aged[entry];
      end else if (opened_last_extension) begin
        aged_effective[entry] = |(entry_aged & reference_last);
      end else begin
        aged_effective[entry] = new_root_aged;
      end
    end
  end

  // A cluster is old when every entry is old
  always_comb begin
    young_root = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_live[entry] && !aged_effective[entry]) begin
        young_root = young_root | root_select[entry];
      end
    end
  end

  assign timed_enable = !search_busy;
  assign old_root     = ~young_root & {ENTRIES{timed_enable}};

  // The matched cluster is left out through merged, which every entry of
  // that cluster has set.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      timed_mark[entry]   = entry_live[entry] && |(root_select[entry] & old_root) && !merged[entry];
      victim_close[entry] = victim_fire && entry_open[entry] && (entry_root[entry] == victim_root);
    end
  end

  // With no entry free, close the hit's own cluster or search for the oldest
  assign overflow_match = waiting && match_any && !closing_any;
  assign search_start   = waiting && !match_any && !closing_any && (search_state == SEARCH_IDLE);
  assign overflow_mark  = merged & {ENTRIES{overflow_match}};

  // Timed and overflow closes are marked here and take effect in the next
  // cycle. Marked entries count as closing and match no hit meanwhile, and
  // their cluster cannot change, since every change needs a match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_next    <= '0;
      overflow_next <= '0;
    end else begin
      timed_next    <= timed_mark;
      overflow_next <= overflow_mark;
    end
  end

  // An overflow close marked together with a timed close is dropped, because
  // the timed close will free entries for the waiting hit. A search started
  // in such a cycle is abandoned for the same reason.
  assign overflow_kept       = timed_next == '0;
  assign close_next_overflow = overflow_next & {ENTRIES{overflow_kept}};
  assign close_next          = timed_next | close_next_overflow;

  // Flush waits while a search holds the entries still
  assign flush_fire = flush_request && timed_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= cfg_flush || (flush_request && !flush_fire);
    end
  end

  assign close_write    = close_next
                        | victim_close
                        | ((entry_open | open_select) & {ENTRIES{flush_fire}});
  assign close_overflow = close_next_overflow | victim_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_close <= 1'b0;
    end else begin
      overflow_close <= |(close_next_overflow & entry_open) || victim_fire;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest cluster search
  // ---------------------------------------------------------------------------

  // With no free entry, nothing closing and no match, the cluster with the
  // oldest latest seed is found bit by bit from the age comparators, three
  // cycles a bit. The old roots of a trial are registered in the settle
  // cycle and judged in the next. The entries cannot change meanwhile, because the waiting
  // hit stops the pipeline and timed closes and flush are held back. The
  // search covers every signed age, from -2^19 to 2^19 - 1.
  localparam int SEARCH_BITS = TOA_BITS;

  logic                   search_abort;
  logic [4:0]             search_bit;
  logic                   search_last;
  logic [SEARCH_BITS-1:0] search_result;
  logic [SEARCH_BITS-1:0] search_trial;
  logic [ENTRIES-1:0]     root_in_use;
  logic [ENTRIES-1:0]     all_aged_root;

  assign search_busy = (search_state == SEARCH_TRY)
                    || (search_state == SEARCH_SETTLE)
                    || (search_state == SEARCH_JUDGE);
  assign victim_fire = (search_state == SEARCH_CLOSE);

  // Offset binary, so the signed age is the trial with its top bit flipped
  assign search_trial = search_last ? search_result
                                    : (search_result | (SEARCH_BITS'(1) << search_bit));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      root_in_use[entry] = entry_open[entry] && (entry_root[entry] == ENTRY_BITS'(entry));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_aged_root <= '0;
    end else begin
      all_aged_root <= root_in_use & ~young_root;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state  <= SEARCH_IDLE;
      search_abort  <= 1'b0;
      search_bit    <= 5'd0;
      search_last   <= 1'b0;
      search_result <= '0;
      victim_root   <= '0;
    end else begin
      case (search_state)
        SEARCH_IDLE: begin
          if (search_start) begin
            search_state  <= SEARCH_TRY;
            search_bit    <= 5'(SEARCH_BITS - 1);
            search_last   <= 1'b0;
            search_result <= '0;
          end
        end
        SEARCH_TRY: begin
          search_abort <= closing_any;
          search_state <= SEARCH_SETTLE;
        end
        SEARCH_SETTLE: begin
          search_state <= search_abort ? SEARCH_IDLE : SEARCH_JUDGE;
        end
        SEARCH_JUDGE: begin
          if (search_last) begin
            victim_root  <= encode(lowest_one(all_aged_root));
            search_state <= SEARCH_CLOSE;
          end else begin
            if (|all_aged_root) begin
              search_result <= search_trial;
            end
            if (search_bit == 5'd0) begin
              search_last <= 1'b1;
            end else begin
              search_bit <= search_bit - 5'd1;
            end
            search_state <= SEARCH_TRY;
          end
        end
        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Age comparators
  // ---------------------------------------------------------------------------

  // The comparators work one cycle ahead, so they take the time that the
  // close rule will use in the next cycle. A hit that may wait keeps its own
  // ToA. Otherwise the next match or prepare stage holds the prepare stage
  // hit or the skid head. When both stages will be empty the time base or
  // queue figure of this cycle stands in, which only delays closes in cycles
  // that have no hit to match.
  logic [TOA_BITS-1:0] fallback_time;
  logic [TOA_BITS-1:0] age_time;
  logic [TOA_BITS-1:0] age_limit;
  logic [TOA_BITS-1:0] age_threshold;
  logic                age_limit_negative;
  logic [TOA_BITS-1:0] new_root_age;
  logic [TOA_BITS-1:0] new_root_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback_time <= '0;
    end else begin
      fallback_time <= queue_toa_valid ? queue_toa : idle_now;
    end
  end

  always_comb begin
    if (match_valid && !free_any) begin
      age_time = match_toa;
    end else if (prepare_valid) begin
      age_time = prepare_toa;
    end else if (in_valid) begin
      age_time = in_toa;
    end else begin
      age_time = fallback_time;
    end
  end

  // An entry is aged when its signed age is at least the limit. The margin
  // age_time - limit - seed gives that by its sign unless it wraps, which
  // needs the age and the limit to differ in sign.
  always_comb begin
    if (search_state == SEARCH_TRY) begin
      age_limit = {~search_trial[SEARCH_BITS-1], search_trial[SEARCH_BITS-2:0]};
    end else begin
      age_limit = close_limit;
    end
  end

  assign age_limit_negative = age_limit[TOA_BITS-1];
  assign age_threshold      = age_time - age_limit;
  assign new_root_age       = age_time - match_toa;
  assign new_root_margin    = age_threshold - match_toa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_root_aged <= 1'b0;
    end else if (new_root_age[TOA_BITS-1] == age_limit_negative) begin
      new_root_aged <= !new_root_margin[TOA_BITS-1];
    end else begin
      new_root_aged <= !new_root_age[TOA_BITS-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel store write
  // ---------------------------------------------------------------------------

  logic [4:0]            word_index;
  logic [1:0]            word_start;
  logic [ENTRY_BITS-1:0] word_entry;
  logic [31:0]           word_data;

  assign word_entry = open_any ? encode(free_select) : encode(record_select);
  assign word_index = open_any ? '0 : pick_count[4:0];
  assign word_start = open_any ? start_count : pick_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr_en <= 1'b0;
    end else begin
      store_wr_en <= consumed;
    end
  end

  always_comb begin
    word_data                          = '0;
    word_data[PW_COL_HI:PW_COL_LO]     = match_col;
    word_data[PW_ROW_HI:PW_ROW_LO]     = match_row;
    word_data[PW_TOT_HI:PW_TOT_LO]     = match_tot;
    word_data[PW_FLAGS_HI:PW_FLAGS_LO] = match_flags;
  end

  always_ff @(posedge clk) begin
    if (consumed) begin
      store_wr_bank <= word_start + word_index[1:0];
      store_wr_row  <= {word_entry, word_index[4:2]};
      store_wr_data <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]          descriptor_take;
  logic [ENTRIES*ENTRY_BITS-1:0] root_bus;
  logic [ENTRIES*TOA_BITS-1:0]   seed_bus;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    builder_entry #(
      .INDEX (entry)
    ) u_entry (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .prepare_col        (prepare_col),
      .prepare_row        (prepare_row),
      .window_low         (prepare_low),
      .window_span        (window_span),
      .prepare_window     (entry_prepare_window[entry]),
      .match_load         (match_load),
      .bypass_adjacent    (bypass_adjacent),
      .bypass_window      (bypass_window),
      .bypass_side_col    (bypass_side_col),
      .bypass_side_row    (bypass_side_row),
      .bypass_pos_col     (bypass_pos_col),
      .bypass_pos_row     (bypass_pos_row),
      .match_adjacent     (entry_adjacent[entry]),
      .match_window       (entry_window[entry]),
      .match_inside       (entry_inside[entry]),
      .match_side_col     (entry_side_col[entry]),
      .match_side_row     (entry_side_row[entry]),
      .match_pos_col      (entry_pos_col[entry]),
      .match_pos_row      (entry_pos_row[entry]),
      .open_write         (open_select[entry]),
      .record_write       (record_select[entry]),
      .root_write         (root_write[entry]),
      .root_own           (!match_any),
      .close_write        (close_write[entry]),
      .close_overflow     (close_overflow[entry]),
      .release_write      (release_valid && release_mask[entry]),
      .descriptor_take    (descriptor_take[entry]),
      .new_origin_col     (new_origin_col),
      .new_origin_row     (new_origin_row),
      .write_bits         (write_bits),
      .new_seed           (new_seed),
      .new_start          (start_count),
      .merged_root        (merged_root),
      .age_time           (age_time),
      .age_threshold      (age_threshold),
      .age_limit_negative (age_limit_negative),
      .aged               (entry_aged[entry]),
      .is_free            (entry_free[entry]),
      .is_open            (entry_open[entry]),
      .is_closing         (entry_closing[entry]),
      .pending            (entry_pending[entry]),
      .overflow           (entry_overflow[entry]),
      .root               (entry_root[entry]),
      .fill               (entry_count[entry]),
      .start              (entry_start[entry]),
      .seed               (entry_seed[entry])
    );

    assign root_bus[entry*ENTRY_BITS +: ENTRY_BITS]       = entry_root[entry];
    assign seed_bus[entry*TOA_BITS +: TOA_BITS]           = entry_seed[entry];
  end

  // ---------------------------------------------------------------------------
  // Fill read ports of the lanes
  // ---------------------------------------------------------------------------

  // Fill and start of a closing entry do not change until its release
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_data[lane*FILL_FIELD_W +: FILL_FIELD_W] <=
        {entry_start[fill_index[lane*ENTRY_BITS +: ENTRY_BITS]],
         entry_count[fill_index[lane*ENTRY_BITS +: ENTRY_BITS]]};
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  builder_descriptor u_descriptor (
    .clk        (clk),
    .rst_n      (rst_n),
    .pending    (entry_pending),
    .overflow   (entry_overflow),
    .roots      (root_bus),
    .seeds      (seed_bus),
    .take       (descriptor_take),
    .desc_valid (desc_valid),
    .desc       (desc)
  );

endmodule
