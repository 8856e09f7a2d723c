// Block control

module block_ctrl
  import yacuiba_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Registers
  input  logic                 enable,
  input  logic                 bist_request,
  output logic                 bist_busy,
  output logic                 datapath_idle,
  output logic                 block_in,
  output logic                 block_out,
  output logic                 header_error,
  output logic                 length_error,

  // Twist writer
  output logic                 accept_enable,
  output logic                 wr_slot,
  input  logic                 hdr_valid,
  input  logic [16:0]          hdr_tuser,
  output logic [2:0]           code_rate,
  input  logic                 blk_done,
  input  logic                 blk_length_ok,

  // Mode table read port
  output logic [4:0]           mode_channel,
  input  mode_entry_t          mode_entry,

  // Row reader and pair writer
  output logic                 rd_start,
  output logic                 rd_slot,
  output block_desc_t          rd_desc,
  input  logic                 rd_slot_done,
  output logic                 wr_start,
  output logic [1:0]           wr_cell_slot,
  output block_desc_t          wr_desc,
  input  logic                 wr_done,

  // Lane readers
  output logic                 out_push,
  output logic [1:0]           out_cell_slot,
  output logic [1:0]           out_modulation,
  output logic                 out_rotation,
  input  logic [LANES-1:0][4:0]  lane_count,
  output logic [LANES-1:0]     pop,

  // Frame builder
  input  logic                 fb_req,
  output logic                 fb_avail,
  output logic [LANES-1:0]     fb_valid,
  output logic                 fb_sob,
  output logic                 fb_eob,
  output logic [4:0]           fb_channel,

  // Memory test
  output logic                 bist_start,
  input  logic                 bist_finished
);

  localparam int CHANNELS = 16 * LANES;
  localparam int DELAY = 6;
  localparam int QUEUE = 4;

  // A copy's share of a block fits 128 words of a cell bank only at two lanes
  localparam int CELL_SLOTS = LANES == 2 ? 4 : 2;

  // Earliest push after a launch, the 256-QAM write time at 2.5 pairs a clock
  // A 256-QAM block arrives in as many clocks as the lanes take to read it, so a push that
  // came later than the pushes before it would delay every block after it. Every 256-QAM
  // write that meets no read ends sooner than this.
  localparam int PUSH_HOLD = 810;

  // Slot states
  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_RECEIVING,
    SLOT_FULL,
    SLOT_READING
  } slot_state_t;

  // Shift engine states
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SIZE,
    ENGINE_MULTIPLY,
    ENGINE_SELECT,
    ENGINE_POSITION,
    ENGINE_STEP
  } engine_state_t;

  // BIST states
  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_RUN,
    TEST_CLEAR
  } test_state_t;

  // Slot bookkeeping
  slot_state_t slot_state [2];
  block_desc_t slot_desc [2];
  logic [1:0]  slot_checked;
  logic [1:0]  slot_header_ok;
  logic [1:0]  slot_complete;
  logic [1:0]  slot_length_ok;
  logic [1:0]  slot_shift_ready;
  logic        write_pointer;
  logic        done_pointer;
  logic [1:0]  ready_slot;
  logic [1:0]  ready_count;
  logic        ready_head;
  logic        reading_slot;
  logic        reading_done;
  logic        writing_done;
  logic        pushed;
  logic        push_now;
  logic [9:0]  hold_count;
  logic        path_busy;
  logic [1:0]  resolve;

  // Header pipeline
  logic        lookup_valid;
  logic        lookup_slot;
  logic [4:0]  lookup_channel;
  logic [1:0]  lookup_modulation;
  logic [9:0]  lookup_index;
  logic        fetch_valid;
  logic        fetch_slot;
  logic [4:0]  fetch_channel;
  logic [1:0]  fetch_modulation;
  logic [9:0]  fetch_index;
  logic        check_valid;
  logic        check_slot;
  logic [4:0]  check_channel;
  logic [1:0]  check_modulation;
  logic [9:0]  check_index;
  mode_entry_t check_entry;
  logic        check_ok;

  // Shift engine
  (* fsm_encoding = "none" *) engine_state_t engine_state;
  logic        engine_slot;
  logic [1:0]  engine_modulation;
  logic [9:0]  engine_index;
  logic [7:0]  engine_ti_blocks;
  logic [9:0]  dividend;
  logic [9:0]  divisor;
  logic [9:0]  remainder;
  logic [10:0] remainder_shifted;
  logic        quotient_bit;
  logic [3:0]  step;
  logic [9:0]  small_size;
  logic [7:0]  multiplier;
  logic [17:0] multiplicand;
  logic [17:0] product;
  logic [9:0]  target;
  logic [9:0]  found;
  logic [11:0] candidate_pair;
  logic [12:0] candidate;
  logic [12:0] reversed;
  logic [12:0] first_value;
  logic [12:0] second_value;
  logic        first_valid;
  logic        second_valid;
  logic [13:0] engine_cells;

  // Cell slots
  logic [CELL_SLOTS-1:0] cell_busy;
  logic [1:0]  cell_write_pointer;
  logic [1:0]  cell_retire_pointer;
  logic [4:0]  out_channel;
  logic        launch;
  logic        launch_slot;

  // Output queue
  logic [4:0]  queue_channel [QUEUE];
  logic [1:0]  queue_modulation [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [12:0] group;
  logic [12:0] last_group_index;
  logic        last_group;
  logic        near_last_group;
  logic [1:0]  head_modulation;
  logic [LANES-1:0] need;
  logic        idle_avail;
  logic        taken_avail;
  logic        taken_last;
  logic [LANES-1:0] taken_need;
  logic [4:0]  taken_channel;
  logic        take;
  logic        retire_block;

  // Request flags, registered so that fb_req meets them late in the cycle
  // Lane 0 has a cell in every group, so its pop flag is also the availability.
  typedef struct packed {
    logic [LANES-1:0] pop;
    logic             sob;
    logic             eob;
    logic [4:0]       channel;
  } request_flags_t;

  request_flags_t ready_flags;
  (* keep *) request_flags_t idle_flags;
  (* keep *) request_flags_t taken_flags;
  (* keep *) logic [12:0] group_step;
  (* keep *) logic [2:0]  count_pushed;
  (* keep *) logic [2:0]  count_retired;

  // Output delay line
  logic [LANES-1:0] delay_valid [DELAY];
  logic        delay_sob [DELAY];
  logic        delay_eob [DELAY];
  logic [4:0]  delay_channel [DELAY];
  logic        delay_busy;

  // Memory test
  test_state_t test_state;
  logic        clear;

  // Return the output groups of a block less one
  function automatic logic [12:0] last_group_of(input logic [1:0] modulation);
    return 13'((int'(cells_per_block(modulation)) + LANES - 1) / LANES - 1);
  endfunction

  // Return the cell slot after a slot
  function automatic logic [1:0] next_cell_slot(input logic [1:0] cell_slot);
    return CELL_SLOTS == 4 ? cell_slot + 2'd1 : {1'b0, !cell_slot[0]};
  endfunction

  // Tell whether a lane holds a cell in the last group
  function automatic logic lane_in_last(input logic [1:0] modulation, input int lane);
    int remainder_cells;
    remainder_cells = int'(cells_per_block(modulation)) % LANES;
    return (remainder_cells == 0) || (lane < remainder_cells);
  endfunction

  assign clear = (test_state == TEST_CLEAR);

  // Accept a new block into the free slot at the write pointer
  assign accept_enable = enable && (test_state == TEST_IDLE) && !bist_request
                         && (slot_state[write_pointer] == SLOT_FREE) && !hdr_valid;
  assign wr_slot = write_pointer;

  // Look up the header's mode entry
  // The table read port is registered, so the entry arrives one clock after the channel.
  assign mode_channel = lookup_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      lookup_valid <= hdr_valid;
      fetch_valid <= lookup_valid;
      check_valid <= fetch_valid;
    end
  end

  // Carry the header fields behind their valid flags, with no reset
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      lookup_slot <= write_pointer;
      lookup_channel <= hdr_tuser[4:0];
      lookup_modulation <= hdr_tuser[6:5];
      lookup_index <= hdr_tuser[16:7];
    end
    if (lookup_valid) begin
      fetch_slot <= lookup_slot;
      fetch_channel <= lookup_channel;
      fetch_modulation <= lookup_modulation;
      fetch_index <= lookup_index;
    end
    if (fetch_valid) begin
      check_slot <= fetch_slot;
      check_channel <= fetch_channel;
      check_modulation <= fetch_modulation;
      check_index <= fetch_index;
      check_entry <= mode_entry;
    end
  end

  // Check the header against its entry
  assign check_ok = (int'(check_channel) < CHANNELS)
                    && check_entry.enable
                    && (check_index < check_entry.fec_blocks)
                    && (check_entry.ti_blocks != 8'd0)
                    && ({2'd0, check_entry.ti_blocks} <= check_entry.fec_blocks);

  // Hand the code rate to the writer
  assign code_rate = check_entry.code_rate;

  // Resolve a slot once its header is checked and its last beat written
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      resolve[s] = (slot_state[s] == SLOT_RECEIVING) && slot_checked[s] && slot_complete[s];
    end
  end

  // Track the bit-bank slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_checked <= 2'b00;
      slot_header_ok <= 2'b00;
      slot_complete <= 2'b00;
      slot_length_ok <= 2'b00;
      slot_shift_ready <= 2'b00;
      write_pointer <= 1'b0;
      done_pointer <= 1'b0;
      ready_slot <= 2'b00;
      ready_count <= 2'd0;
      ready_head <= 1'b0;
      header_error <= 1'b0;
      length_error <= 1'b0;
      block_in <= 1'b0;
    end else if (clear) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_checked <= 2'b00;
      slot_complete <= 2'b00;
      slot_shift_ready <= 2'b00;
      write_pointer <= 1'b0;
      done_pointer <= 1'b0;
      ready_count <= 2'd0;
      ready_head <= 1'b0;
      header_error <= 1'b0;
      length_error <= 1'b0;
      block_in <= 1'b0;
    end else begin
      header_error <= 1'b0;
      length_error <= 1'b0;
      block_in <= 1'b0;

      // Allocate a slot at the header
      if (hdr_valid) begin
        slot_state[write_pointer] <= SLOT_RECEIVING;
        slot_checked[write_pointer] <= 1'b0;
        slot_complete[write_pointer] <= 1'b0;
        slot_shift_ready[write_pointer] <= 1'b0;
        write_pointer <= !write_pointer;
      end

      // Record the header check
      if (check_valid) begin
        slot_checked[check_slot] <= 1'b1;
        slot_header_ok[check_slot] <= check_ok;
        header_error <= !check_ok;
      end

      // Record the block end
      if (blk_done) begin
        slot_complete[done_pointer] <= 1'b1;
        slot_length_ok[done_pointer] <= blk_length_ok;
        done_pointer <= !done_pointer;
      end

      // Mark the shift ready when the engine finishes
      if (engine_state == ENGINE_STEP && (first_valid && found == target || second_valid && found + 10'(first_valid) == target)) begin
        slot_shift_ready[engine_slot] <= 1'b1;
      end

      // Queue good blocks for reading, free dropped ones
      for (int s = 0; s < 2; s++) begin
        if (resolve[s]) begin
          if (slot_header_ok[s] && slot_length_ok[s]) begin
            slot_state[s] <= SLOT_FULL;
            block_in <= 1'b1;
          end else begin
            slot_state[s] <= SLOT_FREE;
            length_error <= slot_header_ok[s];
          end
        end
      end
      if (resolve[0] && slot_header_ok[0] && slot_length_ok[0]) begin
        ready_slot[ready_head ^ ready_count[0]] <= 1'b0;
      end
      if (resolve[1] && slot_header_ok[1] && slot_length_ok[1]) begin
        ready_slot[ready_head ^ ready_count[0]] <= 1'b1;
      end

      // Count queued slots
      if (launch) begin
        ready_head <= !ready_head;
      end
      if ((|(resolve & slot_header_ok & slot_length_ok)) && !launch) begin
        ready_count <= ready_count + 2'd1;
      end else if (!(|(resolve & slot_header_ok & slot_length_ok)) && launch) begin
        ready_count <= ready_count - 2'd1;
      end

      // Hand the slot to the reader, free it when the reader is done
      if (launch) begin
        slot_state[launch_slot] <= SLOT_READING;
      end
      if (rd_slot_done) begin
        slot_state[reading_slot] <= SLOT_FREE;
      end
    end
  end

  // Record each slot's block description, with no reset
  // A slot's description is read only at its launch, after its header check has written it.
  always_ff @(posedge clk) begin
    if (!clear) begin
      if (check_valid) begin
        slot_desc[check_slot].channel <= check_channel;
        slot_desc[check_slot].modulation <= check_modulation;
        slot_desc[check_slot].code_rate <= check_entry.code_rate;
        slot_desc[check_slot].rotation <= check_entry.rotation;
      end
      if (engine_state == ENGINE_STEP && (first_valid && found == target || second_valid && found + 10'(first_valid) == target)) begin
        slot_desc[engine_slot].shift <= (first_valid && found == target) ? first_value : second_value;
      end
    end
  end

  // Launch the next block when its bit slot, a free cell slot and the path are ready
  assign launch_slot = ready_slot[ready_head];
  assign launch = (ready_count != 2'd0) && slot_shift_ready[launch_slot]
                  && !cell_busy[cell_write_pointer] && !path_busy && (test_state == TEST_IDLE || test_state == TEST_DRAIN);

  // Start the reader and the writer from one flop
  logic        launched;
  block_desc_t launch_desc;

  assign rd_start = launched;
  assign wr_start = launched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      reading_slot <= 1'b0;
      cell_write_pointer <= 2'd0;
      path_busy <= 1'b0;
      reading_done <= 1'b0;
      writing_done <= 1'b0;
    end else if (clear) begin
      launched <= 1'b0;
      cell_write_pointer <= 2'd0;
      path_busy <= 1'b0;
    end else begin
      launched <= launch;
      if (launch) begin
        reading_slot <= launch_slot;
        cell_write_pointer <= next_cell_slot(cell_write_pointer);
        path_busy <= 1'b1;
        reading_done <= 1'b0;
        writing_done <= 1'b0;
      end else begin
        if (rd_slot_done) begin
          reading_done <= 1'b1;
        end
        if (wr_done) begin
          writing_done <= 1'b1;
        end
        if ((reading_done || rd_slot_done) && (pushed || push_now)) begin
          path_busy <= 1'b0;
        end
      end
    end
  end

  // Hand the launched block to the reader and the writer, with no reset
  // Both take the block at the launch, so one description register serves them.
  always_ff @(posedge clk) begin
    if (!clear && launch) begin
      rd_slot <= launch_slot;
      launch_desc <= slot_desc[launch_slot];
      wr_cell_slot <= cell_write_pointer;
    end
  end

  assign rd_desc = launch_desc;
  assign wr_desc = launch_desc;

  // Compute r and P(r) for the block being received
  assign remainder_shifted = {remainder[9:0], dividend[9]};
  assign quotient_bit = remainder_shifted >= {1'b0, divisor};
  assign engine_cells = cells_per_block(engine_modulation);

  // Count candidates in pairs, since the engine steps two a clock from zero
  assign candidate = {candidate_pair, 1'b0};

  always_comb begin
    for (int b = 0; b < 13; b++) begin
      reversed[b] = candidate[12 - b];
    end
  end

  assign first_value = reversed >> (4'd13 - interleaver_width(engine_modulation));
  assign second_value = first_value | (13'd1 << (interleaver_width(engine_modulation) - 4'd1));
  assign first_valid = {1'b0, first_value} < engine_cells;
  assign second_valid = {1'b0, second_value} < engine_cells;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      step <= 4'd0;
    end else if (hdr_valid || clear) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        // Skip a header that a newer one has followed, since its block is already too short
        ENGINE_IDLE: begin
          if (check_valid && check_ok && (check_slot != write_pointer)) begin
            engine_state <= ENGINE_SIZE;
            step <= 4'd0;
          end
        end

        ENGINE_SIZE: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            engine_state <= ENGINE_MULTIPLY;
            step <= 4'd0;
          end
        end

        ENGINE_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            engine_state <= ENGINE_SELECT;
          end
        end

        ENGINE_SELECT: begin
          engine_state <= ENGINE_POSITION;
          step <= 4'd0;
        end

        ENGINE_POSITION: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            engine_state <= ENGINE_STEP;
          end
        end

        ENGINE_STEP: begin
          if ((first_valid && found == target) || (second_valid && found + 10'(first_valid) == target)) begin
            engine_state <= ENGINE_IDLE;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Step the engine's arithmetic, with no reset
  // Every operand is loaded when the engine leaves ENGINE_IDLE, before it is read.
  always_ff @(posedge clk) begin
    if (!hdr_valid && !clear) begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (check_valid && check_ok && (check_slot != write_pointer)) begin
            engine_slot <= check_slot;
            engine_modulation <= check_modulation;
            engine_index <= check_index;
            engine_ti_blocks <= check_entry.ti_blocks;
            dividend <= check_entry.fec_blocks;
            divisor <= {2'd0, check_entry.ti_blocks};
            remainder <= 10'd0;
          end
        end

        // Divide N by T
        ENGINE_SIZE: begin
          remainder <= 10'(quotient_bit ? remainder_shifted - {1'b0, divisor} : remainder_shifted);
          dividend <= {dividend[8:0], quotient_bit};
          if (step == 4'd9) begin
            small_size <= {dividend[8:0], quotient_bit};
            multiplicand <= {8'd0, dividend[8:0], quotient_bit};
            multiplier <= engine_ti_blocks - 8'(quotient_bit ? remainder_shifted - {1'b0, divisor} : remainder_shifted);
            product <= 18'd0;
          end
        end

        // Multiply T - big by small
        ENGINE_MULTIPLY: begin
          if (multiplier[0]) begin
            product <= product + multiplicand;
          end
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
        end

        // Pick the TI block the index falls in
        ENGINE_SELECT: begin
          remainder <= 10'd0;
          if ({8'd0, engine_index} < product) begin
            dividend <= engine_index;
            divisor <= small_size;
          end else begin
            dividend <= engine_index - 10'(product);
            divisor <= small_size + 10'd1;
          end
        end

        // Reduce the index modulo the TI block size
        ENGINE_POSITION: begin
          remainder <= 10'(quotient_bit ? remainder_shifted - {1'b0, divisor} : remainder_shifted);
          dividend <= {dividend[8:0], quotient_bit};
          if (step == 4'd9) begin
            target <= 10'(quotient_bit ? remainder_shifted - {1'b0, divisor} : remainder_shifted);
            found <= 10'd0;
            candidate_pair <= 12'd0;
          end
        end

        // Step two candidates a clock until the r-th valid one
        ENGINE_STEP: begin
          if (!((first_valid && found == target) || (second_valid && found + 10'(first_valid) == target))) begin
            found <= found + 10'(first_valid) + 10'(second_valid);
            candidate_pair <= candidate_pair + 12'd1;
          end
        end
      endcase
    end
  end

  // Track the cell slots
  // A slot is freed when the request for its block's last group is taken, by which time
  // every lane has popped every pair of the block, so no read of it is left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_busy <= '0;
      cell_retire_pointer <= 2'd0;
    end else if (clear) begin
      cell_busy <= '0;
      cell_retire_pointer <= 2'd0;
    end else begin
      if (retire_block) begin
        cell_busy[cell_retire_pointer] <= 1'b0;
        cell_retire_pointer <= next_cell_slot(cell_retire_pointer);
      end
      if (launch) begin
        cell_busy[cell_write_pointer] <= 1'b1;
      end
    end
  end

  // Count the hold from the launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 10'd0;
    end else if (clear) begin
      hold_count <= 10'd0;
    end else if (launch) begin
      hold_count <= 10'(PUSH_HOLD);
    end else if (hold_count != 10'd0) begin
      hold_count <= hold_count - 10'd1;
    end
  end

  // Push a written cell slot to the lanes once its hold has run out
  // The path stays busy until the push, so the next launch cannot restart the hold early.
  assign push_now = path_busy && !pushed && (writing_done || wr_done) && (hold_count == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_push <= 1'b0;
      pushed <= 1'b0;
    end else if (clear) begin
      out_push <= 1'b0;
      pushed <= 1'b0;
    end else begin
      out_push <= push_now;
      if (launch) begin
        pushed <= 1'b0;
      end else if (push_now) begin
        pushed <= 1'b1;
      end
    end
  end

  // Describe the pushed cell slot, with no reset
  always_ff @(posedge clk) begin
    if (wr_done) begin
      out_cell_slot <= wr_cell_slot;
      out_channel <= launch_desc.channel;
      out_modulation <= launch_desc.modulation;
      out_rotation <= launch_desc.rotation;
    end
  end

  // Describe the head block's current group
  assign head_modulation = queue_modulation[queue_head];
  assign last_group_index = last_group_of(head_modulation);
  assign last_group = (group == last_group_index);
  assign near_last_group = (group + 13'd1 == last_group_index);

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      need[n] = !last_group || lane_in_last(head_modulation, n);
    end
  end

  // Predict the next cycle without a request taken
  always_comb begin
    idle_avail = queue_count != 3'd0;
    for (int n = 0; n < LANES; n++) begin
      idle_avail = idle_avail && (lane_count[n] != 5'd0 || !need[n]);
    end
  end

  // Predict the next cycle with a request taken
  // A retiring block leaves group 0 of the next block, which is never its last group.
  assign taken_last = !last_group && near_last_group;
  assign taken_channel = last_group ? queue_channel[queue_head + 2'd1] : queue_channel[queue_head];

  always_comb begin
    taken_avail = (queue_count - 3'(last_group)) != 3'd0;
    for (int n = 0; n < LANES; n++) begin
      taken_need[n] = !taken_last || lane_in_last(head_modulation, n);
      taken_avail = taken_avail && (lane_count[n] > 5'(need[n]) || !taken_need[n]);
    end
  end

  // Register both outcomes of the request
  // The request pin arrives late in the cycle, so it only gates flags that are already
  // registered and selects between the two predictions. The predictions are kept as
  // synthesis boundaries, which stops the mapper from folding fb_req into their logic.
  assign idle_flags.pop = idle_avail ? need : '0;
  assign idle_flags.sob = idle_avail && (group == 13'd0);
  assign idle_flags.eob = idle_avail && last_group;
  assign idle_flags.channel = idle_avail ? queue_channel[queue_head] : 5'd0;
  assign taken_flags.pop = taken_avail ? taken_need : '0;
  assign taken_flags.sob = taken_avail && last_group;
  assign taken_flags.eob = taken_avail && taken_last;
  assign taken_flags.channel = taken_avail ? taken_channel : 5'd0;

  assign take = fb_req && fb_avail;
  assign retire_block = fb_req && ready_flags.eob;
  assign fb_avail = ready_flags.pop[0];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      pop[n] = fb_req && ready_flags.pop[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_flags <= '0;
    end else if (clear) begin
      ready_flags <= '0;
    end else if (take) begin
      ready_flags <= taken_flags;
    end else begin
      ready_flags <= idle_flags;
    end
  end

  // Step through the groups and blocks of the queue
  assign group_step = last_group ? 13'd0 : group + 13'd1;
  assign count_pushed = queue_count + 3'(out_push);
  assign count_retired = count_pushed - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 13'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else if (clear) begin
      group <= 13'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (take) begin
        group <= group_step;
      end
      if (retire_block) begin
        queue_head <= queue_head + 2'd1;
        queue_count <= count_retired;
      end else begin
        queue_count <= count_pushed;
      end

      // Append a written block
      if (out_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  // Hold each queued block's channel and modulation, with no reset
  // An entry is read only while queue_count covers it.
  always_ff @(posedge clk) begin
    if (!clear && out_push) begin
      queue_channel[queue_tail] <= out_channel;
      queue_modulation[queue_tail] <= out_modulation;
    end
  end

  // Delay the group flags to meet the mapper outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++) begin
        delay_valid[d] <= '0;
        delay_sob[d] <= 1'b0;
        delay_eob[d] <= 1'b0;
        delay_channel[d] <= 5'd0;
      end
    end else begin
      delay_valid[0] <= pop;
      delay_sob[0] <= fb_req && ready_flags.sob;
      delay_eob[0] <= retire_block;
      delay_channel[0] <= fb_req ? ready_flags.channel : 5'd0;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1];
        delay_sob[d] <= delay_sob[d-1];
        delay_eob[d] <= delay_eob[d-1];
        delay_channel[d] <= delay_channel[d-1];
      end
    end
  end

  assign fb_valid = delay_valid[DELAY-1];
  assign fb_sob = delay_sob[DELAY-1];
  assign fb_eob = delay_eob[DELAY-1];
  assign fb_channel = delay_channel[DELAY-1];
  assign block_out = delay_eob[DELAY-1];

  // Drain, test and clear on a BIST request
  always_comb begin
    delay_busy = 1'b0;
    for (int d = 0; d < DELAY; d++) begin
      delay_busy = delay_busy || (delay_valid[d] != '0);
    end
  end

  // A header taken in the clock of the request shows only as hdr_valid in the next clock.
  assign datapath_idle = (slot_state[0] == SLOT_FREE) && (slot_state[1] == SLOT_FREE)
                         && !hdr_valid && !lookup_valid && !fetch_valid && !check_valid && !path_busy
                         && (cell_busy == '0) && (queue_count == 3'd0) && !delay_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_state <= TEST_IDLE;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (test_state)
        TEST_IDLE: begin
          if (bist_request) begin
            test_state <= TEST_DRAIN;
          end
        end
        TEST_DRAIN: begin
          if (datapath_idle) begin
            test_state <= TEST_RUN;
            bist_start <= 1'b1;
          end
        end
        TEST_RUN: begin
          if (bist_finished) begin
            test_state <= TEST_CLEAR;
          end
        end
        default: begin
          test_state <= TEST_IDLE;
        end
      endcase
    end
  end

  assign bist_busy = (test_state != TEST_IDLE);

  // Check the cell slots against the output queue
  // The checks read the reset synchronously, which only matters to simulation.
  /* verilator lint_off SYNCASYNCNET */
  pushed_slot_busy: assert property (@(posedge clk) disable iff (!rst_n) out_push |-> cell_busy[out_cell_slot])
    else $error("block_ctrl: pushed cell slot %0d is not busy", out_cell_slot);
  retired_slot_busy: assert property (@(posedge clk) disable iff (!rst_n)
      retire_block |-> cell_busy[cell_retire_pointer] && queue_count != 3'd0)
    else $error("block_ctrl: retired cell slot %0d is not busy", cell_retire_pointer);
  first_lane_needed: assert property (@(posedge clk) disable iff (!rst_n) need[0] && taken_need[0])
    else $error("block_ctrl: lane 0 without a cell in a group");
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) out_push |-> queue_count < 3'(QUEUE))
    else $error("block_ctrl: output queue full at a push");
  /* verilator lint_on SYNCASYNCNET */

endmodule
