// ============================================================================
// ttu_model.sv
// Reference model of lookup, edit and rule update
// ============================================================================

package ttu_model;

  import ttu_pkg::*;

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit [255:0] window;
    bit [6:0]   port;
    bit [1:0]   ntags;
    bit [15:0]  otag;
    bit [15:0]  itag;
  } header_t;

  typedef struct packed {
    bit [319:0] window;
    bit [4:0]   length_delta;
    bit         hit;
    bit         drop;
    bit         mark;
  } result_t;

  typedef struct packed {
    bit [31:0] key;
    bit [38:0] action;
    bit [1:0]  op;
    bit        key_type;
    bit        subtable;
    bit [1:0]  way;
    bit        old_subtable;
    bit [1:0]  old_way;
  } command_t;

  typedef struct packed {
    bit        hit;
    bit        key_type;
    bit [10:0] address;
  } match_t;

  // --------------------------------------------------------------------------
  // Keys and hashes
  // --------------------------------------------------------------------------
  function automatic bit [31:0] double_key(bit [6:0] port, bit [15:0] otag, bit [15:0] itag);
    return {1'b1, port, otag[11:0], itag[11:0]};
  endfunction

  function automatic bit [31:0] single_key(bit [6:0] port, bit [15:0] otag);
    return {1'b1, port, otag[11:0], 12'b0};
  endfunction

  function automatic bit [12:0] hash(bit [31:0] key, int unsigned number);
    bit [12:0] value;
    value = '0;
    for (int i = 0; i < 13; i++) begin
      value[i] = ^(key & HASH_MASK[16 * number + i]);
    end
    return value;
  endfunction

  function automatic bit [12:0] filter_index(bit [31:0] key, bit bank);
    return hash(key, bank);
  endfunction

  function automatic bit [7:0] bucket_index(bit [31:0] key, bit subtable);
    bit [12:0] value;
    value = hash(key, 2 + subtable);
    return value[7:0];
  endfunction

  function automatic bit [10:0] action_address(bit subtable, bit [7:0] bucket, bit [1:0] way);
    return {subtable, bucket, way};
  endfunction

  // --------------------------------------------------------------------------
  // Edit
  // --------------------------------------------------------------------------
  function automatic bit [31:0] tag_word(bit [15:0] tpid, bit [15:0] tci);
    return {tpid, tci};
  endfunction

  function automatic bit [31:0] window_tag(bit [255:0] window, int first_byte);
    bit [31:0] tag;
    for (int i = 0; i < 4; i++) begin
      tag[31 - 8 * i -: 8] = window[8 * (first_byte + i) +: 8];
    end
    return tag;
  endfunction

  function automatic result_t edit(header_t header, bit [38:0] action, bit hit);
    result_t    result;
    bit [31:0]  tags [$];
    bit         s_present;
    bit         c_present;
    bit [31:0]  s_tag;
    bit [31:0]  c_tag;
    bit [15:0]  s_tpid;
    bit [15:0]  s_tci;
    bit [15:0]  c_tci;
    bit [1:0]   s_op;
    bit [1:0]   c_op;
    int         tags_in;
    int         position;

    tags_in = (header.ntags >= 2) ? 2 : int'(header.ntags);
    s_present = (tags_in == 2);
    c_present = (tags_in >= 1);
    s_tag = s_present ? window_tag(header.window, 12) : '0;
    c_tag = (tags_in == 2) ? window_tag(header.window, 16) : window_tag(header.window, 12);

    s_op   = action[ACTION_S_OP +: 2];
    c_op   = action[ACTION_C_OP +: 2];
    s_tpid = action[ACTION_TPID_SEL] ? TPID_C : TPID_S;
    s_tci  = {action[ACTION_S_PCP +: 3], action[ACTION_S_DEI], action[ACTION_S_VID +: 12]};
    c_tci  = {action[ACTION_C_PCP +: 3], action[ACTION_C_DEI], action[ACTION_C_VID +: 12]};

    // S part
    case (s_op)
      OP_KEEP: begin
        if (s_present) tags.push_back(s_tag);
      end
      OP_PUSH: begin
        tags.push_back(tag_word(s_tpid, s_tci));
        if (s_present) tags.push_back(s_tag);
      end
      OP_POP: ;
      OP_REWRITE: begin
        if (s_present) tags.push_back(tag_word(s_tpid, s_tci));
      end
    endcase

    // C part
    case (c_op)
      OP_KEEP: begin
        if (c_present) tags.push_back(c_tag);
      end
      OP_PUSH: begin
        tags.push_back(tag_word(TPID_C, c_tci));
        if (c_present) tags.push_back(c_tag);
      end
      OP_POP: ;
      OP_REWRITE: begin
        if (c_present) tags.push_back({c_tag[31:16], c_tci});
      end
    endcase

    // Output window
    result.window = '0;
    result.window[95:0] = header.window[95:0];
    position = 12;
    foreach (tags[t]) begin
      for (int i = 0; i < 4; i++) begin
        result.window[8 * (position + i) +: 8] = tags[t][31 - 8 * i -: 8];
      end
      position += 4;
    end
    for (int i = 12 + 4 * tags_in; i < WINDOW_BYTES; i++) begin
      if (position < OUT_WINDOW_BYTES) begin
        result.window[8 * position +: 8] = header.window[8 * i +: 8];
      end
      position++;
    end

    result.length_delta = 5'(4 * (tags.size() - tags_in));
    result.hit  = hit;
    result.drop = action[ACTION_DROP];
    result.mark = action[ACTION_MARK];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Table image of one lane
  // --------------------------------------------------------------------------
  class ttu_reference;

    bit [3:0]  counter [2][2][8192];
    bit [31:0] bucket  [2][2][256][4];
    bit [38:0] action  [2][2048];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (counter[t, b, i]) counter[t][b][i] = '0;
      foreach (bucket[t, s, r, w]) bucket[t][s][r][w] = '0;
      foreach (action[t, a]) action[t][a] = '0;
    endfunction

    // Filters and buckets only: the action banks keep their contents
    function void clear_rows();
      foreach (counter[t, b, i]) counter[t][b][i] = '0;
      foreach (bucket[t, s, r, w]) bucket[t][s][r][w] = '0;
    endfunction

    function ttu_reference copy();
      ttu_reference image;
      image = new();
      image.counter = counter;
      image.bucket  = bucket;
      image.action  = action;
      return image;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------
    function bit filter_pass(bit key_type, bit [31:0] key);
      return (counter[key_type][0][filter_index(key, 0)] != 0) &&
             (counter[key_type][1][filter_index(key, 1)] != 0);
    endfunction

    function match_t probe(bit key_type, bit [31:0] key);
      match_t match;
      bit [7:0] row;
      match = '0;
      match.key_type = key_type;
      if (!filter_pass(key_type, key)) return match;
      for (int s = 0; s < 2; s++) begin
        row = bucket_index(key, s[0]);
        for (int w = 0; w < 4; w++) begin
          if (!match.hit && bucket[key_type][s][row][w] == key) begin
            match.hit     = 1'b1;
            match.address = action_address(s[0], row, w[1:0]);
          end
        end
      end
      return match;
    endfunction

    function match_t lookup(header_t header);
      match_t single_match;
      match_t double_match;
      single_match = '0;
      double_match = '0;
      if (header.ntags >= 1) single_match = probe(TYPE_SINGLE, single_key(header.port, header.otag));
      if (header.ntags >= 2) double_match = probe(TYPE_DOUBLE, double_key(header.port, header.otag, header.itag));
      return double_match.hit ? double_match : single_match;
    endfunction

    function result_t process(header_t header, bit [38:0] default_action);
      match_t match;
      match = lookup(header);
      if (match.hit) return edit(header, action[match.key_type][match.address], 1'b1);
      return edit(header, default_action, 1'b0);
    endfunction

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------
    function void count_up(bit key_type, bit [31:0] key);
      for (int b = 0; b < 2; b++) begin
        bit [12:0] index;
        index = filter_index(key, b[0]);
        if (counter[key_type][b][index] != 4'd15) counter[key_type][b][index]++;
      end
    endfunction

    function void count_down(bit key_type, bit [31:0] key);
      for (int b = 0; b < 2; b++) begin
        bit [12:0] index;
        index = filter_index(key, b[0]);
        if (counter[key_type][b][index] != 4'd0 && counter[key_type][b][index] != 4'd15) counter[key_type][b][index]--;
      end
    endfunction

    // Returns 1 for a command that is refused and writes nothing
    function bit apply(command_t command);
      bit [7:0]  row;
      bit [7:0]  old_row;
      bit [31:0] stored;
      bit [31:0] old_stored;
      bit        same_slot;
      bit        t;

      t          = command.key_type;
      row        = bucket_index(command.key, command.subtable);
      old_row    = bucket_index(command.key, command.old_subtable);
      stored     = bucket[t][command.subtable][row][command.way];
      old_stored = bucket[t][command.old_subtable][old_row][command.old_way];
      same_slot  = (command.subtable == command.old_subtable) && (command.way == command.old_way);

      case (command.op)
        COMMAND_INSERT: begin
          if (!command.key[31] || stored[31]) return 1'b1;
          action[t][action_address(command.subtable, row, command.way)] = command.action;
          count_up(t, command.key);
          bucket[t][command.subtable][row][command.way] = command.key;
        end
        COMMAND_DELETE: begin
          if (stored != command.key) return 1'b1;
          bucket[t][command.subtable][row][command.way] = '0;
          count_down(t, command.key);
        end
        COMMAND_RELOCATE: begin
          if (same_slot) begin
            if (stored != command.key) return 1'b1;
            action[t][action_address(command.subtable, row, command.way)] = command.action;
          end
          else begin
            if (old_stored != command.key || stored[31]) return 1'b1;
            action[t][action_address(command.subtable, row, command.way)] = command.action;
            bucket[t][command.subtable][row][command.way] = command.key;
            bucket[t][command.old_subtable][old_row][command.old_way] = '0;
          end
        end
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for choosing slots
    // ------------------------------------------------------------------------
    function bit way_free(bit key_type, bit [31:0] key, bit subtable, bit [1:0] way);
      return !bucket[key_type][subtable][bucket_index(key, subtable)][way][31];
    endfunction

    function bit holds(bit key_type, bit [31:0] key, bit subtable, bit [1:0] way);
      return bucket[key_type][subtable][bucket_index(key, subtable)][way] == key;
    endfunction

    // Finds the slot that holds key; returns 0 when there is none
    function bit find(bit key_type, bit [31:0] key, output bit subtable, output bit [1:0] way);
      subtable = 1'b0;
      way      = 2'd0;
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (holds(key_type, key, s[0], w[1:0])) begin
            subtable = s[0];
            way      = w[1:0];
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  typedef ttu_reference image_list_t [$];

  // Images after a BIST run. The commands queued before the start request
  // are applied in the drain and then erased, because the March test leaves
  // every macro at 0. Commands written after the start wait for the run's
  // end and are applied to the empty tables in their order.
  function automatic image_list_t bist_images(command_t later [$], output bit error);
    image_list_t  images;
    ttu_reference image;
    image = new();
    error = 1'b0;
    images.push_back(image);
    foreach (later[i]) begin
      image = images[images.size() - 1].copy();
      if (image.apply(later[i])) error = 1'b1;
      images.push_back(image);
    end
    return images;
  endfunction

endpackage
