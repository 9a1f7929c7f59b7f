// Reset synchronizers and the core reset sequence of the top.
module rst_sync (
  input      clk,
  input      rst_n,
  input      apb_clk,
  input      apb_rst_n,
  input      test_mode,
  output     link_rst_n,     // synchronized core reset for the partitions
  output     core_rst_n,     // top core logic, two cycles after the memories stop
  output     mem_en,         // delay-line enables allowed
  output     core_alarm_n,   // unsynchronized core reset, for the APB side
  output     apb_sync_rst_n
);

  // CORE SEQUENCE
  // These flops have no asynchronous clear, so the reset reaches every SRAM
  // pin and every core flop in step with clk, on assertion too.
  reg meta;
  reg sync;
  reg delay1;
  reg delay2;
  reg core_q;
  reg mem_q;

  always @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
    delay1 <= sync;
    delay2 <= delay1;
    core_q <= delay2;
    mem_q <= sync & delay1 & delay2 & core_q;
  end

  assign link_rst_n = sync | test_mode;
  assign core_rst_n = core_q | test_mode;
  assign mem_en = mem_q | test_mode;
  assign core_alarm_n = rst_n | test_mode;

  // APB RESET
  wire apb_rst_gate_n = apb_rst_n | test_mode;
  wire apb_sync_q;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_apb_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_gate_n),
    .d(1'b1),
    .q(apb_sync_q)
  );

  assign apb_sync_rst_n = apb_sync_q | test_mode;

endmodule
