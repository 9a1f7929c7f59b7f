// Partition run that lands a CANCEL rise at offsets around a block's first sample.
`timescale 1ns/1ps

module cancel_rise_tb;

  localparam BLOCK = 248;
  localparam TARGET = 3;          // block whose first sample the write meets
  localparam BLOCKS = 7;          // the last one is cut after its dumps
  localparam LAST_SAMPLES = 40;
  localparam OFFSET_MIN = -4;
  localparam OFFSET_MAX = 4;

  // CLOCK
  reg clk = 1'b0;

  always #3.759 clk = ~clk;

  // PARTITION
  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_first = 1'b0;
  reg  [15:0] in_i = 16'd0;
  reg  [15:0] in_q = 16'd0;
  wire        rg_valid;
  wire [15:0] rg_i;
  wire [15:0] rg_q;
  reg         lb_req = 1'b0;
  reg         lb_we = 1'b0;
  reg  [9:0]  lb_addr = 10'd0;
  reg  [31:0] lb_wdata = 32'd0;
  wire        lb_ack;
  wire [63:0] lb_rdata;
  wire        ep_done;
  wire        ep_bank;
  wire        bist_done;
  wire [1:0]  bist_fail;
  wire [3:0]  scan_out;

  corr_link dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_first(in_first), .in_i(in_i), .in_q(in_q),
    .rg_valid(rg_valid), .rg_i(rg_i), .rg_q(rg_q),
    .lb_req(lb_req), .lb_we(lb_we), .lb_addr(lb_addr), .lb_wdata(lb_wdata),
    .lb_ack(lb_ack), .lb_rdata(lb_rdata),
    .ep_done(ep_done), .ep_bank(ep_bank),
    .bist_start(1'b0), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // CODE
  // 124 chips at half a chip per sample, so every epoch is one block long.
  localparam [63:0] CODE_0 = 64'hB5E3_9A1C_4F72_D08E;
  localparam [63:0] CODE_1 = 64'h0C9D_27F4_83A6_5B1E;

  function chip_at(input integer sample);
    integer index;
    begin
      index = sample / 2;
      chip_at = index < 64 ? CODE_0[index] : CODE_1[index - 64];
    end
  endfunction

  // RECORD
  // Every event is labelled with the clk edge that closes its cycle. Dumps
  // belong to the block whose first sample was taken last, and a
  // regenerated sample to the block whose last sample was taken at least
  // 8 edges before it.
  integer cycle = 0;
  integer block = 0;              // block of the sample on the inputs
  integer position = 0;
  integer start_block = -1;
  integer taken_cycle [0:BLOCKS-1];   // first_taken of the block
  integer last_cycle [0:BLOCKS-1];
  integer regenerated [0:BLOCKS-1];
  integer dump_words [0:BLOCKS-1];
  integer dump_bank [0:BLOCKS-1];
  integer ep_count [0:BLOCKS-1];
  integer ep_bank_seen [0:BLOCKS-1];
  integer stray_regenerated;
  integer landed_cycle;
  integer ep_total;
  integer owner;
  integer n;

  task clear_record;
    begin
      for (n = 0; n < BLOCKS; n = n + 1) begin
        taken_cycle[n] = -1;
        last_cycle[n] = -1;
        regenerated[n] = 0;
        dump_words[n] = 0;
        dump_bank[n] = -1;
        ep_count[n] = 0;
        ep_bank_seen[n] = -1;
      end
      start_block = -1;
      stray_regenerated = 0;
      landed_cycle = -1;
      ep_total = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (dut.u_ctrl.first_taken && start_block >= 0)
      taken_cycle[start_block] = cycle;
    if (in_valid && position == 0)
      start_block = block;
    if (in_valid && position == BLOCK - 1)
      last_cycle[block] = cycle;

    if (rg_valid) begin
      owner = -1;
      for (n = 0; n < BLOCKS; n = n + 1)
        if (last_cycle[n] >= 0 && last_cycle[n] + 8 <= cycle)
          owner = n;
      if (owner < 0)
        stray_regenerated = stray_regenerated + 1;
      else
        regenerated[owner] = regenerated[owner] + 1;
    end

    // The dump memory's write enable is internal. It shows each word that
    // a dump writes, where ep_done shows only the last tap.
    if (dut.u_dump_mem.write_now && start_block >= 0) begin
      dump_words[start_block] = dump_words[start_block] + 1;
      dump_bank[start_block] = dut.u_dump_mem.addr_held[5];
    end
    if (ep_done) begin
      ep_total = ep_total + 1;
      if (start_block >= 0) begin
        ep_count[start_block] = ep_count[start_block] + 1;
        ep_bank_seen[start_block] = ep_bank;
      end
    end

    // Lands in the partition, as the write strobe of LCTRL
    if (dut.u_ctrl.lctrl_write && dut.u_ctrl.cap_wdata[1])
      landed_cycle = cycle;
  end

  // LINK BUS
  integer waited;
  reg     bus_stuck = 1'b0;

  task bus_access(input write, input [9:0] address, input [31:0] data);
    begin
      @(negedge clk);
      lb_req = 1'b1;
      lb_we = write;
      lb_addr = address;
      lb_wdata = data;
      @(negedge clk);
      lb_req = 1'b0;
      waited = 0;
      while (lb_ack !== 1'b1 && waited < 20) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= 20) begin
        $display("FAIL link bus: no acknowledge at address %h", address);
        bus_stuck = 1'b1;
      end
    end
  endtask

  // SETUP
  // Every offset starts from a core reset with the code reloaded and the
  // link enabled with CANCEL clear, so the link starts at block 0.
  task setup;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = 1'b0;
      in_first = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(negedge clk);
      bus_access(1'b1, 10'h200, CODE_0[31:0]);
      bus_access(1'b1, 10'h300, CODE_0[63:32]);
      bus_access(1'b1, 10'h201, CODE_1[31:0]);
      bus_access(1'b1, 10'h301, CODE_1[63:32]);
      bus_access(1'b1, 10'h001, 32'd123);
      bus_access(1'b1, 10'h002, 32'd1);
      bus_access(1'b1, 10'h003, 32'd0);
      bus_access(1'b1, 10'h004, 32'h8000_0000);
      bus_access(1'b1, 10'h000, 32'd1);
      repeat (20) @(negedge clk);
      clear_record;
    end
  endtask

  // STREAM
  // One sample every four cycles. The LCTRL request is placed so that the
  // partition captures it offset edges after it captures the first sample
  // of the target block, which puts the write strobe in the first_taken
  // cycle for offset 0.
  integer step;
  integer write_step;

  task stream(input integer offset);
    begin
      write_step = 4 * BLOCK * TARGET + offset;
      for (step = 0; step < 4 * (BLOCK * (BLOCKS - 1) + LAST_SAMPLES); step = step + 1) begin
        @(negedge clk);
        in_valid = step % 4 == 0;
        if (in_valid) begin
          block = step / 4 / BLOCK;
          position = step / 4 % BLOCK;
          in_first = position == 0;
          in_i = chip_at(position) ? -16'sd700 : 16'sd700;
          in_q = chip_at(position) ? 16'sd250 : -16'sd250;
        end else begin
          in_first = 1'b0;
        end
        lb_req = step == write_step;
        lb_we = 1'b1;
        lb_addr = 10'h000;
        lb_wdata = 32'd3;
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      lb_req = 1'b0;
      repeat (1200) @(negedge clk);
    end
  endtask

  // JUDGEMENT
  // A write that lands before the first sample restarts the link at the
  // target block, and one that lands after it at the next block. In the
  // cycle of the first sample either is allowed. The restart block is the
  // one whose start writes no dump word, and only from it on are blocks
  // regenerated.
  integer offset;
  integer failed_offsets = 0;
  integer errors;
  integer landed;
  integer restart_block;
  integer judged_block;
  reg [8*40:1] outcome;
  integer suppressed;
  integer full_words;
  integer expected;
  integer epochs;
  reg     running;

  task judge(input integer offset);
    begin
      errors = 0;
      landed = landed_cycle < 0 || taken_cycle[TARGET] < 0 ? 9999 : landed_cycle - taken_cycle[TARGET];
      if (landed != offset) begin
        $display("FAIL offset %0d: the write landed %0d cycles from the first sample of block %0d",
                 offset, landed, TARGET);
        errors = errors + 1;
      end

      // Restart block
      full_words = dump_words[2];
      if (full_words == 0) begin
        $display("FAIL offset %0d: block 2 start wrote no dump word", offset);
        errors = errors + 1;
      end
      restart_block = -1;
      suppressed = 0;
      for (n = 2; n < BLOCKS; n = n + 1) begin
        if (dump_words[n] == 0) begin
          suppressed = suppressed + 1;
          restart_block = n;
        end
      end
      if (suppressed == 0) begin
        $display("FAIL offset %0d: no restart at block %0d or %0d, every dump from block 2 to %0d written",
                 offset, TARGET, TARGET + 1, BLOCKS - 1);
        errors = errors + 1;
      end else if (suppressed > 1) begin
        $display("FAIL offset %0d: %0d block starts wrote no dump word", offset, suppressed);
        errors = errors + 1;
      end else if (offset < 0 && restart_block != TARGET || offset > 0 && restart_block != TARGET + 1
                   || restart_block != TARGET && restart_block != TARGET + 1) begin
        $display("FAIL offset %0d: restart at block %0d, expected block %0d", offset, restart_block,
                 offset < 0 ? TARGET : (offset > 0 ? TARGET + 1 : TARGET));
        errors = errors + 1;
      end
      judged_block = suppressed == 1 ? restart_block : (offset <= 0 ? TARGET : TARGET + 1);

      // Dumps, ep_done and banks by block start
      for (n = 0; n < BLOCKS; n = n + 1) begin
        expected = n >= 2 && n != judged_block ? full_words : 0;
        if (dump_words[n] != expected) begin
          $display("FAIL offset %0d: block %0d start wrote %0d dump words, expected %0d",
                   offset, n, dump_words[n], expected);
          errors = errors + 1;
        end
        expected = expected ? 1 : 0;
        if (ep_count[n] != expected) begin
          $display("FAIL offset %0d: block %0d start gave %0d ep_done, expected %0d", offset, n, ep_count[n], expected);
          errors = errors + 1;
        end
        if (expected && (ep_bank_seen[n] != (n - 1) % 2 || dump_bank[n] != (n - 1) % 2)) begin
          $display("FAIL offset %0d: block %0d start dumped to bank %0d with ep_bank %0d, expected %0d",
                   offset, n, dump_bank[n], ep_bank_seen[n], (n - 1) % 2);
          errors = errors + 1;
        end
      end

      // Regeneration
      for (n = 0; n < BLOCKS; n = n + 1) begin
        expected = n >= judged_block && n < BLOCKS - 1 ? BLOCK : 0;
        if (regenerated[n] != expected) begin
          $display("FAIL offset %0d: block %0d regenerated %0d samples, expected %0d",
                   offset, n, regenerated[n], expected);
          errors = errors + 1;
        end
      end
      if (stray_regenerated != 0) begin
        $display("FAIL offset %0d: %0d regenerated samples before any block ended", offset, stray_regenerated);
        errors = errors + 1;
      end

      // EPOCHS over the link bus
      bus_access(1'b0, 10'h005, 32'd0);
      epochs = lb_rdata[31:16];
      running = lb_rdata[0];
      expected = BLOCKS - 3;
      if (epochs != expected || epochs != ep_total || !running) begin
        $display("FAIL offset %0d: EPOCHS reads %0d with RUNNING %0d, expected %0d with RUNNING 1 (%0d ep_done seen)",
                 offset, epochs, running, expected, ep_total);
        errors = errors + 1;
      end

      if (suppressed == 1)
        $sformat(outcome, "restart at block %0d", restart_block);
      else
        $sformat(outcome, "%0d block starts without dumps", suppressed);
      $display("offset %0d: write strobe at %0d from first_taken of block %0d, %0s, block %0d %0sregenerated, EPOCHS %0d",
               offset, landed, TARGET, outcome, TARGET, regenerated[TARGET] ? "" : "not ", epochs);
      if (errors || bus_stuck)
        failed_offsets = failed_offsets + 1;
    end
  endtask

  initial begin
    for (offset = OFFSET_MIN; offset <= OFFSET_MAX; offset = offset + 1) begin
      setup;
      stream(offset);
      judge(offset);
    end
    if (failed_offsets)
      $display("CANCEL_RISE FAIL %0d of %0d offsets", failed_offsets, OFFSET_MAX - OFFSET_MIN + 1);
    else
      $display("CANCEL_RISE PASS %0d offsets", OFFSET_MAX - OFFSET_MIN + 1);
    $finish;
  end

endmodule
