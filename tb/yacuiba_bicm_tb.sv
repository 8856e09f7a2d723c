// Yacuiba-BICM top-level testbench

`timescale 1ns / 1ps

module yacuiba_bicm_tb;

  // Lane count, 2 unless the build defines BENCH_LANES
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int CHANNELS = 16 * LANES;
  localparam int LATENCY = 6;
  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_GROUPS = 1 << 18;
  localparam int MAX_BLOCKS = 4096;
  localparam int BEATS_PER_BLOCK = 1013;
  localparam int ERROR_LIMIT = 30;
  localparam int STALL_LIMIT = 40000;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;

  // Steady window of the mixed run: blocks 2 to 9, after the two blocks that fill the buffers
  localparam int MIXED_FIRST = 2;
  localparam int MIXED_BLOCKS = 8;

  // Cell buffer slots of the RTL, four at two lanes and the two halves of the double buffer at one
  // With four slots the request gap of run backpressure expects six blocks taken, and run
  // mixed holds every block from block 2 on to no wait.
  localparam int CELL_SLOTS = LANES == 2 ? 4 : 2;
  localparam int MIXED_WAIT_LIMIT = 4;

  // Rate window and wait limit of run write_spread, twelve 256-QAM blocks a case
  // At two lanes the input and the lanes both take 1013 clocks a block, so a block that came
  // late would delay every block after it, and the push hold must leave no wait from block 2
  // on. At one lane the writer is a block ahead with 405 clocks in hand, so every block is held
  // to the hand-over allowance of run mixed.
  localparam int SPREAD_BLOCKS = 12;
  localparam int SPREAD_FIRST = 2;
  localparam int SPREAD_RATE_GOAL = 995;
  localparam int SPREAD_WAIT_LIMIT = LANES == 2 ? 0 : MIXED_WAIT_LIMIT;

  // Vector folder of the lane count
  localparam string CASES_FOLDER = LANES == 2 ? "tests/cases" : "tests/cases/lanes1";

  // BIST_FAIL with every macro failed, bit banks first
  localparam logic [31:0] BIST_ALL_FAILED = 32'((1 << (8 + 4 * LANES)) - 1);

  // Clocks of a request gap after which a waiting header counts as refused
  localparam int SLOT_GAP_CLOCKS = 6000;

  // Clocks for a block launched in scan mode to be written
  localparam int SCAN_WRITE_CLOCKS = 3000;

  // Sentinels mark lines that the vector files did not fill
  localparam logic [47:0] EVENT_FILL = 48'hEEEE_EEEE_EEEE;
  localparam logic [47:0] EVENT_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [59:0] GROUP_FILL = 60'hEEE_EEEE_EEEE_EEEE;
  localparam logic [59:0] GROUP_END = 60'hFFF_FFFF_FFFF_FFFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_APB_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_BLOCKS_IN = 12'h018;
  localparam logic [11:0] REG_BLOCKS_OUT = 12'h01C;
  localparam logic [11:0] REG_BLOCKS_DROPPED = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL = 12'h024;
  localparam logic [11:0] REG_MODE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5942_0100 | LANES;
  localparam logic [31:0] MODE_MASK = 32'hFF03_FF1F;

  // design ports
  logic clk;
  logic rst_n;
  logic [15:0] enc_tdata;
  logic [16:0] enc_tuser;
  logic enc_tvalid;
  logic enc_tlast;
  logic enc_tready;
  logic fb_req;
  logic fb_avail;
  logic [LANES-1:0] fb_valid;
  logic [12*LANES-1:0] fb_i;
  logic [12*LANES-1:0] fb_q;
  logic fb_sob;
  logic fb_eob;
  logic [4:0] fb_channel;
  logic pclk;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Instance at the bench's lane count
  // The default build passes no parameter, because sign-off's gate-level runs put the
  // netlist, which has none, in place of the RTL.
`ifdef BENCH_LANES
  yacuiba_bicm #(.LANES(LANES)) dut (
