// Sustained 256-QAM write times

`timescale 1ns / 1ps

module write_time_tb;

  localparam int LANES = 2;
  localparam int CHANNELS = 12;
  localparam int BEATS = 1013;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [15:0] enc_tdata = '0;
  logic [16:0] enc_tuser = '0;
  logic enc_tvalid = 1'b0;
  logic enc_tlast = 1'b0;
  logic enc_tready;
  logic fb_req = 1'b0;
  logic fb_avail;
  logic [LANES-1:0] fb_valid;
  logic [12*LANES-1:0] fb_i;
  logic [12*LANES-1:0] fb_q;
  logic fb_sob;
  logic fb_eob;
  logic [4:0] fb_channel;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  yacuiba_bicm dut (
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #3.571 clk = ~clk;
  always #10 pclk = ~pclk;

  // Run settings
  int first_index;
  int last_index;
  int hold;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Time each write from wr_start to wr_done
  longint write_start = 0;
  int writes = 0;
  int write_min = 1 << 30;
  int write_max = 0;
  int write_max_index = -1;
  int block_index [$];

  always @(posedge clk) begin
    if (dut.control.wr_start) begin
      write_start = cycle;
    end
    if (dut.control.wr_done) begin
      int clocks;
      int index;
      clocks = int'(cycle - write_start);
      index = block_index.size() > writes ? block_index[writes] : -1;
      writes++;
      if (clocks < write_min) begin
        write_min = clocks;
      end
      if (clocks > write_max) begin
        write_max = clocks;
        write_max_index = index;
      end
      if (clocks > hold) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR block %0d at index %0d: write took %0d clocks, more than the hold of %0d", writes - 1, index,
                   clocks, hold);
        end
      end
    end
  end

  // Measure each block's wait after the block before, from block 2 on
  longint last_group_cycle = -1;
  int blocks_out = 0;
  longint wait_total = 0;
  longint wait_max = 0;
  int wait_max_block = -1;

  always @(posedge clk) begin
    if (fb_sob) begin
      if (blocks_out >= 2 && last_group_cycle >= 0) begin
        longint wait_clocks;
        wait_clocks = cycle - last_group_cycle - 1;
        wait_total += wait_clocks;
        if (wait_clocks > wait_max) begin
          wait_max = wait_clocks;
          wait_max_block = blocks_out;
        end
      end
      blocks_out++;
    end
    if (fb_eob) begin
      last_group_cycle = cycle;
    end
  end

  // Write one register
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("first=%d", first_index)) begin
      first_index = 0;
    end
    if (!$value$plusargs("last=%d", last_index)) begin
      last_index = 1022;
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      $display("WRITE TIME FAIL: no +hold given");
      $finish;
    end

    // Release the resets
    #400;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge pclk);

    // Enable twelve channels, code rate c mod 6, rotation on from channel 6, N = 1023, T = 1
    apb_write(12'h010, 32'h1);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_write(12'h100 + 12'(4 * c), {8'd1, 6'd0, 10'd1023, 3'd0, 1'(c / 6), 3'(c % 6), 1'b1});
    end
    repeat (100) @(negedge clk);
    fb_req = 1'b1;

    // Send every index on every channel, back to back
    for (int index = first_index; index <= last_index; index++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        block_index.push_back(index);
        for (int beat = 0; beat < BEATS; beat++) begin
          enc_tvalid = 1'b1;
          enc_tdata = 16'($urandom);
          enc_tuser = (beat == 0) ? {10'(index), 2'd3, 5'(c)} : 17'h0;
          enc_tlast = (beat == BEATS - 1);
          do begin
            @(negedge clk);
          end while (!enc_tready);
        end
      end
      if ((index - first_index) % 32 == 31) begin
        $display("indices %0d to %0d sent, writes %0d to %0d clocks", first_index, index, write_min, write_max);
      end
    end
    enc_tvalid = 1'b0;
    enc_tlast = 1'b0;
    repeat (4000) @(negedge clk);

    // Judge the run
    $display("indices %0d to %0d: %0d blocks written in %0d to %0d clocks (longest at index %0d), hold %0d",
             first_index, last_index, writes, write_min, write_max, write_max_index, hold);
    $display("blocks out %0d, waits from block 2 on: %0d clocks in all, longest %0d before block %0d", blocks_out,
             wait_total, wait_max, wait_max_block);
    if (writes != block_index.size() || blocks_out != block_index.size()) begin
      errors++;
      $display("ERROR %0d blocks sent, %0d written, %0d out", block_index.size(), writes, blocks_out);
    end
    if (wait_total != 0) begin
      errors++;
      $display("ERROR blocks waited %0d clocks after the block before", wait_total);
    end
    if (errors == 0) begin
      $display("WRITE TIME PASS");
    end else begin
      $display("WRITE TIME FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
