// Scan shift testbench that measures each chain of a final netlist with random bits.
`timescale 1ns/1ps

module scan_tb;

`ifdef TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 40.0;            // 25 MHz shift clock
  localparam int OVERLAP = 64;                  // fewest bits compared at any length

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN UNDER TEST
  // Functional inputs are held at 0. Shift mode sets scan_en and test_mode,
  // which also holds the internal resets released.
`ifdef TOP
  dinard_corr dut (
    .clk(clk), .rst_n(1'b1), .apb_clk(clk), .apb_rst_n(1'b1),
    .smp_valid(1'b0), .smp_i(12'd0), .smp_q(12'd0), .res_valid(), .res_data(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0),
    .apb_pwdata(32'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  corr_link dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(1'b0), .in_first(1'b0), .in_i(16'd0), .in_q(16'd0),
    .rg_valid(), .rg_i(), .rg_q(),
    .lb_req(1'b0), .lb_we(1'b0), .lb_addr(10'd0), .lb_wdata(32'd0),
    .lb_ack(), .lb_rdata(), .ep_done(), .ep_bank(),
    .bist_start(1'b0), .bist_done(), .bist_fail()
  );
`endif

  // SHIFT
  // Bit m is applied before rising edge m and scan_out is sampled a quarter
  // period before it, so a chain of L flops gives out[m] = in[m - L]. The
  // lockup latches open on the falling edge and add no shift.
  // Each cycle is kept as one packed word. Verilator 5.046 loses every write
  // into an unpacked array of dynamic arrays whose size is not a power of
  // two, so with five chains the bits read back as 0.
  int unsigned cycles = 4000;
  logic [CHAINS-1:0] applied[$];
  logic [CHAINS-1:0] sampled[$];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    @(negedge clk);
    repeat (cycles) begin
      #(PERIOD / 4);
      sampled.push_back(scan_out);
      scan_in = CHAINS'($urandom);
      applied.push_back(scan_in);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $finish;
  end

  // RESULT
  // The pattern's count of ones goes out with the lengths, so that a
  // constant pattern, which matches at every length, is caught.
  task automatic report_chain(input int chain);
    int unsigned ones = 0;
    int unsigned found = 0;
    int unsigned length = 0;

    foreach (applied[m])
      ones += applied[m][chain];
    $display("CHAIN %0d PATTERN %0d %0d", chain, ones, applied.size());

    for (int unsigned shift = 1; shift + OVERLAP <= cycles; shift++) begin
      bit match = 1'b1;
      for (int unsigned m = shift; m < cycles && match; m++)
        match = sampled[m][chain] === applied[m - shift][chain];
      if (match) begin
        found++;
        if (found == 1)
          length = shift;
      end
    end

    if (found == 0)
      $display("CHAIN %0d BROKEN", chain);
    else if (found == 1)
      $display("CHAIN %0d LENGTH %0d", chain, length);
    else
      $display("CHAIN %0d AMBIGUOUS %0d", chain, found);
  endtask

endmodule
