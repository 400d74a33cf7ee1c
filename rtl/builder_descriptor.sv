// =============================================================================
// builder_descriptor.sv      Closed cluster descriptors, earliest seed
// =============================================================================

module builder_descriptor
  import posadas_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Closing entries not yet described
  input  logic [ENTRIES-1:0]             pending,
  input  logic [ENTRIES-1:0]             overflow,
  input  logic [ENTRIES*ENTRY_BITS-1:0]  roots,
  input  logic [ENTRIES*TOA_BITS-1:0]    seeds,
  output logic [ENTRIES-1:0]             take,

  // To the close queue
  output logic                           desc_valid,
  output logic [DESC_W-1:0]              desc
);

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // ---------------------------------------------------------------------------
  // Select one cluster
  // ---------------------------------------------------------------------------

  logic                  busy;
  logic                  start;
  logic [ENTRIES-1:0]    lead;
  logic [ENTRY_BITS-1:0] lead_root_next;
  logic [ENTRY_BITS-1:0] lead_root;
  logic                  lead_valid;
  logic [ENTRIES-1:0]    same_root;

  assign lead = lowest_one(pending);

  always_comb begin
    lead_root_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lead[entry]) begin
        lead_root_next = lead_root_next | roots[entry*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  // The lead root is registered, so a cluster is taken one cycle after its
  // entries turn pending. A cluster enters pending whole and keeps its root
  // until release. The scan after a take lasts at least one cycle, which
  // lets the lead drop the taken cluster before the next take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_root  <= '0;
      lead_valid <= 1'b0;
    end else begin
      lead_root  <= lead_root_next;
      lead_valid <= pending != '0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      same_root[entry] = (roots[entry*ENTRY_BITS +: ENTRY_BITS] == lead_root);
    end
  end

  assign start = !busy && lead_valid;
  assign take  = start ? (pending & same_root) : '0;

  // ---------------------------------------------------------------------------
  // Earliest seed, one entry a cycle
  // ---------------------------------------------------------------------------

  // The entries stay closing until a lane releases them, so their seeds hold
  // still during the scan.
  logic [ENTRIES-1:0]  remaining;
  logic [ENTRIES-1:0]  visit;
  logic [ENTRIES-1:0]  mask;
  logic                cluster_overflow;
  logic                have_seed;
  logic [TOA_BITS-1:0] earliest;
  logic [TOA_BITS-1:0] visit_seed;
  logic [TOA_BITS-1:0] difference;
  logic                visit_earlier;
  logic                last_visit;

  assign visit = lowest_one(remaining);

  always_comb begin
    visit_seed = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (visit[entry]) begin
        visit_seed = visit_seed | seeds[entry*TOA_BITS +: TOA_BITS];
      end
    end
  end

  assign difference    = visit_seed - earliest;
  assign visit_earlier = !have_seed || difference[TOA_BITS-1];
  assign last_visit    = busy && ((remaining & ~visit) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      remaining        <= '0;
      have_seed        <= 1'b0;
      mask             <= '0;
      cluster_overflow <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy             <= 1'b1;
        remaining        <= take;
        have_seed        <= 1'b0;
        mask             <= take;
        cluster_overflow <= |(take & overflow);
      end
    end else begin
      remaining <= remaining & ~visit;
      have_seed <= 1'b1;
      if (last_visit) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && visit_earlier) begin
      earliest <= visit_seed;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= last_visit;
    end
  end

  always_ff @(posedge clk) begin
    if (last_visit) begin
      desc <= {cluster_overflow, visit_earlier ? visit_seed : earliest, mask};
    end
  end

endmodule