`else
  yacuiba_bicm dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .enc_tdata(enc_tdata),
    .enc_tuser(enc_tuser),
    .enc_tvalid(enc_tvalid),
    .enc_tlast(enc_tlast),
    .enc_tready(enc_tready),
    .fb_req(fb_req),
    .fb_avail(fb_avail),
    .fb_valid(fb_valid),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .fb_sob(fb_sob),
    .fb_eob(fb_eob),
    .fb_channel(fb_channel),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  // A run names its tests in +test, separated by commas, and runs them in turn. Sign-off takes
  // twelve runs at most, so there each fault test follows a related test in its run.
  string run_name;
  string run_tests [$];
  int test_index = 0;
  string test_name;
  real period_ns = 7.142;
  real clk_half_ns = 3.571;
  longint cycle = 0;
  int error_count = 0;
  int mismatch_count = 0;
  bit bench_over = 0;
  longint deadline_cycle = 64'h7FFF_FFFF_FFFF_FFFF;

  // Vectors
  logic [47:0] events [MAX_EVENTS];
  logic [59:0] groups [MAX_GROUPS];
  int group_block [MAX_GROUPS];
  int group_offset [MAX_GROUPS];
  int block_groups_end [MAX_BLOCKS];
  int event_count;
  int group_count;
  int expected_blocks;
  string case_name = "none";

  // Stream driver state
  bit stream_abort = 0;
  bit stream_done = 1;
  int headers_presented = 0;
  int stream_pause_header = -1;
  int stream_held_at = -1;
  longint header_wait_cycle = -1;
  bit gaps_on = 0;
  int gap_permille = 0;
  int beats_consumed = 0;
  int headers_consumed = 0;
  longint header_cycle [MAX_BLOCKS];
  logic [31:0] mode_shadow [CHANNELS];
  bit remap_on = 0;
  int remapped_headers = 0;
  logic [31:0] original_mode [CHANNELS];

  // Framing model of the block's own header and length checks
  int parse_state = 0;
  int parse_beat = 0;
  logic [1:0] parse_modulation = 0;
  logic [1:0] good_modulation [MAX_BLOCKS];
  logic [2:0] good_rate [MAX_BLOCKS];
  logic [2:0] parse_rate = 0;
  int blocks_accepted = 0;
  int blocks_good = 0;
  int blocks_dropped = 0;
  bit header_error_seen = 0;
  bit length_error_seen = 0;

  // Frame builder and scoreboard state
  int request_mode = 0;
  longint request_limit = -1;
  bit monitor_on = 0;
  bit reset_checks_on = 0;
  bit unknown_checks_on = 0;
  logic [LATENCY-1:0] served_history = '0;
  int expected_index = 0;
  longint cells_total = 0;
  longint groups_taken = 0;
  longint avail_low_total = 0;
  longint sob_cycle [MAX_BLOCKS];
  realtime sob_time [MAX_BLOCKS];
  longint sob_cells [MAX_BLOCKS];
  longint sob_avail_low [MAX_BLOCKS];
  longint eob_cycle [MAX_BLOCKS];
  longint last_progress_cycle = 0;
  bit rst_n_low_before = 0;
  bit request_burst = 1;
  longint tready_high_cycles = 0;

  // APB state
  bit apb_lock = 0;
  bit presetn_low_before = 0;
  bit apb_checks_on = 0;
  realtime presetn_fall_time = 0;

  // Pseudo-random sources, fixed seeds
  logic [31:0] stream_random = 32'h1F2E_3D4C;
  logic [31:0] request_random = 32'h0BAD_5EED;
  logic [31:0] scan_random = 32'h7755_AA11;

  // Advance a 32-bit xorshift generator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Report an error and stop once there are too many
  function automatic void report_error(input string message);
    if (bench_over) begin
      return;
    end
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %t (cycle %0d): %s", $realtime, cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      bench_over = 1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop the run at once
  function automatic void abort_run(input string message);
    if (bench_over) begin
      return;
    end
    error_count++;
    $display("ERROR at %t (cycle %0d): %s", $realtime, cycle, message);
    bench_over = 1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Print the verdict, or return to start the run's next test
  task automatic finish_run();
    if (bench_over) begin
      return;
    end
    if (test_index < run_tests.size() - 1) begin
      $display("test %s ends at %t after %0d clk cycles with %0d errors so far", test_name, $realtime, cycle, error_count);
      return;
    end
    $display("run %s ends at %t after %0d clk cycles with %0d errors (%0d group mismatches)", run_name, $realtime, cycle,
             error_count, mismatch_count);
    bench_over = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > deadline_cycle) begin
      abort_run($sformatf("watchdog: run %s exceeded its cycle budget", test_name));
    end
  end

  // Set the run's cycle budget from now
  task automatic arm_watchdog(input longint budget);
    deadline_cycle = cycle + budget;
  endtask

  // Load a case's event and expected group files
  task automatic load_case(input string name);
    string in_path;
    string out_path;
    int block;
    int offset;
    case_name = name;
    in_path = $sformatf("%s/%s_in.hex", CASES_FOLDER, name);
    out_path = $sformatf("%s/%s_out.hex", CASES_FOLDER, name);
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = EVENT_FILL;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      groups[i] = GROUP_FILL;
    end
    $readmemh(in_path, events);
    $readmemh(out_path, groups);

    // Find the end markers
    event_count = -1;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      if (events[i] == EVENT_END) begin
        event_count = i;
        break;
      end
      if (events[i] == EVENT_FILL) begin
        break;
      end
    end
    group_count = -1;
    for (int i = 0; i < MAX_GROUPS; i++) begin
      if (groups[i] == GROUP_END) begin
        group_count = i;
        break;
      end
      if (groups[i] == GROUP_FILL) begin
        break;
      end
    end
    if (event_count <= 0 || group_count < 0) begin
      abort_run($sformatf("case %s: missing file or end marker in %s or %s", name, in_path, out_path));
    end

    // Number blocks and groups in the expected output
    block = -1;
    offset = 0;
    for (int i = 0; i < group_count; i++) begin
      if (groups[i][56]) begin
        block++;
        offset = 0;
      end
      group_block[i] = block;
      group_offset[i] = offset;
      offset++;
      if (block >= 0 && block < MAX_BLOCKS) begin
        block_groups_end[block] = i + 1;
      end
    end
    expected_blocks = block + 1;
    $display("case %s loaded: %0d events, %0d groups in %0d blocks", name, event_count, group_count, expected_blocks);
    arm_watchdog(64'(4 * (event_count + group_count) + 60000));
  endtask

  // Clear the scoreboard for a new case
  task automatic reset_scoreboard();
    expected_index = 0;
    cells_total = 0;
    groups_taken = 0;
    avail_low_total = 0;
    last_progress_cycle = cycle;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      sob_cycle[b] = -1;
      eob_cycle[b] = -1;
      header_cycle[b] = -1;
    end
  endtask

  // Clear the framing model
  function automatic void reset_framing();
    parse_state = 0;
    parse_beat = 0;
    blocks_accepted = 0;
    blocks_good = 0;
    blocks_dropped = 0;
    header_error_seen = 0;
    length_error_seen = 0;
    beats_consumed = 0;
    headers_consumed = 0;
  endfunction

  // Check a header against the shadow mode table
  function automatic bit header_bad(input logic [16:0] tuser);
    logic [4:0] channel;
    logic [9:0] index;
    logic [31:0] entry;
    logic [9:0] fec_blocks;
    logic [7:0] ti_blocks;
    channel = tuser[4:0];
    index = tuser[16:7];
    if (32'(channel) >= CHANNELS) begin
      return 1;
    end
    entry = mode_shadow[channel];
    fec_blocks = entry[17:8];
    ti_blocks = entry[31:24];
    if (!entry[0]) begin
      return 1;
    end
    if (index >= fec_blocks) begin
      return 1;
    end
    if (ti_blocks == 0 || 32'(ti_blocks) > 32'(fec_blocks)) begin
      return 1;
    end
    return 0;
  endfunction

  // Follow one consumed beat through the framing rules
  function automatic void frame_beat(input logic [16:0] tuser, input logic tlast);
    beats_consumed++;
    case (parse_state)
      0: begin
        if (headers_consumed < MAX_BLOCKS) begin
          header_cycle[headers_consumed] = cycle + 1;
        end
        headers_consumed++;
        if (header_bad(tuser)) begin
          blocks_dropped++;
          header_error_seen = 1;
          parse_state = tlast ? 0 : 2;
        end else begin
          blocks_accepted++;
          parse_beat = 0;
          parse_modulation = tuser[6:5];
          parse_rate = mode_shadow[tuser[4:0]][3:1];
          if (tlast) begin
            blocks_dropped++;
            length_error_seen = 1;
            parse_state = 0;
          end else begin
            parse_state = 1;
          end
        end
      end
      1: begin
        parse_beat++;
        if (parse_beat < BEATS_PER_BLOCK - 1) begin
          if (tlast) begin
            blocks_dropped++;
            length_error_seen = 1;
            parse_state = 0;
          end
        end else if (tlast) begin
          if (blocks_good < MAX_BLOCKS) begin
            good_modulation[blocks_good] = parse_modulation;
            good_rate[blocks_good] = parse_rate;
          end
          blocks_good++;
          parse_state = 0;
        end else begin
          blocks_dropped++;
          length_error_seen = 1;
          parse_state = 2;
        end
      end
      default: begin
        if (tlast) begin
          parse_state = 0;
        end
      end
    endcase
  endfunction

  // APB transfer on negative pclk edges, aborted when presetn falls
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted,
                              output int waits, input bit start_now = 0, input int reset_after_ns = -1);
    rdata = '0;
    slverr = 0;
    aborted = 0;
    waits = 0;
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1;
    if (!start_now) begin
      @(negedge pclk);
    end

    // Drive the setup phase
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    apb_psel = 1;
    apb_penable = 0;
    if (reset_after_ns >= 0) begin
      fork
        begin
          #(reset_after_ns);
          presetn = 0;
          presetn_fall_time = $realtime;
        end
      join_none
    end

    // Enter the access phase and wait for pready
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (!write && $isunknown(apb_prdata)) begin
          report_error($sformatf("apb_prdata has unknown bits reading 0x%03h", address));
        end
        if ($isunknown(apb_pslverr)) begin
          report_error($sformatf("apb_pslverr is unknown at 0x%03h", address));
        end
        @(negedge pclk);
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 500) begin
        abort_run($sformatf("APB transfer to 0x%03h never ended (no apb_pready in 500 pclk cycles)", address));
      end
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_lock = 0;
  endtask

  // Write a register and expect no error
  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    apb_transfer(1, address, wdata, rdata, slverr, aborted, waits);
    if (aborted) begin
      report_error($sformatf("APB write to 0x%03h aborted by presetn", address));
    end else if (slverr) begin
      report_error($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", wdata, address));
    end
    if (address >= REG_MODE && address < REG_MODE + 12'(4 * CHANNELS) && !aborted && !slverr) begin
      mode_shadow[(address - REG_MODE) >> 2] = wdata;
    end
  endtask

  // Read a register and expect no error
  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    bit aborted;
    int waits;
    apb_transfer(0, address, 32'h0, rdata, slverr, aborted, waits);
    if (aborted) begin
      report_error($sformatf("APB read of 0x%03h aborted by presetn", address));
    end else if (slverr) begin
      report_error($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
    end
  endtask

  // Read a register and compare it
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      report_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, rdata, value, mask));
    end
  endtask

  // Wait until the core side answers
  task automatic wait_core_ready();
    logic [31:0] rdata;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(REG_APB_STATUS, rdata);
      if (!rdata[0]) begin
        return;
      end
    end
    abort_run("APB_STATUS still shows the core in reset after 100 reads");
  endtask

  // Power-up reset of both domains
  task automatic reset_all();
    rst_n = 1;
    presetn = 1;
    #1;
    rst_n = 0;
    presetn = 0;
    repeat (4) @(negedge clk);
    reset_checks_on = 1;
    apb_checks_on = 1;
    request_mode = 0;
    group_count = 0;
    monitor_on = 1;
    #(2.0 * RESET_NS);
    @(negedge pclk);
    #1;
    presetn = 1;
    @(negedge clk);
    #1;
    rst_n = 1;
    repeat (3) @(negedge clk);
    unknown_checks_on = 1;
    $display("reset released at %t", $realtime);
    wait_core_ready();
  endtask

  // Idle values of every input
  initial begin
    rst_n = 1;
    presetn = 1;
    enc_tdata = '0;
    enc_tuser = '0;
    enc_tvalid = 0;
    enc_tlast = 0;
    fb_req = 0;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      mode_shadow[c] = '0;
    end
  end

  // Block position r within its TI block
  function automatic int ti_position(input logic [31:0] entry, input int index);
    int fec_blocks;
    int ti_blocks;
    int small_size;
    int big_count;
    fec_blocks = int'(entry[17:8]);
    ti_blocks = int'(entry[31:24]);
    small_size = fec_blocks / ti_blocks;
    big_count = fec_blocks % ti_blocks;
    if (index < (ti_blocks - big_count) * small_size) begin
      return index % small_size;
    end
    return (index - (ti_blocks - big_count) * small_size) % (small_size + 1);
  endfunction

  // Give a valid mode entry 1000 FEC blocks in 7 TI blocks
  function automatic logic [31:0] remap_entry(input logic [31:0] entry);
    if (!entry[0] || entry[31:24] == 0 || entry[31:24] > entry[17:8]) begin
      return entry;
    end
    return {8'd7, 6'd0, 10'd1000, entry[7:0]};
  endfunction

  // Move a header's index into the sixth TI block with the same r
  function automatic logic [16:0] remap_header(input logic [16:0] tuser);
    logic [31:0] entry;
    int position;

    // Leave a channel beyond the table alone, since at one lane an index past the
    // array's end reads another channel's entry in Verilator
    if (32'(tuser[4:0]) >= CHANNELS) begin
      return tuser;
    end
    entry = original_mode[tuser[4:0]];
    if (remap_entry(entry) == entry || int'(tuser[16:7]) >= int'(entry[17:8])) begin
      return tuser;
    end
    position = ti_position(entry, int'(tuser[16:7]));
    if (position >= 143) begin
      return tuser;
    end
    remapped_headers++;
    return {10'(857 + position), tuser[6:0]};
  endfunction

  // Present the loaded event file on the encoder stream
  task automatic drive_stream();
    int index;
    logic [47:0] word;
    int gap;
    bit at_header;
    logic [11:0] address;
    index = 0;
    at_header = 1;
    headers_presented = 0;
    @(negedge clk);
    while (index < event_count && !stream_abort) begin
      word = events[index];
      case (word[47:44])
        4'h0: begin
          // Hold the header that the run names
          if (at_header) begin
            while (headers_presented == stream_pause_header && !stream_abort) begin
              stream_held_at = headers_presented;
              @(negedge clk);
            end
            stream_held_at = -1;
            headers_presented++;
          end

          // Insert a random valid gap before the beat
          if (gaps_on) begin
            stream_random = xorshift(stream_random);
            if (int'(stream_random % 1000) < gap_permille) begin
              gap = 1 + int'((stream_random >> 10) % 6);
              enc_tvalid = 0;
              repeat (gap) @(negedge clk);
            end
          end

          // Present the beat until it is taken
          if (remap_on && at_header) begin
            word[32:16] = remap_header(word[32:16]);
          end

          // Note when a header starts to wait
          if (at_header) begin
            header_wait_cycle = cycle;
          end
          at_header = word[33];

          // Invert the data in scan mode, where no bank may take it
          enc_tdata = scan_mode ? ~word[15:0] : word[15:0];
          enc_tuser = word[32:16];
          enc_tlast = word[33];
          enc_tvalid = 1;
          while (!enc_tready && !stream_abort) begin
            @(negedge clk);
          end
          header_wait_cycle = -1;
          if (stream_abort) begin
            break;
          end
          frame_beat(word[32:16], word[33]);
          last_progress_cycle = cycle;
          @(negedge clk);
          enc_tvalid = 0;
        end
        4'h1: begin
          enc_tvalid = 0;
          address = word[43:32];

          // Remap mode entries so that headers carry large indices
          if (remap_on && address >= REG_MODE && address < REG_MODE + 12'(4 * CHANNELS)) begin
            original_mode[(address - REG_MODE) >> 2] = word[31:0];
            word[31:0] = remap_entry(word[31:0]);
          end
          apb_write(address, word[31:0]);
          @(negedge clk);
        end
        4'h2: begin
          enc_tvalid = 0;
          for (int i = 0; i < int'(word[15:0]) && !stream_abort; i++) begin
            @(negedge clk);
          end
        end
        default: begin
          abort_run($sformatf("case %s: event %0d has unknown kind (0x%012h)", case_name, index, word));
        end
      endcase
      index++;
    end
    enc_tvalid = 0;
    enc_tlast = 0;
    stream_done = 1;
  endtask

  // Compare one output group with the expected file
  function automatic void check_group(input int index);
    logic [59:0] word;
    logic [LANES-1:0] valid;
    bit bad;
    string where;
    string detail;
    word = groups[index];
    valid = word[48 +: LANES];
    bad = 0;
    detail = "";
    where = $sformatf("group %0d (block %0d, group %0d of the block)", index, group_block[index], group_offset[index]);
    if (fb_valid !== valid) begin
      bad = 1;
      detail = {detail, $sformatf(" fb_valid expected %b got %b;", valid, fb_valid)};
    end
    if (fb_sob !== word[56] || fb_eob !== word[55]) begin
      bad = 1;
      detail = {detail, $sformatf(" sob/eob expected %b%b got %b%b;", word[56], word[55], fb_sob, fb_eob)};
    end
    if (fb_channel !== word[54:50]) begin
      bad = 1;
      detail = {detail, $sformatf(" fb_channel expected %0d got %0d;", word[54:50], fb_channel)};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] expect_i;
      logic [11:0] expect_q;
      logic [11:0] got_i;
      logic [11:0] got_q;
      expect_i = word[24 + 12 * lane +: 12];
      expect_q = word[12 * lane +: 12];
      got_i = fb_i[12 * lane +: 12];
      got_q = fb_q[12 * lane +: 12];
      if (!valid[lane]) begin
        expect_i = 0;
        expect_q = 0;
      end
      if (got_i !== expect_i || got_q !== expect_q) begin
        bad = 1;
        detail = {detail, $sformatf(" lane %0d I expected %0d got %0d, Q expected %0d got %0d;", lane,
                                    $signed(expect_i), $signed(got_i), $signed(expect_q), $signed(got_q))};
      end
    end
    if (bad) begin
      mismatch_count++;
      report_error($sformatf("case %s %s mismatch:%s", case_name, where, detail));
    end
  endfunction

  // Choose this cycle's request, none once the run's limit of groups is taken
  function automatic logic next_request();
    if (request_limit >= 0 && groups_taken >= request_limit) begin
      return 0;
    end
    case (request_mode)
      1: return 1;
      2: begin
        request_random = xorshift(request_random);
        if (request_random[31:27] == 0) begin
          request_burst = !request_burst;
        end
        if (request_burst) begin
          return request_random[9:0] < 10'd900;
        end
        return request_random[9:0] < 10'd200;
      end
      default: return 0;
    endcase
  endfunction

  // Count the expected groups of the blocks whose last beat has been taken
  // The framing model counts a block at the falling edge before its last beat is taken, so the
  // count may run one clock early, which only loosens the check.
  function automatic longint received_groups();
    if (blocks_good <= 0 || expected_blocks <= 0) begin
      return 0;
    end
    if (blocks_good >= expected_blocks) begin
      return longint'(group_count);
    end
    return longint'(block_groups_end[blocks_good - 1]);
  endfunction

  // Frame builder and scoreboard, one step per clock at the falling edge
  always @(negedge clk) begin
    if (monitor_on && !bench_over) begin
      if (enc_tready === 1'b1) begin
        tready_high_cycles++;
      end

      if (!rst_n) begin
        // Check that nothing is offered while the core is in reset
        if (reset_checks_on && rst_n_low_before) begin
          if (enc_tready !== 1'b0) begin
            report_error("enc_tready is not low during rst_n");
          end
          if (fb_avail !== 1'b0) begin
            report_error("fb_avail is not low during rst_n");
          end
          if (fb_valid !== '0 || fb_i !== '0 || fb_q !== '0 || fb_sob !== 1'b0 || fb_eob !== 1'b0 || fb_channel !== '0) begin
            report_error("fb outputs are not 0 during rst_n");
          end
        end
        served_history = '0;
        fb_req = next_request();
        rst_n_low_before = 1;
      end else begin
        rst_n_low_before = 0;

        // Check for unknown outputs
        if (unknown_checks_on) begin
          if ($isunknown({enc_tready, fb_avail, fb_valid, fb_i, fb_q, fb_sob, fb_eob, fb_channel})) begin
            report_error("unknown bits on enc_tready or fb outputs");
          end
        end

        // Check this cycle against the request six clocks earlier
        if (served_history[LATENCY-1]) begin
          if (expected_index >= group_count) begin
            report_error($sformatf("case %s: a served request gave output beyond the %0d expected groups (fb_valid %b)",
                                   case_name, group_count, fb_valid));
          end else begin
            if (fb_valid === '0) begin
              report_error($sformatf("case %s: request served %0d clocks earlier gave no cells (group %0d, block %0d)",
                                     case_name, LATENCY, expected_index, group_block[expected_index]));
            end
            check_group(expected_index);
            if (groups[expected_index][56]) begin
              sob_cycle[group_block[expected_index]] = cycle;
              sob_time[group_block[expected_index]] = $realtime;
              sob_cells[group_block[expected_index]] = cells_total;
              sob_avail_low[group_block[expected_index]] = avail_low_total;
            end
            if (groups[expected_index][55]) begin
              eob_cycle[group_block[expected_index]] = cycle;
              $display("block %0d out (channel %0d, %0d groups) at cycle %0d", group_block[expected_index],
                       groups[expected_index][54:50], group_offset[expected_index] + 1, cycle);
            end
            expected_index++;
            last_progress_cycle = cycle;
          end
          cells_total = cells_total + longint'($countones(fb_valid));
        end else begin
          if (fb_valid !== '0 || fb_i !== '0 || fb_q !== '0 || fb_sob !== 1'b0 || fb_eob !== 1'b0 || fb_channel !== '0) begin
            report_error($sformatf("output without a served request %0d clocks earlier: fb_valid %b sob %b eob %b channel %0d",
                                   LATENCY, fb_valid, fb_sob, fb_eob, fb_channel));
          end
        end
        if (fb_avail !== 1'b1) begin
          avail_low_total++;
        end

        // Check that fb_avail promises only groups of blocks already received whole
        if (fb_avail === 1'b1 && groups_taken >= received_groups()) begin
          report_error($sformatf("case %s: fb_avail is high with all %0d groups of the %0d blocks received so far taken",
                                 case_name, groups_taken, blocks_good));
        end

        // Make this cycle's request
        fb_req = next_request();
        served_history = {served_history[LATENCY-2:0], fb_req & (fb_avail === 1'b1)};
        if (fb_req && fb_avail === 1'b1) begin
          groups_taken++;
        end
      end

      if (expected_index < group_count && cycle - last_progress_cycle > STALL_LIMIT) begin
        abort_run($sformatf("case %s stalled: no beat taken and no group out for %0d clocks (group %0d of %0d)",
                            case_name, STALL_LIMIT, expected_index, group_count));
      end
    end else if (!monitor_on) begin
      fb_req = 0;
      served_history = '0;
    end
  end

  // Check that the clk-domain outputs change only at a rising clk edge
  // Every output is a flop, so fb_avail cannot follow fb_req, which the bench changes at the
  // falling edge. Only the asynchronous start of rst_n may change them elsewhere.
  realtime clk_rise_time = -1.0;
  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(fb_avail or fb_valid or fb_i or fb_q or fb_sob or fb_eob or fb_channel or enc_tready) begin
    if (unknown_checks_on && !bench_over && rst_n === 1'b1 && $realtime != clk_rise_time) begin
      report_error($sformatf("clk-domain outputs changed at %t, away from a rising clk edge (fb_avail %b, fb_req %b)",
                             $realtime, fb_avail, fb_req));
    end
  end

  // APB reset and unknown checks, at the falling pclk edge
  always @(negedge pclk) begin
    if (apb_checks_on && !bench_over) begin
      if (!presetn) begin
        if (presetn_low_before && apb_pready !== 1'b0) begin
          report_error("apb_pready is not low during presetn");
        end
        presetn_low_before = 1;
      end else begin
        presetn_low_before = 0;
        if (unknown_checks_on && $isunknown({apb_pready, apb_pslverr})) begin
          report_error("unknown bits on apb_pready or apb_pslverr");
        end
        if (unknown_checks_on && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
          report_error("unknown bits on apb_prdata with apb_pready high");
        end
      end
    end
  end

  // Shift group checker
  // With scan_en high each group is clocked on one edge in four, so an output that a flop drives
  // changes only on the edges of that flop's group. Chains 4g to 4g+3 belong to group g and the
  // APB side to group 3. The other outputs take the group of their first change in shift and
  // must keep it. The phase model holds after a reset taken in scan mode, where rst_n clears
  // the phase counter and the first edge after rst_n rises clocks group 0.
  localparam int WATCHED = 9;
  bit stagger_checks_on = 0;
  int stagger_phase = 0;
  int stagger_group = -1;
  bit stagger_shift_edge = 0;
  int watched_group [WATCHED];
  longint watched_changes [WATCHED];
  logic [63:0] watched_last [WATCHED];

  // Collect each watched set of outputs
  function automatic logic [63:0] watched_outputs(input int index);
    case (index)
      0: return 64'(scan_out[3:0]);
      1: return 64'(scan_out[7:4]);
      2: return 64'(scan_out[11:8]);
      3: return 64'(scan_out[15:12]);
      4: return 64'({apb_prdata, apb_pready, apb_pslverr});
      5: return 64'(enc_tready);
      6: return 64'({fb_i[11:0], fb_q[11:0]});
      7: return 64'({fb_i[12 * (LANES - 1) +: 12], fb_q[12 * (LANES - 1) +: 12]});
      default: return 64'({fb_avail, fb_valid, fb_sob, fb_eob, fb_channel});
    endcase
  endfunction

  // Name each watched set
  function automatic string watched_name(input int index);
    case (index)
      0, 1, 2, 3: return $sformatf("scan_out[%0d:%0d]", 4 * index + 3, 4 * index);
      4: return "the APB outputs";
      5: return "enc_tready";
      6: return "lane 0 of fb_i and fb_q";
      7: return $sformatf("lane %0d of fb_i and fb_q", LANES - 1);
      default: return "fb_avail and the fb_ flags";
    endcase
  endfunction

  // Give each set its group from the specification, or none yet
  function automatic void clear_watched();
    for (int index = 0; index < WATCHED; index++) begin
      watched_group[index] = (index < 4) ? index : ((index == 4) ? 3 : -1);
      watched_changes[index] = 0;
    end
  endfunction

  // Report a group clock fault and stop
  function automatic void stagger_fault(input string message);
    if (bench_over) begin
      return;
    end
    error_count++;
    $display("ERROR at %t (cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    bench_over = 1;
    $error("%s", message);
  endfunction

  // Follow the phase counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stagger_phase = 0;
      stagger_group = -1;
    end else begin
      stagger_group = stagger_phase;
      stagger_shift_edge = scan_en === 1'b1;
      stagger_phase = (stagger_phase + 1) % 4;
    end
  end

  // Check the sets that changed on the last edge
  always @(negedge clk) begin
    for (int index = 0; index < WATCHED; index++) begin
      logic [63:0] outputs;
      outputs = watched_outputs(index);
      if (stagger_checks_on && !bench_over && rst_n && stagger_group >= 0 && outputs !== watched_last[index]) begin
        watched_changes[index]++;
        if (stagger_shift_edge && watched_group[index] < 0) begin
          watched_group[index] = stagger_group;
          $display("shift: %s first changed on an edge of group %0d", watched_name(index), stagger_group);
        end else if (stagger_shift_edge && watched_group[index] != stagger_group) begin
          stagger_fault($sformatf("shift: %s of group %0d changed on an edge that clocks group %0d", watched_name(index),
                                  watched_group[index], stagger_group));
        end
      end
      watched_last[index] = outputs;
    end
  end

  // Start a loaded case on the stream with the given request pattern
  task automatic start_case(input int mode, input longint limit = -1);
    reset_scoreboard();
    reset_framing();
    request_mode = mode;
    request_limit = limit;
    monitor_on = 1;

    // Wait for an aborted stream to stop before starting the next
    wait (stream_done);
    stream_abort = 0;
    stream_done = 0;
    apb_write(REG_CTRL, 32'h1);
    fork
      drive_stream();
    join_none
  endtask

  // Wait until every expected group is out, then check that nothing follows
  task automatic finish_case();
    wait (stream_done && expected_index >= group_count);
    repeat (LATENCY + 6) @(negedge clk);
    if (blocks_good != expected_blocks) begin
      report_error($sformatf("case %s: the stream holds %0d well-formed blocks by the specification's framing rules, the expected file %0d",
                             case_name, blocks_good, expected_blocks));
    end
    $display("case %s done: %0d groups in %0d blocks matched, %0d beats taken", case_name, expected_index,
             expected_blocks, beats_consumed);
  endtask

  // Check the block counters and status after a drained case
  task automatic check_counters(input int blocks_out, input int dropped);
    logic [31:0] value;
    apb_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'(blocks_out), "BLOCKS_OUT");
    apb_expect(REG_BLOCKS_DROPPED, 32'hFFFF_FFFF, 32'(dropped), "BLOCKS_DROPPED");
    apb_read(REG_BLOCKS_IN, value);
    $display("BLOCKS_IN reads %0d (%0d headers accepted, %0d complete blocks)", value, blocks_accepted, blocks_good);
    if (value != 32'(blocks_accepted) && value != 32'(blocks_good)) begin
      report_error($sformatf("BLOCKS_IN reads %0d, expected %0d accepted headers or %0d complete blocks", value,
                             blocks_accepted, blocks_good));
    end
  endtask

  // Cells per lane per 1000 clocks between two blocks' first groups
  function automatic int rate_permille(input int first, input int last);
    longint cells;
    longint clocks;
    cells = sob_cells[last] - sob_cells[first];
    clocks = sob_cycle[last] - sob_cycle[first];
    if (clocks <= 0) begin
      return 0;
    end
    return int'((cells * 1000) / (longint'(LANES) * clocks));
  endfunction

  // Check the output rate over every run of blocks of one modulation
  task automatic check_modulation_rates();
    string names [4];
    int first;
    int last;
    longint low_clocks;
    names[0] = "qpsk";
    names[1] = "qam16";
    names[2] = "qam64";
    names[3] = "qam256";
    first = 0;
    for (int b = 1; b <= expected_blocks; b++) begin
      if (b == expected_blocks || good_modulation[b] != good_modulation[first]) begin
        last = b - 1;

        // Skip two blocks for the pipeline to fill
        if (last - first >= 4) begin
          low_clocks = sob_avail_low[last] - sob_avail_low[first + 2];
          $display("%s blocks %0d to %0d: %0d per mille, fb_avail low for %0d clocks", names[good_modulation[first]],
                   first + 2, last, rate_permille(first + 2, last), low_clocks);
          $display("FIGURE rate_%s_permille %0d", names[good_modulation[first]], rate_permille(first + 2, last));
          if (low_clocks > longint'(4 * (last - first - 2))) begin
            report_error($sformatf("fb_avail was low for %0d clocks over %0d blocks of sustained %s traffic", low_clocks,
                                   last - first - 2, names[good_modulation[first]]));
          end
        end
        first = b;
      end
    end
  endtask

  // Two 256-QAM blocks and a QPSK block after an idle gap
  task automatic run_smoke();
    longint start_cycle;
    reset_all();
    load_case("smoke");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // Sustained 256-QAM workload
  task automatic run_workload();
    longint start_cycle;
    int last;
    int permille;
    longint low_clocks;
    reset_all();
    load_case("workload_256qam");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    last = expected_blocks - 1;
    if (expected_blocks < 5) begin
      report_error("workload case has fewer than 5 blocks, no steady window");
    end else begin
      permille = rate_permille(2, last);
      low_clocks = sob_avail_low[last] - sob_avail_low[2];
      $display("steady window blocks 2 to %0d: cycles %0d to %0d, fb_avail low for %0d clocks", last,
               sob_cycle[2], sob_cycle[last], low_clocks);
      $display("FIGURE cell_rate_permille %0d", permille);
      $display("FIGURE steady_start_ns %0d", longint'(sob_time[2]));
      $display("FIGURE steady_end_ns %0d", longint'(sob_time[last]));

      // Sustained traffic keeps fb_avail high but for a few clocks per block
      if (low_clocks > longint'(4 * (last - 2))) begin
        report_error($sformatf("fb_avail was low for %0d clocks over %0d blocks of sustained 256-QAM traffic",
                               low_clocks, last - 2));
      end
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // Every mode, then mode-table writes with blocks in flight
  task automatic run_modes();
    longint start_cycle;
    reset_all();
    load_case("modes");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    check_modulation_rates();
    check_counters(expected_blocks, blocks_dropped);

    // Clear the counters and follow with the table changes
    apb_write(REG_CTRL, 32'h0000_0005);
    load_case("table_change");
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, blocks_dropped);
    finish_run();
  endtask

  // TI block edges, then positions r in the hundreds on high channels
  task automatic run_ti_boundary();
    longint start_cycle;
    reset_all();
    load_case("ti_boundary");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    check_modulation_rates();
    check_counters(expected_blocks, blocks_dropped);

    // Clear the counters and follow with the large indices
    apb_write(REG_CTRL, 32'h0000_0005);
    load_case("large_index");
    start_case(1);
    finish_case();
    check_modulation_rates();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, blocks_dropped);
    finish_run();
  endtask

  // Name a header's modulation code
  function automatic string modulation_name(input logic [1:0] modulation);
    case (modulation)
      2'd0: return "QPSK";
      2'd1: return "16-QAM";
      2'd2: return "64-QAM";
      default: return "256-QAM";
    endcase
  endfunction

  // Print each block's wait for its first group from the previous block's last
  task automatic report_block_waits();
    for (int b = 0; b < expected_blocks && b < MAX_BLOCKS; b++) begin
      longint wait_clocks;
      wait_clocks = (b == 0) ? 0 : sob_cycle[b] - eob_cycle[b - 1] - 1;
      $display("block %0d: %s at rate code %0d, first group at cycle %0d, last at %0d, waited %0d clocks", b,
               modulation_name(good_modulation[b]), good_rate[b], sob_cycle[b], eob_cycle[b], wait_clocks);
    end
  endtask

  // Alternating 256-QAM and QPSK
  // The window runs from the first group of block 2 to the first group of block 10, so it
  // holds the cells of blocks 2 to 9 and every wait between them, four whole 256-QAM and
  // QPSK periods. Blocks 0 and 1 are left out because they meet empty buffers, and blocks 10
  // and 11 keep the stream busy until the window has ended.
  task automatic run_mixed();
    longint start_cycle;
    int last;
    reset_all();
    load_case("mixed");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    report_block_waits();
    last = MIXED_FIRST + MIXED_BLOCKS;
    if (expected_blocks < last + 2) begin
      report_error($sformatf("mixed case has %0d blocks, fewer than the %0d that the window and its tail need",
                             expected_blocks, last + 2));
    end else begin
      for (int b = MIXED_FIRST; b < last; b++) begin
        logic [1:0] modulation;
        modulation = (b % 2 == 0) ? 2'd3 : 2'd0;
        if (good_modulation[b] != modulation) begin
          report_error($sformatf("mixed case block %0d is %s, not %s", b, modulation_name(good_modulation[b]),
                                 modulation_name(modulation)));
        end
      end
      $display("mixed window: blocks %0d to %0d, %0d cells from cycle %0d to cycle %0d", MIXED_FIRST, last - 1,
               sob_cells[last] - sob_cells[MIXED_FIRST], sob_cycle[MIXED_FIRST], sob_cycle[last]);
      $display("FIGURE mixed_rate_permille %0d", rate_permille(MIXED_FIRST, last));
      check_mixed_waits();
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // Measure the longest wait from block 2 on, and hold it with four cell slots
  // With write-ahead every block from block 2 on is complete before the lanes reach it, so
  // its first group follows the last group of the block before.
  task automatic check_mixed_waits();
    longint longest;
    int worst_block;
    longest = 0;
    worst_block = MIXED_FIRST;
    for (int b = MIXED_FIRST; b < expected_blocks && b < MAX_BLOCKS; b++) begin
      longint wait_clocks;
      wait_clocks = sob_cycle[b] - eob_cycle[b - 1] - 1;
      if (wait_clocks > longest) begin
        longest = wait_clocks;
        worst_block = b;
      end
    end
    $display("FIGURE mixed_wait_max_clocks %0d", longest);
    if (CELL_SLOTS == 4 && longest > MIXED_WAIT_LIMIT) begin
      report_error($sformatf("mixed case block %0d waited %0d clocks after the block before, more than %0d with four cell slots",
                             worst_block, longest, MIXED_WAIT_LIMIT));
    end
  endtask

  // Sustained 256-QAM with a cell shift that changes from block to block
  task automatic run_write_spread();
    longint start_cycle;
    start_cycle = cycle;
    check_spread_case("write_spread_index");
    check_spread_case("write_spread_channels");
    if (test_index == 0) begin
      $display("FIGURE cycles %0d", cycle - start_cycle);
    end
    finish_run();
  endtask

  // Run one case from reset and hold its rate and its waits from block 2 on
  task automatic check_spread_case(input string name);
    int last;
    int permille;
    longint longest;
    begin_test("write_spread");
    load_case(name);
    start_case(1);
    finish_case();
    report_block_waits();

    // Check that the case is the twelve 256-QAM blocks that the window needs
    if (expected_blocks != SPREAD_BLOCKS) begin
      report_error($sformatf("case %s has %0d blocks, not the %0d of the rate window", name, expected_blocks, SPREAD_BLOCKS));
      return;
    end
    for (int b = 0; b < SPREAD_BLOCKS; b++) begin
      if (good_modulation[b] != 2'd3) begin
        report_error($sformatf("case %s block %0d is %s, not 256-QAM", name, b, modulation_name(good_modulation[b])));
      end
    end

    // Measure the rate from the first group of block 2 to that of the last block
    last = SPREAD_BLOCKS - 1;
    permille = rate_permille(SPREAD_FIRST, last);
    $display("%s window: blocks %0d to %0d, %0d cells from cycle %0d to cycle %0d, fb_avail low for %0d clocks", name,
             SPREAD_FIRST, last - 1, sob_cells[last] - sob_cells[SPREAD_FIRST], sob_cycle[SPREAD_FIRST], sob_cycle[last],
             sob_avail_low[last] - sob_avail_low[SPREAD_FIRST]);
    $display("FIGURE %s_rate_permille %0d", name, permille);
    if (permille < SPREAD_RATE_GOAL) begin
      report_error($sformatf("case %s: rate %0d cells per lane per 1000 clocks from block %0d to block %0d, under %0d",
                             name, permille, SPREAD_FIRST, last, SPREAD_RATE_GOAL));
    end

    // Check each wait after the last group of the block before
    longest = 0;
    for (int b = SPREAD_FIRST; b < SPREAD_BLOCKS; b++) begin
      longint wait_clocks;
      wait_clocks = sob_cycle[b] - eob_cycle[b - 1] - 1;
      longest = wait_clocks > longest ? wait_clocks : longest;
      if (wait_clocks > SPREAD_WAIT_LIMIT) begin
        report_error($sformatf("case %s: block %0d waited %0d clocks after the last group of block %0d, more than %0d",
                               name, b, wait_clocks, b - 1, SPREAD_WAIT_LIMIT));
      end
    end
    $display("FIGURE %s_wait_max_clocks %0d", name, longest);
    check_counters(expected_blocks, 0);
  endtask

  // Random modulations, rates, channels and TI settings back to back
  // The model writes one case per seed. The rate runs from the first group of block 2 to the
  // first group of the last block, as in the workload.
  task automatic run_random();
    int seed;
    int last;
    int rates;
    bit [3:0] modulations;
    bit [7:0] rate_seen;
    longint start_cycle;
    if (!$value$plusargs("seed=%d", seed)) begin
      abort_run("run random needs +seed=N, the seed of a case written by model/gen_vectors.py random_N");
      return;
    end
    $display("random case seed %0d", seed);
    reset_all();
    load_case($sformatf("random_%0d", seed));
    start_cycle = cycle;
    start_case(1);
    finish_case();
    report_block_waits();

    // Check that the case covers every modulation and several rates
    modulations = '0;
    rate_seen = '0;
    for (int b = 0; b < expected_blocks && b < MAX_BLOCKS; b++) begin
      modulations[good_modulation[b]] = 1;
      rate_seen[good_rate[b]] = 1;
    end
    rates = $countones(rate_seen);
    $display("random case seed %0d: %0d blocks, modulations %b, %0d code rates", seed, expected_blocks, modulations, rates);
    if (modulations != 4'b1111 || rates < 4) begin
      report_error($sformatf("random case seed %0d covers modulations %b and %0d rates, short of all four and four rates",
                             seed, modulations, rates));
    end
    last = expected_blocks - 1;
    if (last <= 2) begin
      report_error("random case has too few blocks for a rate window");
    end else begin
      $display("random window: blocks 2 to %0d, cycles %0d to %0d", last - 1, sob_cycle[2], sob_cycle[last]);
      $display("FIGURE random_rate_permille %0d", rate_permille(2, last));
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // Stream gaps and request gaps
  task automatic run_backpressure();
    longint start_cycle;
    int value;
    if ($value$plusargs("seed=%d", value)) begin
      stream_random = 32'(value) ^ 32'h1F2E_3D4C;
      request_random = 32'(value) ^ 32'h0BAD_5EED;
    end
    reset_all();
    load_case("modes");
    gaps_on = 1;
    gap_permille = 150;
    remap_on = 1;
    start_cycle = cycle;
    start_case(2);
    finish_case();
    $display("%0d headers moved to indices 857 and up in a frame of 1000 FEC blocks in 7 TI blocks", remapped_headers);
    if (remapped_headers != expected_blocks) begin
      report_error($sformatf("only %0d of %0d headers were moved to large indices", remapped_headers, expected_blocks));
    end
    remap_on = 0;
    check_slot_gap();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finish_run();
  endtask

  // Fill every slot in a request gap, request BIST there, then let traffic resume
  // With no request the block takes a block into each cell slot and one into each bit slot,
  // so the first header refused is the one after those, and none is refused earlier.
  task automatic check_slot_gap();
    logic [31:0] value;
    int polls;
    int headers_before;
    int taken_in_gap;
    apb_write(REG_CTRL, 32'h0000_0005);
    load_case("slot_gap");
    start_case(2, 0);

    // Wait for a header that stays refused
    wait ((header_wait_cycle >= 0 && cycle - header_wait_cycle >= SLOT_GAP_CLOCKS) || stream_done);
    if (stream_done) begin
      abort_run($sformatf("slot gap: all %0d headers were taken with no request", headers_consumed));
    end
    taken_in_gap = headers_consumed;
    $display("slot gap: header %0d refused for %0d clocks at cycle %0d, %0d complete blocks, no group taken",
             headers_consumed, SLOT_GAP_CLOCKS, cycle, blocks_good);
    $display("FIGURE gap_blocks_taken %0d", taken_in_gap);
    if (taken_in_gap != CELL_SLOTS + 2) begin
      report_error($sformatf("slot gap: %0d blocks taken before a header was refused, expected %0d for %0d cell slots and 2 bit slots",
                             taken_in_gap, CELL_SLOTS + 2, CELL_SLOTS));
    end

    // Request BIST with every slot busy
    apb_write(REG_CTRL, 32'h3);
    apb_read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      report_error($sformatf("slot gap: STATUS reads 0x%08h after the BIST request, expected busy", value));
    end

    // Resume the requests, so that the buffered blocks drain before BIST
    request_limit = -1;
    polls = 0;
    forever begin
      headers_before = headers_consumed;
      apb_read(REG_STATUS, value);
      polls++;
      if (!value[0]) begin
        break;
      end
      if (headers_before != taken_in_gap) begin
        report_error($sformatf("slot gap: header %0d was taken while BIST was busy", headers_before - 1));
      end
      if (polls > 2000) begin
        abort_run("slot gap: BIST never finished after the drain");
      end
      repeat (20) @(negedge pclk);
    end
    $display("slot gap: BIST done after %0d status reads at cycle %0d, %0d groups taken", polls, cycle, groups_taken);
    if (value[1] !== 1'b1 || value[2] !== 1'b0) begin
      report_error($sformatf("slot gap: STATUS after BIST reads 0x%08h, expected done and no fail", value));
    end
    if (groups_taken < longint'(block_groups_end[taken_in_gap - 1])) begin
      report_error($sformatf("slot gap: BIST ended with %0d groups taken, before the %0d of the buffered blocks",
                             groups_taken, block_groups_end[taken_in_gap - 1]));
    end

    // Check the rest bit-exact
    finish_case();
    check_counters(expected_blocks, 0);
  endtask

  // Header and length errors
  task automatic run_bad_headers();
    longint start_cycle;
    logic [31:0] value;
    reset_all();
    load_case("bad_headers");
    start_cycle = cycle;
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("framing: %0d headers, %0d accepted, %0d complete, %0d dropped, header error %0d, length error %0d",
             headers_consumed, blocks_accepted, blocks_good, blocks_dropped, header_error_seen, length_error_seen);
    if (blocks_dropped == 0) begin
      report_error("bad_headers case drops no block");
    end
    check_counters(expected_blocks, blocks_dropped);

    // Check the sticky error bits and clear them
    apb_read(REG_STATUS, value);
    $display("STATUS reads 0x%08h", value);
    if (value[3] !== header_error_seen || value[4] !== length_error_seen) begin
      report_error($sformatf("STATUS header/length error bits read %b%b, expected %b%b", value[3], value[4],
                             header_error_seen, length_error_seen));
    end
    if (value[5] !== 1'b1) begin
      report_error("STATUS datapath idle bit is 0 after the case drained");
    end
    if (value[31:6] !== '0) begin
      report_error("STATUS reserved bits are not 0");
    end
    apb_write(REG_STATUS, 32'h0000_0018);
    apb_expect(REG_STATUS, 32'h0000_0018, 32'h0, "STATUS error bits after write-1-to-clear");

    // Clear the counters
    apb_write(REG_CTRL, 32'h0000_0005);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after clear counters");
    apb_expect(REG_BLOCKS_IN, 32'hFFFF_FFFF, 32'h0, "BLOCKS_IN after clear");
    apb_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, "BLOCKS_OUT after clear");
    apb_expect(REG_BLOCKS_DROPPED, 32'hFFFF_FFFF, 32'h0, "BLOCKS_DROPPED after clear");
    check_register_map();
    finish_run();
  endtask

  // Check fixed values, reserved bits and unmapped offsets
  task automatic check_register_map();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    apb_transfer(0, REG_ID, 32'h0, rdata, slverr, aborted, waits);
    if (rdata !== ID_VALUE || slverr || waits != 0) begin
      report_error($sformatf("ID reads 0x%08h (pslverr %0d, %0d wait states), expected 0x%08h with no wait state",
                             rdata, slverr, waits, ID_VALUE));
    end
    apb_transfer(0, 12'h008, 32'h0, rdata, slverr, aborted, waits);
    if (!slverr || rdata !== 32'h0) begin
      report_error($sformatf("read of unmapped offset 0x008 gave pslverr %0d, prdata 0x%08h", slverr, rdata));
    end
    apb_transfer(1, 12'h180, 32'hFFFF_FFFF, rdata, slverr, aborted, waits);
    if (!slverr) begin
      report_error("write to 0x180 (beyond the mode table) gave no pslverr");
    end
    apb_write(REG_MODE + 12'(4 * (CHANNELS - 1)), 32'hFFFF_FFFF);
    apb_expect(REG_MODE + 12'(4 * (CHANNELS - 1)), 32'hFFFF_FFFF, MODE_MASK, "MODE[31] with every bit written");
    apb_write(REG_MODE + 12'(4 * (CHANNELS - 1)), 32'h0);
  endtask

  // BIST behind traffic, then from idle in function and capture mode
  task automatic run_bist();
    logic [31:0] value;
    longint start_cycle;
    longint ready_count;
    longint bist_start_cycle;
    int polls;
    bit seen_busy;
    reset_all();
    load_case("smoke");
    start_cycle = cycle;
    start_case(1);

    // Request BIST while the second block is coming in
    wait (beats_consumed >= BEATS_PER_BLOCK + 300);
    $display("BIST requested at beat %0d, cycle %0d", beats_consumed, cycle);
    apb_write(REG_CTRL, 32'h3);
    polls = 0;
    seen_busy = 0;
    forever begin
      int headers_before;
      headers_before = headers_consumed;
      apb_read(REG_STATUS, value);
      polls++;
      if (value[0]) begin
        seen_busy = 1;

        // A busy reading proves the core was busy after the read started
        if (headers_before > 2) begin
          report_error($sformatf("block %0d was taken while BIST was still busy", headers_before - 1));
        end
      end else begin
        break;
      end
      if (polls > 400) begin
        abort_run("BIST never finished");
      end
      repeat (20) @(negedge pclk);
    end
    if (!seen_busy) begin
      report_error("STATUS never showed BIST busy after the request");
    end
    if (value[1] !== 1'b1 || value[2] !== 1'b0) begin
      report_error($sformatf("STATUS after BIST reads 0x%08h, expected done and no fail", value));
    end
    $display("BIST behind traffic done after %0d status reads, cycle %0d", polls, cycle);
    finish_case();

    // Check the wait for the drain
    if (header_cycle[2] < 0 || eob_cycle[1] < 0 || header_cycle[2] <= eob_cycle[1] - LATENCY) begin
      report_error($sformatf("block 2 was taken at cycle %0d, before block 1 left the buffers (last group at cycle %0d)",
                             header_cycle[2], eob_cycle[1]));
    end
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL");

    // Run BIST from idle
    $display("BIST from idle at cycle %0d", cycle);
    bist_start_cycle = cycle;
    apb_write(REG_CTRL, 32'h3);
    ready_count = tready_high_cycles;
    apb_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0) begin
      report_error($sformatf("STATUS right after the idle BIST request reads 0x%08h, expected busy and not done", value));
    end
    if (tready_high_cycles != ready_count) begin
      report_error("enc_tready was high while BIST was busy");
    end
    polls = 0;
    forever begin
      repeat (20) @(negedge pclk);
      apb_read(REG_STATUS, value);
      polls++;
      if (!value[0]) begin
        break;
      end
      if (polls > 400) begin
        abort_run("idle BIST never finished");
      end
    end
    if (value[1] !== 1'b1 || value[2] !== 1'b0) begin
      report_error($sformatf("STATUS after idle BIST reads 0x%08h, expected done and no fail", value));
    end

    // Check that March C- had time for its ten operations on 256 words
    if (cycle - bist_start_cycle < 2560) begin
      report_error($sformatf("idle BIST finished within %0d clocks, less than ten operations on 256 words",
                             cycle - bist_start_cycle));
    end
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after idle BIST");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after BIST (bist_start reads 0)");
    $display("BIST from idle done at cycle %0d", cycle);
    check_scan_bist();

    // Run traffic again
    load_case("smoke");
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finish_run();
  endtask

  // Run BIST in capture mode and expect every macro reported failed
  // The collars hold every macro's test enable low in scan mode, so no macro can be read.
  task automatic run_capture_bist();
    logic [31:0] value;
    bit slverr;
    int polls;
    set_scan_mode(1);
    apb_test_transfer(1, REG_CTRL, 32'h3, value, slverr);
    polls = 0;
    do begin
      repeat (100) @(negedge clk);
      apb_test_transfer(0, REG_STATUS, 32'h0, value, slverr);
      polls++;
    end while (value[0] === 1'b1 && polls < 100);
    $display("BIST in capture mode ends after %0d status reads, STATUS 0x%08h", polls, value);
    if (value[1] !== 1'b1 || value[2] !== 1'b1) begin
      report_error($sformatf("STATUS after BIST in capture mode reads 0x%08h, expected done and fail", value));
    end
    apb_test_transfer(0, REG_BIST_FAIL, 32'h0, value, slverr);
    if (value !== BIST_ALL_FAILED) begin
      report_error($sformatf("BIST_FAIL after BIST in capture mode reads 0x%08h, expected all %0d macros failed", value,
                             8 + 4 * LANES));
    end
    set_scan_mode(0);
  endtask

  // Run BIST in capture mode, then again in function mode
  // The BIST in function mode must clear the flags of the one in capture mode.
  task automatic check_scan_bist();
    logic [31:0] value;
    int polls;
    run_capture_bist();

    // Check that a BIST in function mode passes again
    apb_write(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      repeat (20) @(negedge pclk);
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[0] === 1'b1 && polls < 400);
    if (value[1] !== 1'b1 || value[2] !== 1'b0) begin
      report_error($sformatf("STATUS after BIST back in function mode reads 0x%08h, expected done and no fail", value));
    end
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after BIST back in function mode");
  endtask

  // Assert rst_n, and presetn if asked, 1 ns before a rising pclk edge
  task automatic pulse_core_reset(input bit with_apb);
    @(negedge pclk);
    #(PCLK_PERIOD_NS / 2.0 - 1.0);
    rst_n = 0;
    if (with_apb) begin
      presetn = 0;
    end
    stream_abort = 1;
    $display("reset asserted at %t, cycle %0d, after %0d matching groups", $realtime, cycle, expected_index);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    realtime asserted;
    longint start_cycle;
    logic [31:0] late_value;
    bit late_error;
    reset_all();
    load_case("smoke");
    start_cycle = cycle;
    start_case(1);
    wait (expected_index >= 700);
    pulse_core_reset(0);
    asserted = $realtime;

    // Access APB_STATUS, a core register and ID back to back during the reset
    #(50.0);
    apb_transfer(0, REG_APB_STATUS, 32'h0, rdata, slverr, aborted, waits);
    if (slverr || rdata[0] !== 1'b1) begin
      report_error($sformatf("APB_STATUS during core reset reads 0x%08h with pslverr %0d", rdata, slverr));
    end
    apb_transfer(1, REG_MODE + 12'h14, 32'h0703_0A01, rdata, slverr, aborted, waits, 1);
    if (!slverr || aborted) begin
      report_error($sformatf("write to MODE[5] during core reset ended with pslverr %0d", slverr));
    end
    apb_transfer(0, REG_ID, 32'h0, rdata, slverr, aborted, waits, 1);
    if (slverr || rdata !== ID_VALUE) begin
      report_error($sformatf("ID during core reset reads 0x%08h with pslverr %0d", rdata, slverr));
    end
    if ($realtime >= asserted + RESET_NS) begin
      report_error("the APB accesses during core reset outlasted the reset");
    end

    // Release after the minimum length and write in the first pclk cycle
    if ($realtime < asserted + RESET_NS) begin
      #(asserted + RESET_NS - $realtime);
    end
    rst_n = 1;
    $display("core reset released at %t", $realtime);
    apb_transfer(1, REG_MODE + 12'h18, 32'h0302_0C01, rdata, slverr, aborted, waits, 1);
    late_error = slverr;
    $display("write in the first cycle after core reset ended with pslverr %0d after %0d wait states", slverr, waits);

    // Check that the core came out cleared
    wait_core_ready();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    apb_expect(REG_BLOCKS_IN, 32'hFFFF_FFFF, 32'h0, "BLOCKS_IN after core reset");
    apb_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, "BLOCKS_OUT after core reset");
    apb_expect(REG_MODE + 12'h14, 32'hFFFF_FFFF, 32'h0, "MODE[5] written during core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      if (mode_shadow[c] != 0 && c != 6) begin
        apb_expect(REG_MODE + 12'(4 * c), 32'hFFFF_FFFF, 32'h0, $sformatf("MODE[%0d] after core reset", c));
      end
      mode_shadow[c] = 0;
    end
    late_value = late_error ? 32'h0 : 32'h0302_0C01;
    apb_expect(REG_MODE + 12'h18, 32'hFFFF_FFFF, late_value, "MODE[6] written in the first cycle after core reset");
    apb_write(REG_MODE + 12'h18, 32'h0);

    // Run the smoke case again from its start
    load_case("smoke");
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    check_reset_under_read();
    finish_run();
  endtask

  // Core reset while a core-register read waits for the core
  task automatic check_reset_under_read();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    fork
      apb_transfer(0, REG_BLOCKS_OUT, 32'h0, rdata, slverr, aborted, waits);
      begin
        // Assert rst_n 5 ns after the edge that takes the setup phase
        @(negedge pclk);
        #(PCLK_PERIOD_NS / 2.0 + 5.0);
        rst_n = 0;
        $display("core reset under a BLOCKS_OUT read at %t", $realtime);
        #(RESET_NS);
        rst_n = 1;
      end
    join
    $display("read under core reset ended after %0d wait states with pslverr %0d, prdata 0x%08h", waits, slverr, rdata);
    if (aborted) begin
      report_error("read under core reset was aborted");
    end else if (slverr && rdata !== 32'h0) begin
      report_error($sformatf("read under core reset ended with pslverr and prdata 0x%08h, expected 0", rdata));
    end else if (!slverr && rdata !== 32'(expected_blocks)) begin
      report_error($sformatf("read under core reset gave BLOCKS_OUT 0x%08h, expected %0d", rdata, expected_blocks));
    end

    // Check that the core came out cleared
    wait_core_ready();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset under a read");
    apb_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, "BLOCKS_OUT after core reset under a read");
  endtask

  // APB reset alone in each cycle of a core-register write
  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after_value;
    bit slverr;
    bit aborted;
    int waits;
    int length;
    bit completed;
    longint start_cycle;
    realtime asserted;
    logic [11:0] address;
    address = REG_MODE + 12'(4 * (CHANNELS - 1));
    reset_all();
    load_case("smoke");
    start_cycle = cycle;
    start_case(1);
    wait (beats_consumed >= 100);

    // Measure a clean write's length in pclk cycles
    apb_transfer(1, address, 32'h0102_0002, rdata, slverr, aborted, waits);
    length = waits + 2;
    $display("a core-register write takes %0d pclk cycles", length);
    old_value = 32'h0102_0002;

    for (int offset = 0; offset <= length; offset++) begin
      new_value = {8'(offset + 1), 6'd0, 10'(100 + offset), 3'd0, 1'b0, 3'(offset), 1'b0};

      // Start the write and pull presetn 1 ns before rising edge number offset
      apb_transfer(1, address, new_value, rdata, slverr, aborted, waits, 0, int'(PCLK_PERIOD_NS) * offset + 9);
      completed = !aborted;
      if (completed && slverr) begin
        report_error($sformatf("offset %0d: write ended with pslverr", offset));
      end
      wait (!presetn);
      asserted = presetn_fall_time;

      // Release after the minimum length and read in the first pclk cycle
      #(asserted + RESET_NS - $realtime);
      presetn = 1;
      apb_transfer(0, address, 32'h0, rdata, slverr, aborted, waits, 1);
      if (aborted || slverr) begin
        report_error($sformatf("offset %0d: read of MODE[31] in the first pclk cycle after presetn ended with pslverr %0d, but the core was not in reset",
                               offset, slverr));
        apb_read(REG_APB_STATUS, rdata);
        $display("offset %0d: APB_STATUS then reads 0x%08h", offset, rdata);
        wait_core_ready();
        apb_read(address, rdata);
      end
      after_value = rdata;
      if (after_value !== old_value && after_value !== new_value) begin
        report_error($sformatf("offset %0d: MODE[31] reads 0x%08h, neither the old 0x%08h nor the new 0x%08h (invented write)",
                               offset, after_value, old_value, new_value));
      end
      if (completed && after_value !== new_value) begin
        report_error($sformatf("offset %0d: a completed write was lost by presetn", offset));
      end
      $display("offset %0d: presetn at %t, write %s, %s", offset, asserted, completed ? "completed" : "cut off",
               after_value === new_value ? "applied once" : "not applied");

      // Write a fresh value and check that no old write lands later
      old_value = {8'(200 - offset), 6'd0, 10'(300 + offset), 3'd0, 1'b0, 3'(offset + 3), 1'b0};
      apb_write(address, old_value);
      repeat (40) @(negedge pclk);
      apb_expect(address, 32'hFFFF_FFFF, old_value, $sformatf("offset %0d: MODE[31] after a later write", offset));
    end
    apb_write(address, 32'h0);
    $display("presetn sweep done at cycle %0d, traffic running", cycle);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // Both resets together in mid-traffic
  task automatic run_reset_both();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    realtime asserted;
    longint start_cycle;
    reset_all();
    load_case("smoke");
    start_cycle = cycle;
    start_case(1);
    wait (expected_index >= 1500);
    pulse_core_reset(1);
    asserted = $realtime;
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    $display("both resets released at %t", $realtime);

    // Read ID in the first pclk cycle after the release
    apb_transfer(0, REG_ID, 32'h0, rdata, slverr, aborted, waits, 1);
    if (slverr || rdata !== ID_VALUE) begin
      report_error($sformatf("ID in the first cycle after both resets reads 0x%08h with pslverr %0d", rdata, slverr));
    end
    wait_core_ready();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after both resets");
    apb_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, 32'h0, "BLOCKS_OUT after both resets");
    apb_expect(REG_STATUS, 32'h0000_001F, 32'h0, "STATUS after both resets");
    for (int c = 0; c < CHANNELS; c++) begin
      if (mode_shadow[c] != 0) begin
        apb_expect(REG_MODE + 12'(4 * c), 32'hFFFF_FFFF, 32'h0, $sformatf("MODE[%0d] after both resets", c));
      end
      mode_shadow[c] = 0;
    end

    // Run the smoke case again from its start
    load_case("smoke");
    start_case(1);
    finish_case();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters(expected_blocks, 0);
    finish_run();
  endtask

  // APB transfer on falling clk edges, for scan mode where clk clocks the APB side
  task automatic apb_test_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit slverr);
    int waits;
    rdata = '0;
    slverr = 0;
    waits = 0;
    @(negedge clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge clk);
    apb_penable = 1;
    while (apb_pready !== 1'b1 && waits <= 100) begin
      @(negedge clk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      report_error($sformatf("scan mode: APB transfer to 0x%03h got no apb_pready on the tester clock in 100 cycles", address));
    end else begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
    end
    @(negedge clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Capture mode registers with the APB side on the tester clock and presetn ignored
  task automatic check_capture_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    int polls;

    // Reset in scan mode with rst_n alone, holding presetn low throughout
    @(negedge clk);
    scan_en = 0;
    scan_in = '0;
    presetn = 0;
    rst_n = 0;
    #(RESET_NS);
    if (apb_pready !== 1'b0 || enc_tready !== 1'b0 || fb_avail !== 1'b0) begin
      report_error("scan mode: apb_pready, enc_tready or fb_avail is not low during rst_n");
    end
    @(negedge clk);
    rst_n = 1;
    $display("capture mode from %t: rst_n released, presetn held low", $realtime);

    // Start reading APB_STATUS two edges after the release
    // In scan mode the core leaves its reset with rst_n, so by then the two-flop synchroniser
    // has passed that to the APB side and the flag must read 0.
    @(negedge clk);
    apb_test_transfer(0, REG_APB_STATUS, 32'h0, rdata, slverr);
    if (rdata !== 32'h0 || slverr) begin
      report_error($sformatf("scan mode: APB_STATUS two edges after rst_n rises reads 0x%08h with pslverr %0d, expected 0",
                             rdata, slverr));
    end

    // Read ID, then poll APB_STATUS in case the first read failed
    apb_test_transfer(0, REG_ID, 32'h0, rdata, slverr);
    if (rdata !== ID_VALUE || slverr) begin
      report_error($sformatf("scan mode: ID reads 0x%08h with pslverr %0d, expected 0x%08h", rdata, slverr, ID_VALUE));
    end
    polls = 0;
    do begin
      apb_test_transfer(0, REG_APB_STATUS, 32'h0, rdata, slverr);
      polls++;
    end while (rdata[0] === 1'b1 && polls < 20);
    if (rdata !== 32'h0 || slverr) begin
      report_error($sformatf("scan mode: APB_STATUS reads 0x%08h with pslverr %0d after %0d polls", rdata, slverr, polls));
    end

    // Write and read back a mode entry through the core handshake
    value = 32'h5A02_A50B;
    apb_test_transfer(1, REG_MODE + 12'(4 * (CHANNELS - 1)), value, rdata, slverr);
    if (slverr) begin
      report_error("scan mode: write to MODE[31] ended with pslverr");
    end
    apb_test_transfer(0, REG_MODE + 12'(4 * (CHANNELS - 1)), 32'h0, rdata, slverr);
    if (rdata !== (value & MODE_MASK) || slverr) begin
      report_error($sformatf("scan mode: MODE[31] reads 0x%08h with pslverr %0d, expected 0x%08h", rdata, slverr,
                             value & MODE_MASK));
    end
    $display("capture mode APB checks done at %t after %0d status polls", $realtime, polls);
    presetn = 1;
  endtask

  // Reset in scan mode, where rst_n clears both domains and the phase counter directly
  task automatic scan_reset();
    @(negedge clk);
    scan_mode = 1;
    scan_en = 0;
    rst_n = 0;
    presetn = 0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    $display("scan mode reset released at %t", $realtime);
  endtask

  // APB transfer on the tester clock that counts its clk edges
  // The setup phase starts just before an edge that clocks the APB side, and the count ends
  // with the edge that raises apb_pready. The APB side first gets one edge with psel low,
  // because a setup phase on the edge that drops pready costs it one more edge.
  task automatic apb_test_edges(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output int edges, output logic [31:0] rdata);
    for (int idle = 0; idle < 2; idle++) begin
      @(negedge clk);
      while (scan_en && stagger_phase != 3) begin
        @(negedge clk);
      end
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    apb_psel = 1;
    apb_penable = 0;
    edges = 1;
    @(negedge clk);
    apb_penable = 1;
    while (apb_pready !== 1'b1 && edges < 400) begin
      @(negedge clk);
      edges++;
    end
    rdata = apb_prdata;
    if (apb_pready !== 1'b1) begin
      stagger_fault($sformatf("scan mode: APB transfer to 0x%03h got no apb_pready in 400 clk cycles", address));
    end else if (apb_pslverr !== 1'b0) begin
      stagger_fault($sformatf("scan mode: APB transfer to 0x%03h ended with apb_pslverr", address));
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Wait for enc_tready to take a value in shift
  task automatic wait_shift_tready(input logic value);
    int waits;
    waits = 0;
    while (enc_tready !== value && waits < 64) begin
      @(negedge clk);
      waits++;
    end
    if (enc_tready !== value) begin
      stagger_fault($sformatf("shift: enc_tready did not go to %b within 64 clk cycles of the CTRL write", value));
    end
    $display("shift: enc_tready went to %b after %0d clk cycles", value, waits);
  endtask

  // Check the group clocks in shift through the ports
  // Without stitched chains the flops keep their function in shift, so the APB side and the
  // core registers, which are all in group 3, must run exactly four times slower than in
  // capture. With chains, random fill reaches every output flop, so every group must change.
  task automatic check_shift_groups(input int capture_edges, input bit chains);
    int edges;
    logic [31:0] rdata;
    if (chains) begin
      $display("shift: scan_out toggled, so the chains are stitched");
      for (int index = 0; index < 4; index++) begin
        if (watched_changes[index] == 0) begin
          stagger_fault($sformatf("shift: %s never changed under random fill", watched_name(index)));
        end
      end
      return;
    end
    $display("shift: scan_out stayed 0, so the flops keep their function");

    // Read ID and CTRL with one group clocked a phase
    apb_test_edges(0, REG_ID, 32'h0, edges, rdata);
    if (edges != 1 || rdata !== ID_VALUE) begin
      stagger_fault($sformatf("shift: ID took %0d clk edges and read 0x%08h, expected 1 edge and 0x%08h", edges, rdata,
                              ID_VALUE));
    end
    apb_test_edges(0, REG_CTRL, 32'h0, edges, rdata);
    $display("shift: a CTRL read takes %0d clk edges, %0d in capture", edges, capture_edges);
    if (edges != 4 * (capture_edges - 1) + 1) begin
      stagger_fault($sformatf("shift: a CTRL read took %0d clk edges, expected %0d for group 3 clocked every fourth edge",
                              edges, 4 * (capture_edges - 1) + 1));
    end

    // Enable the core and see enc_tready follow on group 0 edges
    apb_test_edges(1, REG_CTRL, 32'h1, edges, rdata);
    wait_shift_tready(1'b1);
    apb_test_edges(1, REG_CTRL, 32'h0, edges, rdata);
    wait_shift_tready(1'b0);
    if (watched_changes[4] == 0 || watched_changes[5] == 0) begin
      stagger_fault("shift: the APB outputs or enc_tready never changed");
    end
  endtask

  // Scan shift with random fill, then capture and function at speed
  task automatic run_shift();
    longint start_cycle;
    int capture_edges;
    int edges;
    logic [31:0] rdata;
    bit slverr;
    bit chains;
    clk_half_ns = 10.0;
    arm_watchdog(20000);
    scan_reset();
    clear_watched();
    stagger_checks_on = 1;

    // Wait for the core, then time ID and CTRL reads with every group clocked
    for (int poll = 0; poll < 20; poll++) begin
      apb_test_transfer(0, REG_APB_STATUS, 32'h0, rdata, slverr);
      if (rdata === 32'h0) begin
        break;
      end
    end
    apb_test_edges(0, REG_ID, 32'h0, edges, rdata);
    if (edges != 1) begin
      stagger_fault($sformatf("capture: ID took %0d clk edges, expected 1 with every group clocked", edges));
    end
    apb_test_edges(0, REG_CTRL, 32'h0, capture_edges, rdata);
    $display("capture: a CTRL read takes %0d clk edges", capture_edges);

    // Shift with random fill
    @(negedge clk);
    scan_en = 1;
    repeat (2) @(negedge clk);
    chains = 0;
    $display("shift with random scan_in at 50 MHz from %t", $realtime);
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      scan_random = xorshift(scan_random);
      scan_in = scan_random[15:0];
      chains = chains || (scan_out !== 16'h0);
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    check_shift_groups(capture_edges, chains);
    for (int index = 0; index < WATCHED; index++) begin
      $display("shift: %s changed on %0d edges", watched_name(index), watched_changes[index]);
    end
    @(negedge clk);
    scan_en = 0;
    stagger_checks_on = 0;
    check_capture_apb();
    @(negedge clk);
    scan_mode = 0;
    clk_half_ns = period_ns / 2.0;
    $display("function mode at %0.3f ns from %t", period_ns, $realtime);
    start_cycle = cycle;
    check_scan_memory();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finish_run();
  endtask

  // Switch between function and capture with no reset, on the tester clock in capture
  task automatic set_scan_mode(input bit value);
    @(negedge clk);
    scan_mode = value;
    clk_half_ns = value ? 10.0 : period_ns / 2.0;
    $display("scan_mode %0d from %t, cycle %0d, %0d groups taken", value, $realtime, cycle, groups_taken);
  endtask

  // Take the groups up to the end of a block, then wait for the next block's prefetch
  task automatic take_through_block(input int block);
    request_limit = longint'(block_groups_end[block]);
    wait (groups_taken >= request_limit);
    wait (fb_avail === 1'b1);
    repeat (100) @(negedge clk);
  endtask

  // Send the next block in capture mode, and hold the stream at the header after it
  task automatic send_in_capture(input int block);
    set_scan_mode(1);
    stream_pause_header = block + 1;
    wait (stream_held_at == block + 1 || stream_done);
    repeat (SCAN_WRITE_CLOCKS) @(negedge clk);
    set_scan_mode(0);
  endtask

  // Blocks received and launched in scan mode, where every SRAM enable is held low
  // The case is eight copies of one block, and the bench inverts the data that it sends in
  // scan mode, so a bank that takes a write in scan mode changes the cells of a later block.
  // With no request, one block more than the cell slots fills them and a bit slot. The next
  // is received in capture mode and launched in function mode, when a slot frees. Then, for
  // each half, one slot is freed with the lanes' prefetch of the block after it done, and the
  // next block is received and launched into that slot in capture mode.
  task automatic check_scan_memory();
    reset_all();
    load_case("scan_memory");
    stream_pause_header = CELL_SLOTS + 1;
    start_case(1, 0);

    // Fill the cell slots and one bit slot in function mode
    wait (stream_held_at == CELL_SLOTS + 1);
    repeat (SCAN_WRITE_CLOCKS) @(negedge clk);

    // Receive a block in capture mode, then launch it in function mode
    send_in_capture(CELL_SLOTS + 1);
    take_through_block(1);
    repeat (SCAN_WRITE_CLOCKS) @(negedge clk);

    // Launch a block into each half in capture mode
    for (int half = 0; half < 2; half++) begin
      take_through_block(2 + half);
      send_in_capture(CELL_SLOTS + 2 + half);
    end

    // Take the rest in function mode
    stream_pause_header = -1;
    request_limit = -1;
    finish_case();
    check_counters(expected_blocks, 0);
  endtask

  // Offsets of the header after a BIST request's setup phase in run bist_at_header, in clk cycles
  localparam int HEADER_OFFSET_FIRST = 2;
  localparam int HEADER_OFFSET_LAST = 10;

  // pclk phases of the BIST requests in run bist_status_end
  localparam int REQUEST_PHASES = 5;

  // Reset both domains for the next test of a run
  // rst_n clears the mode table, so the shadow copy is cleared with it.
  task automatic begin_test(input string name);
    $display("test %s starts at cycle %0d", name, cycle);
    arm_watchdog(20000);
    for (int c = 0; c < CHANNELS; c++) begin
      mode_shadow[c] = '0;
    end
    stream_pause_header = -1;
    request_limit = -1;
    gaps_on = 0;
    remap_on = 0;
    reset_all();
    reset_scoreboard();
    reset_framing();
  endtask

  // Wait for the expected groups up to a count, or stop the run
  task automatic wait_groups(input int count, input int clocks, input string what);
    longint limit;
    longint low_before;
    limit = cycle + clocks;
    low_before = avail_low_total;
    while (expected_index < count && cycle < limit) begin
      @(negedge clk);
    end
    if (expected_index < count) begin
      abort_run($sformatf("%s: %0d of %0d expected groups out after %0d clocks, fb_avail low for %0d of them", what,
                          expected_index, count, clocks, avail_low_total - low_before));
    end
  endtask

  // Poll STATUS until the datapath is idle and no BIST runs
  task automatic wait_datapath_idle(input string what);
    logic [31:0] value;
    for (int polls = 0; polls < 500; polls++) begin
      apb_read(REG_STATUS, value);
      if (value[5] && !value[0]) begin
        return;
      end
    end
    abort_run($sformatf("%s: STATUS still reads 0x%08h after 500 reads, not idle", what, value));
  endtask

  // Poll STATUS until BIST busy falls
  task automatic wait_bist_end(output logic [31:0] value, input string what);
    for (int polls = 0; polls < 2000; polls++) begin
      apb_read(REG_STATUS, value);
      if (!value[0]) begin
        return;
      end
    end
    abort_run($sformatf("%s: BIST still busy after 2000 STATUS reads", what));
  endtask

  // Check that every block presented counts once, in BLOCKS_IN or in BLOCKS_DROPPED
  task automatic check_block_counts(input string what);
    logic [31:0] blocks_in;
    logic [31:0] dropped;
    apb_read(REG_BLOCKS_IN, blocks_in);
    apb_read(REG_BLOCKS_DROPPED, dropped);
    $display("%s: %0d blocks presented, BLOCKS_IN reads %0d and BLOCKS_DROPPED %0d", what, headers_consumed, blocks_in,
             dropped);
    if (blocks_in !== 32'(blocks_good) || dropped !== 32'(blocks_dropped)) begin
      report_error($sformatf("%s: BLOCKS_IN reads %0d and BLOCKS_DROPPED %0d, expected %0d and %0d for %0d blocks presented",
                             what, blocks_in, dropped, blocks_good, blocks_dropped, headers_consumed));
    end
  endtask

  // Check the sticky error bits of STATUS against the framing model
  task automatic check_error_bits(input string what);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (value[3] !== header_error_seen || value[4] !== length_error_seen) begin
      report_error($sformatf("%s: STATUS reads 0x%08h, header and length error bits expected %b and %b", what, value,
                             header_error_seen, length_error_seen));
    end
  endtask

  // Wait for a falling pclk edge whose next rising edge lands at a set fraction of the clk period
  // A write started there reaches the core at the same clk edge, counted from its setup phase,
  // every time. The five falling edges ahead cover the clk period in steps of a fifth.
  task automatic align_pclk(input real fraction);
    real clk_period;
    real distance;
    real best_distance;
    int best;
    clk_period = 2.0 * clk_half_ns;
    @(negedge pclk);
    best = 0;
    best_distance = clk_period;
    for (int ahead = 0; ahead < 5; ahead++) begin
      distance = $realtime + (real'(ahead) + 0.5) * PCLK_PERIOD_NS - clk_rise_time - fraction * clk_period;
      distance = distance - clk_period * $floor(distance / clk_period + 0.5);
      distance = distance < 0.0 ? -distance : distance;
      if (distance < best_distance) begin
        best = ahead;
        best_distance = distance;
      end
    end
    repeat (best) @(negedge pclk);
  endtask

  // One-beat blocks behind a good block, after a drain and with a header error
  // Headers 3 and 5 are the one-beat blocks that follow a drain, so each is held until the
  // blocks before it are out and STATUS shows the datapath idle.
  task automatic check_one_beat_block();
    begin_test("one_beat_block");
    load_case("one_beat_block");
    stream_pause_header = 3;
    start_case(1);
    for (int header = 3; header <= 5; header += 2) begin
      wait (stream_held_at == header);
      wait_groups(block_groups_end[blocks_good - 1], 20000, $sformatf("one_beat_block: blocks before header %0d", header));
      wait_datapath_idle($sformatf("one_beat_block: before header %0d", header));
      $display("one_beat_block: datapath idle at cycle %0d, header %0d follows", cycle, header);
      stream_pause_header = header == 3 ? 5 : -1;
    end
    finish_case();
    check_counters(expected_blocks, blocks_dropped);
    check_block_counts("one_beat_block");
    check_error_bits("one_beat_block");
  endtask

  // BIST requested with a header presented at each offset after the request's setup phase
  // Each request starts at the same pclk phase, so the core applies it at the same clk edge
  // counted from the setup phase, and the offsets step through that edge one clock at a time.
  // Every header up to the one taken at that edge must have its block out before the BIST
  // ends, and every later header must wait for the BIST's end.
  task automatic check_bist_at_header();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    longint setup_cycle;
    longint busy_read_cycle;
    longint done_cycle;
    longint read_start;
    bit drained;
    bit waited;
    string outcome;
    int last_drained;
    int first_waited;
    begin_test("bist_at_header");
    load_case("bist_at_header");
    if (expected_blocks != HEADER_OFFSET_LAST - HEADER_OFFSET_FIRST + 1) begin
      abort_run($sformatf("bist_at_header: the case has %0d blocks, one for each of offsets %0d to %0d expected", expected_blocks,
                          HEADER_OFFSET_FIRST, HEADER_OFFSET_LAST));
    end
    stream_pause_header = 0;
    start_case(1);
    last_drained = 0;
    first_waited = 0;
    for (int offset = HEADER_OFFSET_FIRST; offset <= HEADER_OFFSET_LAST; offset++) begin
      int block;
      block = offset - HEADER_OFFSET_FIRST;
      wait (stream_held_at == block);
      wait_datapath_idle($sformatf("bist_at_header: before offset %0d", offset));

      // Request BIST and present the header at the offset-th falling clk edge
      align_pclk(0.5);
      setup_cycle = cycle;
      fork
        apb_transfer(1, REG_CTRL, 32'h3, rdata, slverr, aborted, waits, 1);
        begin
          // Release 1 ns after the edge, so that the stream driver sees it at the next one
          repeat (offset - 1) @(negedge clk);
          #1;
          stream_pause_header = block + 1;
        end
      join

      // Read STATUS back to back until the BIST has ended
      busy_read_cycle = setup_cycle;
      forever begin
        read_start = cycle;
        apb_read(REG_STATUS, value);
        if (!value[0]) begin
          break;
        end
        busy_read_cycle = read_start;
        if (cycle - setup_cycle > 30000) begin
          abort_run($sformatf("bist_at_header: offset %0d: BIST still busy 30000 clocks after the request", offset));
        end
      end
      done_cycle = cycle;
      if (value[2:1] !== 2'b01) begin
        report_error($sformatf("bist_at_header: offset %0d: STATUS after the BIST reads 0x%08h, expected done and no fail",
                               offset, value));
      end

      // Sort the outcome, then check the block's groups
      drained = eob_cycle[block] >= 0 && eob_cycle[block] <= done_cycle;
      waited = header_cycle[block] < 0 || header_cycle[block] > busy_read_cycle;
      outcome = drained ? "block out before the BIST" : (waited ? "header held until the BIST ended" : "neither");
      $display("bist_at_header: offset %0d: header taken at cycle %0d, %0d after the setup phase, BIST ended by cycle %0d, %s",
               offset, header_cycle[block], header_cycle[block] - setup_cycle, done_cycle, outcome);
      if (!drained && !waited) begin
        report_error($sformatf("bist_at_header: offset %0d: header taken at cycle %0d, %0d clocks after the request's setup phase, while BIST was busy (busy read at cycle %0d), and the block was not out before the BIST ended",
                               offset, header_cycle[block], header_cycle[block] - setup_cycle, busy_read_cycle));
      end
      wait_groups(block_groups_end[block], 8000, $sformatf("bist_at_header: offset %0d: block %0d after the BIST", offset,
                                                           block));
      if (drained) begin
        last_drained = offset;
      end else if (first_waited == 0) begin
        first_waited = offset;
      end
    end
    stream_pause_header = -1;
    finish_case();
    check_counters(expected_blocks, 0);

    // Check that the offsets stepped through the clock of the request once
    $display("bist_at_header: blocks out before the BIST up to offset %0d, headers held from offset %0d", last_drained,
             first_waited);
    if (last_drained == 0 || first_waited != last_drained + 1) begin
      report_error($sformatf("bist_at_header: offsets %0d to %0d did not pass the request's clock once (last block out first at offset %0d, first header held at offset %0d)",
                             HEADER_OFFSET_FIRST, HEADER_OFFSET_LAST, last_drained, first_waited));
    end
  endtask

  // STATUS read back to back across the end of each of a set of BISTs on the idle datapath
  // The reads sample the core once per read length, so the requests sweep the pclk phase and
  // the gap before the first read, which moves the samples across every clk edge at the end.
  task automatic check_bist_status_end();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    int read_pclks;
    int reads;
    int busy_reads;
    int bists;
    begin_test("bist_status_end");

    // Measure a STATUS read in pclk cycles
    apb_transfer(0, REG_STATUS, 32'h0, rdata, slverr, aborted, waits);
    read_pclks = waits + 2;
    $display("bist_status_end: a STATUS read takes %0d pclk cycles", read_pclks);
    arm_watchdog(longint'(REQUEST_PHASES * read_pclks) * 4000 + 20000);
    bists = 0;
    for (int phase = 0; phase < REQUEST_PHASES; phase++) begin
      for (int gap = 0; gap < read_pclks; gap++) begin
        align_pclk((real'(phase) + 0.5) / real'(REQUEST_PHASES));
        apb_transfer(1, REG_CTRL, 32'h2, rdata, slverr, aborted, waits, 1);
        repeat (gap) @(negedge pclk);
        reads = 0;
        busy_reads = 0;
        do begin
          apb_transfer(0, REG_STATUS, 32'h0, value, slverr, aborted, waits, 1);
          reads++;
          if (slverr) begin
            report_error($sformatf("bist_status_end: STATUS read %0d after the request ended with apb_pslverr", reads));
          end
          if (value[0]) begin
            busy_reads++;
          end
          if (value[0] && value[1]) begin
            report_error($sformatf("bist_status_end: phase %0d, gap %0d: STATUS read %0d after the request reads 0x%08h, busy and done together",
                                   phase, gap, reads, value));
          end else if (value[5:0] !== 6'h21 && value[5:0] !== 6'h22) begin
            report_error($sformatf("bist_status_end: phase %0d, gap %0d: STATUS read %0d after the request reads 0x%08h, expected 0x21 or 0x22",
                                   phase, gap, reads, value));
          end
        end while (value[0] && reads < 2000);
        if (busy_reads == 0) begin
          report_error($sformatf("bist_status_end: phase %0d, gap %0d: the first STATUS read after the request shows no BIST busy",
                                 phase, gap));
        end
        bists++;
      end
    end
    $display("bist_status_end: %0d BISTs, each read back to back to its end", bists);
  endtask

  // BIST results cleared at the request, behind a held block and after a BIST in capture mode
  task automatic check_bist_results_clear();
    logic [31:0] value;
    logic [31:0] fail_value;
    begin_test("bist_results_clear");

    // Run a BIST on the idle datapath
    apb_write(REG_CTRL, 32'h2);
    wait_bist_end(value, "bist_results_clear: first BIST");
    if (value[5:0] !== 6'h22) begin
      report_error($sformatf("bist_results_clear: STATUS after a BIST on the idle datapath reads 0x%08h, expected 0x22", value));
    end

    // Hold one block with no request, then request BIST behind it
    load_case("smoke");
    stream_pause_header = 1;
    start_case(1, 0);
    wait (stream_held_at == 1);
    wait (fb_avail === 1'b1);
    apb_write(REG_CTRL, 32'h3);
    repeat (200) @(negedge clk);
    apb_read(REG_STATUS, value);
    $display("bist_results_clear: STATUS 200 clocks after the request behind a held block reads 0x%08h", value);
    if (value[2:0] !== 3'b001) begin
      report_error($sformatf("bist_results_clear: STATUS 200 clocks after a BIST request behind a held block reads 0x%08h, expected busy with done and fail clear (0x01)",
                             value));
    end

    // Resume the requests and check the traffic after the BIST
    request_limit = -1;
    wait_bist_end(value, "bist_results_clear: BIST behind a held block");
    if (value[2:1] !== 2'b01) begin
      report_error($sformatf("bist_results_clear: STATUS after the BIST behind a held block reads 0x%08h, expected done and no fail",
                             value));
    end
    stream_pause_header = -1;
    finish_case();
    check_counters(expected_blocks, 0);

    // Read BIST_FAIL while a BIST runs after one in capture mode
    arm_watchdog(40000);
    run_capture_bist();
    apb_write(REG_CTRL, 32'h3);
    repeat (1000) @(negedge clk);
    apb_read(REG_BIST_FAIL, fail_value);
    apb_read(REG_STATUS, value);
    $display("bist_results_clear: 1000 clocks after the request BIST_FAIL reads 0x%08h and STATUS 0x%08h", fail_value, value);
    if (value[0] !== 1'b1) begin
      report_error($sformatf("bist_results_clear: the BIST had ended within 1000 clocks (STATUS 0x%08h), so BIST_FAIL was not read while it ran",
                             value));
    end
    if (fail_value !== 32'h0 || value[2:1] !== 2'b00) begin
      report_error($sformatf("bist_results_clear: BIST_FAIL reads 0x%08h and STATUS 0x%08h 1000 clocks after a BIST request, expected 0 and no done or fail",
                             fail_value, value));
    end
    wait_bist_end(value, "bist_results_clear: BIST after capture mode");
    if (value[2:1] !== 2'b01) begin
      report_error($sformatf("bist_results_clear: STATUS after the BIST in function mode reads 0x%08h, expected done and no fail",
                             value));
    end
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "bist_results_clear: BIST_FAIL after the BIST in function mode");
  endtask

  // Eight short blocks after a good one, header and length errors mixed
  // The 3000 idle clocks give any late count time to land before the counters are read.
  task automatic check_drop_count();
    begin_test("drop_count");
    load_case("drop_count");
    start_case(1);
    finish_case();
    repeat (3000) @(negedge clk);
    if (blocks_good != 1 || blocks_dropped != 8) begin
      report_error($sformatf("drop_count: the case holds %0d good and %0d dropped blocks by the framing rules, expected 1 and 8",
                             blocks_good, blocks_dropped));
    end
    check_counters(expected_blocks, blocks_dropped);
    check_block_counts("drop_count");
    check_error_bits("drop_count");
  endtask

  // Run a fault test, on its own or after the run's earlier tests
  // Only a run's first test prints the cycle figure, so that sign-off reads one per run.
  task automatic run_fault_test();
    longint start_cycle;
    start_cycle = cycle;
    case (test_name)
      "one_beat_block": check_one_beat_block();
      "bist_at_header": check_bist_at_header();
      "bist_status_end": check_bist_status_end();
      "bist_results_clear": check_bist_results_clear();
      "drop_count": check_drop_count();
    endcase
    if (test_index == 0) begin
      $display("FIGURE cycles %0d", cycle - start_cycle);
    end
    finish_run();
  endtask

  // Split the run's test list at its commas
  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        run_tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Select the run
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    clk_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    $display("run %s, clk period %0.3f ns, pclk period %0.1f ns", run_name, period_ns, PCLK_PERIOD_NS);
    split_tests(run_name);
    for (test_index = 0; test_index < run_tests.size(); test_index++) begin
      test_name = run_tests[test_index];
      case (test_name)
        "smoke": run_smoke();
        "workload": run_workload();
        "modes": run_modes();
        "mixed": run_mixed();
        "write_spread": run_write_spread();
        "random": run_random();
        "backpressure": run_backpressure();
        "bad_headers": run_bad_headers();
        "ti_boundary": run_ti_boundary();
        "bist": run_bist();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "shift": run_shift();
        "one_beat_block", "bist_at_header", "bist_status_end", "bist_results_clear", "drop_count": run_fault_test();
        default: abort_run($sformatf("unknown test %s", test_name));
      endcase
    end
  end

endmodule
