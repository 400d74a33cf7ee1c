// =============================================================================
// posadas_model_pkg.sv       Reference model of clusters, events and histogram
// =============================================================================

package posadas_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int MODEL_ENTRIES   = 32;
  localparam int MODEL_WORDS     = 32;
  localparam int MODEL_EDGES     = 16;
  localparam int MODEL_OFFSETS   = 64;
  localparam int MODEL_BANKS     = 4;
  localparam int TOA_MODULUS     = 1 << 20;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    int          col;
    int          row;
    logic [19:0] toa;
    int          tot;
    int          flags;
    longint      cycle;
  } model_hit_t;

  typedef int bank_counts_t[MODEL_BANKS];

  class model_cluster;
    model_hit_t  hits[$];
    logic [19:0] toa;
    bit          overflow;
    longint      last_cycle;
  endclass

  class hist_frame;
    int          origin_col;
    int          origin_row;
    int          tile_shift;
    logic [19:0] edges[MODEL_EDGES];
    bit          latest_valid;
    bit          latest_expired;
    logic [19:0] latest;
    bit          previous_valid;
    bit          previous_expired;
    logic [19:0] previous;

    function new();
      origin_col       = 0;
      origin_row       = 0;
      tile_shift       = 0;
      latest_valid     = 0;
      latest_expired   = 0;
      latest           = '0;
      previous_valid   = 0;
      previous_expired = 0;
      previous         = '0;
      for (int k = 0; k < MODEL_EDGES; k++) begin
        edges[k] = 20'(4096 * k);
      end
    endfunction

    function hist_frame copy();
      hist_frame other = new();
      other.origin_col       = origin_col;
      other.origin_row       = origin_row;
      other.tile_shift       = tile_shift;
      other.edges            = edges;
      other.latest_valid     = latest_valid;
      other.latest_expired   = latest_expired;
      other.latest           = latest;
      other.previous_valid   = previous_valid;
      other.previous_expired = previous_expired;
      other.previous         = previous;
      return other;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Time arithmetic
  // ---------------------------------------------------------------------------

  // a - b modulo 2^20, read as a signed number
  function automatic int toa_diff(logic [19:0] a, logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19] ? int'(difference) - TOA_MODULUS : int'(difference);
  endfunction

  function automatic logic [19:0] earliest_of(logic [19:0] seeds[$]);
    logic [19:0] best;
    best = seeds[0];
    foreach (seeds[i]) begin
      if (toa_diff(seeds[i], best) < 0) begin
        best = seeds[i];
      end
    end
    return best;
  endfunction

  function automatic logic [19:0] latest_of(logic [19:0] seeds[$]);
    logic [19:0] best;
    best = seeds[0];
    foreach (seeds[i]) begin
      if (toa_diff(seeds[i], best) > 0) begin
        best = seeds[i];
      end
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster builder
  // ---------------------------------------------------------------------------

  class builder_model;
    int           window;
    int           margin;
    int           overflow_count;

    bit           is_open[MODEL_ENTRIES];
    int           origin_col[MODEL_ENTRIES];
    int           origin_row[MODEL_ENTRIES];
    bit [63:0]    bitmap[MODEL_ENTRIES];
    logic [19:0]  seed[MODEL_ENTRIES];
    int           root[MODEL_ENTRIES];
    int           start_bank[MODEL_ENTRIES];
    int           opened;
    model_hit_t   words[MODEL_ENTRIES][$];

    model_cluster closed[$];

    function new();
      reset();
    endfunction

    function void reset();
      window         = 8;
      margin         = 16;
      overflow_count = 0;
      opened         = 0;
      closed.delete();
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        is_open[e]    = 0;
        origin_col[e] = 0;
        origin_row[e] = 0;
        bitmap[e]     = '0;
        seed[e]       = '0;
        root[e]       = e;
        start_bank[e] = 0;
        words[e].delete();
      end
    endfunction

    function bit in_window(int e, int col, int row);
      return col >= origin_col[e] && col <= origin_col[e] + 7 &&
             row >= origin_row[e] && row <= origin_row[e] + 7;
    endfunction

    function bit pixel_set(int e, int col, int row);
      if (!in_window(e, col, row)) begin
        return 0;
      end
      return bitmap[e][8 * (row - origin_row[e]) + (col - origin_col[e])];
    endfunction

    function bit entry_matches(int e, model_hit_t h);
      bit adjacent;
      int age;
      if (!is_open[e]) begin
        return 0;
      end
      adjacent = 0;
      for (int dc = -1; dc <= 1; dc++) begin
        for (int dr = -1; dr <= 1; dr++) begin
          if (pixel_set(e, h.col + dc, h.row + dr)) begin
            adjacent = 1;
          end
        end
      end
      age = toa_diff(h.toa, seed[e]);
      return adjacent && age >= -window && age <= window;
    endfunction

    function void record(int e, model_hit_t h);
      bitmap[e][8 * (h.row - origin_row[e]) + (h.col - origin_col[e])] = 1'b1;
      words[e].push_back(h);
    endfunction

    // Pixel-store words of an open cluster in each bank
    function bank_counts_t bank_words_of(int cluster_root);
      bank_counts_t counts = '{default: 0};
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e] && root[e] == cluster_root) begin
          for (int k = 0; k < words[e].size(); k++) begin
            counts[(start_bank[e] + k) % MODEL_BANKS]++;
          end
        end
      end
      return counts;
    endfunction

    function int lowest_free();
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (!is_open[e]) begin
          return e;
        end
      end
      return -1;
    endfunction

    function logic [19:0] latest_seed_of(int cluster_root);
      logic [19:0] seeds[$];
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e] && root[e] == cluster_root) begin
          seeds.push_back(seed[e]);
        end
      end
      return latest_of(seeds);
    endfunction

    // Entries return to free at once here. The hardware frees them later,
    // after a lane has read them, which changes no event.
    function void close_cluster(int cluster_root, bit overflow);
      model_cluster cluster = new();
      logic [19:0]  seeds[$];
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e] && root[e] == cluster_root) begin
          seeds.push_back(seed[e]);
          for (int i = 0; i < words[e].size(); i++) begin
            cluster.hits.push_back(words[e][i]);
          end
          is_open[e] = 0;
          bitmap[e]  = '0;
          words[e].delete();
        end
      end
      cluster.toa        = earliest_of(seeds);
      cluster.overflow   = overflow;
      cluster.last_cycle = 0;
      foreach (cluster.hits[i]) begin
        if (cluster.hits[i].cycle > cluster.last_cycle) begin
          cluster.last_cycle = cluster.hits[i].cycle;
        end
      end
      if (overflow) begin
        overflow_count++;
      end
      closed.push_back(cluster);
    endfunction

    function void close_aged(logic [19:0] now);
      bit done[MODEL_ENTRIES];
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        done[e] = 0;
      end
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e] && !done[root[e]]) begin
          done[root[e]] = 1;
          if (toa_diff(now, latest_seed_of(root[e])) > window + margin) begin
            close_cluster(root[e], 0);
          end
        end
      end
    endfunction

    function void flush();
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e]) begin
          close_cluster(root[e], 0);
        end
      end
    endfunction

    // Largest age of the latest seed, lowest root on a tie. Ages are taken
    // at the waiting hit's ToA, because seeds compared with each other are
    // ordered wrongly when their ages lie more than 2^19 apart.
    function int oldest_root(logic [19:0] now);
      int best_root;
      int best_age;
      int age;
      best_root = -1;
      best_age  = 0;
      for (int e = 0; e < MODEL_ENTRIES; e++) begin
        if (is_open[e] && root[e] == e) begin
          age = toa_diff(now, latest_seed_of(e));
          if (best_root < 0 || age > best_age) begin
            best_root = e;
            best_age  = age;
          end
        end
      end
      return best_root;
    endfunction

    function void take_hit(model_hit_t h);
      close_aged(h.toa);

      forever begin
        bit [MODEL_ENTRIES-1:0] matched;
        int merged_root;
        int reference;
        int target;
        int free_entry;

        // Match
        matched     = '0;
        merged_root = -1;
        reference   = -1;
        for (int e = 0; e < MODEL_ENTRIES; e++) begin
          if (entry_matches(e, h)) begin
            matched[e] = 1'b1;
            if (reference < 0) begin
              reference = e;
            end
            if (merged_root < 0 || root[e] < merged_root) begin
              merged_root = root[e];
            end
          end
        end

        // Merge
        if (matched != '0) begin
          bit [MODEL_ENTRIES-1:0] roots;
          roots = '0;
          for (int e = 0; e < MODEL_ENTRIES; e++) begin
            if (matched[e]) begin
              roots[root[e]] = 1'b1;
            end
          end
          for (int e = 0; e < MODEL_ENTRIES; e++) begin
            if (is_open[e] && roots[root[e]]) begin
              root[e] = merged_root;
            end
          end
        end

        // Record in a matched entry
        target = -1;
        for (int e = 0; e < MODEL_ENTRIES; e++) begin
          if (target < 0 && matched[e] && in_window(e, h.col, h.row) &&
              words[e].size() < MODEL_WORDS) begin
            target = e;
          end
        end
        if (target >= 0) begin
          record(target, h);
          return;
        end

        // No free entry: overflow close, then try again
        free_entry = lowest_free();
        if (free_entry < 0) begin
          if (matched != '0) begin
            close_cluster(merged_root, 1);
          end else begin
            close_cluster(oldest_root(h.toa), 1);
          end
          continue;
        end

        // Extension entry or new root
        is_open[free_entry]    = 1;
        bitmap[free_entry]     = '0;
        start_bank[free_entry] = opened % MODEL_BANKS;
        opened++;
        words[free_entry].delete();
        if (matched != '0) begin
          root[free_entry] = merged_root;
          seed[free_entry] = seed[reference];
          if (h.col < origin_col[reference]) begin
            origin_col[free_entry] = h.col - 6;
          end else if (h.col > origin_col[reference] + 7) begin
            origin_col[free_entry] = h.col - 1;
          end else begin
            origin_col[free_entry] = origin_col[reference];
          end
          if (h.row < origin_row[reference]) begin
            origin_row[free_entry] = h.row - 6;
          end else if (h.row > origin_row[reference] + 7) begin
            origin_row[free_entry] = h.row - 1;
          end else begin
            origin_row[free_entry] = origin_row[reference];
          end
        end else begin
          root[free_entry]       = free_entry;
          seed[free_entry]       = h.toa;
          origin_col[free_entry] = h.col - 3;
          origin_row[free_entry] = h.row - 3;
        end
        record(free_entry, h);
        return;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Close lane arithmetic
  // ---------------------------------------------------------------------------

  localparam longint S0_LIMIT   = 64'd1 << 20;
  localparam longint AXIS_LIMIT = 16388;

  // Lane values of the latest cluster, and the largest magnitude of each
  // over the run
  typedef struct {
    longint s0;
    longint a;
    longint b;
    longint theta;
    longint ux;
    longint uy;
    longint projection;
  } lane_figures_t;

  lane_figures_t last_figures   = '{default: 0};
  lane_figures_t widest_figures = '{default: 0};
  int            model_errors   = 0;

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint wider(longint widest, longint value);
    return absolute(value) > widest ? absolute(value) : widest;
  endfunction

  function automatic void note_figures(lane_figures_t figures);
    last_figures              = figures;
    widest_figures.s0         = wider(widest_figures.s0, figures.s0);
    widest_figures.a          = wider(widest_figures.a, figures.a);
    widest_figures.b          = wider(widest_figures.b, figures.b);
    widest_figures.theta      = wider(widest_figures.theta, figures.theta);
    widest_figures.ux         = wider(widest_figures.ux, figures.ux);
    widest_figures.uy         = wider(widest_figures.uy, figures.uy);
    widest_figures.projection = wider(widest_figures.projection, figures.projection);
  endfunction

  function automatic longint wrap18(longint value);
    longint low;
    low = value & 64'h3FFFF;
    return low >= 64'h20000 ? low - 64'h40000 : low;
  endfunction

  function automatic longint cordic_angle(int i);
    longint angle[14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    return angle[i];
  endfunction

  // The lane keeps both axis components in 16 bits signed
  function automatic void check_axis(longint theta, longint ux, longint uy);
    if (absolute(ux) > AXIS_LIMIT || absolute(uy) > AXIS_LIMIT) begin
      model_errors++;
      $error("axis (%0d, %0d) at theta %0d lies outside +/-%0d", ux, uy, theta, AXIS_LIMIT);
    end
  endfunction

  function automatic void rotation_run(longint theta, output longint ux, output longint uy);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;

    x = 9949;
    y = 0;
    z = theta;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z      = z - cordic_angle(i);
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z      = z + cordic_angle(i);
      end
      x = wrap18(next_x);
      y = wrap18(next_y);
      z = wrap18(z);
    end
    ux = x;
    uy = y;
    check_axis(theta, ux, uy);
  endfunction

  function automatic void principal_axis(longint a_full, longint b_full, output longint theta,
                                         output longint ux, output longint uy);
    longint a;
    longint b;
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    int     shift;

    if (a_full == 0 && b_full == 0) begin
      theta = 0;
      ux    = 16384;
      uy    = 0;
      check_axis(theta, ux, uy);
      return;
    end

    // Normalization shift
    shift = 0;
    while ((a_full >>> shift) < -8192 || (a_full >>> shift) > 8191 ||
           (b_full >>> shift) < -8192 || (b_full >>> shift) > 8191) begin
      shift++;
    end
    a = a_full >>> shift;
    b = b_full >>> shift;

    // Vectoring run
    if (a >= 0) begin
      x = a;
      y = b;
      z = 0;
    end else if (b >= 0) begin
      x = b;
      y = -a;
      z = 16384;
    end else begin
      x = -b;
      y = a;
      z = -16384;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z      = z + cordic_angle(i);
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z      = z - cordic_angle(i);
      end
      x = wrap18(next_x);
      y = wrap18(next_y);
      z = wrap18(z);
    end
    theta = z >>> 1;

    rotation_run(theta, ux, uy);
  endfunction

  function automatic longint clamp_pixel16(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > 4095) begin
      return 4095;
    end
    return value;
  endfunction

  function automatic logic [63:0] event_word(model_cluster cluster, int offsets[MODEL_OFFSETS]);
    longint s0;
    longint sx;
    longint sy;
    longint sxx;
    longint syy;
    longint sxy;
    longint sum_x;
    longint sum_y;
    longint dx;
    longint dy;
    longint q;
    longint a_full;
    longint b_full;
    longint theta;
    longint ux;
    longint uy;
    longint projection;
    longint qa;
    longint asym;
    longint xc;
    longint yc;
    longint offset;
    longint x16;
    longint y16;
    int     count;
    int     flags;
    int     reference_col;
    int     reference_row;
    logic [1:0] status;
    lane_figures_t figures;

    // Pass 1
    s0    = 0;
    sx    = 0;
    sy    = 0;
    sxx   = 0;
    syy   = 0;
    sxy   = 0;
    sum_x = 0;
    sum_y = 0;
    flags = 0;
    reference_col = cluster.hits[0].col;
    reference_row = cluster.hits[0].row;
    foreach (cluster.hits[i]) begin
      q      = longint'(cluster.hits[i].tot);
      dx     = longint'(cluster.hits[i].col) - longint'(reference_col);
      dy     = longint'(cluster.hits[i].row) - longint'(reference_row);
      s0    += q;
      sx    += q * dx;
      sy    += q * dy;
      sxx   += q * dx * dx;
      syy   += q * dy * dy;
      sxy   += q * dx * dy;
      sum_x += q * cluster.hits[i].col;
      sum_y += q * cluster.hits[i].row;
      flags |= cluster.hits[i].flags;
    end
    count  = cluster.hits.size() > 1023 ? 1023 : cluster.hits.size();
    status = {1'b0, cluster.overflow};

    // The lane holds S0 in 20 bits
    if (s0 >= S0_LIMIT) begin
      model_errors++;
      $error("S0 of %0d over %0d hits does not fit 20 bits", s0, cluster.hits.size());
    end
    figures    = '{default: 0};
    figures.s0 = s0;

    if (s0 == 0) begin
      note_figures(figures);
      status[1] = 1'b1;
      return {12'd0, 12'd0, cluster.toa, 10'(count), 6'd0, 2'(flags), status};
    end

    // Principal axis
    a_full = (s0 * sxx - sx * sx) - (s0 * syy - sy * sy);
    b_full = 2 * (s0 * sxy - sx * sy);
    principal_axis(a_full, b_full, theta, ux, uy);
    figures.a     = a_full;
    figures.b     = b_full;
    figures.theta = theta;
    figures.ux    = ux;
    figures.uy    = uy;

    // Pass 2
    qa = 0;
    foreach (cluster.hits[i]) begin
      dx = longint'(cluster.hits[i].col) - longint'(reference_col);
      dy = longint'(cluster.hits[i].row) - longint'(reference_row);
      projection = ux * (s0 * dx - sx) + uy * (s0 * dy - sy);
      if (projection >= 0) begin
        qa += longint'(cluster.hits[i].tot);
      end
      if (absolute(projection) > absolute(figures.projection)) begin
        figures.projection = projection;
      end
    end
    note_figures(figures);
    asym = (64 * qa) / s0;
    if (asym > 63) begin
      asym = 63;
    end

    // Capture point
    xc     = (32 * sum_x + s0) / (2 * s0);
    yc     = (32 * sum_y + s0) / (2 * s0);
    offset = longint'(offsets[int'(asym)]);
    x16    = clamp_pixel16(xc + ((offset * ux + 8192) >>> 14));
    y16    = clamp_pixel16(yc + ((offset * uy + 8192) >>> 14));

    return {12'(x16), 12'(y16), cluster.toa, 10'(count), 6'(asym), 2'(flags), status};
  endfunction

  // ---------------------------------------------------------------------------
  // Histogram bin
  // ---------------------------------------------------------------------------

  // Bin index of an event, or -1 when it is not binned
  function automatic int bin_of(logic [63:0] word, hist_frame frame);
    logic [19:0] toa;
    logic [19:0] latch;
    logic [19:0] tof;
    bit          expired;
    int          shift;
    int          passed;
    int          tile_col;
    int          tile_row;

    toa = word[39:20];
    if (word[1]) begin
      return -1;
    end

    // Latch
    if (frame.latest_valid && toa_diff(toa, frame.latest) >= 0) begin
      latch   = frame.latest;
      expired = frame.latest_expired;
    end else if (frame.previous_valid) begin
      latch   = frame.previous;
      expired = frame.previous_expired;
    end else begin
      return -1;
    end
    if (expired) begin
      return -1;
    end

    // TOF bin
    tof    = toa - latch;
    passed = 0;
    for (int k = 0; k < MODEL_EDGES; k++) begin
      if (tof >= frame.edges[k]) begin
        passed++;
      end
    end
    if (passed == 0) begin
      return -1;
    end

    // Tile
    shift    = 4 + (frame.tile_shift > 4 ? 4 : frame.tile_shift);
    tile_col = (int'(word[63:52]) - 16 * frame.origin_col) >>> shift;
    tile_row = (int'(word[51:40]) - 16 * frame.origin_row) >>> shift;
    if (tile_col < 0 || tile_col > 15 || tile_row < 0 || tile_row > 15) begin
      return -1;
    end

    return 256 * tile_row + 16 * tile_col + (passed - 1);
  endfunction

endpackage
