// ============================================================================
// ttu_ingress.sv
// Input registers, key formation and hash registers
// ============================================================================

module ttu_ingress
  import ttu_pkg::*;
(
  input  logic                              clk,
  input  logic                              lane_clock,
  input  logic                              reset,

  input  logic                              prs_valid,
  input  logic [8*WINDOW_BYTES-1:0]         prs_window,
  input  logic [6:0]                        prs_port,
  input  logic [1:0]                        prs_ntags,
  input  logic [11:0]                       prs_outer_vid,
  input  logic [11:0]                       prs_inner_vid,

  input  logic                              hold,
  output logic                              accept,
  output logic                              drop,
  output logic [8*WINDOW_BYTES-1:0]         window,
  output logic [1:0]                        ntags,

  output logic [1:0]                        filter_lookup,
  output logic [1:0][KEY_BITS-1:0]          key,
  output logic [1:0][FILTER_HASH_BITS-1:0]  filter_a,
  output logic [1:0][FILTER_HASH_BITS-1:0]  filter_b,
  output logic [1:0][BUCKET_HASH_BITS-1:0]  bucket_0,
  output logic [1:0][BUCKET_HASH_BITS-1:0]  bucket_1
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // These stay on the free-running clock: the parser's valid arrives too
  // late in the cycle to open a gate for the edge that captures it. Only
  // the VIDs of the tag fields are kept, since the edit takes its tags
  // from the window.
  logic        header_valid;
  logic [6:0]  header_port;
  logic [11:0] header_outer_vid;
  logic [11:0] header_inner_vid;

  always_ff @(posedge clk) begin
    if (reset)
      header_valid <= 1'b0;
    else
      header_valid <= prs_valid;
  end

  always_ff @(posedge clk) begin
    window           <= prs_window;
    header_port      <= prs_port;
    ntags            <= prs_ntags;
    header_outer_vid <= prs_outer_vid;
    header_inner_vid <= prs_inner_vid;
  end

  assign accept = header_valid & ~hold;
  assign drop   = header_valid & hold;

  // --------------------------------------------------------------------------
  // Keys and probes
  // --------------------------------------------------------------------------
  logic [1:0][KEY_BITS-1:0] header_key;
  logic [1:0]               probe;

  assign header_key[TYPE_SINGLE] = {1'b1, header_port, header_outer_vid, 12'b0};
  assign header_key[TYPE_DOUBLE] = {1'b1, header_port, header_outer_vid, header_inner_vid};

  assign probe[TYPE_SINGLE] = |ntags;
  assign probe[TYPE_DOUBLE] = ntags[1];

  // --------------------------------------------------------------------------
  // Hashes
  // --------------------------------------------------------------------------
  logic [1:0][FILTER_HASH_BITS-1:0] hash_filter_a;
  logic [1:0][FILTER_HASH_BITS-1:0] hash_filter_b;
  logic [1:0][BUCKET_HASH_BITS-1:0] hash_bucket_0;
  logic [1:0][BUCKET_HASH_BITS-1:0] hash_bucket_1;

  ttu_hash u_hash_single (
    .key      (header_key[TYPE_SINGLE]),
    .filter_a (hash_filter_a[TYPE_SINGLE]),
    .filter_b (hash_filter_b[TYPE_SINGLE]),
    .bucket_0 (hash_bucket_0[TYPE_SINGLE]),
    .bucket_1 (hash_bucket_1[TYPE_SINGLE])
  );

  ttu_hash u_hash_double (
    .key      (header_key[TYPE_DOUBLE]),
    .filter_a (hash_filter_a[TYPE_DOUBLE]),
    .filter_b (hash_filter_b[TYPE_DOUBLE]),
    .bucket_0 (hash_bucket_0[TYPE_DOUBLE]),
    .bucket_1 (hash_bucket_1[TYPE_DOUBLE])
  );

  // --------------------------------------------------------------------------
  // Hash registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      filter_lookup <= '0;
    else
      filter_lookup <= {2{accept}} & probe;
  end

  always_ff @(posedge lane_clock) begin
    key      <= header_key;
    filter_a <= hash_filter_a;
    filter_b <= hash_filter_b;
    bucket_0 <= hash_bucket_0;
    bucket_1 <= hash_bucket_1;
  end

endmodule
