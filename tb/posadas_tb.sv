// =============================================================================
// posadas_tb.sv              Self-checking testbench of the event processor
// =============================================================================

module posadas_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import posadas_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_TICK         = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW       = 12'h010;
  localparam logic [11:0] ADDR_MARGIN       = 12'h014;
  localparam logic [11:0] ADDR_TIME         = 12'h018;
  localparam logic [11:0] ADDR_TIME_ADJUST  = 12'h01C;
  localparam logic [11:0] ADDR_CAPTURE_TOA  = 12'h020;
  localparam logic [11:0] ADDR_CAPTURE_TIME = 12'h024;
  localparam logic [11:0] ADDR_TILE         = 12'h028;
  localparam logic [11:0] ADDR_T0_LATEST    = 12'h02C;
  localparam logic [11:0] ADDR_T0_PREVIOUS  = 12'h030;
  localparam logic [11:0] ADDR_TOF_EDGE     = 12'h040;
  localparam logic [11:0] ADDR_HITS         = 12'h080;
  localparam logic [11:0] ADDR_EVENTS       = 12'h084;
  localparam logic [11:0] ADDR_OVERFLOWS    = 12'h088;
  localparam logic [11:0] ADDR_BINNED       = 12'h08C;
  localparam logic [11:0] ADDR_UNBINNED     = 12'h090;
  localparam logic [11:0] ADDR_OFFSET       = 12'h100;

  localparam logic [31:0] CONTROL_FLUSH       = 32'h1;
  localparam logic [31:0] CONTROL_READOUT     = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR       = 32'h4;
  localparam logic [31:0] CONTROL_CAPTURE_ARM = 32'h8;

  localparam int STATUS_READOUT_BUSY    = 0;
  localparam int STATUS_SWEEP_BUSY      = 1;
  localparam int STATUS_CAPTURE_VALID   = 2;
  localparam int STATUS_LATEST_VALID    = 3;
  localparam int STATUS_PREVIOUS_VALID  = 4;
  localparam int STATUS_LATEST_EXPIRED  = 5;

  localparam logic [31:0] ID_EXPECTED = {24'h504301, 8'(posadas_pkg::LANES)};

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  localparam int     SWEEP_CYCLES    = 512;
  localparam int     APB_TIMEOUT     = 100;
  localparam int     READOUT_WORDS   = 4096;
  localparam realtime CORE_RESET_MIN = 200.0;
  localparam realtime APB_RESET_MIN  = 160.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW   = 2;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        t0;
  logic        hit_valid;
  logic        hit_ready;
  logic [47:0] hit_data;
  logic        event_valid;
  logic        event_ready;
  logic [63:0] event_data;
  logic        hist_valid;
  logic        hist_ready;
  logic [31:0] hist_data;
  logic        pclk;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  posadas dut (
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

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real    clk_period_ns = 9.259;
  longint clk_high_ps   = 4630;
  longint clk_low_ps    = 4629;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ps = longint'(clk_period_ns * 500.0);
    clk_low_ps  = longint'(clk_period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an offset that keeps its edges moving against clk
  initial begin : apb_clock
    pclk = 1'b0;
    #13.717ns;
    forever begin
      #20ns;
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers and messages
  // ---------------------------------------------------------------------------

  // Class methods are compiled once, where module functions called from a
  // timed process are expanded at every call site.
  class bench_log;
    static int errors = 0;

    static function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %s", message);
      end
    endfunction

    static function string event_text(logic [63:0] word);
      return $sformatf("x16 %0d y16 %0d toa %0d count %0d asym %0d flags %0d status %0d",
                       word[63:52], word[51:40], word[39:20], word[19:10], word[9:4],
                       word[3:2], word[1:0]);
    endfunction
  endclass

  class bench_random;
    static int unsigned state = 32'h2545_F491;

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int below(int limit);
      return int'(next() % int'(limit));
    endfunction

    static function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  string test_name = "workload";

  function automatic void fail(string message);
    bench_log::fail($sformatf("at %t: %s", $realtime, message));
  endfunction

  function automatic int random_below(int limit);
    return bench_random::below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return bench_random::range(low, high);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count and bench tick
  // ---------------------------------------------------------------------------

  // The bench tick stands for the periphery ToA count. It uses the same 2^P
  // cycle tick as the time base, but its phase is not tied to the design.
  longint      cycle              = 0;
  int          tick_exponent      = 4;
  int          prescaler          = 0;
  logic [19:0] bench_tick         = '0;
  int          tick_restart_asked = 0;
  int          tick_restart_done  = 0;
  int          tick_jump_asked    = 0;
  int          tick_jump_done     = 0;
  logic [19:0] tick_jump_value    = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick_jump_asked != tick_jump_done) begin
      tick_jump_done <= tick_jump_asked;
      bench_tick     <= tick_jump_value;
      prescaler      <= 0;
    end else if (tick_restart_asked != tick_restart_done) begin
      tick_restart_done <= tick_restart_asked;
      prescaler         <= 0;
    end else if (prescaler >= (1 << tick_exponent) - 1) begin
      prescaler  <= 0;
      bench_tick <= bench_tick + 20'd1;
    end else begin
      prescaler <= prescaler + 1;
    end
  end

  task automatic wait_cycles(longint count);
    longint target;
    target = cycle + count;
    if (count > 64) begin
      #((count - 8) * clk_period_ns * 1ns);
    end
    while (cycle < target) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model and expected results
  // ---------------------------------------------------------------------------

  class offset_version;
    int     offsets[MODEL_OFFSETS];
    longint valid_from;
    longint valid_until;
  endclass

  class readout_record;
    longint      start_ps;
    bit          clear;
    logic [31:0] value[$];
    longint      word_cycle[$];
  endclass

  class scoreboard;
    builder_model  builder           = new();
    model_cluster  expected[$];
    offset_version versions[$];
    hist_frame     frames[$];
    readout_record readouts[$];
    readout_record active_readout    = null;

    logic [63:0]   received_word[$];
    longint        received_cycle[$];
    longint        received_ps[$];
    int            received_frame[$];

    longint        hits_accepted     = 0;
    int            segment           = 0;
    int            binned_expected   = 0;
    int            unbinned_expected = 0;
    longint        bin_cycles[READOUT_WORDS][$];
    longint        bin_ps[READOUT_WORDS][$];
    longint        bin_removed[READOUT_WORDS];

    function new();
      reset(null);
    endfunction

    function void reset(offset_version first);
      hist_frame frame;
      builder.reset();
      expected.delete();
      received_word.delete();
      received_cycle.delete();
      received_ps.delete();
      received_frame.delete();
      readouts.delete();
      versions.delete();
      if (first != null) begin
        versions.push_back(first);
      end
      frame = new();
      frames.delete();
      frames.push_back(frame);
      active_readout = null;
      hits_accepted  = 0;
      segment++;
    endfunction

    function void collect_closed();
      while (builder.closed.size() > 0) begin
        expected.push_back(builder.closed.pop_front());
      end
    endfunction

    // Each event taken must match exactly one expected cluster. The offset
    // table may change while a cluster is in a lane, so every offset table in
    // force between its last hit and its event is accepted.
    function void check_events(bit complete);
      logic [63:0] candidate_word[$];
      int          candidate_cluster[$];
      longint      candidate_from[$];
      bit          used[];
      bit          found;
      logic [63:0] word;
      int          missing;

      used = new[expected.size()];
      foreach (expected[c]) begin
        used[c] = 0;
        foreach (versions[v]) begin
          if (versions[v].valid_until >= expected[c].last_cycle) begin
            word = event_word(expected[c], versions[v].offsets);
            candidate_word.push_back(word);
            candidate_cluster.push_back(c);
            candidate_from.push_back(versions[v].valid_from);
          end
        end
      end

      foreach (received_word[r]) begin
        found = 0;
        foreach (candidate_word[i]) begin
          if (!found && candidate_word[i] == received_word[r] && !used[candidate_cluster[i]] &&
              candidate_from[i] <= received_cycle[r]) begin
            used[candidate_cluster[i]] = 1;
            found = 1;
          end
        end
        if (!found) begin
          bench_log::fail($sformatf("unexpected event at cycle %0d: %s", received_cycle[r],
                                    bench_log::event_text(received_word[r])));
          foreach (candidate_word[i]) begin
            if (!used[candidate_cluster[i]] &&
                candidate_word[i][39:20] == received_word[r][39:20] &&
                bench_log::errors <= 40) begin
              $display("  open expectation with that ToA: %s (%0d hits)",
                       bench_log::event_text(candidate_word[i]),
                       expected[candidate_cluster[i]].hits.size());
            end
          end
        end
      end

      missing = 0;
      foreach (expected[c]) begin
        if (!used[c]) begin
          missing++;
          if (complete) begin
            word = event_word(expected[c], versions[versions.size() - 1].offsets);
            bench_log::fail($sformatf("missing event: %s (%0d hits from cycle %0d)",
                                      bench_log::event_text(word), expected[c].hits.size(),
                                      expected[c].hits[0].cycle));
          end
        end
      end
      if (!complete && missing > 0) begin
        $display("segment %0d: %0d clusters lost in the core reset, as allowed", segment, missing);
      end
    endfunction

    function longint count_before(int bin, longint limit);
      longint count;
      count = 0;
      for (int i = 0; i < bin_cycles[bin].size(); i++) begin
        if (bin_cycles[bin][i] < limit) begin
          count++;
        end
      end
      return count;
    endfunction

    function longint count_until_ps(int bin, longint limit_ps);
      longint count;
      count = 0;
      for (int i = 0; i < bin_ps[bin].size(); i++) begin
        if (bin_ps[bin][i] <= limit_ps) begin
          count++;
        end
      end
      return count;
    endfunction

    // Word k must count every event of bin k that transferred at least 20
    // cycles before the pclk edge that took the READOUT write, and none that
    // transferred 8 cycles or less before the word itself. Events between
    // may fall in this readout or the next. Earlier readouts with CLEAR
    // remove what they reported.
    function void check_histogram(longint period_ps);
      int     bin;
      longint value;
      longint low;
      longint high;
      int     reported;
      int     racing;
      int     split;

      binned_expected   = 0;
      unbinned_expected = 0;
      for (int k = 0; k < READOUT_WORDS; k++) begin
        bin_cycles[k].delete();
        bin_ps[k].delete();
        bin_removed[k] = 0;
      end
      foreach (received_word[r]) begin
        bin = bin_of(received_word[r], frames[received_frame[r]]);
        if (bin < 0) begin
          unbinned_expected++;
        end else begin
          binned_expected++;
          bin_cycles[bin].push_back(received_cycle[r]);
          bin_ps[bin].push_back(received_ps[r]);
        end
      end

      reported = 0;
      racing   = 0;
      split    = 0;
      foreach (readouts[n]) begin
        if (readouts[n].value.size() != READOUT_WORDS) begin
          continue;
        end
        for (int k = 0; k < READOUT_WORDS; k++) begin
          value = longint'(readouts[n].value[k]);
          low   = count_until_ps(k, readouts[n].start_ps - 20 * period_ps) - bin_removed[k];
          high  = count_before(k, readouts[n].word_cycle[k] - 8) - bin_removed[k];
          if (low != high) begin
            racing++;
            if (value != low && value != high) begin
              split++;
            end
          end
          if (value < low || value > high) begin
            reported++;
            if (reported <= 8) begin
              bench_log::fail($sformatf("readout %0d bin %0d reads %0d, expected %0d to %0d",
                                        n, k, readouts[n].value[k], low, high));
            end
          end
          if (readouts[n].clear) begin
            bin_removed[k] += value;
          end
        end
      end
      if (reported > 8) begin
        bench_log::fail($sformatf("%0d histogram bins differ in all", reported));
      end
      if (racing > 0) begin
        $display("segment %0d: %0d readout words met updates in flight, %0d of them split a burst",
                 segment, racing, split);
      end
    endfunction

    function void check_segment(bit complete, longint period_ps);
      check_events(complete);
      check_histogram(period_ps);
    endfunction

    function void print_figures();
      foreach (expected[c]) begin
        void'(event_word(expected[c], versions[versions.size() - 1].offsets));
        $display("cluster %0d: %0d hits, S0 %0d, A %0d, B %0d, P %0d, theta %0d, axis (%0d, %0d)",
                 c, expected[c].hits.size(), last_figures.s0, last_figures.a, last_figures.b,
                 last_figures.projection, last_figures.theta, last_figures.ux, last_figures.uy);
      end
    endfunction
  endclass

  scoreboard board = new();

  longint last_accept_cycle = 0;
  longint last_event_cycle  = 0;

  // Bench copy of the configuration
  int             cfg_tick          = 4;
  int             cfg_offsets[MODEL_OFFSETS];
  bit             time_aligned      = 0;

  // Capture bookkeeping
  bit             capture_armed     = 0;
  bit             capture_seen      = 0;
  logic [19:0]    capture_toa       = '0;

  function automatic void reset_expectations();
    offset_version version;
    cfg_tick      = 4;
    time_aligned  = 0;
    capture_armed = 0;
    capture_seen  = 0;
    for (int i = 0; i < MODEL_OFFSETS; i++) begin
      cfg_offsets[i] = 0;
    end
    version             = new();
    version.offsets     = cfg_offsets;
    version.valid_from  = 0;
    version.valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
    board.reset(version);
  endfunction

  // ---------------------------------------------------------------------------
  // Hit stimulus
  // ---------------------------------------------------------------------------

  typedef struct {
    int col;
    int row;
    int tot;
    int flags;
    int group;
    int toa_offset;
    int gap;
  } planned_hit_t;

  logic [19:0] group_base[int];
  bit          unique_seeds = 0;
  logic [19:0] last_base    = '0;

  class stimulus_source;
    planned_hit_t queue[$];
    planned_hit_t shape[$];
    planned_hit_t side[$];
    int    next_group       = 0;
    int    toa_spread       = 1;
    int    zero_tot_percent = 0;
    int    flag_percent     = 6;

    function int new_group();
      next_group++;
      return next_group;
    endfunction

    function int random_tot();
      if (bench_random::below(100) < zero_tot_percent) begin
        return 0;
      end
      return bench_random::range(1, 1023);
    endfunction

    function int random_flags();
      if (bench_random::below(100) < flag_percent) begin
        return bench_random::range(1, 3);
      end
      return 0;
    endfunction

    function void pixel(int group, int col, int row, int toa_offset);
      planned_hit_t item;
      item.col        = col;
      item.row        = row;
      item.tot        = random_tot();
      item.flags      = random_flags();
      item.group      = group;
      item.toa_offset = toa_offset;
      item.gap        = 0;
      shape.push_back(item);
    endfunction

    // Compact blob grown from its seed, every hit next to an earlier one
    function void blob(int group, int col, int row, int size, int half);
      int pixel_col[$];
      int pixel_row[$];
      bit taken[int];
      int attempts;
      int pick;
      int next_col;
      int next_row;
      int step_col[8] = '{1, -1, 0, 0, 1, 1, -1, -1};
      int step_row[8] = '{0, 0, 1, -1, 1, -1, 1, -1};

      pixel_col.push_back(col);
      pixel_row.push_back(row);
      taken[256 * col + row] = 1;
      attempts = 0;
      while (pixel_col.size() < size && attempts < 4000) begin
        attempts++;
        pick     = bench_random::below(pixel_col.size());
        next_col = pixel_col[pick] + step_col[bench_random::below(8)];
        next_row = pixel_row[pick] + step_row[bench_random::below(8)];
        if (next_col < 0 || next_col > 255 || next_row < 0 || next_row > 255) begin
          continue;
        end
        if (next_col < col - half || next_col > col + half + 1 ||
            next_row < row - half || next_row > row + half + 1) begin
          continue;
        end
        if (taken.exists(256 * next_col + next_row)) begin
          continue;
        end
        taken[256 * next_col + next_row] = 1;
        pixel_col.push_back(next_col);
        pixel_row.push_back(next_row);
      end
      foreach (pixel_col[i]) begin
        pixel(group, pixel_col[i], pixel_row[i], i == 0 ? 0 : bench_random::below(toa_spread + 1));
      end
    endfunction

    // One-pixel track from (col, row), clipped at the matrix edge
    function void line(int group, int col, int row, int step_col, int step_row, int length);
      for (int i = 0; i < length; i++) begin
        if (col + i * step_col < 0 || col + i * step_col > 255 ||
            row + i * step_row < 0 || row + i * step_row > 255) begin
          break;
        end
        pixel(group, col + i * step_col, row + i * step_row, 0);
      end
    endfunction

    // Track at the highest ToT with every pixel hit several times
    function void charged_line(int group, int col, int row, int step_col, int step_row, int length,
                               int repeats);
      for (int i = 0; i < length; i++) begin
        for (int j = 0; j < repeats; j++) begin
          pixel(group, col + i * step_col, row + i * step_row, 0);
          shape[shape.size() - 1].tot = 1023;
        end
      end
    endfunction

    // Two bars with their own seeds, joined by a bridge: 24 hits, one merge
    function void merged(int group, int col, int row, bit vertical);
      int along[24];
      int across[24];
      int offset[24];
      int count;
      count = 0;
      for (int a = 0; a < 5; a++) begin
        for (int b = 0; b < 2; b++) begin
          along[count]  = a;
          across[count] = b;
          offset[count] = 0;
          count++;
        end
      end
      for (int a = 7; a < 12; a++) begin
        for (int b = 0; b < 2; b++) begin
          along[count]  = a;
          across[count] = b;
          offset[count] = 1;
          count++;
        end
      end
      for (int a = 5; a < 7; a++) begin
        for (int b = 0; b < 2; b++) begin
          along[count]  = a;
          across[count] = b;
          offset[count] = bench_random::below(2);
          count++;
        end
      end
      for (int i = 0; i < 24; i++) begin
        if (vertical) begin
          pixel(group, col + across[i], row + along[i], offset[i]);
        end else begin
          pixel(group, col + along[i], row + across[i], offset[i]);
        end
      end
    endfunction

    // Two hits at one ToA with given charges, the second right or below
    function void pair(int group, int col, int row, bit vertical, int first_tot, int second_tot);
      pixel(group, col, row, 0);
      shape[shape.size() - 1].tot = first_tot;
      pixel(group, vertical ? col : col + 1, vertical ? row + 1 : row, 0);
      shape[shape.size() - 1].tot = second_tot;
    endfunction

    // Four seeds around a centre that joins them: the smallest merged cluster
    function void diamond(int group, int col, int row);
      pixel(group, col - 1, row - 1, 0);
      pixel(group, col + 1, row - 1, 0);
      pixel(group, col - 1, row + 1, 0);
      pixel(group, col + 1, row + 1, 0);
      pixel(group, col, row, 0);
    endfunction

    function void charged_pixel(int group, int col, int row, int tot);
      pixel(group, col, row, 0);
      shape[shape.size() - 1].tot = tot;
    endfunction

    // 2 x 2 square, tot[0] at (col, row), tot[1] right of it, tot[2] on the
    // next row and tot[3] diagonal
    function void square(int group, int col, int row, int tot[4]);
      for (int i = 0; i < 4; i++) begin
        charged_pixel(group, col + i % 2, row + i / 2, tot[i]);
      end
    endfunction

    // Hits stacked on the pixels of a 2 x 2 square, count[i] on pixel i.
    // Extensions of a full entry take its window, so 1024 hits fill all 32
    // entries at one place.
    function void stack(int group, int col, int row, int count[4], int tot);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < count[i]; j++) begin
          charged_pixel(group, col + i % 2, row + i / 2, tot);
        end
      end
    endfunction

    // Block b of a tiled track holds points 8b to 8b + 7, and its seed is
    // placed so that a new root's window (seed - 3 to seed + 4) covers them.
    // On a falling axis that puts the seed one pixel off the track.
    function int tiled_seed(int start, int step, int block);
      if (step > 0) begin
        return start + 8 * block + 3;
      end
      if (step < 0) begin
        return start - 8 * block - 4;
      end
      return start;
    endfunction

    // Track of 256 points in 32 blocks, one entry each, filled to 32 words
    // at one ToT. All seeds go first, so that each block opens its own root
    // with a window that holds exactly the block. Each block is then filled
    // outwards from its seed and merges with the one before. Grown from one
    // seed, extensions would overlap by a pixel and run out of entries
    // before the track ends. The spare words of a block go to its end
    // farther from the middle of the track, or to its first point when
    // outer is 0.
    function void tiled_track(int group, int col, int row, int step_col, int step_row, int tot,
                              bit outer);
      int fill_order[8] = '{3, 4, 2, 5, 1, 6, 0, 7};
      int seed_col[32];
      int seed_row[32];
      int point;
      int words;

      for (int block = 0; block < 32; block++) begin
        seed_col[block] = tiled_seed(col, step_col, block);
        seed_row[block] = tiled_seed(row, step_row, block);
        charged_pixel(group, seed_col[block], seed_row[block], tot);
      end

      for (int block = 0; block < 32; block++) begin
        words = 1;
        foreach (fill_order[i]) begin
          point = 8 * block + fill_order[i];
          if (col + point * step_col != seed_col[block] ||
              row + point * step_row != seed_row[block]) begin
            charged_pixel(group, col + point * step_col, row + point * step_row, tot);
            words++;
          end
        end
        point = outer && block >= 16 ? 8 * block + 7 : 8 * block;
        while (words < MODEL_WORDS) begin
          charged_pixel(group, col + point * step_col, row + point * step_row, tot);
          words++;
        end
      end
    endfunction

    function void shuffle();
      planned_hit_t item;
      int    pick;
      for (int i = shape.size() - 1; i > 0; i--) begin
        pick        = bench_random::below(i + 1);
        item        = shape[i];
        shape[i]    = shape[pick];
        shape[pick] = item;
      end
    endfunction

    function void commit(int gap_first);
      planned_hit_t item;
      foreach (shape[i]) begin
        item     = shape[i];
        item.gap = i == 0 ? gap_first : 0;
        queue.push_back(item);
      end
      shape.delete();
    endfunction

    function void to_side();
      foreach (shape[i]) begin
        side.push_back(shape[i]);
      end
      shape.delete();
    endfunction

    // Alternate hits of the side list with hits of the shape list
    function void commit_interleaved();
      while (side.size() > 0 || shape.size() > 0) begin
        if (side.size() > 0) begin
          queue.push_back(side.pop_front());
        end
        if (shape.size() > 0) begin
          queue.push_back(shape.pop_front());
        end
      end
    endfunction

    // One cluster of the sustained mix: blobs, tracks and merged clusters
    function void workload_cluster(int gap_first);
      int kind;
      int group;
      int direction;
      int step_col[4] = '{1, 0, 1, 1};
      int step_row[4] = '{0, 1, 1, -1};
      kind  = bench_random::below(10);
      group = new_group();
      if (kind < 6) begin
        blob(group, bench_random::range(8, 240), bench_random::range(8, 240), 24, 3);
      end else if (kind < 8) begin
        direction = bench_random::below(4);
        line(group, bench_random::range(12, 220), bench_random::range(30, 220),
             step_col[direction], step_row[direction], 24);
      end else begin
        merged(group, bench_random::range(8, 230), bench_random::range(8, 230),
               bench_random::below(2) == 1);
      end
      commit(gap_first);
    endfunction
  endclass

  stimulus_source stimulus = new();

  // ---------------------------------------------------------------------------
  // Hit driver
  // ---------------------------------------------------------------------------

  int hit_flush_asked = 0;
  int hit_flush_done  = 0;
  bit hit_pause       = 0;
  int hit_extra_gap   = 0;
  int gap_left        = 0;
  longint quiet_until = 0;

  function automatic logic [47:0] hit_word(planned_hit_t item);
    logic [19:0] toa;
    logic [19:0] base;
    if (item.group < 0) begin
      toa = 20'(item.toa_offset);
    end else begin
      if (!group_base.exists(item.group)) begin
        base = bench_tick;
        if (unique_seeds && toa_diff(base, last_base) < 2) begin
          base = last_base + 20'd2;
        end
        group_base[item.group] = base;
        last_base              = base;
      end
      toa = group_base[item.group] + 20'(item.toa_offset);
    end
    return {8'(item.col), 8'(item.row), toa, 10'(item.tot), 2'(item.flags)};
  endfunction

  function automatic void accept_hit(logic [47:0] word);
    model_hit_t hit;
    hit.col   = int'(word[47:40]);
    hit.row   = int'(word[39:32]);
    hit.toa   = word[31:12];
    hit.tot   = int'(word[11:2]);
    hit.flags = int'(word[1:0]);
    hit.cycle = cycle;
    board.builder.take_hit(hit);
    board.collect_closed();
    board.hits_accepted++;
    last_accept_cycle = cycle;
    if (capture_armed) begin
      capture_armed = 0;
      capture_seen  = 1;
      capture_toa   = hit.toa;
    end
  endfunction

  initial begin : hit_port
    bit    accepted;
    planned_hit_t head;
    hit_valid = 1'b0;
    hit_data  = '0;
    forever begin
      @(posedge clk);
      accepted = hit_valid === 1'b1 && hit_ready === 1'b1;
      if (hit_ready === 1'b1 && (rst_n !== 1'b1 || cycle < quiet_until)) begin
        fail("hit_ready is high during a core reset or the clear sweep");
      end
      if (accepted) begin
        accept_hit(hit_data);
      end

      @(negedge clk);
      if (accepted) begin
        hit_valid = 1'b0;
        gap_left  = hit_extra_gap;
      end
      if (hit_flush_asked != hit_flush_done) begin
        hit_flush_done = hit_flush_asked;
        stimulus.queue.delete();
        hit_valid = 1'b0;
        gap_left  = 0;
      end
      if (hit_valid !== 1'b1 && !hit_pause && stimulus.queue.size() > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (stimulus.queue[0].gap > 0) begin
          head           = stimulus.queue[0];
          head.gap       = head.gap - 1;
          stimulus.queue[0]  = head;
        end else begin
          hit_data  = hit_word(stimulus.queue.pop_front());
          hit_valid = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event port
  // ---------------------------------------------------------------------------

  int event_ready_mode = READY_ALWAYS;
  bit event_hold       = 0;
  int core_resets      = 0;

  // Ready levels of the coming cycles, one a cycle, ahead of every mode
  bit event_pattern[$];

  always @(negedge rst_n) begin
    core_resets <= core_resets + 1;
  end

  initial begin : event_port
    bit          waiting;
    logic [63:0] waiting_word;
    int          waiting_reset;
    event_ready = 1'b0;
    waiting     = 0;
    forever begin
      @(posedge clk);
      if (waiting && rst_n === 1'b1 && core_resets == waiting_reset &&
          (event_valid !== 1'b1 || event_data !== waiting_word)) begin
        fail($sformatf("event word changed or dropped before it was taken (%s)",
                       bench_log::event_text(waiting_word)));
      end
      waiting = 0;
      if (event_valid === 1'b1 && (rst_n !== 1'b1 || cycle < quiet_until)) begin
        fail("event_valid is high during a core reset or the clear sweep");
      end
      if (rst_n === 1'b1 && event_valid === 1'b1) begin
        if (event_ready === 1'b1) begin
          board.received_word.push_back(event_data);
          board.received_cycle.push_back(cycle);
          board.received_ps.push_back(longint'($realtime * 1000.0));
          board.received_frame.push_back(board.frames.size() - 1);
          last_event_cycle = cycle;
        end else begin
          waiting       = 1;
          waiting_word  = event_data;
          waiting_reset = core_resets;
        end
      end

      @(negedge clk);
      if (event_pattern.size() > 0) begin
        event_ready = event_pattern.pop_front();
      end else if (event_hold) begin
        event_ready = 1'b0;
      end else if (event_ready_mode == READY_RANDOM) begin
        event_ready = bench_random::next() % 2 == 1;
      end else begin
        event_ready = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Histogram port
  // ---------------------------------------------------------------------------

  int hist_ready_mode  = READY_ALWAYS;
  int hist_slow_period = 16;
  int meet_word        = 0;
  bit hist_hold       = 0;

  initial begin : hist_port
    bit          waiting;
    logic [31:0] waiting_word;
    int          waiting_reset;
    hist_ready = 1'b0;
    waiting    = 0;
    forever begin
      @(posedge clk);
      if (waiting && rst_n === 1'b1 && core_resets == waiting_reset &&
          (hist_valid !== 1'b1 || hist_data !== waiting_word)) begin
        fail("histogram word changed or dropped before it was taken");
      end
      waiting = 0;
      if (hist_valid === 1'b1 && (rst_n !== 1'b1 || cycle < quiet_until)) begin
        fail("hist_valid is high during a core reset or the clear sweep");
      end
      if (rst_n === 1'b1 && hist_valid === 1'b1) begin
        if (hist_ready === 1'b1) begin
          if (board.active_readout == null) begin
            fail($sformatf("histogram word %0d sent with no readout running", hist_data));
          end else begin
            board.active_readout.value.push_back(hist_data);
            board.active_readout.word_cycle.push_back(cycle);
            if (board.active_readout.value.size() == READOUT_WORDS) begin
              board.active_readout = null;
            end
          end
        end else begin
          waiting       = 1;
          waiting_word  = hist_data;
          waiting_reset = core_resets;
        end
      end

      @(negedge clk);
      if (hist_hold) begin
        hist_ready = 1'b0;
      end else if (hist_ready_mode == READY_RANDOM) begin
        hist_ready = bench_random::next() % 2 == 1;
      end else if (hist_ready_mode == READY_SLOW) begin
        hist_ready = cycle % longint'(hist_slow_period) == 0;
      end else if (meet_word > 0 && board.active_readout != null &&
                   board.active_readout.value.size() >= meet_word &&
                   board.active_readout.value.size() < meet_word + 16) begin
        hist_ready = cycle % longint'(hist_slow_period) == 0;
        event_hold = 0;
      end else begin
        hist_ready = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // One process drives the bus. Tests queue requests and wait for their
  // turn, which keeps the code that each call site expands to small.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          bookkeeping;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued       = 0;
  int           apb_finished     = 0;
  logic [31:0]  apb_result_data  = '0;
  bit           apb_result_error = 0;
  bit           apb_result_done  = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_ready === 1'b1) begin
      fail("apb_ready is high while presetn is low");
    end
  end

  function automatic bit is_histogram_setting(logic [11:0] addr);
    return addr == ADDR_TILE || (addr >= ADDR_TOF_EDGE && addr < ADDR_TOF_EDGE + 12'h040);
  endfunction

  // Bench bookkeeping that a register write implies
  readout_record readout_starting = null;

  function automatic void note_write_start(logic [11:0] addr, logic [31:0] data);
    offset_version version;
    if (addr == ADDR_CONTROL && data[1] && board.active_readout == null) begin
      board.active_readout             = new();
      board.active_readout.start_ps    = longint'($realtime * 1000.0);
      readout_starting                 = board.active_readout;
      board.active_readout.clear       = data[2];
      board.readouts.push_back(board.active_readout);
    end
    if (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + 12'h100) begin
      cfg_offsets[(int'(addr) - int'(ADDR_OFFSET)) / 4] = int'($signed(data[7:0]));
      version             = new();
      version.offsets     = cfg_offsets;
      version.valid_from  = cycle;
      version.valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
      board.versions.push_back(version);
    end
  endfunction

  function automatic void note_write_done(logic [11:0] addr, logic [31:0] data);
    hist_frame frame;
    case (addr)
      ADDR_WINDOW:  board.builder.window = int'(data[11:0]);
      ADDR_MARGIN:  board.builder.margin = int'(data[11:0]);
      ADDR_TICK: begin
        cfg_tick      = int'(data[2:0]);
        tick_exponent = cfg_tick;
        tick_restart_asked++;
        time_aligned  = 0;
      end
      ADDR_TIME_ADJUST: time_aligned = 0;
      ADDR_CONTROL: begin
        if (data[0]) begin
          board.builder.flush();
          board.collect_closed();
        end
        if (data[3]) begin
          capture_armed = 1;
          capture_seen  = 0;
        end
      end
      ADDR_TILE: begin
        frame            = board.frames[board.frames.size() - 1].copy();
        frame.origin_col = int'(data[7:0]);
        frame.origin_row = int'(data[15:8]);
        frame.tile_shift = int'(data[18:16]);
        board.frames.push_back(frame);
      end
      default: begin
        if (addr >= ADDR_TOF_EDGE && addr < ADDR_TOF_EDGE + 12'h040) begin
          frame = board.frames[board.frames.size() - 1].copy();
          frame.edges[(int'(addr) - int'(ADDR_TOF_EDGE)) / 4] = data[19:0];
          board.frames.push_back(frame);
        end
        if (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + 12'h100) begin
          board.versions[board.versions.size() - 2].valid_until = cycle;
        end
      end
    endcase
  endfunction

  // A histogram setting is changed only while the event port is held, so
  // that every event is binned with a known setting. A transfer is
  // abandoned when presetn falls.
  initial begin : apb_master
    apb_request_t request;
    bit           hold;
    int           waited;
    forever begin
      while (apb_requests.size() == 0) begin
        @(negedge pclk);
      end
      request = apb_requests.pop_front();
      hold    = request.bookkeeping && request.write && is_histogram_setting(request.addr);
      if (hold) begin
        event_hold = 1;
        repeat (8) @(negedge clk);
      end
      apb_result_done  = 0;
      apb_result_error = 0;
      apb_result_data  = '0;

      // Setup phase
      @(negedge pclk);
      if (request.bookkeeping && request.write) begin
        note_write_start(request.addr, request.data);
      end
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = request.write;
      apb_addr   = request.addr;
      apb_wdata  = request.data;

      // A readout's lower bound is the edge that samples apb_sel
      @(posedge pclk);
      if (readout_starting != null) begin
        readout_starting.start_ps = longint'($realtime * 1000.0);
        readout_starting          = null;
      end

      // Access phase
      @(negedge pclk);
      apb_enable = 1'b1;
      waited     = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          break;
        end
        if (apb_ready === 1'b1) begin
          apb_result_done  = 1;
          apb_result_data  = apb_rdata;
          apb_result_error = apb_slverr === 1'b1;
          break;
        end
        waited++;
        if (waited >= APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h did not complete in %0d pclk cycles",
                         request.addr, waited));
          break;
        end
      end

      @(negedge pclk);
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_write  = 1'b0;
      if (request.bookkeeping && request.write && apb_result_done && !apb_result_error) begin
        note_write_done(request.addr, request.data);
      end
      if (hold) begin
        repeat (2) @(negedge clk);
        event_hold = 0;
      end
      apb_finished++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit bookkeeping, output logic [31:0] rdata, output bit slverr,
                              output bit completed);
    apb_request_t request;
    int           ticket;
    request.write       = write;
    request.addr        = addr;
    request.data        = wdata;
    request.bookkeeping = bookkeeping;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    while (apb_finished < ticket) begin
      @(negedge pclk);
    end
    rdata     = apb_result_data;
    slverr    = apb_result_error;
    completed = apb_result_done;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    apb_transfer(1, addr, data, 1, rdata, slverr, completed);
    if (!completed || slverr) begin
      fail($sformatf("write of 0x%08h to 0x%03h: completed %0d, slverr %0d",
                     data, addr, completed, slverr));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(0, addr, '0, 0, data, slverr, completed);
    if (!completed || slverr) begin
      fail($sformatf("read of 0x%03h: completed %0d, slverr %0d", addr, completed, slverr));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
    end
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr);
    logic [31:0] data;
    bit          slverr;
    bit          completed;
    apb_transfer(write, addr, 32'hFFFF_FFFF, 0, data, slverr, completed);
    if (!completed || !slverr) begin
      fail($sformatf("%s of 0x%03h: completed %0d, slverr %0d, expected an error",
                     write ? "write" : "read", addr, completed, slverr));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_begin();
    board.check_segment(0, clk_high_ps + clk_low_ps);
    hit_flush_asked++;
    reset_expectations();
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic core_reset_end();
    quiet_until = cycle + longint'(SWEEP_CYCLES);
  endtask

  task automatic core_reset_pulse(realtime low_time);
    rst_n = 1'b0;
    core_reset_begin();
    #(low_time * 1ns);
    rst_n = 1'b1;
    core_reset_end();
  endtask

  task automatic wait_hit_ready();
    longint deadline;
    deadline = cycle + 2000;
    while (hit_ready !== 1'b1 && cycle < deadline) begin
      @(posedge clk);
    end
    if (hit_ready !== 1'b1) begin
      fail("hit_ready did not rise after the clear sweep");
    end
    @(negedge clk);
  endtask

  task automatic power_on();
    rst_n      = 1'b0;
    presetn    = 1'b0;
    t0         = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    reset_expectations();
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    #300ns;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_end();
    wait_hit_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------

  task automatic configure(int tick, int window, int margin);
    reg_write(ADDR_TICK, 32'(tick));
    reg_write(ADDR_WINDOW, 32'(window));
    reg_write(ADDR_MARGIN, 32'(margin));
  endtask

  task automatic setup_histogram(int origin_col, int origin_row, int shift, int edge_step);
    reg_write(ADDR_TILE, {13'd0, 3'(shift), 8'(origin_row), 8'(origin_col)});
    for (int k = 0; k < MODEL_EDGES; k++) begin
      reg_write(ADDR_TOF_EDGE + 12'(4 * k), 32'(k * edge_step));
    end
  endtask

  task automatic random_offsets(int count, int magnitude);
    int index;
    for (int i = 0; i < count; i++) begin
      index = i < MODEL_OFFSETS && count >= MODEL_OFFSETS ? i : random_below(MODEL_OFFSETS);
      reg_write(ADDR_OFFSET + 12'(4 * index), {24'd0, 8'(random_range(-magnitude, magnitude))});
    end
  endtask

  task automatic wait_stimulus_done();
    while (stimulus.queue.size() > 0 || hit_valid === 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // No hit offered, none taken and no event sent for the given cycles
  task automatic wait_quiet(longint cycles);
    longint deadline;
    deadline = cycle + 400000;
    while ((stimulus.queue.size() > 0 || hit_valid === 1'b1 || cycle - last_accept_cycle < cycles ||
            cycle - last_event_cycle < cycles) && cycle < deadline) begin
      @(posedge clk);
    end
    if (cycle >= deadline) begin
      fail("traffic did not settle");
    end
    @(negedge clk);
  endtask

  task automatic flush_clusters();
    wait_quiet(300);
    reg_write(ADDR_CONTROL, CONTROL_FLUSH);
  endtask

  // Capture one hit and move the time base onto the bench tick
  task automatic align_time();
    logic [31:0] status;
    logic [31:0] captured_toa;
    logic [31:0] captured_time;
    logic [31:0] time_value;
    logic [19:0] tick_before;
    longint      deadline;
    int          group;

    wait_quiet(20);
    reg_write(ADDR_CONTROL, CONTROL_CAPTURE_ARM);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_CAPTURE_VALID]) begin
      fail("CAPTURE_VALID is still set after CAPTURE_ARM");
    end

    group = stimulus.new_group();
    stimulus.pixel(group, 251, 251, 0);
    stimulus.commit(0);
    deadline = cycle + 2000;
    while (!capture_seen && cycle < deadline) begin
      @(posedge clk);
    end
    for (int poll = 0; poll < 8; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CAPTURE_VALID]) begin
        break;
      end
    end
    if (!capture_seen || !status[STATUS_CAPTURE_VALID]) begin
      fail("CAPTURE_VALID did not rise after the armed hit");
    end

    reg_read(ADDR_CAPTURE_TOA, captured_toa);
    if (captured_toa !== {12'd0, capture_toa}) begin
      fail($sformatf("CAPTURE_TOA is %0d, the armed hit had ToA %0d", captured_toa, capture_toa));
    end
    reg_read(ADDR_CAPTURE_TIME, captured_time);
    reg_write(ADDR_TIME_ADJUST, 32'(20'(captured_toa[19:0] - captured_time[19:0])));

    tick_before = bench_tick;
    reg_read(ADDR_TIME, time_value);
    if (toa_diff(time_value[19:0], tick_before) < -2 ||
        toa_diff(time_value[19:0], bench_tick) > 2) begin
      fail($sformatf("TIME is %0d after alignment, bench tick %0d to %0d",
                     time_value, tick_before, bench_tick));
    end
    time_aligned = 1;
  endtask

  // t0 strobe with the event port held, so that each event sees one latch
  longint t0_cycle = 0;

  task automatic t0_pulse();
    hist_frame   frame;
    logic [19:0] tick_at_pulse;
    logic [31:0] latest;
    logic [31:0] previous;
    logic [31:0] status;

    event_hold = 1;
    repeat (8) @(negedge clk);
    t0            = 1'b1;
    t0_cycle      = cycle;
    tick_at_pulse = bench_tick;
    repeat (3) @(negedge clk);
    t0 = 1'b0;
    repeat (8) @(negedge clk);
    frame = board.frames[board.frames.size() - 1].copy();
    frame.previous_valid   = frame.latest_valid;
    frame.previous         = frame.latest;
    frame.previous_expired = frame.latest_expired;
    frame.latest_valid     = 1;
    frame.latest_expired   = 0;
    board.frames.push_back(frame);
    event_hold = 0;

    reg_read(ADDR_T0_LATEST, latest);
    reg_read(ADDR_T0_PREVIOUS, previous);
    reg_read(ADDR_STATUS, status);
    frame.latest = latest[19:0];
    if (frame.previous_valid && previous[19:0] !== frame.previous) begin
      fail($sformatf("T0_PREVIOUS is %0d, expected %0d", previous, frame.previous));
    end
    if (!status[STATUS_LATEST_VALID] || status[STATUS_PREVIOUS_VALID] !== frame.previous_valid ||
        status[STATUS_LATEST_EXPIRED]) begin
      fail($sformatf("STATUS is 0x%02h after a t0 strobe", status));
    end
    if (time_aligned && (toa_diff(latest[19:0], tick_at_pulse) < 0 ||
                         toa_diff(latest[19:0], tick_at_pulse) > 4)) begin
      fail($sformatf("T0_LATEST is %0d, the bench tick was %0d at the strobe",
                     latest, tick_at_pulse));
    end
  endtask

  task automatic start_readout(bit clear);
    reg_write(ADDR_CONTROL, CONTROL_READOUT | (clear ? CONTROL_CLEAR : 32'h0));
  endtask

  task automatic wait_readout();
    longint deadline;
    deadline = cycle + 60000;
    while (board.active_readout != null && cycle < deadline) begin
      @(posedge clk);
    end
    if (board.active_readout != null) begin
      fail($sformatf("readout stopped after %0d words", board.active_readout.value.size()));
    end
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  // Drain, flush, read the counters and the whole histogram, then compare
  task automatic finish_run();
    logic [31:0] hits;
    logic [31:0] events;
    logic [31:0] overflows;
    logic [31:0] binned;
    logic [31:0] unbinned;
    logic [31:0] status;
    longint      deadline;
    longint      counted;
    longint      carried;
    int          overflow_events;
    int          saturated_events;
    int          cluster_size;

    event_ready_mode = READY_ALWAYS;
    hist_ready_mode  = READY_ALWAYS;
    event_hold       = 0;
    hist_hold        = 0;
    hit_extra_gap    = 0;
    wait_stimulus_done();
    flush_clusters();

    deadline = cycle + 100000;
    while (board.received_word.size() < board.expected.size() && cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(300);

    reg_read(ADDR_HITS, hits);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_OVERFLOWS, overflows);
    reg_read(ADDR_BINNED, binned);
    reg_read(ADDR_UNBINNED, unbinned);
    start_readout(1);
    wait_readout();
    reg_read(ADDR_STATUS, status);

    board.check_segment(1, clk_high_ps + clk_low_ps);

    carried = 0;
    foreach (board.received_word[r]) begin
      carried += longint'(board.received_word[r][19:10]);
    end
    if (hits !== 32'(board.hits_accepted)) begin
      fail($sformatf("HITS is %0d, %0d hits were taken", hits, board.hits_accepted));
    end
    counted = 0;
    foreach (board.expected[c]) begin
      counted += longint'(board.expected[c].hits.size());
    end
    if (counted != board.hits_accepted) begin
      fail($sformatf("the model holds %0d hits in its clusters, %0d were taken",
                     counted, board.hits_accepted));
    end
    counted = 0;
    foreach (board.expected[c]) begin
      cluster_size = board.expected[c].hits.size();
      if (cluster_size > 1023) begin
        cluster_size = 1023;
      end
      counted += longint'(cluster_size);
    end
    if (carried != counted) begin
      fail($sformatf("events carry %0d hits, the model has %0d in its clusters", carried, counted));
    end
    if (events !== 32'(board.received_word.size())) begin
      fail($sformatf("EVENTS is %0d, %0d events were taken", events, board.received_word.size()));
    end
    if (overflows !== 32'(board.builder.overflow_count)) begin
      fail($sformatf("OVERFLOWS is %0d, the model closed %0d clusters by overflow",
                     overflows, board.builder.overflow_count));
    end
    if (binned !== 32'(board.binned_expected) || unbinned !== 32'(board.unbinned_expected)) begin
      fail($sformatf("BINNED %0d and UNBINNED %0d, expected %0d and %0d",
                     binned, unbinned, board.binned_expected, board.unbinned_expected));
    end
    if (status[STATUS_READOUT_BUSY] || status[STATUS_SWEEP_BUSY]) begin
      fail($sformatf("STATUS is 0x%02h after the final readout", status));
    end
    overflow_events  = 0;
    saturated_events = 0;
    foreach (board.received_word[r]) begin
      overflow_events  += int'(board.received_word[r][0]);
      saturated_events += int'(board.received_word[r][19:10] == 10'd1023);
    end
    $display("segment %0d: %0d events with the overflow status, %0d with a saturated count",
             board.segment, overflow_events, saturated_events);
    $display("segment %0d: %0d hits, %0d events, %0d overflow closes, %0d binned, %0d readouts",
             board.segment, board.hits_accepted, board.received_word.size(),
             board.builder.overflow_count, board.binned_expected, board.readouts.size());
    $display("segment %0d: widest S0 %0d, A %0d, B %0d, P %0d, ux %0d, uy %0d", board.segment,
             widest_figures.s0, widest_figures.a, widest_figures.b, widest_figures.projection,
             widest_figures.ux, widest_figures.uy);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // Settings for the figure: P = 0, W = 4 and M = 4 ticks, one hit offered in
  // every cycle, 24-hit clusters of which 60% are blobs, 20% tracks and 20%
  // merged pairs. The window is 6000 cycles after 1000 cycles of warm-up.
  task automatic test_workload();
    longint start_cycle;
    longint start_hits;
    realtime start_time;
    real    rate;

    configure(0, 4, 4);
    random_offsets(MODEL_OFFSETS, 40);
    setup_histogram(0, 0, 4, 512);
    align_time();
    t0_pulse();

    for (int i = 0; i < 330; i++) begin
      stimulus.workload_cluster(0);
    end
    wait_cycles(1000);
    start_cycle = cycle;
    start_hits  = board.hits_accepted;
    start_time  = $realtime;
    wait_cycles(6000);
    rate = 1000.0 * real'(board.hits_accepted - start_hits) / real'(cycle - start_cycle);
    $display("workload: %0d hits in %0d cycles (P 0, W 4, M 4)",
             board.hits_accepted - start_hits, cycle - start_cycle);
    $display("FIGURE hits_per_kcycle %.1f", rate);
    $display("FIGURE workload_start_ns %.1f", start_time);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    if (stimulus.queue.size() == 0) begin
      fail("the workload ran out of hits inside its window");
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Entry exhaustion by long lines
  // ---------------------------------------------------------------------------

  // Place of entry e's cluster in the directed entry cases below
  function automatic int slot_col(int entry);
    return 12 + 30 * (entry % 8);
  endfunction

  function automatic int slot_row(int entry);
    return 20 + 30 * (entry / 8);
  endfunction

  // Every entry holds a row of five hits that ends at the edge of its
  // window, all at one ToA. A hit just past the end of each row needs an
  // entry while none is free or closing, so it closes that row with the
  // overflow status and then takes the entry as a new root, whose close by
  // age later carries no overflow status.
  task automatic overflow_every_entry();
    int group;
    wait_quiet(100);
    group = stimulus.new_group();
    for (int entry = 0; entry < MODEL_ENTRIES; entry++) begin
      for (int i = 0; i < 5; i++) begin
        stimulus.pixel(group, slot_col(entry) + i, slot_row(entry), 0);
      end
    end
    for (int entry = 0; entry < MODEL_ENTRIES; entry++) begin
      stimulus.pixel(group, slot_col(entry) + 5, slot_row(entry), 0);
    end
    stimulus.commit(0);
    wait_stimulus_done();
  endtask

  // Entry 0 holds a lone old hit and every other entry a young cluster, the
  // reference entry a row of five hits that ends at the edge of its window.
  // A later hit, recorded beside a filler, makes the lone hit close by age.
  // Four cycles on, a hit just past the row finds no free entry and waits
  // for the lane, while the next hit, inside the reference window on the
  // column axis, is held in the prepare stage. When the lane frees entry 0
  // the waiting hit must open an extension there from its own match data,
  // and the last hit joins that extension.
  task automatic waiting_extension(int reference);
    int group;
    int young;
    int late;
    int filler;

    young  = board.builder.margin + 1;
    late   = board.builder.window + board.builder.margin + 1;
    filler = reference < 24 ? reference + 8 : reference - 8;
    wait_quiet(100);

    group = stimulus.new_group();
    stimulus.pixel(group, slot_col(0), slot_row(0), 0);
    for (int entry = 1; entry < MODEL_ENTRIES; entry++) begin
      if (entry == reference) begin
        for (int i = 0; i < 5; i++) begin
          stimulus.pixel(group, slot_col(entry) + i, slot_row(entry), young);
        end
      end else begin
        stimulus.pixel(group, slot_col(entry), slot_row(entry), young);
      end
    end
    stimulus.pixel(group, slot_col(filler), slot_row(filler) - 1, late);
    stimulus.pixel(group, slot_col(reference) + 5, slot_row(reference), late);
    stimulus.pixel(group, slot_col(reference), slot_row(filler) + 1, late);
    stimulus.pixel(group, slot_col(reference) + 6, slot_row(reference), late);
    stimulus.commit(0);
    stimulus.queue[stimulus.queue.size() - 3].gap = 4;
    wait_stimulus_done();
  endtask

  // Every entry holds a one-hit cluster, except entries 3 and 4, whose seeds
  // 0 and 6 are joined by a bridge hit, so that the earliest seed of all is
  // not the latest seed of its cluster. Entry 13 (seed 2) has the oldest
  // latest seed, and entries 18 and 27 tie for the next (seed 4). Two hits
  // away from every cluster then find no entry free, none closing and no
  // cluster old, so each starts the oldest cluster search. The first must
  // close entry 13 and the second entry 18, both with the overflow status.
  // The seeds lie within 16 ticks of both hits, so with W = 8 and M = 16 no
  // close by age can take precedence over either search.
  task automatic oldest_cluster_search();
    int group;
    int first;
    int found;
    int seed[MODEL_ENTRIES] = '{default: 8};
    int victim[2]           = '{13, 18};

    seed[3]  = 0;
    seed[4]  = 6;
    seed[13] = 2;
    seed[18] = 4;
    seed[27] = 4;
    wait_quiet(100);
    first = board.expected.size();

    group = stimulus.new_group();
    for (int entry = 0; entry < MODEL_ENTRIES; entry++) begin
      if (entry == 4) begin
        stimulus.pixel(group, slot_col(3) + 2, slot_row(3), seed[entry]);
        stimulus.pixel(group, slot_col(3) + 1, slot_row(3), 3);
      end else begin
        stimulus.pixel(group, slot_col(entry), slot_row(entry), seed[entry]);
      end
    end
    stimulus.pixel(group, 240, 240, 14);
    stimulus.pixel(group, 240, 200, 16);
    stimulus.commit(0);
    wait_stimulus_done();

    // Overflow closes in the model
    found = 0;
    for (int c = first; c < board.expected.size(); c++) begin
      if (board.expected[c].overflow) begin
        if (found < 2 && (board.expected[c].hits[0].col != slot_col(victim[found]) ||
                          board.expected[c].hits[0].row != slot_row(victim[found]))) begin
          fail($sformatf("model overflow close %0d takes the cluster at (%0d, %0d), not entry %0d",
                         found + 1, board.expected[c].hits[0].col, board.expected[c].hits[0].row,
                         victim[found]));
        end
        found++;
      end
    end
    if (found != 2) begin
      fail($sformatf("the model made %0d overflow closes in the oldest cluster case, 2 expected",
                     found));
    end
  endtask

  task automatic test_overflow();
    int group;
    int line_rows[3] = '{4, 18, 32};

    configure(4, 8, 64);
    setup_histogram(0, 0, 4, 64);
    align_time();
    t0_pulse();

    // Lines of 200 hits at one ToA, each woven into a stream of blobs. Seeds
    // are kept apart so that the oldest cluster is never a tie.
    unique_seeds = 1;
    stimulus.toa_spread   = 0;
    for (int line = 0; line < 3; line++) begin
      stimulus.line(stimulus.new_group(), 20, line_rows[line], 1, 0, 200);
      stimulus.to_side();
      for (int blob = 0; blob < 9; blob++) begin
        stimulus.blob(stimulus.new_group(), random_range(6, 200), random_range(60, 240), 24, 3);
      end
      stimulus.commit_interleaved();
    end
    stimulus.line(stimulus.new_group(), 236, 50, 0, 1, 180);
    stimulus.to_side();
    for (int blob = 0; blob < 8; blob++) begin
      stimulus.blob(stimulus.new_group(), random_range(6, 200), random_range(60, 240), 24, 3);
    end
    stimulus.commit_interleaved();
    wait_stimulus_done();
    flush_clusters();

    // One cluster of 1024 hits on four pixels fills all 32 entries, and the
    // hit after it closes the cluster by overflow.
    wait_quiet(600);
    group = stimulus.new_group();
    for (int i = 0; i < 1025; i++) begin
      stimulus.pixel(group, 100 + random_below(2), 120 + random_below(2), 0);
    end
    stimulus.commit(0);
    wait_stimulus_done();
    unique_seeds = 0;
    stimulus.toa_spread   = 1;

    // Directed entry cases at P = 0, where clusters age out in a few cycles
    flush_clusters();
    wait_quiet(300);
    configure(0, 8, 16);
    align_time();
    overflow_every_entry();
    for (int reference = 1; reference < MODEL_ENTRIES; reference++) begin
      waiting_extension(reference);
    end
    oldest_cluster_search();

    // Signed ages across half the ToA range
    flush_clusters();
    signed_age_cases();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Long output stalls at one hit per cycle
  // ---------------------------------------------------------------------------

  task automatic test_stalls();
    configure(1, 8, 16);
    setup_histogram(0, 0, 4, 256);
    align_time();
    t0_pulse();

    for (int i = 0; i < 170; i++) begin
      stimulus.workload_cluster(0);
    end

    // Event port stalled with clusters half sent
    wait_cycles(300);
    event_hold = 1;
    wait_cycles(450);
    event_hold = 0;

    // Histogram port stalled in a readout
    wait_cycles(200);
    start_readout(1);
    wait_cycles(150);
    hist_hold = 1;
    wait_cycles(420);
    hist_hold = 0;

    // A backlog drained with hits every second cycle
    wait_cycles(300);
    event_hold = 1;
    wait_cycles(600);
    hit_extra_gap = 1;
    event_hold    = 0;
    wait_cycles(500);
    hit_extra_gap = 0;

    // Both ports stalled together
    wait_cycles(200);
    event_hold = 1;
    hist_hold  = 1;
    wait_cycles(500);
    event_hold = 0;
    hist_hold  = 0;
    wait_readout();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Tracks, the second hit of a cluster, and small merged clusters
  // ---------------------------------------------------------------------------

  // Entry A holds its seed and four more hits to the edge of its window at
  // ToA base. H1 (base + 9) lies just outside the window and opens an
  // extension with seed base. H2 (base + 12) touches only H1 and is outside
  // the window of that seed, so it must start a cluster of its own.
  task automatic bypass_case(int col, int row, int h2_offset, int idle);
    int group;
    group = stimulus.new_group();
    for (int i = 0; i < 5; i++) begin
      stimulus.pixel(group, col + i, row, 0);
    end
    stimulus.pixel(group, col + 5, row, 9);
    stimulus.pixel(group, col + 6, row, h2_offset);
    stimulus.commit(0);
    stimulus.queue[stimulus.queue.size() - 1].gap = idle;
    wait_stimulus_done();
    wait_cycles(80);
  endtask

  task automatic offset_pattern(bit inverted);
    logic [7:0] value;
    for (int i = 0; i < MODEL_OFFSETS; i++) begin
      value = 8'(i * 73 + 29);
      reg_write(ADDR_OFFSET + 12'(4 * i), {24'd0, inverted ? ~value : value});
    end
  endtask

  // Two-hit clusters whose second hit holds a charge share of (k + 1/2) / 64,
  // which gives asymmetry index k, in both orientations. They arrive faster
  // than one lane closes them, so both lanes take every index.
  task automatic asymmetry_sweep();
    int place;
    int scale;
    int second;
    place = 0;
    for (int pass = 0; pass < 2; pass++) begin
      scale = pass == 0 ? 4 : 12;
      for (int k = 0; k < MODEL_OFFSETS; k++) begin
        second = scale * k + scale / 2;
        for (int vertical = 0; vertical < 2; vertical++) begin
          stimulus.pair(stimulus.new_group(), 16 + 4 * (place % 54), 16 + 4 * ((place / 54) % 54),
                        vertical == 1, 64 * scale - second, second);
          stimulus.commit(6);
          place++;
        end
      end
    end
    wait_stimulus_done();
    wait_quiet(300);
  endtask

  // Entry A holds a seed line at ToA base and H1 (base + W) opens an
  // extension to its right. H2 (base + W + M + 1), far away and straight
  // after H1, makes the cluster old by its seed although H1 itself is young.
  // H3 (base), next to A in the following cycle, must start a new cluster.
  // Single hits taken first move A and the extension to higher entries.
  task automatic aging_after_extension(int fillers, int window, int margin);
    int group;
    group = stimulus.new_group();
    for (int i = 0; i < fillers; i++) begin
      stimulus.pixel(group, 10 + 6 * (i % 10), 20 + 6 * (i / 10), 0);
    end
    for (int i = 0; i < 5; i++) begin
      stimulus.pixel(group, 120 + i, 150, 0);
    end
    stimulus.pixel(group, 125, 150, window);
    stimulus.pixel(group, 160, 190, window + margin + 1);
    stimulus.pixel(group, 120, 151, 0);
    stimulus.commit(0);
    wait_stimulus_done();
    wait_quiet(100);
  endtask

  // Single hits that a later bridge joins, all at one ToA. Three fillers far
  // away open entries between two seeds, so that every seed takes the same
  // start bank and the merged cluster's words crowd one bank of the pixel
  // store. The arrangement is checked in the model once the bridges are in.
  task automatic bank_aligned_merge(int seed_col[$], int seed_row[$], int bridge_col[$],
                                    int bridge_row[$]);
    int           group;
    int           fillers;
    int           cluster_root;
    int           first_bank;
    int           seed_entry[$];
    int           total;
    bank_counts_t counts;

    wait_quiet(100);
    group   = stimulus.new_group();
    fillers = 0;
    foreach (seed_col[i]) begin
      if (i > 0) begin
        repeat (3) begin
          stimulus.pixel(group, 150 + 5 * (fillers % 20), 150 + 5 * (fillers / 20), 0);
          fillers++;
        end
      end
      stimulus.pixel(group, seed_col[i], seed_row[i], 0);
    end
    foreach (bridge_col[i]) begin
      stimulus.pixel(group, bridge_col[i], bridge_row[i], 0);
    end
    stimulus.commit(0);
    wait_stimulus_done();

    // Seeds' entries in the model
    foreach (seed_col[i]) begin
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (board.builder.is_open[e] && board.builder.words[e].size() > 0 &&
            board.builder.words[e][0].col == seed_col[i] &&
            board.builder.words[e][0].row == seed_row[i]) begin
          seed_entry.push_back(e);
        end
      end
    end
    if (seed_entry.size() != seed_col.size()) begin
      fail($sformatf("bank-aligned merge: %0d of %0d seeds hold an entry of their own in the model",
                     seed_entry.size(), seed_col.size()));
      return;
    end
    cluster_root = board.builder.root[seed_entry[0]];
    first_bank   = board.builder.start_bank[seed_entry[0]];
    foreach (seed_entry[i]) begin
      if (board.builder.root[seed_entry[i]] != cluster_root ||
          board.builder.start_bank[seed_entry[i]] != first_bank) begin
        fail($sformatf("bank-aligned merge: seed (%0d, %0d) has root %0d and bank %0d, not %0d and %0d",
                       seed_col[i], seed_row[i], board.builder.root[seed_entry[i]],
                       board.builder.start_bank[seed_entry[i]], cluster_root, first_bank));
      end
    end

    // Bank spread of the merged cluster
    counts = board.builder.bank_words_of(cluster_root);
    total  = 0;
    foreach (counts[b]) begin
      total += counts[b];
    end
    if (total != seed_col.size() + bridge_col.size() || counts[first_bank] != seed_col.size()) begin
      fail($sformatf("bank-aligned merge: %0d words, %0d of them in bank %0d",
                     total, counts[first_bank], first_bank));
    end
    $display("bank-aligned merge: N %0d, bank words %0d %0d %0d %0d, last hit at cycle %0d", total,
             counts[0], counts[1], counts[2], counts[3], last_accept_cycle);
    wait_quiet(100);
  endtask

  // Two lanes on one pixel bank. Clusters A and B are grids of seeds two
  // pixels apart (4 x 3 and 3 x 3), joined by the hits between them, so
  // every seed holds a one-word entry. Between two seeds three single hits
  // open entries of their own, so that every seed entry of A and B takes
  // the same start bank and both lanes read that bank in most cycles of
  // their walks. The single hits lie 4000 ticks back and close at the next
  // seed. A long margin keeps A and B open until the lanes have read the
  // single hits. The traffic, one tick past the close age of the seeds,
  // closes A and B in one cycle and keeps the builder writing while both
  // lanes read. The builder describes A first, and B about ten cycles
  // later, one cycle for each entry of B. With lane1_first, cluster C
  // closes 10 ticks earlier, when the stacked hits of D arrive, and holds
  // lane 0, so lane 1 takes A and lane 0 takes B once C is done.
  //
  // A hold needs a write to the lanes' bank that waited from the previous
  // cycle, and a single stack writes each bank only every fourth cycle, so
  // the lower lane of two that start together always ranks first and is
  // never held. The traffic is therefore a set of stacks, each topped up
  // until its next word falls in one bank. Every round over the stacks then
  // writes one bank in consecutive cycles, and from the third such write on
  // the holds fall on either lane. The first round writes the bank below
  // the grids' bank and starts SHARED_GAP cycles after the top-up, which
  // places the second round in the cycles in which both lanes read. Both
  // settings were taken from a scan of the bank offset and the gap.
  localparam int SHARED_WINDOW = 10;
  localparam int SHARED_MARGIN = 2000;
  localparam int SHARED_AGE    = SHARED_WINDOW + SHARED_MARGIN;
  localparam int SHARED_STACKS = 8;
  localparam int SHARED_ROUNDS = 28;
  localparam int SHARED_GAP    = 5;

  function automatic void shared_bank_stack(int group, int col, int row, int count,
                                            int toa_offset);
    for (int i = 0; i < count; i++) begin
      stimulus.pixel(group, col + i % 2, row + (i / 2) % 2, toa_offset);
    end
  endfunction

  task automatic shared_bank_closes(bit lane1_first);
    int           group;
    int           fillers;
    int           seed_col[2] = '{20, 60};
    int           columns[2]  = '{4, 3};
    int           grid_root[2];
    int           grid_bank;
    int           most;
    int           next_start;
    int           top_up;
    bank_counts_t counts;

    flush_clusters();
    wait_quiet(100);
    reg_write(ADDR_MARGIN, 32'(SHARED_MARGIN));

    group = stimulus.new_group();
    if (lane1_first) begin
      stimulus.pixel(group, 100, 100, -10);
    end

    // Seeds of A and B in turn, three single hits after each
    fillers = 0;
    for (int i = 0; i < 12; i++) begin
      for (int cluster = 0; cluster < 2; cluster++) begin
        if (i >= 3 * columns[cluster]) begin
          continue;
        end
        if (i > 0 || cluster > 0) begin
          repeat (3) begin
            stimulus.pixel(group, 150 + 5 * (fillers % 20), 150 + 5 * (fillers / 20), -4000);
            fillers++;
          end
        end
        stimulus.pixel(group, seed_col[cluster] + 2 * (i % columns[cluster]),
                       20 + 2 * (i / columns[cluster]), 0);
      end
    end

    // Hits that join each grid
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int i = 0; i < 2 * (columns[cluster] - 1); i++) begin
        stimulus.pixel(group, seed_col[cluster] + 1 + 2 * (i % (columns[cluster] - 1)),
                       21 + 2 * (i / (columns[cluster] - 1)), 0);
      end
    end
    stimulus.commit(0);
    wait_stimulus_done();

    // Both grids in the model: one root each, every seed entry on one bank
    foreach (seed_col[cluster]) begin
      grid_root[cluster] = -1;
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (board.builder.is_open[e] && board.builder.words[e].size() > 0 &&
            board.builder.words[e][0].col == seed_col[cluster] &&
            board.builder.words[e][0].row == 20) begin
          grid_root[cluster] = board.builder.root[e];
        end
      end
      if (grid_root[cluster] < 0) begin
        fail($sformatf("shared bank: no open entry holds the seed at (%0d, 20) in the model",
                       seed_col[cluster]));
        return;
      end
      counts = board.builder.bank_words_of(grid_root[cluster]);
      most   = 0;
      foreach (counts[b]) begin
        if (counts[b] > most) begin
          most      = counts[b];
          grid_bank = b;
        end
      end
      if (most != 3 * columns[cluster]) begin
        fail($sformatf("shared bank: grid at column %0d has bank words %0d %0d %0d %0d",
                       seed_col[cluster], counts[0], counts[1], counts[2], counts[3]));
      end
      $display("shared bank: grid at column %0d, bank words %0d %0d %0d %0d", seed_col[cluster],
               counts[0], counts[1], counts[2], counts[3]);
    end

    // Traffic that closes the grids while the lanes read them. The lanes
    // finish the single hits in the pause before it.
    wait_cycles(1200);
    if (lane1_first) begin
      shared_bank_stack(group, 200, 40, 10, SHARED_AGE - 9);
    end

    // Stacks opened in turn, then topped up to the bank below the grids'
    next_start = board.builder.opened + (lane1_first ? 1 : 0);
    for (int stack = 0; stack < SHARED_STACKS; stack++) begin
      stimulus.pixel(group, 200, 60 + 10 * stack, SHARED_AGE + 1);
    end
    for (int stack = 0; stack < SHARED_STACKS; stack++) begin
      top_up = ((grid_bank - 1 - next_start - stack - 1) % 4 + 4) % 4;
      repeat (top_up) begin
        stimulus.pixel(group, 200, 60 + 10 * stack, SHARED_AGE + 1);
      end
    end
    stimulus.commit(0);

    // Rounds over the stacks
    for (int round = 0; round < SHARED_ROUNDS; round++) begin
      for (int stack = 0; stack < SHARED_STACKS; stack++) begin
        stimulus.pixel(group, 200 + round % 2, 60 + 10 * stack + (round / 2) % 2, SHARED_AGE + 1);
      end
    end
    stimulus.commit(SHARED_GAP);
    $display("shared bank: traffic from cycle %0d, lane %0d first", cycle, lane1_first ? 1 : 0);
    wait_stimulus_done();
    $display("shared bank: traffic until cycle %0d", cycle);

    flush_clusters();
    wait_quiet(300);
    reg_write(ADDR_MARGIN, 32'd16);
  endtask

  task automatic test_tracks();
    int step_col[8] = '{1, -1, 0, 0, 1, -1, 1, -1};
    int step_row[8] = '{0, 0, 1, -1, 1, -1, -1, 1};
    int direction;
    int group;

    configure(0, 10, 16);
    offset_pattern(0);
    setup_histogram(0, 0, 4, 128);
    align_time();
    t0_pulse();

    // Every offset entry in both lanes, each bit at both values
    asymmetry_sweep();
    offset_pattern(1);
    asymmetry_sweep();

    // One-pixel tracks in every direction at one hit per cycle
    stimulus.toa_spread = 0;
    for (int i = 0; i < 48; i++) begin
      direction = i % 8;
      stimulus.line(stimulus.new_group(), random_range(45, 210), random_range(45, 210),
                 step_col[direction], step_row[direction], random_range(2, 44));
      stimulus.commit(0);
    end
    wait_stimulus_done();

    // Second hit straight after the seed, in all eight neighbour places
    for (int i = 0; i < 32; i++) begin
      group = stimulus.new_group();
      direction = i % 8;
      stimulus.pixel(group, 128, 128, 0);
      stimulus.pixel(group, 128 + step_col[direction], 128 + step_row[direction], 0);
      if (i >= 8) begin
        stimulus.pixel(group, 128 + 2 * step_col[direction], 128 + 2 * step_row[direction], 0);
      end
      stimulus.commit(12);
    end
    wait_stimulus_done();
    wait_cycles(60);

    // Extension seed across the bypass, with and without an idle cycle
    bypass_case(60, 60, 12, 0);
    bypass_case(60, 60, 12, 1);
    bypass_case(60, 90, 8, 0);
    bypass_case(60, 90, 8, 1);
    bypass_case(3, 200, 12, 0);

    // Close judged in the cycle after an extension opened, in every entry
    for (int fillers = 0; fillers < MODEL_ENTRIES - 1; fillers++) begin
      aging_after_extension(fillers, 10, 16);
    end

    // Smallest merged clusters, at the corners and inside
    stimulus.toa_spread = 1;
    stimulus.diamond(stimulus.new_group(), 11, 11);
    stimulus.commit(0);
    stimulus.diamond(stimulus.new_group(), 1, 1);
    stimulus.commit(40);
    stimulus.diamond(stimulus.new_group(), 254, 254);
    stimulus.commit(40);
    stimulus.diamond(stimulus.new_group(), 1, 254);
    stimulus.commit(40);
    for (int i = 0; i < 10; i++) begin
      stimulus.diamond(stimulus.new_group(), random_range(20, 230), random_range(20, 230));
      stimulus.commit(random_below(3));
    end
    wait_stimulus_done();

    // Four seeds at the corners of a square, merged by its centre, and eight
    // seeds on a row bridged by seven hits, each with every seed's first
    // word in one bank
    bank_aligned_merge('{10, 12, 10, 12}, '{10, 10, 12, 12}, '{11}, '{11});
    bank_aligned_merge('{0, 2, 4, 6, 8, 10, 12, 14}, '{40, 40, 40, 40, 40, 40, 40, 40},
                       '{1, 3, 5, 7, 9, 11, 13}, '{40, 40, 40, 40, 40, 40, 40});

    // Zero charge, single hits and blobs in random order
    stimulus.zero_tot_percent = 100;
    stimulus.pixel(stimulus.new_group(), 40, 40, 0);
    stimulus.commit(30);
    stimulus.blob(stimulus.new_group(), 70, 40, 6, 2);
    stimulus.commit(30);
    stimulus.zero_tot_percent = 50;
    for (int i = 0; i < 20; i++) begin
      stimulus.blob(stimulus.new_group(), random_range(10, 240), random_range(10, 240),
                    random_range(1, 4), 1);
      stimulus.commit(30);
    end
    stimulus.zero_tot_percent = 0;
    stimulus.flag_percent     = 40;
    for (int i = 0; i < 30; i++) begin
      stimulus.blob(stimulus.new_group(), random_range(10, 240), random_range(10, 240),
                    random_range(3, 7), 2);
      stimulus.shuffle();
      stimulus.commit(30);
    end

    // Capture points pushed off the matrix by the offsets
    for (int i = 0; i < 12; i++) begin
      group = stimulus.new_group();
      stimulus.line(group, i % 2 == 0 ? 0 : 255, random_range(20, 230), 0, 1, random_range(2, 5));
      stimulus.commit(30);
      group = stimulus.new_group();
      stimulus.line(group, random_range(20, 230), i % 2 == 0 ? 0 : 255, 1, 0, random_range(2, 5));
      stimulus.commit(30);
    end
    stimulus.flag_percent = 6;

    // Tracks at ToT 1023 whose multiplier results need exactly 46 bits
    // signed: A on the straight ones, and Cxy on the diagonal ones, whose
    // pixels are hit four times each. At these lengths the event changes
    // when the normalization shift is taken from a wrong width. Each track
    // is sent once the lanes have finished the last one, so that lane 0
    // takes it.
    wait_stimulus_done();
    for (int track = 0; track < 4; track++) begin
      wait_quiet(800);
      case (track)
        0: stimulus.charged_line(stimulus.new_group(), 64, 100, 1, 0, 120, 1);
        1: stimulus.charged_line(stimulus.new_group(), 100, 64, 0, 1, 136, 1);
        2: stimulus.charged_line(stimulus.new_group(), 64, 60, 1, 1, 60, 4);
        default: stimulus.charged_line(stimulus.new_group(), 64, 200, 1, -1, 62, 4);
      endcase
      stimulus.commit(0);
      wait_stimulus_done();
    end

    // Two lanes on one bank, lane 0 first and then lane 1 first
    shared_bank_closes(0);
    shared_bank_closes(1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Readout against updates of one bin
  // ---------------------------------------------------------------------------

  // All events of this run fall in bin 16 (tile row 0, tile column 1, TOF bin
  // 0). In each round 14 events are held until the readout has sent a given
  // word. The histogram port then lets the events go and slows the readout
  // to one word in a few cycles, so that the read of the bin lands among the
  // updates. The place and pace change by round.
  // Single-hit clusters of one tile, held at the event port until released
  task automatic hold_tile_events(int count, int round);
    int group;
    event_hold = 1;
    group = stimulus.new_group();
    for (int i = 0; i < count; i++) begin
      stimulus.pixel(group, 16 + 2 * (i % 7), 18 + 2 * (i / 7) + 4 * (round % 3), 0);
    end
    stimulus.commit(0);
    wait_stimulus_done();
    wait_cycles(250);
  endtask

  // Transfers of events to one bin that lie 1 to 4 cycles apart, and those
  // that lie within 12 cycles of the readout word of their bin, as the
  // difference of the event's cycle less the word's
  int bin_gaps[int];
  int word_offsets[int];

  function automatic void note_bin_timing(int first_event, int first_readout);
    int     bin;
    int     previous_bin;
    longint offset;
    readout_record record;

    previous_bin = -1;
    for (int r = first_event; r < board.received_word.size(); r++) begin
      bin = bin_of(board.received_word[r], board.frames[board.received_frame[r]]);
      if (bin >= 0 && bin == previous_bin &&
          board.received_cycle[r] - board.received_cycle[r - 1] <= 4) begin
        bin_gaps[int'(board.received_cycle[r] - board.received_cycle[r - 1])]++;
      end
      previous_bin = bin;
      for (int n = first_readout; n < board.readouts.size(); n++) begin
        record = board.readouts[n];
        if (bin >= 0 && record.word_cycle.size() > bin) begin
          offset = board.received_cycle[r] - record.word_cycle[bin];
          if (offset >= -12 && offset <= 12) begin
            word_offsets[int'(offset)]++;
          end
        end
      end
    end
  endfunction

  // Bursts of transfers 1, 2, 3 and 4 cycles apart, with no readout running
  task automatic one_bin_bursts();
    int first_event;
    for (int gap = 1; gap <= 4; gap++) begin
      hold_tile_events(6, gap);
      first_event = board.received_word.size();
      for (int i = 0; i < 6 * gap; i++) begin
        event_pattern.push_back(i % gap == 0);
      end
      wait_cycles(6 * gap + 4);
      note_bin_timing(first_event, board.readouts.size());
      event_hold = 0;
      wait_quiet(100);
    end
  endtask

  // A burst of four events to one bin released when the readout at full
  // rate has sent the given number of words before that bin, so that the
  // readout reaches the bin before, among and after the updates. The tile
  // lies in tile row 1, far enough into the readout to place the burst.
  task automatic readout_meets_burst(int lead);
    int first_event;
    int first_readout;
    int bin;
    hold_tile_events(4, lead);
    first_event   = board.received_word.size();
    first_readout = board.readouts.size();
    bin = event_valid === 1'b1 ? bin_of(event_data, board.frames[board.frames.size() - 1]) : -1;
    if (bin < lead) begin
      fail($sformatf("no held event of a bin beyond word %0d before the readout", lead));
    end
    start_readout(1);
    while (board.active_readout != null && board.active_readout.value.size() < bin - lead) begin
      @(posedge clk);
    end
    @(negedge clk);
    event_pattern = '{1, 1, 1, 1};
    wait_readout();
    note_bin_timing(first_event, first_readout);
    event_hold = 0;
    wait_quiet(100);
  endtask

  task automatic test_readout();
    int stop_word[8]   = '{6, 8, 9, 10, 11, 12, 13, 14};
    int slow_period[8] = '{12, 16, 24, 8, 16, 20, 12, 24};
    int group;

    configure(4, 2, 2);
    setup_histogram(0, 0, 4, 4096);
    align_time();
    t0_pulse();

    for (int round = 0; round < 8; round++) begin
      event_hold = 1;
      group = stimulus.new_group();
      for (int i = 0; i < 14; i++) begin
        stimulus.pixel(group, 16 + 2 * (i % 7), 2 + 2 * (i / 7) + 4 * (round % 3), 0);
      end
      stimulus.commit(0);
      wait_stimulus_done();
      wait_cycles(250);

      hist_slow_period = slow_period[round];
      meet_word        = stop_word[round];
      start_readout(1);
      wait_readout();
      meet_word  = 0;
      event_hold = 0;
    end

    // Back-to-back updates, and a full-rate readout that reaches the bin
    // around a burst
    wait_quiet(100);
    t0_pulse();
    one_bin_bursts();
    for (int lead = 0; lead <= 20; lead += 2) begin
      readout_meets_burst(lead);
    end

    // Both cases must have taken place
    for (int gap = 1; gap <= 3; gap++) begin
      if (!bin_gaps.exists(gap) || bin_gaps[gap] < 3) begin
        fail($sformatf("fewer than 3 updates of one bin came %0d cycles apart", gap));
      end
    end
    for (int offset = -10; offset <= 2; offset++) begin
      if (!word_offsets.exists(offset)) begin
        fail($sformatf("no event came %0d cycles from the readout word of its bin", offset));
      end
    end
    $write("updates of one bin by cycles apart:");
    for (int gap = 1; gap <= 4; gap++) begin
      $write(" %0d:%0d", gap, bin_gaps.exists(gap) ? bin_gaps[gap] : 0);
    end
    $write("\nevents by cycles from the readout word of their bin:");
    for (int offset = -12; offset <= 12; offset++) begin
      if (word_offsets.exists(offset)) begin
        $write(" %0d:%0d", offset, word_offsets[offset]);
      end
    end
    $display("");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Random ready on both output buses
  // ---------------------------------------------------------------------------

  task automatic test_toggle();
    configure(0, 4, 4);
    random_offsets(24, 60);
    setup_histogram(0, 0, 4, 256);
    align_time();
    t0_pulse();

    event_ready_mode = READY_RANDOM;
    hist_ready_mode  = READY_RANDOM;
    for (int i = 0; i < 140; i++) begin
      stimulus.workload_cluster(0);
      if (i % 4 == 0) begin
        stimulus.pixel(stimulus.new_group(), random_range(0, 245), random_range(246, 255), 0);
        stimulus.commit(random_below(4));
      end
    end
    wait_cycles(700);
    start_readout(1);
    wait_readout();
    start_readout(0);
    wait_readout();
    start_readout(1);
    wait_readout();
    wait_stimulus_done();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // t0 strobes and a frame longer than the ToA span
  // ---------------------------------------------------------------------------

  task automatic send_clusters(int count);
    for (int i = 0; i < count; i++) begin
      stimulus.blob(stimulus.new_group(), random_range(8, 240), random_range(8, 240),
                    random_range(1, 12), 2);
      stimulus.commit(random_below(30));
    end
  endtask

  task automatic expiry_point(longint expiry_cycle);
    hist_frame   frame;
    logic [31:0] status;

    wait_cycles(expiry_cycle - 40 - cycle);
    event_hold = 1;
    wait_cycles(80);
    frame = board.frames[board.frames.size() - 1].copy();
    frame.latest_expired = 1;
    board.frames.push_back(frame);
    event_hold = 0;
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_LATEST_EXPIRED]) begin
      fail($sformatf("T0_LATEST_EXPIRED is not set 2^20 ticks after t0 (STATUS 0x%02h)", status));
    end
  endtask

  task automatic test_t0frame();
    logic [19:0] periphery_tick;
    longint      jump_cycle;
    longint      frame_start;
    logic [31:0] status;

    configure(0, 4, 8);
    setup_histogram(0, 0, 4, 1024);

    // Events in the first 300 ticks of a frame pass no edge
    reg_write(ADDR_TOF_EDGE, 32'd300);
    align_time();

    // Events before any t0 are not binned
    send_clusters(6);
    wait_stimulus_done();
    wait_cycles(300);

    t0_pulse();
    send_clusters(30);
    wait_stimulus_done();

    // Clusters that close before the next t0 but leave after it
    event_hold = 1;
    send_clusters(16);
    wait_stimulus_done();
    wait_cycles(200);
    t0_pulse();
    frame_start = t0_cycle;
    event_hold  = 1;
    send_clusters(12);
    wait_stimulus_done();
    event_hold = 0;
    wait_cycles(400);

    // ToA more than 2^19 ticks after the latest t0 reads as before it. The
    // periphery count jumps ahead for these clusters and then returns.
    flush_clusters();
    periphery_tick  = bench_tick;
    jump_cycle      = cycle;
    tick_jump_value = bench_tick + 20'd600000;
    tick_jump_asked++;
    wait_cycles(4);
    send_clusters(8);
    wait_stimulus_done();
    flush_clusters();
    tick_jump_value = periphery_tick + 20'd1200;
    tick_jump_asked++;
    wait_cycles(4);
    send_clusters(12);
    wait_stimulus_done();

    // The periphery count returns to the time base, so that the clusters
    // after the expiry take the latest latch
    flush_clusters();
    tick_jump_value = periphery_tick + 20'(cycle - jump_cycle);
    tick_jump_asked++;
    wait_cycles(4);

    // Latest latch expired 2^20 ticks after its t0. At P = 0 every cycle
    // is an advance, and this frame has no TICK or TIME_ADJUST write.
    expiry_point(frame_start + (longint'(1) << 20) + 4);
    send_clusters(10);
    wait_stimulus_done();
    wait_cycles(300);

    // The expired latch moves to the previous one
    event_hold = 1;
    send_clusters(6);
    wait_stimulus_done();
    wait_cycles(100);
    t0_pulse();
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_LATEST_EXPIRED] || !status[STATUS_PREVIOUS_VALID]) begin
      fail($sformatf("STATUS is 0x%02h after the t0 that follows an expired frame", status));
    end
    send_clusters(10);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic background_traffic(int count);
    for (int i = 0; i < count; i++) begin
      stimulus.workload_cluster(random_below(6));
    end
  endtask

  // An access just after a core reset either fails with slverr and has no
  // effect, or completes and takes effect.
  task automatic margin_write_after_reset(logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          completed;
    apb_transfer(1, ADDR_MARGIN, value, 0, data, slverr, completed);
    if (!completed) begin
      fail("APB write after a core reset did not complete");
    end
    if (completed && !slverr) begin
      board.builder.margin = int'(value[11:0]);
    end
  endtask

  // Core reset release to hit_ready, and APB reset release to the end of an
  // ID read queued at the release. The release is timed against each clock
  // in the same way in both modes.
  task automatic reset_release_times(bit scan, output longint core_cycles, output realtime apb_time);
    logic [31:0] data;
    bit          slverr;
    bit          completed;
    longint      release_cycle;
    realtime     release_time;

    scan_mode = scan;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_begin();
    #(CORE_RESET_MIN * 1ns);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_end();
    release_cycle = cycle;
    while (hit_ready !== 1'b1 && cycle < release_cycle + 2000) begin
      @(posedge clk);
    end
    core_cycles = cycle - release_cycle;
    @(negedge clk);

    @(negedge pclk);
    presetn = 1'b0;
    #(APB_RESET_MIN * 1ns);
    @(negedge pclk);
    #5ns;
    presetn      = 1'b1;
    release_time = $realtime;
    apb_transfer(0, ADDR_ID, '0, 0, data, slverr, completed);
    apb_time = $realtime - release_time;
    if (!completed || slverr || data !== ID_EXPECTED) begin
      fail($sformatf("ID read after an APB reset with scan_mode %0d: completed %0d, slverr %0d",
                     scan, completed, slverr));
    end
    scan_mode = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] expected_margin;
    bit          slverr;
    bit          completed;
    bit          write;
    int          phase;
    string       outcomes;
    longint      func_core_cycles;
    longint      scan_core_cycles;
    realtime     func_apb_time;
    realtime     scan_apb_time;

    configure(0, 4, 8);
    align_time();

    // Core reset alone, mid-traffic and mid-readout
    background_traffic(40);
    wait_cycles(500);
    start_readout(1);
    wait_cycles(37);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_begin();
    #(CORE_RESET_MIN * 1ns);
    rst_n = 1'b1;
    core_reset_end();
    fork
      margin_write_after_reset(32'd20);
      begin
        stimulus.pixel(stimulus.new_group(), 77, 77, 0);
        stimulus.commit(0);
      end
    join
    reg_read(ADDR_MARGIN, expected_margin);
    if (expected_margin !== 32'(board.builder.margin)) begin
      fail($sformatf("MARGIN reads %0d after the write that followed the reset, expected %0d",
                     expected_margin, board.builder.margin));
    end
    wait_hit_ready();
    reg_expect(ADDR_WINDOW, 32'd8);
    reg_expect(ADDR_TICK, 32'd4);
    configure(0, 4, 8);
    align_time();
    wait_stimulus_done();

    // APB reset alone, mid-traffic and mid-access
    background_traffic(30);
    wait_cycles(300);
    fork
      apb_transfer(1, ADDR_WINDOW, 32'd4, 0, data, slverr, completed);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #7ns;
        presetn = 1'b0;
        #(APB_RESET_MIN * 1ns);
        presetn = 1'b1;
      end
    join
    apb_transfer(0, ADDR_ID, '0, 0, data, slverr, completed);
    if (!completed || slverr || data !== ID_EXPECTED) begin
      fail($sformatf("first access after an APB reset: completed %0d, slverr %0d, ID 0x%08h",
                     completed, slverr, data));
    end
    reg_expect(ADDR_WINDOW, 32'd4);
    wait_stimulus_done();
    wait_quiet(300);
    finish_run();

    // Both resets together, mid-traffic
    background_traffic(20);
    wait_cycles(400);
    @(negedge clk);
    #3.1ns;
    rst_n   = 1'b0;
    presetn = 1'b0;
    core_reset_begin();
    #(APB_RESET_MIN * 1ns);
    presetn = 1'b1;
    fork
      begin
        apb_transfer(0, ADDR_ID, '0, 0, data, slverr, completed);
        if (!completed || (!slverr && data !== ID_EXPECTED)) begin
          fail($sformatf("access after both resets: completed %0d, slverr %0d, ID 0x%08h",
                         completed, slverr, data));
        end
      end
      begin
        #((CORE_RESET_MIN - APB_RESET_MIN) * 1ns);
        rst_n = 1'b1;
        core_reset_end();
        stimulus.pixel(stimulus.new_group(), 90, 91, 0);
        stimulus.commit(0);
      end
    join
    wait_hit_ready();
    reg_expect(ADDR_MARGIN, 32'd16);

    // Core reset in each pclk cycle of an APB write and of an APB read
    outcomes = "";
    for (int step = 0; step < 18; step++) begin
      phase = step % 9;
      write = step < 9;
      fork
        begin
          apb_transfer(write, write ? ADDR_WINDOW : ADDR_ID, 32'h0AB + 32'(phase), 0, data, slverr,
                       completed);
          if (!completed) begin
            fail($sformatf("APB access with a core reset in its pclk cycle %0d did not complete",
                           phase));
          end
          if (!write && completed && !slverr && data !== ID_EXPECTED) begin
            fail($sformatf("ID read 0x%08h across a core reset", data));
          end
          outcomes = {outcomes, !completed ? "-" : slverr ? "E" : "K"};
        end
        begin
          @(negedge pclk);
          repeat (phase) @(negedge pclk);
          #(1.3ns * phase);
          rst_n = 1'b0;
          core_reset_begin();
          #(CORE_RESET_MIN * 1ns);
          rst_n = 1'b1;
          core_reset_end();
        end
      join
      wait_hit_ready();
      reg_expect(ADDR_WINDOW, 32'd8);
    end
    $display("APB with a core reset in pclk cycles 0 to 8 (K done, E slverr): write %s, read %s",
             outcomes.substr(0, 8), outcomes.substr(9, 17));

    // scan_mode bypasses both reset synchronizers and the units' reset
    // registers, so the core release is three edges shorter than in func mode
    reset_release_times(0, func_core_cycles, func_apb_time);
    reset_release_times(1, scan_core_cycles, scan_apb_time);
    if (func_core_cycles - scan_core_cycles != 3) begin
      fail($sformatf("hit_ready rises %0d cycles after rst_n in scan mode and %0d in func mode, 3 more expected",
                     scan_core_cycles, func_core_cycles));
    end
    if (func_apb_time - scan_apb_time < 79.0 || func_apb_time - scan_apb_time > 81.0) begin
      fail($sformatf("APB read after presetn takes %.1f ns in scan mode, %.1f ns otherwise",
                     scan_apb_time, func_apb_time));
    end

    // Traffic after the last reset
    configure(0, 4, 8);
    background_traffic(30);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration changes in traffic and ToA wrap-around
  // ---------------------------------------------------------------------------

  task automatic test_config();
    configure(0, 6, 10);
    random_offsets(12, 50);
    setup_histogram(0, 0, 4, 256);
    align_time();
    t0_pulse();

    // Window, margin, offsets and histogram settings changed under traffic
    for (int i = 0; i < 150; i++) begin
      stimulus.workload_cluster(0);
    end
    wait_cycles(500);
    reg_write(ADDR_WINDOW, 32'd8);
    reg_write(ADDR_MARGIN, 32'd20);
    wait_cycles(300);
    random_offsets(10, 90);
    wait_cycles(200);
    reg_write(ADDR_TILE, {13'd0, 3'd3, 8'd16, 8'd8});
    reg_write(ADDR_TOF_EDGE + 12'h004, 32'd40);
    reg_write(ADDR_TOF_EDGE + 12'h03C, 32'd900);
    wait_cycles(300);
    reg_write(ADDR_WINDOW, 32'd4);
    reg_write(ADDR_MARGIN, 32'd4);
    wait_stimulus_done();

    // Tick change at a quiet point, then alignment again
    flush_clusters();
    reg_write(ADDR_TICK, 32'd2);
    align_time();
    for (int i = 0; i < 40; i++) begin
      stimulus.workload_cluster(0);
    end
    wait_stimulus_done();

    // The periphery count restarts near the top of the ToA range
    flush_clusters();
    reg_write(ADDR_TICK, 32'd0);
    tick_jump_value = 20'hFFFFF - 20'd1200;
    tick_jump_asked++;
    wait_cycles(4);
    align_time();
    t0_pulse();
    for (int i = 0; i < 110; i++) begin
      stimulus.workload_cluster(0);
    end
    wait_stimulus_done();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] hits_before;
    longint      cycles_between;
    int          group;
    int          events_before;
    longint      deadline;
    logic [11:0] unlisted[10] = '{12'h034, 12'h038, 12'h03C, 12'h094, 12'h098, 12'h0FC,
                                  12'h200, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] unaligned[6] = '{12'h001, 12'h002, 12'h003, 12'h011, 12'h042, 12'h103};
    logic [11:0] read_only[12] = '{ADDR_ID, ADDR_STATUS, ADDR_TIME, ADDR_CAPTURE_TOA,
                                   ADDR_CAPTURE_TIME, ADDR_T0_LATEST, ADDR_T0_PREVIOUS,
                                   ADDR_HITS, ADDR_EVENTS, ADDR_OVERFLOWS, ADDR_BINNED,
                                   ADDR_UNBINNED};

    // Sweep seen in STATUS right after a core reset
    core_reset_pulse(CORE_RESET_MIN);
    wait_cycles(20);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_SWEEP_BUSY]) begin
      fail($sformatf("SWEEP_BUSY is clear during the clear sweep (STATUS 0x%02h)", data));
    end
    wait_hit_ready();

    // Reset values
    reg_expect(ADDR_ID, ID_EXPECTED);
    reg_expect(ADDR_CONTROL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_TICK, 32'd4);
    reg_expect(ADDR_WINDOW, 32'd8);
    reg_expect(ADDR_MARGIN, 32'd16);
    reg_expect(ADDR_TIME_ADJUST, 32'd0);
    reg_expect(ADDR_CAPTURE_TOA, 32'd0);
    reg_expect(ADDR_CAPTURE_TIME, 32'd0);
    reg_expect(ADDR_TILE, 32'd0);
    reg_expect(ADDR_T0_LATEST, 32'd0);
    reg_expect(ADDR_T0_PREVIOUS, 32'd0);
    for (int k = 0; k < MODEL_EDGES; k++) begin
      reg_expect(ADDR_TOF_EDGE + 12'(4 * k), 32'(4096 * k));
    end
    reg_expect(ADDR_HITS, 32'd0);
    reg_expect(ADDR_EVENTS, 32'd0);
    reg_expect(ADDR_OVERFLOWS, 32'd0);
    reg_expect(ADDR_BINNED, 32'd0);
    reg_expect(ADDR_UNBINNED, 32'd0);
    for (int i = 0; i < MODEL_OFFSETS; i++) begin
      reg_expect(ADDR_OFFSET + 12'(4 * i), 32'd0);
    end

    // Time base at the reset tick of 16 cycles
    reg_read(ADDR_TIME, first);
    cycles_between = cycle;
    wait_cycles(1600);
    reg_read(ADDR_TIME, second);
    cycles_between = cycle - cycles_between;
    if (longint'(toa_diff(second[19:0], first[19:0])) < cycles_between / 16 - 3 ||
        longint'(toa_diff(second[19:0], first[19:0])) > cycles_between / 16 + 3) begin
      fail($sformatf("TIME moved by %0d in %0d cycles at P = 4",
                     toa_diff(second[19:0], first[19:0]), cycles_between));
    end

    // Field widths
    reg_write(ADDR_TICK, 32'hFFFF_FFFF);
    reg_expect(ADDR_TICK, 32'h7);
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_WINDOW, 32'hFFF);
    reg_write(ADDR_MARGIN, 32'hFFFF_FFFF);
    reg_expect(ADDR_MARGIN, 32'hFFF);
    reg_write(ADDR_TILE, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILE, 32'h7_FFFF);
    reg_write(ADDR_TILE, 32'h0005_A5C3);
    reg_expect(ADDR_TILE, 32'h0005_A5C3);
    for (int k = 0; k < MODEL_EDGES; k++) begin
      reg_write(ADDR_TOF_EDGE + 12'(4 * k), 32'hFFF0_0000 | 32'(k * 37 + 5));
      reg_expect(ADDR_TOF_EDGE + 12'(4 * k), 32'(k * 37 + 5));
    end
    reg_write(ADDR_TOF_EDGE + 12'h008, 32'hFFFF_FFFF);
    reg_expect(ADDR_TOF_EDGE + 12'h008, 32'hF_FFFF);
    for (int i = 0; i < MODEL_OFFSETS; i++) begin
      reg_write(ADDR_OFFSET + 12'(4 * i), {24'hFF_FFFF, 8'(i * 3 - 90)});
      reg_expect(ADDR_OFFSET + 12'(4 * i), {24'd0, 8'(i * 3 - 90)});
    end

    // Errors: unlisted, unaligned and read-only addresses
    foreach (unlisted[i]) begin
      reg_expect_error(0, unlisted[i]);
      reg_expect_error(1, unlisted[i]);
    end
    foreach (unaligned[i]) begin
      reg_expect_error(1, unaligned[i]);
      reg_expect_error(0, unaligned[i]);
    end
    reg_expect(ADDR_WINDOW, 32'hFFF);
    reg_expect(ADDR_TOF_EDGE + 12'h000, 32'd5);
    reg_expect(ADDR_OFFSET + 12'h000, 32'hA6);
    foreach (read_only[i]) begin
      reg_expect_error(1, read_only[i]);
    end
    reg_expect(ADDR_ID, ID_EXPECTED);
    reg_expect(ADDR_TIME_ADJUST, 32'd0);
    reg_expect(ADDR_CONTROL, 32'd0);

    // Working settings
    configure(2, 8, 16);
    setup_histogram(0, 0, 4, 64);
    random_offsets(MODEL_OFFSETS, 30);

    // Capture arms once and keeps the first hit only
    align_time();
    reg_read(ADDR_CAPTURE_TOA, first);
    group = stimulus.new_group();
    stimulus.pixel(group, 200, 20, 5);
    stimulus.commit(0);
    wait_stimulus_done();
    reg_expect(ADDR_CAPTURE_TOA, first);

    // TIME_ADJUST wraps modulo 2^20
    reg_read(ADDR_TIME, first);
    reg_write(ADDR_TIME_ADJUST, 32'h000F_FF00);
    reg_read(ADDR_TIME, second);
    if (toa_diff(second[19:0], first[19:0] - 20'h100) < 0 ||
        toa_diff(second[19:0], first[19:0] - 20'h100) > 40) begin
      fail($sformatf("TIME went from %0d to %0d across an adjustment of -256", first, second));
    end
    align_time();

    // t0 latches
    t0_pulse();
    wait_cycles(500);
    t0_pulse();

    // Traffic, then FLUSH with a window and margin that never close by age
    reg_write(ADDR_WINDOW, 32'd4095);
    reg_write(ADDR_MARGIN, 32'd4095);
    events_before = board.received_word.size();
    for (int i = 0; i < 12; i++) begin
      stimulus.blob(stimulus.new_group(), 20 + 18 * i, 100 + 9 * (i % 3), 10, 2);
      stimulus.commit(3);
    end
    wait_stimulus_done();
    wait_cycles(500);
    if (board.received_word.size() != events_before) begin
      fail("clusters closed by age with W and M at 4095");
    end
    reg_read(ADDR_HITS, hits_before);
    if (hits_before !== 32'(board.hits_accepted)) begin
      fail($sformatf("HITS is %0d, %0d hits were taken", hits_before, board.hits_accepted));
    end
    flush_clusters();
    deadline = cycle + 3000;
    while (board.received_word.size() < board.expected.size() && cycle < deadline) begin
      @(posedge clk);
    end
    if (board.received_word.size() < board.expected.size()) begin
      fail("FLUSH did not close the open clusters");
    end
    reg_write(ADDR_WINDOW, 32'd8);
    reg_write(ADDR_MARGIN, 32'd16);

    // CLEAR alone starts nothing, READOUT during a readout is ignored
    reg_write(ADDR_CONTROL, CONTROL_CLEAR);
    wait_cycles(50);
    if (board.active_readout != null || board.readouts.size() != 0) begin
      fail("CLEAR alone started a readout");
    end
    start_readout(0);
    wait_cycles(300);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_READOUT_BUSY]) begin
      fail("READOUT_BUSY is clear during a readout");
    end
    start_readout(1);
    wait_readout();
    wait_cycles(200);
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_READOUT_BUSY]) begin
      fail("READOUT_BUSY is still set after the readout");
    end
    start_readout(0);
    wait_readout();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Widest lane values
  // ---------------------------------------------------------------------------

  // The cluster in the shape list goes out once the clusters before it have
  // left their lanes, so that every entry is free for it.
  task automatic send_alone();
    longint deadline;
    wait_stimulus_done();
    flush_clusters();
    deadline = cycle + 20000;
    while (board.received_word.size() < board.expected.size() && cycle < deadline) begin
      @(posedge clk);
    end
    if (board.received_word.size() < board.expected.size()) begin
      fail("a cluster did not leave its lane");
    end
    @(negedge clk);
    stimulus.commit(0);
  endtask

  // Full clusters of 1024 words at ToT 1023 give the largest S0. The tiled
  // tracks give the widest A along a row or a column, the widest B along
  // either diagonal, and the widest projection on the diagonal whose spare
  // words sit at the low end of each block. Even offsets are -128 and odd
  // ones 127, so capture points are pushed off the matrix at the corners.
  task automatic test_extremes();
    int uneven[4] = '{400, 300, 200, 124};
    int right[4]  = '{0, 1024, 0, 0};
    int upper[4]  = '{0, 0, 1024, 0};

    configure(0, 8, 16);
    for (int i = 0; i < MODEL_OFFSETS; i++) begin
      reg_write(ADDR_OFFSET + 12'(4 * i), i % 2 == 0 ? 32'h80 : 32'h7F);
    end
    setup_histogram(0, 0, 4, 4096);
    align_time();
    t0_pulse();

    // Full clusters at the corners, and one without charge
    stimulus.stack(stimulus.new_group(), 0, 0, uneven, 1023);
    send_alone();
    stimulus.stack(stimulus.new_group(), 254, 254, uneven, 1023);
    send_alone();
    stimulus.stack(stimulus.new_group(), 254, 0, right, 1023);
    send_alone();
    stimulus.stack(stimulus.new_group(), 0, 254, upper, 1023);
    send_alone();
    stimulus.stack(stimulus.new_group(), 128, 128, uneven, 0);
    send_alone();

    // Tracks across the matrix
    stimulus.tiled_track(stimulus.new_group(), 0, 255, 1, 0, 1023, 1);
    send_alone();
    stimulus.tiled_track(stimulus.new_group(), 0, 0, 0, 1, 1023, 1);
    send_alone();
    stimulus.tiled_track(stimulus.new_group(), 0, 0, 1, 1, 1023, 1);
    send_alone();
    stimulus.tiled_track(stimulus.new_group(), 0, 255, 1, -1, 1023, 1);
    send_alone();
    stimulus.tiled_track(stimulus.new_group(), 0, 0, 1, 1, 1023, 0);
    send_alone();

    finish_run();
    board.print_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Axis angles at the octant boundaries
  // ---------------------------------------------------------------------------

  // Every theta that 14 vectoring steps can reach from a start angle of 0 or
  // +/-16384 goes through the rotation run and its bound.
  function automatic void rotation_sweep();
    longint ux;
    longint uy;
    longint widest;
    widest = 0;
    for (longint theta = -17283; theta <= 17282; theta++) begin
      rotation_run(theta, ux, uy);
      widest = wider(widest, ux);
      widest = wider(widest, uy);
    end
    $display("rotation run: largest component %0d for theta -17283 to 17282", widest);
  endfunction

  // A square of ToTs a, b, c and d, in the order of square(), has
  // A = (a - d)(b - c) and B = 2 (a d - b c). Mirroring its columns negates
  // B and swapping b with c negates A, so each row below goes out in four
  // orientations. The rows put (A, B) on the rays B = 0, A = B and A = 0 and
  // one step to either side, first with large ToTs and then with ToTs so
  // small that the normalization shift is 0.
  task automatic test_octants();
    int square_tot[15][4] = '{
      '{1023, 341, 3, 1}, '{1023, 511, 2, 1}, '{1023, 512, 2, 1},
      '{1023, 1023, 0, 341}, '{1019, 998, 7, 338}, '{1015, 999, 12, 340},
      '{1023, 1, 2, 1023}, '{1023, 2, 1, 1022},
      '{0, 0, 1, 1}, '{1, 1, 2, 3},
      '{1, 0, 3, 3}, '{1, 0, 2, 2}, '{1, 0, 3, 4},
      '{1, 0, 0, 1}, '{1, 0, 1, 2}
    };
    int no_charge[4] = '{0, 0, 0, 0};
    int turned[4];
    int swap;
    int place;

    configure(0, 8, 16);
    random_offsets(MODEL_OFFSETS, 127);
    setup_histogram(0, 0, 4, 4096);
    align_time();
    t0_pulse();
    rotation_sweep();

    // Squares on the rays
    place = 0;
    foreach (square_tot[r]) begin
      for (int orientation = 0; orientation < 4; orientation++) begin
        turned = square_tot[r];
        if (orientation % 2 == 1) begin
          swap      = turned[0];
          turned[0] = turned[1];
          turned[1] = swap;
          swap      = turned[2];
          turned[2] = turned[3];
          turned[3] = swap;
        end
        if (orientation >= 2) begin
          swap      = turned[1];
          turned[1] = turned[2];
          turned[2] = swap;
        end
        stimulus.square(stimulus.new_group(), 8 + 6 * (place % 40), 8 + 6 * (place / 40), turned);
        stimulus.commit(4);
        place++;
      end
    end

    // Pairs at the largest components. A horizontal pair gives theta -1 and
    // ux 16388, and a vertical pair with A = -1245 gives theta 16392 and
    // uy 16387. A vertical pair of ToT 1 starts the vectoring run at (0, 1),
    // where it does not converge, and gives theta 17282.
    stimulus.pair(stimulus.new_group(), 40, 100, 0, 500, 500);
    stimulus.commit(4);
    stimulus.pair(stimulus.new_group(), 46, 100, 1, 415, 3);
    stimulus.commit(4);
    stimulus.pair(stimulus.new_group(), 52, 100, 1, 1, 1);
    stimulus.commit(4);
    wait_stimulus_done();

    // Single hits and clusters without charge, with offset 63 at each end
    for (int sign = 0; sign < 2; sign++) begin
      wait_quiet(300);
      reg_write(ADDR_OFFSET + 12'(4 * 63), sign == 0 ? 32'h80 : 32'h7F);
      stimulus.charged_pixel(stimulus.new_group(), 0, 0, 1023);
      stimulus.commit(30);
      stimulus.charged_pixel(stimulus.new_group(), 255, 255, 1023);
      stimulus.commit(30);
      stimulus.charged_pixel(stimulus.new_group(), 0, 255, 1);
      stimulus.commit(30);
      stimulus.charged_pixel(stimulus.new_group(), 255, 0, 0);
      stimulus.commit(30);
      stimulus.charged_pixel(stimulus.new_group(), 128, 128, 1023);
      stimulus.commit(30);
      stimulus.square(stimulus.new_group(), 140, 140, no_charge);
      stimulus.commit(30);
      stimulus.pair(stimulus.new_group(), 150, 140, 0, 700, 0);
      stimulus.commit(30);
      wait_stimulus_done();
    end

    finish_run();
    board.print_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Signed ages across half the ToA range
  // ---------------------------------------------------------------------------

  localparam int HALF_RANGE    = 1 << 19;
  localparam int QUARTER_RANGE = 1 << 18;
  localparam int AGES_TOT      = 200;

  // Expected event of a directed case. A position of -1 is not checked.
  typedef struct {
    logic [19:0] toa;
    int          count;
    int          status;
    int          x16;
    int          y16;
  } expected_event_t;

  expected_event_t ages_wanted[$];
  int              ages_first       = 0;
  int              ages_model_first = 0;
  int              ages_wrong       = 0;

  function automatic void ages_hit(int col, int row, logic [19:0] toa);
    planned_hit_t item;
    item.col        = col;
    item.row        = row;
    item.tot        = AGES_TOT;
    item.flags      = 0;
    item.group      = -1;
    item.toa_offset = int'(toa);
    item.gap        = 0;
    stimulus.queue.push_back(item);
  endfunction

  // A lone hit gives a capture point at its pixel while every offset is 0
  function automatic void ages_expect(logic [19:0] toa, int count, int status, int col, int row);
    expected_event_t item;
    item.toa    = toa;
    item.count  = count;
    item.status = status;
    item.x16    = count == 1 ? 16 * col : -1;
    item.y16    = count == 1 ? 16 * row : -1;
    ages_wanted.push_back(item);
  endfunction

  task automatic ages_begin();
    wait_quiet(300);
    ages_first       = board.received_word.size();
    ages_model_first = board.expected.size();
    ages_wanted.delete();
  endtask

  // Each word must match one expected event, and each expected event one word
  function automatic bit ages_compare(string label, logic [63:0] words[$]);
    bit used[$];
    bit found;
    bit good;
    good = 1;
    foreach (ages_wanted[w]) begin
      used.push_back(0);
    end
    foreach (words[r]) begin
      found = 0;
      foreach (ages_wanted[w]) begin
        if (!found && !used[w] && words[r][39:20] == ages_wanted[w].toa &&
            int'(words[r][19:10]) == ages_wanted[w].count &&
            int'(words[r][1:0]) == ages_wanted[w].status &&
            (ages_wanted[w].x16 < 0 || int'(words[r][63:52]) == ages_wanted[w].x16) &&
            (ages_wanted[w].y16 < 0 || int'(words[r][51:40]) == ages_wanted[w].y16)) begin
          used[w] = 1;
          found   = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: unexpected event %s", label, bench_log::event_text(words[r])));
        good = 0;
      end
    end
    foreach (ages_wanted[w]) begin
      if (!used[w]) begin
        fail($sformatf("%s: no event with toa %0d count %0d status %0d at x16 %0d y16 %0d",
                       label, ages_wanted[w].toa, ages_wanted[w].count, ages_wanted[w].status,
                       ages_wanted[w].x16, ages_wanted[w].y16));
        good = 0;
      end
    end
    return good;
  endfunction

  // Flush, take every event of the case, and compare both the design's
  // events and the model's clusters with the list
  task automatic ages_end(string label);
    longint      deadline;
    logic [63:0] design_words[$];
    logic [63:0] model_words[$];
    string       seen;
    bit          design_good;
    bit          model_good;

    // Events closed by age may all be out before the flush, so the wait
    // after it is not cut short by the count alone.
    wait_stimulus_done();
    flush_clusters();
    deadline = cycle + 5000;
    while (board.received_word.size() < ages_first + ages_wanted.size() && cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(300);
    wait_quiet(300);

    // Short cases list every event, the overflow cases their overflow events
    seen = "";
    for (int r = ages_first; r < board.received_word.size(); r++) begin
      design_words.push_back(board.received_word[r]);
      if (ages_wanted.size() <= 4 || board.received_word[r][0]) begin
        seen = $sformatf("%s (%0d, %0d) toa %0d count %0d status %0d;", seen,
                         board.received_word[r][63:52], board.received_word[r][51:40],
                         board.received_word[r][39:20], board.received_word[r][19:10],
                         board.received_word[r][1:0]);
      end
    end
    for (int c = ages_model_first; c < board.expected.size(); c++) begin
      model_words.push_back(event_word(board.expected[c],
                                       board.versions[board.versions.size() - 1].offsets));
    end
    design_good = ages_compare(label, design_words);
    model_good  = ages_compare({label, ", model"}, model_words);
    if (!design_good || !model_good) begin
      ages_wrong++;
    end
    $display("ages %s: design %s, model %s, %0d events:%s", label, design_good ? "ok" : "WRONG",
             model_good ? "ok" : "WRONG", design_words.size(), seen);
  endtask

  // Cluster A opens at ToA L. A far hit at L + 2^19 + x makes A's age
  // x - 2^19, which is negative for x >= 0, so the next hit beside A at ToA
  // L must join it. For x < 0 the age is 2^19 + x and A closes first.
  task automatic close_rule_case(int x, logic [19:0] toa);
    logic [19:0] far_toa;
    string       label;
    far_toa = toa + 20'(HALF_RANGE) + 20'(x);
    label   = $sformatf("close rule x %0d L %0d", x, toa);
    ages_begin();
    ages_hit(40, 60, toa);
    ages_hit(50, 160, far_toa);
    ages_hit(41, 60, toa);
    if (x >= 0) begin
      ages_expect(toa, 2, 0, -1, -1);
    end else begin
      ages_expect(toa, 1, 0, 40, 60);
      ages_expect(toa, 1, 0, 41, 60);
    end
    ages_expect(far_toa, 1, 0, 50, 160);
    ages_end(label);
  endtask

  // With no hit held, the current time is the time base less the lag of
  // hit A. The adjust is reckoned from a TIME read taken before it, so the
  // idle age starts at x - 2^19 plus the few ticks of the write, and grows
  // from there until the second hit arrives 100 cycles later.
  task automatic idle_close_case(int x, logic [19:0] toa);
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] taken;
    logic [19:0] lag;
    logic [19:0] adjust;
    int          reached;
    string       label;

    ages_begin();
    reg_write(ADDR_CONTROL, CONTROL_CAPTURE_ARM);
    ages_hit(40, 60, toa);
    wait_stimulus_done();
    reg_read(ADDR_CAPTURE_TIME, taken);
    lag = taken[19:0] - toa;
    reg_read(ADDR_TIME, time_before);
    adjust = toa + 20'(HALF_RANGE) + 20'(x) - (time_before[19:0] - lag);
    reg_write(ADDR_TIME_ADJUST, 32'(adjust));
    reg_read(ADDR_TIME, time_after);
    reached = toa_diff(time_after[19:0] - lag, toa + 20'(HALF_RANGE));
    wait_cycles(100);
    ages_hit(41, 60, toa);
    ages_expect(toa, 2, 0, -1, -1);
    label = $sformatf("idle close x %0d (%0d at the TIME read) L %0d", x, reached, toa);
    ages_end(label);
  endtask

  // Hits 0 to 31 open a root each, hit 0 at ToA S + 100 and the others at
  // S + 1 to S + 31 in shuffled order. A far hit at S - 2^18 - D puts every
  // age between -2^19 and -2^18, so no cluster is old and the one at S + 1
  // holds the largest age. It must close with the overflow status and the
  // hit must wait for its entry.
  task automatic overflow_choice_case(logic [19:0] base, int distance);
    int          order[$];
    int          pick;
    int          swap;
    logic [19:0] toa;
    logic [19:0] far_toa;
    string       label;

    for (int i = 1; i < MODEL_ENTRIES; i++) begin
      order.push_back(i);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      pick        = random_below(i + 1);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end

    far_toa = base - 20'(QUARTER_RANGE) - 20'(distance);
    label   = $sformatf("overflow choice S %0d D %0d", base, distance);
    ages_begin();
    for (int i = 0; i < MODEL_ENTRIES; i++) begin
      toa = base + 20'(i == 0 ? 100 : order[i - 1]);
      ages_hit(10 + 30 * (i % 8), 10 + 30 * (i / 8), toa);
      ages_expect(toa, 1, toa == base + 20'd1 ? 1 : 0, 10 + 30 * (i % 8), 10 + 30 * (i / 8));
    end
    ages_hit(250, 250, far_toa);
    ages_expect(far_toa, 1, 0, 250, 250);
    ages_end(label);
  endtask

  // Cluster B at ToA N - 10 comes first, then 31 clusters at N + 2^19 - 2,
  // and a far hit at N. B's age is 10 and the others' is 2 - 2^19, so B is
  // the oldest, although its seed is 2^19 + 8 after theirs modulo 2^20.
  task automatic overflow_span_case(logic [19:0] now);
    logic [19:0] early_toa;
    logic [19:0] late_toa;
    string       label;

    early_toa = now - 20'd10;
    late_toa  = now + 20'(HALF_RANGE) - 20'd2;
    label     = $sformatf("overflow span N %0d", now);
    ages_begin();
    for (int i = 0; i < MODEL_ENTRIES; i++) begin
      ages_hit(10 + 30 * (i % 8), 10 + 30 * (i / 8), i == 0 ? early_toa : late_toa);
      ages_expect(i == 0 ? early_toa : late_toa, 1, i == 0 ? 1 : 0,
                  10 + 30 * (i % 8), 10 + 30 * (i / 8));
    end
    ages_hit(250, 250, now);
    ages_expect(now, 1, 0, 250, 250);
    ages_end(label);
  endtask

  task automatic signed_age_cases();
    int          close_offset[14] = '{-3, -2, -1, 0, 1, 2, 5, 9, 13, 17, 18, 19, 20, 21};
    logic [19:0] close_toa[4]     = '{20'd1000, 20'hFFFFA, 20'h80002, 20'd777777};
    int          idle_offset[6]   = '{0, 5, 20, 35, 60, 500};
    logic [19:0] base[6]          = '{20'd675031, 20'd675031, 20'd675031, 20'd0,
                                      20'd1048500, 20'd300000};
    int          distance[6]      = '{1, QUARTER_RANGE / 2, QUARTER_RANGE - 400, 5000,
                                      200000, QUARTER_RANGE - 401};

    // Close rule with hits one a cycle
    configure(0, 3, 15);
    foreach (close_offset[i]) begin
      close_rule_case(close_offset[i], close_toa[i % 4]);
    end

    // Close rule on the idle time
    configure(4, 20, 20);
    foreach (idle_offset[i]) begin
      idle_close_case(idle_offset[i], 20'(5000 + 170000 * i));
    end

    // Overflow choice with every entry open
    configure(0, 2, 200);
    foreach (base[i]) begin
      overflow_choice_case(base[i], distance[i]);
    end
    overflow_span_case(20'd4242);
    overflow_span_case(20'hFFFF0);

    $display("ages: %0d of %0d cases wrong", ages_wrong,
             $size(close_offset) + $size(idle_offset) + $size(base) + 2);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      bench_random::state = bench_random::state ^ (32'(seed) * 32'h9E37_79B9);
    end
    if (test_name == "t0frame") begin
      watchdog_cycles = 1200000;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("posadas_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period_ns);

    power_on();
    case (test_name)
      "workload":  test_workload();
      "overflow":  test_overflow();
      "stalls":    test_stalls();
      "tracks":    test_tracks();
      "readout":   test_readout();
      "toggle":    test_toggle();
      "t0frame":   test_t0frame();
      "resets":    test_resets();
      "config":    test_config();
      "registers": test_registers();
      "extremes":  test_extremes();
      "octants":   test_octants();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    $display("posadas_tb: test %s ends at cycle %0d", test_name, cycle);
    if (model_errors > 0) begin
      fail($sformatf("the model found %0d lane values outside their bounds", model_errors));
    end
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bench_log::errors);
    end
    $finish;
  end

endmodule
