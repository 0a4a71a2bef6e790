// ============================================================================
// ttu_edit.sv
// S- and C-tag edit and east output registers
// ============================================================================

module ttu_edit
  import ttu_pkg::*;
(
  input  logic                   clk,
  input  logic                   lane_clock,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [ACTION_BITS-1:0] in_action,
  input  logic                   in_hit,
  input  logic [255:0]           in_window,
  input  logic [1:0]             in_ntags,

  output logic                   dn_valid,
  output logic [319:0]           dn_window,
  output logic [4:0]             dn_length_delta,
  output logic                   dn_hit,
  output logic                   dn_drop,
  output logic                   dn_mark
);

  // The window is handled in 4-byte words, since every tag is one word and
  // every shift a whole number of tags. Word w holds bytes 4w to 4w+3.
  localparam int IN_WORDS   = WINDOW_BYTES / 4;
  localparam int OUT_WORDS  = OUT_WINDOW_BYTES / 4;
  localparam int HEAD_WORDS = 3;

  // ==========================================================================
  // Edit decode
  // ==========================================================================
  logic [1:0] s_op;
  logic [1:0] c_op;

  assign s_op = in_action[ACTION_S_OP +: 2];
  assign c_op = in_action[ACTION_C_OP +: 2];

  // Incoming tags
  logic       has_s_tag;
  logic       has_c_tag;
  logic [2:0] tags_in;

  assign has_s_tag = in_ntags[1];
  assign has_c_tag = |in_ntags;
  assign tags_in   = {1'b0, has_s_tag} + {2'b0, has_c_tag};

  logic [31:0] old_s_word;
  logic [31:0] old_c_word;

  assign old_s_word = in_window[32*HEAD_WORDS +: 32];
  assign old_c_word = has_s_tag ? in_window[32*(HEAD_WORDS+1) +: 32] : in_window[32*HEAD_WORDS +: 32];

  // New tag words, wire byte order
  logic [15:0] s_tpid;
  logic [15:0] s_tci;
  logic [15:0] c_tci;

  assign s_tpid = in_action[ACTION_TPID_SEL] ? TPID_C : TPID_S;
  assign s_tci  = {in_action[ACTION_S_PCP +: 3], in_action[ACTION_S_DEI], in_action[ACTION_S_VID +: 12]};
  assign c_tci  = {in_action[ACTION_C_PCP +: 3], in_action[ACTION_C_DEI], in_action[ACTION_C_VID +: 12]};

  logic [31:0] new_s_word;
  logic [31:0] new_c_word;
  logic [31:0] rewritten_c_word;

  assign new_s_word       = {s_tci[7:0], s_tci[15:8], s_tpid[7:0], s_tpid[15:8]};
  assign new_c_word       = {c_tci[7:0], c_tci[15:8], TPID_C[7:0], TPID_C[15:8]};
  assign rewritten_c_word = {c_tci[7:0], c_tci[15:8], old_c_word[15:0]};

  // Output tag list
  // The list is laid out backwards from the payload start, the C part
  // nearest to it, so that one shift of the whole window by the change in
  // tag count moves tags and payload to their places together.
  logic c_tail;
  logic c_new;
  logic s_tail;
  logic s_new;

  assign c_tail = has_c_tag & (c_op != OP_POP);
  assign c_new  = (c_op == OP_PUSH);
  assign s_tail = has_s_tag & (s_op != OP_POP);
  assign s_new  = (s_op == OP_PUSH);

  logic [31:0] c_tail_word;
  logic [31:0] s_tail_word;

  assign c_tail_word = (c_op == OP_REWRITE) ? rewritten_c_word : old_c_word;
  assign s_tail_word = (s_op == OP_REWRITE) ? new_s_word : old_s_word;

  logic [2:0] c_count;
  logic [2:0] tags_out;

  assign c_count  = {2'b0, c_tail} + {2'b0, c_new};
  assign tags_out = c_count + {2'b0, s_tail} + {2'b0, s_new};

  logic [2:0] payload_word;
  logic [2:0] c_tail_position;
  logic [2:0] c_new_position;
  logic [2:0] s_tail_position;
  logic [2:0] s_new_position;

  assign payload_word    = 3'(HEAD_WORDS) + tags_in;
  assign c_tail_position = payload_word - 3'd1;
  assign c_new_position  = c_tail_position - {2'b0, c_tail};
  assign s_tail_position = payload_word - c_count - 3'd1;
  assign s_new_position  = s_tail_position - {2'b0, s_tail};

  // Shifted window
  // Word w of the shifted window lands on output word w + tags_out - tags_in.
  // Words 1 and 2 take tags only; below the first tag they are never used.
  logic [31:0] shifted_word [1:IN_WORDS-1];

  always_comb begin
    for (int word = 1; word < IN_WORDS; word++) begin
      if (c_tail && c_tail_position == 3'(word)) begin
        shifted_word[word] = c_tail_word;
      end else if (c_new && c_new_position == 3'(word)) begin
        shifted_word[word] = new_c_word;
      end else if (s_tail && s_tail_position == 3'(word)) begin
        shifted_word[word] = s_tail_word;
      end else if (s_new && s_new_position == 3'(word)) begin
        shifted_word[word] = new_s_word;
      end else begin
        shifted_word[word] = in_window[32*word +: 32];
      end
    end
  end

  // Shift select, one-hot over tag count changes -2 to +2
  logic signed [3:0] tag_change;
  logic [4:0]        shift_select;

  assign tag_change = signed'({1'b0, tags_out}) - signed'({1'b0, tags_in});

  always_comb begin
    for (int change = -2; change <= 2; change++) begin
      shift_select[change+2] = (tag_change == 4'(change));
    end
  end

  // ==========================================================================
  // Edit registers
  // ==========================================================================
  logic        edit_valid;
  logic [31:0] edit_head [HEAD_WORDS];
  logic [31:0] edit_word [1:IN_WORDS-1];
  logic [4:0]  edit_shift;
  logic [4:0]  edit_length_delta;
  logic        edit_hit;
  logic        edit_drop;
  logic        edit_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      edit_valid <= 1'b0;
    end else begin
      edit_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    for (int word = 0; word < HEAD_WORDS; word++) begin
      edit_head[word] <= in_window[32*word +: 32];
    end
    for (int word = 1; word < IN_WORDS; word++) begin
      edit_word[word] <= shifted_word[word];
    end
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      edit_shift        <= '0;
      edit_length_delta <= '0;
      edit_hit          <= 1'b0;
      edit_drop         <= 1'b0;
      edit_mark         <= 1'b0;
    end else begin
      edit_shift        <= shift_select;
      edit_length_delta <= {tag_change[2:0], 2'b00};
      edit_hit          <= in_hit;
      edit_drop         <= in_action[ACTION_DROP];
      edit_mark         <= in_action[ACTION_MARK];
    end
  end

  // ==========================================================================
  // Byte shift
  // ==========================================================================
  // Each output word is an AND-OR of at most five shifted words; a source
  // outside the window contributes zero.
  logic [31:0] out_word [OUT_WORDS];

  always_comb begin
    for (int word = 0; word < OUT_WORDS; word++) begin
      out_word[word] = '0;
      if (word < HEAD_WORDS) begin
        out_word[word] = edit_head[word];
      end else begin
        for (int change = -2; change <= 2; change++) begin
          if (word - change >= 1 && word - change < IN_WORDS) begin
            out_word[word] = out_word[word] | ({32{edit_shift[change+2]}} & edit_word[word-change]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= edit_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    for (int word = 0; word < OUT_WORDS; word++) begin
      dn_window[32*word +: 32] <= out_word[word];
    end
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      dn_length_delta <= '0;
      dn_hit          <= 1'b0;
      dn_drop         <= 1'b0;
      dn_mark         <= 1'b0;
    end else begin
      dn_length_delta <= edit_length_delta;
      dn_hit          <= edit_hit;
      dn_drop         <= edit_drop;
      dn_mark         <= edit_mark;
    end
  end

endmodule
