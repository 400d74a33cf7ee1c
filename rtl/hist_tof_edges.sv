// =============================================================================
// hist_tof_edges.sv          TOF bin edge registers
// =============================================================================

module hist_tof_edges
  import posadas_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Register file port
  input  logic                          write,
  input  logic [3:0]                    index,
  input  logic [TOA_BITS-1:0]           data,
  input  logic [3:0]                    read_index,
  output logic [TOA_BITS-1:0]           read_value,

  // Edges
  output logic [TOF_EDGES*TOA_BITS-1:0] edges
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  // Each edge has its own clock gate and takes the write data directly,
  // since these registers change only on writes.
  for (genvar k = 0; k < TOF_EDGES; k++) begin : g_edge
    logic                edge_write;
    logic                edge_clk;
    logic [TOA_BITS-1:0] edge_value;

    assign edge_write = write && (index == 4'(k));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (edge_write),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_value <= TOA_BITS'(4096 * k);
      end else begin
        edge_value <= data;
      end
    end

    assign edges[k*TOA_BITS +: TOA_BITS] = edge_value;
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_value <= edges[read_index*TOA_BITS +: TOA_BITS];
  end

endmodule
