// APB slave and core register file, joined by a request and acknowledge handshake.
module apb_regs (
  input              clk,
  input              rst_n,
  input              test_en,
  input              apb_clk,
  input              apb_rst_n,
  input              core_alarm_n,   // asynchronous core reset, for the APB side

  input              apb_psel,
  input              apb_penable,
  input              apb_pwrite,
  input      [11:0]  apb_paddr,
  input      [31:0]  apb_pwdata,
  output     [31:0]  apb_prdata,
  output             apb_pready,
  output             apb_pslverr,

  input              smp_overrun,
  input      [31:0]  smp_count,
  input              res_valid,
  input              bist_running,
  input              bist_done,
  input      [11:0]  bist_fail,
  output             bist_start,

  output     [3:0]   loop_en,
  output     [19:0]  car_shift,
  output     [19:0]  code_shift,
  output     [63:0]  k1,
  output     [63:0]  k2,
  output     [63:0]  kc,
  output     [127:0] thr,
  output     [19:0]  prompt,
  output     [3:0]   car_load,
  output     [3:0]   code_load,
  output     [31:0]  load_data,
  input      [3:0]   loop_late,
  input      [3:0]   loop_locked,
  input      [63:0]  loop_updates,
  input              read_req,
  input      [1:0]   read_link,
  input      [5:0]   read_word,
  output             read_ack,
  input              write_req,
  input      [1:0]   write_link,
  input              write_code,
  input      [31:0]  write_data,
  output             write_ack,

  output     [3:0]   lb_req,
  output     [3:0]   lb_we,
  output     [39:0]  lb_addr,
  output     [127:0] lb_wdata,
  input      [3:0]   lb_ack,
  input      [255:0] lb_rdata
);

  wire        req;
  wire [9:0]  hold_addr;
  wire [31:0] hold_wdata;
  wire        hold_write;
  wire        ack;
  wire        busy;
  wire [31:0] rsp_rdata;
  wire        rsp_err;
  wire        req_core;
  wire        ack_apb;
  wire        busy_apb;
  wire        core_up_apb;

  // APB SIDE
  apb_slave u_slave (
    .apb_clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req(req),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .ack(ack_apb),
    .busy(busy_apb),
    .core_up(core_up_apb),
    .rsp_rdata(rsp_rdata),
    .rsp_err(rsp_err)
  );

  // HANDSHAKE SYNCHRONIZERS
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_core)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(ack),
    .q(ack_apb)
  );

  // Busy resets to busy, so that after an APB reset nothing starts until
  // the core has been seen idle.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(busy),
    .q(busy_apb)
  );

  // Cleared straight from the core reset pin, so that even a short core
  // reset is seen here and ends the transfer in flight. The clear falls at
  // any instant against apb_clk, so the slave reads it only through one more
  // flop that the clear does not touch: every decision of the slave sees the
  // fall at the same edge.
  wire core_up_async;
  reg  core_up_q;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk(apb_clk),
    .rst_n(core_alarm_n),
    .d(rst_n),
    .q(core_up_async)
  );

  always @(posedge apb_clk)
    core_up_q <= core_up_async;

  assign core_up_apb = core_up_q;

  // CORE SIDE
  reg_file u_file (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .req(req_core),
    .req_addr(hold_addr),
    .req_wdata(hold_wdata),
    .req_write(hold_write),
    .ack(ack),
    .busy(busy),
    .rsp_rdata(rsp_rdata),
    .rsp_err(rsp_err),
    .smp_overrun(smp_overrun),
    .smp_count(smp_count),
    .res_valid(res_valid),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .loop_en(loop_en),
    .car_shift(car_shift),
    .code_shift(code_shift),
    .k1(k1),
    .k2(k2),
    .kc(kc),
    .thr(thr),
    .prompt(prompt),
    .car_load(car_load),
    .code_load(code_load),
    .load_data(load_data),
    .loop_late(loop_late),
    .loop_locked(loop_locked),
    .loop_updates(loop_updates),
    .read_req(read_req),
    .read_link(read_link),
    .read_word(read_word),
    .read_ack(read_ack),
    .write_req(write_req),
    .write_link(write_link),
    .write_code(write_code),
    .write_data(write_data),
    .write_ack(write_ack),
    .lb_req(lb_req),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .lb_ack(lb_ack),
    .lb_rdata(lb_rdata)
  );

endmodule
