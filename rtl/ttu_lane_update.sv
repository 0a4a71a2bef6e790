// ============================================================================
// ttu_lane_update.sv
// Rule command executor for one lane's macros
// ============================================================================

module ttu_lane_update
  import ttu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           head_valid,
  input  logic [COMMAND_BITS-1:0]        head_command,
  input  logic                           pending_many,
  output logic                           lane_done,
  output logic                           lane_error,
  output logic                           executor_idle,
  output logic                           clearing,
  output logic                           bubble_req,

  input  logic                           bist_request,
  input  logic                           bist_running,

  input  logic [1:0]                     lookup_filter_busy,
  input  logic [1:0]                     lookup_bucket_busy,
  input  logic [1:0]                     lookup_action_busy,

  input  logic [4*ROW_BITS-1:0]          filter_read_data,
  input  logic [4*ROW_BITS-1:0]          bucket_read_data,

  output logic [MACROS_PER_LANE-1:0]     update_enable,
  output logic [MACROS_PER_LANE-1:0]     update_write,
  output logic [ROW_ADDRESS_BITS-1:0]    update_filter_address_a,
  output logic [ROW_ADDRESS_BITS-1:0]    update_filter_address_b,
  output logic [ROW_BITS-1:0]            update_filter_data_a,
  output logic [ROW_BITS-1:0]            update_filter_data_b,
  output logic [ROW_ADDRESS_BITS-1:0]    update_bucket_address_0,
  output logic [ROW_ADDRESS_BITS-1:0]    update_bucket_address_1,
  output logic [ROW_BITS-1:0]            update_bucket_data_0,
  output logic [ROW_BITS-1:0]            update_bucket_data_1,
  output logic [ACTION_ADDRESS_BITS-1:0] update_action_address,
  output logic [ACTION_BITS-1:0]         update_action_data
);

  localparam int COUNTER_BITS = 4;
  localparam int AGE_BITS     = $clog2(BUBBLE_AGE_LIMIT + 2);

  localparam logic [COUNTER_BITS-1:0] COUNTER_FULL = '1;
  localparam logic [AGE_BITS-1:0]     AGE_OVER     = AGE_BITS'(BUBBLE_AGE_LIMIT + 1);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    READ_FILTER,
    READ_BUCKET,
    WAIT_DATA,
    CHECK,
    WRITE_ACTION,
    WRITE_FILTER,
    WRITE_BUCKET,
    WRITE_OLD,
    DONE
  } step_t;

  step_t step;
  step_t step_next;

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------
  logic                          start;
  logic [FILTER_HASH_BITS-1:0]   hash_filter_a;
  logic [FILTER_HASH_BITS-1:0]   hash_filter_b;
  logic [BUCKET_HASH_BITS-1:0]   hash_bucket_0;
  logic [BUCKET_HASH_BITS-1:0]   hash_bucket_1;

  logic [KEY_BITS-1:0]           key;
  logic [ACTION_BITS-1:0]        action;
  logic [1:0]                    operation;
  logic                          key_type;
  logic                          sub;
  logic [1:0]                    way;
  logic                          old_sub;
  logic [1:0]                    old_way;
  logic [FILTER_HASH_BITS-1:0]   index_a;
  logic [FILTER_HASH_BITS-1:0]   index_b;
  logic [BUCKET_HASH_BITS-1:0]   bucket_0;
  logic [BUCKET_HASH_BITS-1:0]   bucket_1;

  assign start = (step == IDLE) & head_valid & ~bist_running;

  ttu_hash u_hash (
    .key      (head_command[COMMAND_KEY +: KEY_BITS]),
    .filter_a (hash_filter_a),
    .filter_b (hash_filter_b),
    .bucket_0 (hash_bucket_0),
    .bucket_1 (hash_bucket_1)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      key       <= head_command[COMMAND_KEY +: KEY_BITS];
      action    <= head_command[COMMAND_ACTION +: ACTION_BITS];
      operation <= head_command[COMMAND_OP +: 2];
      key_type  <= head_command[COMMAND_TYPE];
      sub       <= head_command[COMMAND_SUBTABLE];
      way       <= head_command[COMMAND_WAY +: 2];
      old_sub   <= head_command[COMMAND_OLD_SUB];
      old_way   <= head_command[COMMAND_OLD_WAY +: 2];
      index_a   <= hash_filter_a;
      index_b   <= hash_filter_b;
      bucket_0  <= hash_bucket_0;
      bucket_1  <= hash_bucket_1;
    end
  end

  logic is_insert;
  logic is_delete;
  logic is_relocate;
  logic same_sub;
  logic same_slot;

  assign is_insert   = operation == COMMAND_INSERT;
  assign is_delete   = operation == COMMAND_DELETE;
  assign is_relocate = operation == COMMAND_RELOCATE;
  assign same_sub    = sub == old_sub;
  assign same_slot   = same_sub & (way == old_way);

  // --------------------------------------------------------------------------
  // Group arbitration
  // --------------------------------------------------------------------------
  // A lookup's stage bits are registered, so an access that finds its group
  // free in this cycle never meets a lookup at the macro.
  logic filter_free;
  logic bucket_free;
  logic action_free;

  assign filter_free = ~lookup_filter_busy[key_type] & ~bist_running;
  assign bucket_free = ~lookup_bucket_busy[key_type] & ~bist_running;
  assign action_free = ~lookup_action_busy[key_type] & ~bist_running;

  logic filter_access;
  logic bucket_access;
  logic old_access;
  logic action_access;
  logic writing;

  assign filter_access = ((step == READ_FILTER) | (step == WRITE_FILTER)) & filter_free;
  assign bucket_access = ((step == READ_BUCKET) | (step == WRITE_BUCKET)) & bucket_free;
  assign old_access    = (((step == READ_BUCKET) & is_relocate) | (step == WRITE_OLD)) & bucket_free;
  assign action_access = (step == WRITE_ACTION) & action_free;
  assign writing       = (step != READ_FILTER) & (step != READ_BUCKET);

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------
  logic [ROW_ADDRESS_BITS-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset)
      clear_row <= '0;
    else if (step == CLEAR)
      clear_row <= clear_row + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------
  logic check_failed;

  always_comb begin
    step_next = step;
    unique case (step)
      CLEAR:
        if (&clear_row)
          step_next = IDLE;
      IDLE:
        if (start)
          step_next = (head_command[COMMAND_OP +: 2] == COMMAND_RELOCATE) ? READ_BUCKET : READ_FILTER;
      READ_FILTER:
        if (filter_free)
          step_next = READ_BUCKET;
      READ_BUCKET:
        if (bucket_free)
          step_next = WAIT_DATA;
      WAIT_DATA:
        step_next = CHECK;
      CHECK:
        if (check_failed)
          step_next = DONE;
        else if (is_delete)
          step_next = WRITE_BUCKET;
        else
          step_next = WRITE_ACTION;
      WRITE_ACTION:
        if (action_free) begin
          if (is_insert)
            step_next = WRITE_FILTER;
          else if (same_slot)
            step_next = DONE;
          else
            step_next = WRITE_BUCKET;
        end
      WRITE_FILTER:
        if (filter_free)
          step_next = is_insert ? WRITE_BUCKET : DONE;
      WRITE_BUCKET:
        if (bucket_free) begin
          if (is_delete)
            step_next = WRITE_FILTER;
          else if (is_relocate)
            step_next = WRITE_OLD;
          else
            step_next = DONE;
        end
      WRITE_OLD:
        if (bucket_free)
          step_next = DONE;
      DONE:
        step_next = IDLE;
      default:
        step_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      step <= CLEAR;
    else
      step <= step_next;
  end

  // --------------------------------------------------------------------------
  // Filter rows
  // --------------------------------------------------------------------------
  logic                    filter_capture;
  logic [ROW_BITS-1:0]     filter_row_a;
  logic [ROW_BITS-1:0]     filter_row_b;
  logic [ROW_BITS-1:0]     filter_next_a;
  logic [ROW_BITS-1:0]     filter_next_b;

  always_ff @(posedge clk) begin
    if (reset)
      filter_capture <= 1'b0;
    else
      filter_capture <= (step == READ_FILTER) & filter_free;
  end

  // A counter at 15 may be shared by more keys than it can count, so it
  // never moves again. A counter at 0 is never decremented.
  // Rows are merged under a mask, not written through a variable part-select:
  // the flattened netlist turns such a write into a select at a negative
  // offset, which Verilator reads wrongly.
  function automatic logic [ROW_BITS-1:0] adjust(input logic [ROW_BITS-1:0] row,
                                                 input logic [4:0] index,
                                                 input logic increment);
    logic [ROW_BITS-1:0]     mask;
    logic [COUNTER_BITS-1:0] counter;
    logic [COUNTER_BITS-1:0] updated;
    mask    = ROW_BITS'(COUNTER_FULL) << (COUNTER_BITS*index);
    counter = row[COUNTER_BITS*index +: COUNTER_BITS];
    updated = counter;
    if (increment & (counter != COUNTER_FULL))
      updated = counter + 1'b1;
    else if (~increment & (counter != COUNTER_FULL) & (counter != '0))
      updated = counter - 1'b1;
    return (row & ~mask) | ({(ROW_BITS/COUNTER_BITS){updated}} & mask);
  endfunction

  assign filter_next_a = adjust(filter_row_a, index_a[4:0], is_insert);
  assign filter_next_b = adjust(filter_row_b, index_b[4:0], is_insert);

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_row_a <= '0;
      filter_row_b <= '0;
    end else if (filter_capture) begin
      filter_row_a <= filter_read_data[ROW_BITS*(2*key_type)     +: ROW_BITS];
      filter_row_b <= filter_read_data[ROW_BITS*(2*key_type + 1) +: ROW_BITS];
    end else if ((step == CHECK) & ~check_failed) begin
      filter_row_a <= filter_next_a;
      filter_row_b <= filter_next_b;
    end
  end

  // --------------------------------------------------------------------------
  // Bucket rows
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0] bucket_row [2];
  logic [KEY_BITS-1:0] new_way;
  logic [KEY_BITS-1:0] old_way_key;
  logic [ROW_BITS-1:0] way_mask;
  logic [ROW_BITS-1:0] old_way_mask;

  assign new_way     = bucket_row[sub][KEY_BITS*way +: KEY_BITS];
  assign old_way_key = bucket_row[old_sub][KEY_BITS*old_way +: KEY_BITS];

  // Every operation needs a valid key, so a delete or relocation of key 0
  // cannot match an empty way.
  always_comb begin
    unique case (operation)
      COMMAND_INSERT:   check_failed = ~key[KEY_BITS-1] | new_way[KEY_BITS-1];
      COMMAND_DELETE:   check_failed = ~key[KEY_BITS-1] | (new_way != key);
      COMMAND_RELOCATE: check_failed = ~key[KEY_BITS-1] | (old_way_key != key)
                                     | (~same_slot & new_way[KEY_BITS-1]);
      default:          check_failed = 1'b1;
    endcase
  end

  logic [KEY_BITS-1:0] new_way_value;

  assign new_way_value = is_delete ? '0 : key;
  assign way_mask      = ROW_BITS'({KEY_BITS{1'b1}}) << (KEY_BITS*way);
  assign old_way_mask  = ROW_BITS'({KEY_BITS{1'b1}}) << (KEY_BITS*old_way);

  // The second write of a relocation is built from the first write's row,
  // so a move within one row keeps the key in its new way.
  for (genvar s = 0; s < 2; s++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (reset)
        bucket_row[s] <= '0;
      else if (step == WAIT_DATA)
        bucket_row[s] <= bucket_read_data[ROW_BITS*(2*key_type + s) +: ROW_BITS];
      else if ((step == CHECK) & ~check_failed & (sub == 1'(s)))
        bucket_row[s] <= (bucket_row[s] & ~way_mask) | ({(ROW_BITS/KEY_BITS){new_way_value}} & way_mask);
      else if ((step == WRITE_BUCKET) & bucket_free & is_relocate & (old_sub == 1'(s)))
        bucket_row[s] <= bucket_row[s] & ~old_way_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Macro accesses
  // --------------------------------------------------------------------------
  logic [1:0] type_select;
  logic [1:0] sub_select;
  logic [1:0] old_select;

  assign type_select = {key_type, ~key_type};
  assign sub_select  = {sub, ~sub};
  assign old_select  = {old_sub, ~old_sub};

  always_comb begin
    update_enable = '0;
    if (clearing) begin
      update_enable[MACRO_TABLE_DOUBLE_1:MACRO_FILTER_SINGLE_A] = '1;
    end else begin
      for (int t = 0; t < 2; t++) begin
        update_enable[MACRO_FILTER_SINGLE_A + 2*t] = type_select[t] & filter_access;
        update_enable[MACRO_FILTER_SINGLE_B + 2*t] = type_select[t] & filter_access;
        for (int s = 0; s < 2; s++) begin
          update_enable[MACRO_TABLE_SINGLE_0 + 2*t + s] = type_select[t]
            & ((bucket_access & sub_select[s]) | (old_access & old_select[s]));
        end
        update_enable[MACRO_ACTION_SINGLE + t] = type_select[t] & action_access;
      end
    end
  end

  assign update_write = {MACROS_PER_LANE{writing}};

  assign update_filter_address_a = clearing ? clear_row : index_a[FILTER_HASH_BITS-1:5];
  assign update_filter_address_b = clearing ? clear_row : index_b[FILTER_HASH_BITS-1:5];
  assign update_bucket_address_0 = clearing ? clear_row : bucket_0;
  assign update_bucket_address_1 = clearing ? clear_row : bucket_1;
  assign update_filter_data_a    = filter_row_a;
  assign update_filter_data_b    = filter_row_b;
  assign update_bucket_data_0    = bucket_row[0];
  assign update_bucket_data_1    = bucket_row[1];
  assign update_action_address   = {sub, sub ? bucket_1 : bucket_0, way};
  assign update_action_data      = action;

  // --------------------------------------------------------------------------
  // Completion and error
  // --------------------------------------------------------------------------
  logic failed;

  always_ff @(posedge clk) begin
    if (reset)
      failed <= 1'b0;
    else if (step == CHECK)
      failed <= check_failed;
  end

  assign lane_done     = step == DONE;
  assign lane_error    = (step == DONE) & failed;
  assign executor_idle = step == IDLE;
  assign clearing      = step == CLEAR;

  // --------------------------------------------------------------------------
  // Bubble request
  // --------------------------------------------------------------------------
  // The age counts from the cycle a command reaches the head and stops one
  // past the limit.
  logic [AGE_BITS-1:0] age;

  always_ff @(posedge clk) begin
    if (reset | ~head_valid | lane_done)
      age <= '0;
    else if (age != AGE_OVER)
      age <= age + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      bubble_req <= 1'b1;
    else
      bubble_req <= pending_many | (age == AGE_OVER) | clearing | bist_request | bist_running;
  end

endmodule
