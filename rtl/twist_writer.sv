// Column-twist bit bank writer

module twist_writer
  import yacuiba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] enc_tdata,
  input  logic [16:0] enc_tuser,
  input  logic        enc_tvalid,
  input  logic        enc_tlast,
  output logic        enc_tready,

  input  logic        accept_enable,
  input  logic        wr_slot,
  output logic        hdr_valid,
  output logic [16:0] hdr_tuser,
  input  logic [2:0]  code_rate,
  output logic        blk_done,
  output logic        blk_length_ok,

  output logic [7:0]  bank_wr_en,
  output logic [7:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,
  output logic [MASK_RUNS-1:0] bank_wr_mask
);

  localparam logic [9:0] LAST_BEAT = 10'd1012;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_BLOCK   = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

  localparam logic [1:0] PHASE_QAM    = 2'd0;
  localparam logic [1:0] PHASE_LINEAR = 2'd1;
  localparam logic [1:0] PHASE_PARITY = 2'd2;

  localparam int END_DELAY = 8;

  // Linear words of the first QPSK part by code rate
  function automatic logic [8:0] linear_words_of(input logic [2:0] rate);
    logic [8:0] value;
    case (rate)
      3'd0:    value = 9'd225;
      3'd1:    value = 9'd304;
      3'd2:    value = 9'd338;
      3'd3:    value = 9'd372;
      3'd4:    value = 9'd394;
      3'd5:    value = 9'd417;
      default: value = 9'd507;
    endcase
    return value;
  endfunction

  // Bits in the last linear word by code rate
  function automatic logic [5:0] linear_tail_of(input logic [2:0] rate);
    logic [5:0] value;
    case (rate)
      3'd0:    value = 6'd32;
      3'd1:    value = 6'd24;
      3'd2:    value = 6'd16;
      3'd3:    value = 6'd8;
      3'd4:    value = 6'd24;
      3'd5:    value = 6'd8;
      default: value = 6'd8;
    endcase
    return value;
  endfunction

  // Place a segment's bits at their word positions
  function automatic logic [31:0] place(input logic [15:0] bits, input logic [4:0] base);
    logic [63:0] wide;
    wide = {32'd0, 16'd0, bits} << base;
    return wide[31:0] | wide[63:32];
  endfunction

  // Mark the lanes below a count
  function automatic logic [15:0] lanes_below(input logic [4:0] count);
    logic [15:0] lanes;
    for (int k = 0; k < 16; k++) begin
      lanes[k] = k < count;
    end
    return lanes;
  endfunction

  // Input handshake and length checks
  (* fsm_encoding = "none" *) logic [1:0] state;
  logic [1:0]  state_next;
  logic [9:0]  beat_count;
  logic        beat_accept;
  logic        beat_head;
  logic [9:0]  beat_index;
  logic        beat_end;
  logic        beat_ok;

  assign beat_accept = enc_tvalid && enc_tready;
  assign beat_head = beat_accept && (state == STATE_IDLE);
  assign beat_index = (state == STATE_IDLE) ? 10'd0 : beat_count;

  always_comb begin
    beat_end = 1'b0;
    beat_ok = 1'b0;
    state_next = state;
    if (beat_accept) begin
      if (state == STATE_DISCARD) begin
        if (enc_tlast) begin
          state_next = STATE_IDLE;
        end
      end else if (beat_index == LAST_BEAT) begin
        beat_end = 1'b1;
        beat_ok = enc_tlast;
        state_next = enc_tlast ? STATE_IDLE : STATE_DISCARD;
      end else if (enc_tlast) begin
        beat_end = 1'b1;
        state_next = STATE_IDLE;
      end else begin
        state_next = STATE_BLOCK;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      beat_count <= 10'd0;
      enc_tready <= 1'b0;
    end else begin
      state <= state_next;
      if (beat_accept) begin
        beat_count <= beat_index + 10'd1;
      end
      // A header taken now holds the slot that accept_enable still sees as free
      enc_tready <= (state_next == STATE_IDLE) ? (accept_enable && !beat_head) : 1'b1;
    end
  end

  // Header report and block context
  logic [1:0]  block_modulation;
  logic [2:0]  block_rate;
  logic        block_slot;
  logic [3:0]  rate_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_tuser <= 17'd0;
      block_rate <= 3'd0;
      block_slot <= 1'b0;
      rate_wait <= 4'd0;
    end else begin
      hdr_valid <= beat_head;
      if (beat_head) begin
        hdr_tuser <= enc_tuser;
        block_slot <= wr_slot;
      end

      // Sample the code rate 8 cycles after hdr_valid
      if (beat_head) begin
        rate_wait <= 4'd9;
      end else if (rate_wait != 4'd0) begin
        rate_wait <= rate_wait - 4'd1;
      end
      if (rate_wait == 4'd1) begin
        block_rate <= code_rate;
      end
    end
  end

  // Take the modulation from the header register
  assign block_modulation = hdr_tuser[6:5];

  // Beat register, whose header flag is hdr_valid
  logic        s0_valid;
  logic [15:0] s0_bits;
  logic [9:0]  s0_beat;
  logic        s0_end;
  logic        s0_ok;
  logic [15:0] beat_bits;

  // Put the first bit in time at index 0
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      beat_bits[k] = enc_tdata[15 - k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_bits <= 16'd0;
      s0_beat <= 10'd0;
      s0_end <= 1'b0;
      s0_ok <= 1'b0;
    end else begin
      s0_valid <= beat_accept && (state != STATE_DISCARD);
      s0_bits <= beat_bits;
      s0_beat <= beat_index;
      s0_end <= beat_end;
      s0_ok <= beat_ok;
    end
  end

  // Column state of the beat's first bit
  // The first column's state is loaded in every idle cycle from enc_tuser, so the header
  // beat finds it in registers and enc_tvalid stays off these enables.
  (* fsm_encoding = "none" *) logic [1:0] phase_now;
  logic [8:0]  column_now;
  logic [10:0] column_left_now;
  logic [10:0] row_now;
  logic [4:0]  twist_now;
  logic [10:0] rows_of_column;

  assign rows_of_column = (block_modulation == 2'd2) ? 11'd1350 : 11'd2025;

  // Describe the current and the next column
  logic [6:0]  base_now;
  logic [1:0]  phase_after;
  logic [8:0]  column_after;
  logic [10:0] rows_after;
  logic [4:0]  twist_after;
  logic [6:0]  base_after;
  logic [8:0]  linear_words;

  assign linear_words = linear_words_of(block_rate);

  always_comb begin
    base_now = 7'd0;
    phase_after = phase_now;
    column_after = column_now + 9'd1;
    rows_after = rows_of_column;
    twist_after = 5'd0;
    base_after = 7'd0;
    case (phase_now)
      PHASE_QAM: begin
        base_now = column_now[3] ? 7'd64 : 7'd0;
        twist_after = twist_of(block_modulation, column_after[3:0]);
        base_after = column_after[3] ? 7'd64 : 7'd0;
      end
      PHASE_LINEAR: begin
        base_now = {1'b0, column_now[8:3]};
        base_after = {1'b0, column_after[8:3]};
        rows_after = 11'd32;
        if (column_after == linear_words - 9'd1) begin
          rows_after = {5'd0, linear_tail_of(block_rate)};
        end
        if ((block_rate[2:1] != 2'b11) && (column_after == linear_words)) begin
          phase_after = PHASE_PARITY;
          column_after = 9'd0;
          rows_after = 11'd360;
          base_after = 7'd64;
        end
      end
      default: begin
        base_now = 7'd64 + 7'd12 * {5'd0, column_now[4:3]};
        base_after = 7'd64 + 7'd12 * {5'd0, column_after[4:3]};
        rows_after = 11'd360;
      end
    endcase
  end

  // Split the beat into segments
  logic        twisted;
  logic        twist_below;
  logic [5:0]  wrap_distance;
  logic        wrap_pending;
  logic        wrapped;
  logic [4:0]  wrap_left;
  logic        wrap_in_beat;
  logic        column_ends;
  logic [4:0]  a_length;
  logic [5:0]  a_reach;
  logic        a_push_first;
  logic        a_push_second;
  logic [4:0]  b_stop;
  logic        c_in_beat;
  logic [4:0]  c_length;
  logic [5:0]  c_reach;
  logic [15:0] a_lanes;
  logic [15:0] b_lanes;
  logic [15:0] c_lanes;

  // Compare the rows left with the twist on the low bits only
  // A twist is below 32, so the high bits of the rows left only tell whether they exceed it.
  assign twisted = twist_now != 5'd0;
  assign twist_below = (column_left_now[10:5] != 6'd0) || (column_left_now[4:0] > twist_now);
  assign wrap_distance = column_left_now[5:0] - {1'b0, twist_now};
  assign wrap_pending = twisted && twist_below;
  assign wrapped = twisted && !twist_below;
  assign wrap_left = wrap_distance[4:0];
  assign wrap_in_beat = wrap_pending && (column_left_now[10:6] == 5'd0) && (wrap_distance[5:4] == 2'd0);
  assign column_ends = column_left_now <= 11'd16;
  assign a_length = wrap_in_beat ? wrap_left : (column_ends ? column_left_now[4:0] : 5'd16);
  assign a_reach = {1'b0, row_now[4:0]} + {1'b0, a_length};
  assign a_push_first = (a_reach >= 6'd32) || column_ends || wrap_in_beat;
  assign a_push_second = (a_reach > 6'd32) && (column_ends || wrap_in_beat);
  assign b_stop = column_ends ? column_left_now[4:0] : 5'd16;
  assign c_in_beat = (column_left_now < 11'd16) && (s0_beat != LAST_BEAT);
  assign c_length = 5'd16 - column_left_now[4:0];
  assign c_reach = {1'b0, twist_after} + {1'b0, c_length};

  // Select the first segment's lanes last, since the wrap test is the slowest input
  logic [15:0] wrap_lanes;
  logic [15:0] end_lanes;

  assign wrap_lanes = lanes_below(wrap_left);
  assign end_lanes = column_ends ? lanes_below(column_left_now[4:0]) : 16'hFFFF;
  assign a_lanes = wrap_in_beat ? wrap_lanes : end_lanes;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      b_lanes[k] = wrap_in_beat && (k >= wrap_left) && (k < b_stop);
      c_lanes[k] = c_in_beat && (k >= column_left_now[4:0]);
    end
  end

  // Advance the column state
  logic [1:0]  head_modulation;

  assign head_modulation = enc_tuser[6:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_now <= PHASE_QAM;
      column_now <= 9'd0;
      column_left_now <= 11'd0;
      row_now <= 11'd0;
      twist_now <= 5'd0;
    end else if (state == STATE_IDLE) begin
      phase_now <= (head_modulation == 2'd0) ? PHASE_LINEAR : PHASE_QAM;
      column_now <= 9'd0;
      column_left_now <= (head_modulation == 2'd0) ? 11'd32 : ((head_modulation == 2'd2) ? 11'd1350 : 11'd2025);
      row_now <= 11'd0;
      twist_now <= 5'd0;
    end else if (s0_valid) begin
      if (!column_ends) begin
        column_left_now <= column_left_now - 11'd16;
        row_now <= wrap_in_beat ? (11'd16 - {6'd0, wrap_left}) : (row_now + 11'd16);
      end else begin
        phase_now <= phase_after;
        column_now <= column_after;
        column_left_now <= rows_after - {6'd0, c_length};
        row_now <= {6'd0, twist_after} + {6'd0, c_length};
        twist_now <= twist_after;
      end
    end
  end

  // Segment register
  // A wrapped segment never starts at lane 0, since the wrap leaves at least one row of the
  // column ahead of it, so the wrapped bits have no lane 0.
  logic        s1_valid;
  logic        s1_head;
  logic        s1_slot;
  logic [15:0] s1_a_bits;
  logic [15:1] s1_b_bits;
  logic [15:0] s1_c_bits;
  logic [4:0]  s1_a_base;
  logic [4:0]  s1_b_base;
  logic [4:0]  s1_c_base;
  logic [4:0]  s1_c_first;
  logic [6:0]  s1_a_word;
  logic [6:0]  s1_b_word;
  logic [6:0]  s1_c_word;
  logic [2:0]  s1_a_bank;
  logic [2:0]  s1_c_bank;
  logic        s1_a_push_first;
  logic        s1_a_push_second;
  logic        s1_a_low;
  logic        s1_b_valid;
  logic        s1_b_push;
  logic        s1_c_valid;
  logic        s1_c_push;
  logic [4:0]  s1_twist;
  logic        s1_end;
  logic        s1_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_head <= 1'b0;
      s1_slot <= 1'b0;
      s1_a_bits <= 16'd0;
      s1_b_bits <= 15'd0;
      s1_c_bits <= 16'd0;
      s1_a_base <= 5'd0;
      s1_b_base <= 5'd0;
      s1_c_base <= 5'd0;
      s1_c_first <= 5'd0;
      s1_a_word <= 7'd0;
      s1_b_word <= 7'd0;
      s1_c_word <= 7'd0;
      s1_a_bank <= 3'd0;
      s1_c_bank <= 3'd0;
      s1_a_push_first <= 1'b0;
      s1_a_push_second <= 1'b0;
      s1_a_low <= 1'b0;
      s1_b_valid <= 1'b0;
      s1_b_push <= 1'b0;
      s1_c_valid <= 1'b0;
      s1_c_push <= 1'b0;
      s1_twist <= 5'd0;
      s1_end <= 1'b0;
      s1_ok <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_head <= hdr_valid;
      s1_slot <= block_slot;
      s1_a_bits <= s0_bits & a_lanes;
      s1_b_bits <= s0_bits[15:1] & b_lanes[15:1];
      s1_c_bits <= s0_bits & c_lanes;
      s1_a_base <= row_now[4:0];
      s1_b_base <= 5'd0 - wrap_left;
      s1_c_base <= twist_after - column_left_now[4:0];
      s1_c_first <= twist_after;
      s1_a_word <= base_now + {1'b0, row_now[10:5]};
      s1_b_word <= base_now;
      s1_c_word <= base_after;
      s1_a_bank <= column_now[2:0];
      s1_c_bank <= column_after[2:0];
      s1_a_push_first <= s0_valid && a_push_first;
      s1_a_push_second <= s0_valid && a_push_second;
      s1_a_low <= wrapped;
      s1_b_valid <= s0_valid && wrap_in_beat;
      s1_b_push <= s0_valid && wrap_in_beat && column_ends;
      s1_c_valid <= s0_valid && c_in_beat;
      s1_c_push <= s0_valid && c_in_beat && (c_reach >= 6'd32);
      s1_twist <= twist_now;
      s1_end <= s0_valid && s0_end;
      s1_ok <= s0_ok;
    end
  end

  // Rotate the segments into word positions
  logic [31:0] a_placed;
  logic [31:0] c_placed;
  logic [31:0] a_current_lanes;
  logic [31:0] c_current_lanes;

  assign a_placed = place(s1_a_bits, s1_a_base);
  assign c_placed = place(s1_c_bits, s1_c_base);
  assign a_current_lanes = 32'hFFFF_FFFF << s1_a_base;
  assign c_current_lanes = 32'hFFFF_FFFF << s1_c_first;

  // Word register, holding only the bits that a segment can carry into the next word
  // A first segment of up to 16 bits spills at most 15, and a third segment's next word lies
  // below its twist, which is below TWIST_LIMIT.
  logic        s2_valid;
  logic        s2_head;
  logic        s2_slot;
  logic [31:0] s2_a_current;
  logic [14:0] s2_a_next;
  logic [31:0] s2_b_word_bits;
  logic [31:0] s2_c_current;
  logic [TWIST_LIMIT-1:0] s2_c_next;
  logic [6:0]  s2_a_word;
  logic [6:0]  s2_b_word;
  logic [6:0]  s2_c_word;
  logic [2:0]  s2_a_bank;
  logic [2:0]  s2_c_bank;
  logic        s2_a_push_first;
  logic        s2_a_push_second;
  logic        s2_a_low;
  logic        s2_b_valid;
  logic        s2_b_push;
  logic        s2_c_valid;
  logic        s2_c_push;
  logic [4:0]  s2_twist;
  logic        s2_end;
  logic        s2_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_head <= 1'b0;
      s2_slot <= 1'b0;
      s2_a_current <= 32'd0;
      s2_a_next <= 15'd0;
      s2_b_word_bits <= 32'd0;
      s2_c_current <= 32'd0;
      s2_c_next <= '0;
      s2_a_word <= 7'd0;
      s2_b_word <= 7'd0;
      s2_c_word <= 7'd0;
      s2_a_bank <= 3'd0;
      s2_c_bank <= 3'd0;
      s2_a_push_first <= 1'b0;
      s2_a_push_second <= 1'b0;
      s2_a_low <= 1'b0;
      s2_b_valid <= 1'b0;
      s2_b_push <= 1'b0;
      s2_c_valid <= 1'b0;
      s2_c_push <= 1'b0;
      s2_twist <= 5'd0;
      s2_end <= 1'b0;
      s2_ok <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_head <= s1_head;
      s2_slot <= s1_slot;
      s2_a_current <= a_placed & a_current_lanes;
      s2_a_next <= 15'(a_placed & ~a_current_lanes);
      s2_b_word_bits <= place({s1_b_bits, 1'b0}, s1_b_base);
      s2_c_current <= c_placed & c_current_lanes;
      s2_c_next <= TWIST_LIMIT'(c_placed & ~c_current_lanes);
      s2_a_word <= s1_a_word;
      s2_b_word <= s1_b_word;
      s2_c_word <= s1_c_word;
      s2_a_bank <= s1_a_bank;
      s2_c_bank <= s1_c_bank;
      s2_a_push_first <= s1_a_push_first;
      s2_a_push_second <= s1_a_push_second;
      s2_a_low <= s1_a_low;
      s2_b_valid <= s1_b_valid;
      s2_b_push <= s1_b_push;
      s2_c_valid <= s1_c_valid;
      s2_c_push <= s1_c_push;
      s2_twist <= s1_twist;
      s2_end <= s1_end;
      s2_ok <= s1_ok;
    end
  end

  // Merge into the staging word
  logic [31:0] staging;
  logic [31:0] staging_held;
  logic [31:0] first_word;

  assign staging_held = s2_head ? 32'd0 : staging;
  assign first_word = staging_held | s2_a_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else if (s2_valid) begin
      if (s2_c_valid) begin
        staging <= s2_c_push ? 32'(s2_c_next) : s2_c_current;
      end else if (s2_b_valid) begin
        staging <= s2_b_push ? 32'd0 : s2_b_word_bits;
      end else if (s2_a_push_first) begin
        staging <= s2_a_push_second ? 32'd0 : 32'(s2_a_next);
      end else begin
        staging <= first_word;
      end
    end
  end

  // Hold the rare extra words until the write port is free
  logic        held_second_valid;
  logic [7:0]  held_second_address;
  logic [2:0]  held_second_bank;
  logic [14:0] held_second_bits;
  logic        held_wrap_valid;
  logic [7:0]  held_wrap_address;
  logic [2:0]  held_wrap_bank;
  logic [31:0] held_wrap_bits;
  logic [4:0]  held_wrap_limit;
  logic        held_start_valid;
  logic [7:0]  held_start_address;
  logic [2:0]  held_start_bank;
  logic [31:0] held_start_bits;

  logic        take_first;
  logic        take_second;
  logic        take_wrap;
  logic        take_start;
  logic        first_next;
  logic        second_next;
  logic        wrap_next;
  logic        start_next;

  // Choose the next write one clock ahead
  // The choice selects every bit of the shared write bus, so it comes straight from flops.
  // The newest word always wins, and the held words follow in a fixed order.
  assign first_next = s1_valid && s1_a_push_first;
  assign second_next = (s2_valid && s2_a_push_second) || (held_second_valid && !take_second);
  assign wrap_next = (s2_valid && s2_b_push) || (held_wrap_valid && !take_wrap);
  assign start_next = (s2_valid && s2_c_push) || (held_start_valid && !take_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first <= 1'b0;
      take_second <= 1'b0;
      take_wrap <= 1'b0;
      take_start <= 1'b0;
    end else begin
      take_first <= first_next;
      take_second <= !first_next && second_next;
      take_wrap <= !first_next && !second_next && wrap_next;
      take_start <= !first_next && !second_next && !wrap_next && start_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_second_valid <= 1'b0;
      held_second_address <= 8'd0;
      held_second_bank <= 3'd0;
      held_second_bits <= 15'd0;
      held_wrap_valid <= 1'b0;
      held_wrap_address <= 8'd0;
      held_wrap_bank <= 3'd0;
      held_wrap_bits <= 32'd0;
      held_wrap_limit <= 5'd0;
      held_start_valid <= 1'b0;
      held_start_address <= 8'd0;
      held_start_bank <= 3'd0;
      held_start_bits <= 32'd0;
    end else begin
      if (s2_valid && s2_a_push_second) begin
        held_second_valid <= 1'b1;
        held_second_address <= {s2_slot, s2_a_word + 7'd1};
        held_second_bank <= s2_a_bank;
        held_second_bits <= s2_a_next;
      end else if (take_second) begin
        held_second_valid <= 1'b0;
      end

      if (s2_valid && s2_b_push) begin
        held_wrap_valid <= 1'b1;
        held_wrap_address <= {s2_slot, s2_b_word};
        held_wrap_bank <= s2_a_bank;
        held_wrap_bits <= s2_b_word_bits;
        held_wrap_limit <= s2_twist;
      end else if (take_wrap) begin
        held_wrap_valid <= 1'b0;
      end

      if (s2_valid && s2_c_push) begin
        held_start_valid <= 1'b1;
        held_start_address <= {s2_slot, s2_c_word};
        held_start_bank <= s2_c_bank;
        held_start_bits <= s2_c_current;
      end else if (take_start) begin
        held_start_valid <= 1'b0;
      end
    end
  end

  // Merge the write choices onto the bank write port
  // At most one choice is set in a clock, so the bus is an AND-OR of the four sources.
  logic [31:0] first_mask;
  logic [31:0] wrap_mask;
  logic        write_any;
  logic [7:0]  write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  assign first_mask = s2_a_low ? ~(32'hFFFF_FFFF << s2_twist) : 32'hFFFF_FFFF;
  assign wrap_mask = ~(32'hFFFF_FFFF << held_wrap_limit);
  assign write_any = take_first || take_second || take_wrap || take_start;

  assign write_enable = ({8{take_first}} & (8'd1 << s2_a_bank))
                      | ({8{take_second}} & (8'd1 << held_second_bank))
                      | ({8{take_wrap}} & (8'd1 << held_wrap_bank))
                      | ({8{take_start}} & (8'd1 << held_start_bank));
  assign write_address = ({8{take_first}} & {s2_slot, s2_a_word})
                       | ({8{take_second}} & held_second_address)
                       | ({8{take_wrap}} & held_wrap_address)
                       | ({8{take_start}} & held_start_address);
  assign write_data = ({32{take_first}} & first_word)
                    | ({32{take_second}} & 32'(held_second_bits))
                    | ({32{take_wrap}} & held_wrap_bits)
                    | ({32{take_start}} & held_start_bits);
  assign write_mask = ({32{take_first}} & first_mask)
                    | ({32{take_second}} & 32'hFFFF_FFFF)
                    | ({32{take_wrap}} & wrap_mask)
                    | ({32{take_start}} & 32'hFFFF_FFFF);

  // Send the mask as one bit per run of equal bits
  // The banks expand the runs at their pins, so no two flops hold the same bit.
  logic [MASK_RUNS-1:0] write_mask_runs;
  logic [31:0]          write_mask_expanded;

  for (genvar k = 0; k < 32; k++) begin : mask_bits
    if (MASK_RUN_STARTS[k]) begin : run_start
      assign write_mask_runs[mask_run_of(k)] = write_mask[k];
    end
    assign write_mask_expanded[k] = write_mask_runs[mask_run_of(k)];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= 8'd0;
      bank_wr_addr <= 8'd0;
      bank_wr_data <= 32'd0;
      bank_wr_mask <= '0;
    end else begin
      bank_wr_en <= write_enable;
      if (write_any) begin
        bank_wr_addr <= write_address;
        bank_wr_data <= write_data;
        bank_wr_mask <= write_mask_runs;
      end
    end
  end

  // Report the block end once its writes have drained
  logic [END_DELAY-1:0] end_delay;
  logic [END_DELAY-1:0] ok_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay <= '0;
      ok_delay <= '0;
      blk_done <= 1'b0;
      blk_length_ok <= 1'b0;
    end else begin
      end_delay <= {end_delay[END_DELAY-2:0], s2_end};
      ok_delay <= {ok_delay[END_DELAY-2:0], s2_ok};
      blk_done <= end_delay[END_DELAY-1];
      blk_length_ok <= end_delay[END_DELAY-1] && ok_delay[END_DELAY-1];
    end
  end

  // Check that no held word is overwritten before it drains
  // The checks read the reset synchronously, which only matters to simulation.
  /* verilator lint_off SYNCASYNCNET */
  second_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(s2_valid && s2_a_push_second && held_second_valid && !take_second))
    else $error("twist_writer: second word overrun");
  wrap_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(s2_valid && s2_b_push && held_wrap_valid && !take_wrap))
    else $error("twist_writer: wrap word overrun");
  start_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(s2_valid && s2_c_push && held_start_valid && !take_start))
    else $error("twist_writer: start word overrun");

  // Check the narrowed registers and the mask runs
  wrap_lane_zero: assert property (@(posedge clk) disable iff (!rst_n) !b_lanes[0])
    else $error("twist_writer: wrapped segment at lane 0");
  second_spill: assert property (@(posedge clk) disable iff (!rst_n) (a_placed & ~a_current_lanes) >> 15 == '0)
    else $error("twist_writer: first segment spills past bit 14");
  start_spill: assert property (@(posedge clk) disable iff (!rst_n) (c_placed & ~c_current_lanes) >> TWIST_LIMIT == '0)
    else $error("twist_writer: third segment's next word reaches the twist limit");
  mask_runs: assert property (@(posedge clk) disable iff (!rst_n) !write_any || write_mask == write_mask_expanded)
    else $error("twist_writer: write mask splits a run");
  /* verilator lint_on SYNCASYNCNET */

endmodule
