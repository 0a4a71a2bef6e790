// ============================================================================
// ttu_pkg.sv
// Shared constants, field positions and hash masks
// ============================================================================

package ttu_pkg;

  // --------------------------------------------------------------------------
  // Key types and macro numbering
  // --------------------------------------------------------------------------
  localparam int TYPE_SINGLE = 0;
  localparam int TYPE_DOUBLE = 1;

  // Macro index within a lane, also the bit order of BIST_FAIL
  localparam int MACRO_FILTER_SINGLE_A = 0;
  localparam int MACRO_FILTER_SINGLE_B = 1;
  localparam int MACRO_FILTER_DOUBLE_A = 2;
  localparam int MACRO_FILTER_DOUBLE_B = 3;
  localparam int MACRO_TABLE_SINGLE_0  = 4;
  localparam int MACRO_TABLE_SINGLE_1  = 5;
  localparam int MACRO_TABLE_DOUBLE_0  = 6;
  localparam int MACRO_TABLE_DOUBLE_1  = 7;
  localparam int MACRO_ACTION_SINGLE   = 8;
  localparam int MACRO_ACTION_DOUBLE   = 9;
  localparam int MACROS_PER_LANE       = 10;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WINDOW_BYTES     = 32;
  localparam int OUT_WINDOW_BYTES = 40;
  localparam int KEY_BITS         = 32;
  localparam int ROW_BITS         = 128;
  localparam int ROW_ADDRESS_BITS = 8;
  localparam int ACTION_BITS      = 39;
  localparam int ACTION_ADDRESS_BITS = 11;
  localparam int FILTER_HASH_BITS = 13;
  localparam int BUCKET_HASH_BITS = 8;
  localparam int QUEUE_DEPTH      = 8;
  localparam int SCAN_CHAINS      = 16;

  // --------------------------------------------------------------------------
  // Action word fields
  // --------------------------------------------------------------------------
  localparam int ACTION_C_VID     = 0;    // [11:0]
  localparam int ACTION_C_PCP     = 12;   // [14:12]
  localparam int ACTION_C_DEI     = 15;
  localparam int ACTION_S_VID     = 16;   // [27:16]
  localparam int ACTION_S_PCP     = 28;   // [30:28]
  localparam int ACTION_S_DEI     = 31;
  localparam int ACTION_C_OP      = 32;   // [33:32]
  localparam int ACTION_S_OP      = 34;   // [35:34]
  localparam int ACTION_TPID_SEL  = 36;
  localparam int ACTION_DROP      = 37;
  localparam int ACTION_MARK      = 38;

  localparam logic [1:0] OP_KEEP    = 2'd0;
  localparam logic [1:0] OP_PUSH    = 2'd1;
  localparam logic [1:0] OP_POP     = 2'd2;
  localparam logic [1:0] OP_REWRITE = 2'd3;

  localparam logic [15:0] TPID_S = 16'h88A8;
  localparam logic [15:0] TPID_C = 16'h8100;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  localparam logic [1:0] COMMAND_INSERT   = 2'd1;
  localparam logic [1:0] COMMAND_DELETE   = 2'd2;
  localparam logic [1:0] COMMAND_RELOCATE = 2'd3;

  // Queued command word
  localparam int COMMAND_KEY        = 0;    // [31:0]
  localparam int COMMAND_ACTION     = 32;   // [70:32]
  localparam int COMMAND_OP         = 71;   // [72:71]
  localparam int COMMAND_TYPE       = 73;
  localparam int COMMAND_SUBTABLE   = 74;
  localparam int COMMAND_WAY        = 75;   // [76:75]
  localparam int COMMAND_OLD_SUB    = 77;
  localparam int COMMAND_OLD_WAY    = 78;   // [79:78]
  localparam int COMMAND_BITS       = 80;

  // --------------------------------------------------------------------------
  // Bubble request
  // --------------------------------------------------------------------------
  localparam int BUBBLE_PENDING_LIMIT = 1;
  localparam int BUBBLE_AGE_LIMIT     = 32;

  // --------------------------------------------------------------------------
  // Hash masks
  // --------------------------------------------------------------------------
  // Output bit i of hash h is the parity of (key & HASH_MASK[16*h + i]).
  // Entry n is state n + 1 of a 32-bit xorshift (13, 17, 5) started at
  // 32'h9E3779B9; entries that no hash uses are zero.
  localparam logic [31:0] HASH_MASK [64] = '{
    32'h510c4619, 32'he02e553e, 32'h7bb98f3a, 32'h0183a8b5,
    32'he6336d1f, 32'hf989d237, 32'hba2529d0, 32'hfcfbedbf,
    32'ha8c5ee39, 32'hb55a53b8, 32'h1a88a9ee, 32'hf918a8b4,
    32'h6dc588d3, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h0e78ea8a, 32'h761dc0de, 32'h0eca9c7d, 32'hf5e7493f,
    32'h84d44cbf, 32'ha536e9de, 32'h79afaed8, 32'h02e9f4a2,
    32'hb3c8f91c, 32'h318ec249, 32'hd13543ea, 32'h504fd68e,
    32'hf9563be1, 32'h00000000, 32'h00000000, 32'h00000000,
    32'hbd58ba6b, 32'he8a46341, 32'hfd4255c7, 32'h48a7297a,
    32'h1c8fc87e, 32'h558f2d7e, 32'hb43618ae, 32'h935f84df,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h7d6529db, 32'hd39a9b74, 32'h9e7f3ace, 32'h5dfe0dfd,
    32'h147d987d, 32'h493f1344, 32'hc1af1b0f, 32'h7b13a768,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000
  };

endpackage
