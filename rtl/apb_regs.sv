// APB register file

module apb_regs
  import yacuiba_pkg::*;
#(
  parameter int LANES = 2
) (
  // APB side
  // Each domain's reset also enters the other domain as synchronised data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        pclk,
  input  logic        presetn,
  /* verilator lint_on SYNCASYNCNET */
  // Registers are word aligned, so the byte offset is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  // The core synchroniser's own output, one clk edge ahead of rst_n's release
  input  logic        core_sync_rst_n,
  output logic        enable,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] bist_fail_flags,
  input  logic        datapath_idle,
  input  logic        block_in,
  input  logic        block_out,
  input  logic        header_error,
  input  logic        length_error,

  // Mode table on its own group clock
  input  logic        table_clk,
  input  logic        table_rst_n,
  input  logic [4:0]  mode_channel,
  output mode_entry_t mode_entry
);

  localparam int CHANNELS = 16 * LANES;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam logic [31:0] ID_VALUE = 32'h5942_0100 | 32'(LANES);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_APB_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_BLOCKS_IN = 10'h006;
  localparam logic [9:0] ADDR_BLOCKS_OUT = 10'h007;
  localparam logic [9:0] ADDR_BLOCKS_DROPPED = 10'h008;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h009;
  localparam logic [9:0] ADDR_MODE = 10'h040;

  // Word bits that some register field holds, written or read
  // The mode entry leaves bits 5 to 7 and 18 to 23 reserved, and the control and status
  // registers use bits 0 to 5 and the counters bits 0 to 15. Only these bits are held.
  localparam logic [31:0] WRITE_FIELDS = 32'hFF03_FF1F;
  localparam logic [31:0] READ_FIELDS = 32'hFF03_FFFF;
  localparam logic [31:0] ANSWER_FIELDS = READ_FIELDS | ID_VALUE | 32'd1;
  localparam int WRITE_BITS = $countones(WRITE_FIELDS);
  localparam int READ_BITS = $countones(READ_FIELDS);
  localparam int ANSWER_BITS = $countones(ANSWER_FIELDS);

  // Pack the bits of a word that a field mask selects, lowest first
  function automatic logic [31:0] pack_fields(input logic [31:0] word, input logic [31:0] fields);
    logic [31:0] packed_bits;
    int          next;
    packed_bits = 32'd0;
    next = 0;
    for (int k = 0; k < 32; k++) begin
      if (fields[k]) begin
        packed_bits[next] = word[k];
        next = next + 1;
      end
    end
    return packed_bits;
  endfunction

  // Return packed bits to their places in the word, the other bits zero
  function automatic logic [31:0] unpack_fields(input logic [31:0] packed_bits, input logic [31:0] fields);
    logic [31:0] word;
    int          next;
    word = 32'd0;
    next = 0;
    for (int k = 0; k < 32; k++) begin
      if (fields[k]) begin
        word[k] = packed_bits[next];
        next = next + 1;
      end
    end
    return word;
  endfunction

  // APB side state
  logic [9:0]  word_addr;
  logic        core_address;
  logic        start;
  logic        pending;
  logic        request_toggle;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [WRITE_BITS-1:0] request_data;
  logic [31:0] request_word;
  logic [ANSWER_BITS-1:0] answer;
  logic        core_running;
  logic        ack_synced;
  logic        ack_delayed;
  logic        ack_seen;
  logic        ack_event;

  // Core side state
  logic        apb_running;
  logic        request_synced;
  logic        request_delayed;
  logic        request_seen;
  logic        request_event;
  logic        ack_toggle;
  logic [READ_BITS-1:0] response_data;
  logic [31:0] read_value;
  mode_entry_t mode_table [CHANNELS];
  logic [15:0] blocks_in;
  logic [15:0] blocks_out;
  logic [15:0] blocks_dropped;
  logic        header_error_seen;
  logic        length_error_seen;
  logic        mode_select;
  logic [CHANNEL_BITS-1:0] mode_index;
  logic        write_ctrl;
  logic        write_status;
  logic        bist_done_shown;
  logic        bist_fail_shown;
  logic [15:0] bist_fail_flags_shown;
  logic        clear_counters;

  // Decode the APB address
  assign word_addr = apb_paddr[11:2];
  assign mode_select = (word_addr >= ADDR_MODE) && (word_addr < ADDR_MODE + 10'(CHANNELS));
  assign core_address = (word_addr >= ADDR_CTRL && word_addr <= ADDR_BIST_FAIL) || mode_select;

  // Start on the setup phase, or on an access phase whose setup fell in reset
  assign start = apb_psel && (!apb_penable || (!pending && !apb_pready));

  // Synchronise the core reset into the APB domain
  // The flag resets to running, so an access right after presetn alone is served. If the
  // core is in reset too, the flag falls two cycles later and ends that access with an error.
  // It follows the synchroniser, whose release leads the core registers' by one clk edge,
  // and two pclk stages cover that lead.
  sync_2ff #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .data_in(core_sync_rst_n),
    .data_out(core_running)
  );

  // Synchronise the acknowledge toggle
  sync_2ff #(.RESET_VALUE(1'b0)) ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .data_in(ack_toggle),
    .data_out(ack_synced)
  );

  // Delay the toggle one stage more than the reset flag, so that the mask covers
  // a toggle cleared by the core reset in the same instant.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ack_delayed <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_delayed <= ack_synced;
      ack_seen <= ack_delayed;
    end
  end

  assign ack_event = (ack_delayed != ack_seen) && core_running;

  // Answer APB transfers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      answer <= '0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      answer <= '0;

      // Clear the request end while the core is in reset
      if (!core_running) begin
        request_toggle <= 1'b0;
      end

      if (start && !pending && !apb_pready) begin
        if (word_addr == ADDR_ID) begin
          apb_pready <= 1'b1;
          answer <= ANSWER_BITS'(pack_fields(ID_VALUE, ANSWER_FIELDS));
        end else if (word_addr == ADDR_APB_STATUS) begin
          apb_pready <= 1'b1;
          answer <= ANSWER_BITS'(pack_fields({31'd0, !core_running}, ANSWER_FIELDS));
        end else if (!core_address || !core_running) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          pending <= 1'b1;
          request_toggle <= !request_toggle;
        end
      end

      // Finish a core transfer
      if (pending && !core_running) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (pending && ack_event) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        answer <= ANSWER_BITS'(pack_fields(unpack_fields(32'(response_data), READ_FIELDS), ANSWER_FIELDS));
      end
    end
  end

  // Hold the request data with no reset, so that a reset never changes it under the core
  always_ff @(posedge pclk) begin
    if (start && !pending && !apb_pready && core_address && core_running) begin
      request_addr <= word_addr;
      request_write <= apb_pwrite;
      request_data <= WRITE_BITS'(pack_fields(apb_pwdata, WRITE_FIELDS));
    end
  end

  // Synchronise the APB reset into the core domain
  sync_2ff #(.RESET_VALUE(1'b0)) apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(presetn),
    .data_out(apb_running)
  );

  // Synchronise the request toggle
  sync_2ff #(.RESET_VALUE(1'b0)) request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  // Delay the toggle one stage more than the reset flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      request_seen <= request_delayed;
    end
  end

  assign request_event = (request_delayed != request_seen) && apb_running;

  // Answer with the held fields, the reserved bits zero
  assign apb_prdata = unpack_fields(32'(answer), ANSWER_FIELDS);

  // Decode the held request
  assign request_word = unpack_fields(32'(request_data), WRITE_FIELDS);
  assign mode_index = CHANNEL_BITS'(request_addr - ADDR_MODE);
  assign write_ctrl = request_event && request_write && (request_addr == ADDR_CTRL);
  assign write_status = request_event && request_write && (request_addr == ADDR_STATUS);
  assign clear_counters = write_ctrl && request_word[2];

  // Show the BIST results only once the test state is idle again
  // Busy rises in the clock after the request and falls after the memory test has reported,
  // so busy and the three results change together.
  assign bist_done_shown = bist_done && !bist_busy;
  assign bist_fail_shown = bist_fail && !bist_busy;
  assign bist_fail_flags_shown = bist_busy ? 16'd0 : bist_fail_flags;

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {26'd0, datapath_idle, length_error_seen, header_error_seen, bist_fail_shown, bist_done_shown, bist_busy};
      ADDR_BLOCKS_IN: read_value = {16'd0, blocks_in};
      ADDR_BLOCKS_OUT: read_value = {16'd0, blocks_out};
      ADDR_BLOCKS_DROPPED: read_value = {16'd0, blocks_dropped};
      ADDR_BIST_FAIL: read_value = {16'd0, bist_fail_flags_shown};
      default: begin
        if (mode_select_held(request_addr)) begin
          read_value = mode_word(mode_table[mode_index]);
        end
      end
    endcase
  end

  // Acknowledge in the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!apb_running) begin
      ack_toggle <= 1'b0;
    end else if (request_event) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Hold the response with no reset, for the same reason as the request
  always_ff @(posedge clk) begin
    if (request_event) begin
      response_data <= request_write ? '0 : READ_BITS'(pack_fields(read_value, READ_FIELDS));
    end
  end

  // Write the control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_request <= write_ctrl && request_word[1];
      if (write_ctrl) begin
        enable <= request_word[0];
      end
    end
  end

  // Keep the sticky error bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_error_seen <= 1'b0;
      length_error_seen <= 1'b0;
    end else begin
      if (write_status && request_word[3]) begin
        header_error_seen <= 1'b0;
      end
      if (write_status && request_word[4]) begin
        length_error_seen <= 1'b0;
      end
      if (header_error) begin
        header_error_seen <= 1'b1;
      end
      if (length_error) begin
        length_error_seen <= 1'b1;
      end
    end
  end

  // Count blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_in <= 16'd0;
      blocks_out <= 16'd0;
      blocks_dropped <= 16'd0;
    end else if (clear_counters) begin
      blocks_in <= 16'd0;
      blocks_out <= 16'd0;
      blocks_dropped <= 16'd0;
    end else begin
      if (block_in) begin
        blocks_in <= blocks_in + 16'd1;
      end
      if (block_out) begin
        blocks_out <= blocks_out + 16'd1;
      end
      // A newer block's header error and an older block's length error can fall in one clock
      blocks_dropped <= blocks_dropped + 16'(header_error) + 16'(length_error);
    end
  end

  // Write the mode table
  always_ff @(posedge table_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        mode_table[c] <= '0;
      end
    end else if (request_event && request_write && mode_select_held(request_addr)) begin
      mode_table[mode_index] <= mode_fields(request_word);
    end
  end

  // Read the mode table for the block control
  // The block control samples the entry only behind its own valid flag, so the read port
  // has no reset.
  always_ff @(posedge table_clk) begin
    mode_entry <= mode_table[mode_channel[CHANNEL_BITS-1:0]];
  end

  // Check that every read value fits the held response fields
  // The check reads the reset synchronously, which only matters to simulation.
  /* verilator lint_off SYNCASYNCNET */
  read_fields: assert property (@(posedge clk) disable iff (!rst_n) (read_value & ~READ_FIELDS) == 32'd0)
    else $error("apb_regs: read value outside the held response fields");
  /* verilator lint_on SYNCASYNCNET */

  // Tell whether a held word address names a mode entry
  function automatic logic mode_select_held(input logic [9:0] address);
    return (address >= ADDR_MODE) && (address < ADDR_MODE + 10'(CHANNELS));
  endfunction

  // Pack a mode entry into its register word
  function automatic logic [31:0] mode_word(input mode_entry_t entry);
    return {entry.ti_blocks, 6'd0, entry.fec_blocks, 3'd0, entry.rotation, entry.code_rate, entry.enable};
  endfunction

  // Unpack a register word into a mode entry
  // Reserved bits of the word are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic mode_entry_t mode_fields(input logic [31:0] word);
    mode_entry_t entry;
    entry.enable = word[0];
    entry.code_rate = word[3:1];
    entry.rotation = word[4];
    entry.fec_blocks = word[17:8];
    entry.ti_blocks = word[31:24];
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
