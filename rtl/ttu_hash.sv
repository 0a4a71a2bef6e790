// ============================================================================
// ttu_hash.sv
// Filter and bucket hashes of a 32-bit key
// ============================================================================

module ttu_hash
  import ttu_pkg::*;
(
  input  logic [KEY_BITS-1:0]         key,
  output logic [FILTER_HASH_BITS-1:0] filter_a,
  output logic [FILTER_HASH_BITS-1:0] filter_b,
  output logic [BUCKET_HASH_BITS-1:0] bucket_0,
  output logic [BUCKET_HASH_BITS-1:0] bucket_1
);

  for (genvar i = 0; i < FILTER_HASH_BITS; i++) begin : g_filter
    assign filter_a[i] = ^(key & HASH_MASK[i]);
    assign filter_b[i] = ^(key & HASH_MASK[16 + i]);
  end

  for (genvar i = 0; i < BUCKET_HASH_BITS; i++) begin : g_bucket
    assign bucket_0[i] = ^(key & HASH_MASK[32 + i]);
    assign bucket_1[i] = ^(key & HASH_MASK[48 + i]);
  end

endmodule
