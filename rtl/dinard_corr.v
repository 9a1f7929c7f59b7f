// Top level of Dinard-CORR: sample spine, cancellation chain, loop engine and APB.
module dinard_corr (
  input         clk,
  input         rst_n,
  input         apb_clk,
  input         apb_rst_n,
  input         smp_valid,
  input  [11:0] smp_i,
  input  [11:0] smp_q,
  output reg    res_valid,
  output reg [23:0] res_data,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input         test_mode,
  input  [4:0]  scan_in,
  output [4:0]  scan_out
);

  wire test_en = scan_en | test_mode;

  // RESETS
  wire link_rst_n;
  wire core_rst_n;
  wire mem_en;
  wire core_alarm_n;
  wire apb_sync_rst_n;

  rst_sync u_rst (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(test_mode),
    .link_rst_n(link_rst_n),
    .core_rst_n(core_rst_n),
    .mem_en(mem_en),
    .core_alarm_n(core_alarm_n),
    .apb_sync_rst_n(apb_sync_rst_n)
  );

  // SAMPLE INPUT
  // Chain position 0 is the input, position k+1 the output of stage k.
  wire [4:0]  chain_valid;
  wire [4:0]  chain_first;
  wire [79:0] chain_i;
  wire [79:0] chain_q;
  wire        smp_overrun;
  wire [31:0] smp_count;
  wire        bist_running;

  smp_front u_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(bist_running),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .out_valid(chain_valid[0]),
    .out_first(chain_first[0]),
    .out_i(chain_i[15:0]),
    .out_q(chain_q[15:0]),
    .overrun(smp_overrun),
    .smp_count(smp_count)
  );

  // CANCELLATION CHAIN
  wire [3:0]   rg_valid;
  wire [63:0]  rg_i;
  wire [63:0]  rg_q;
  wire [3:0]   line_busy;
  wire [3:0]   line_bist_en;
  wire [3:0]   line_bist_men;
  wire [3:0]   line_bist_wen;
  wire [3:0]   line_bist_ren;
  wire [31:0]  line_bist_addr;
  wire [127:0] line_bist_din;
  wire [127:0] line_dout;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_stage
      cancel_stage u_stage (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_en(test_en),
        .restart(bist_running),
        .mem_en(mem_en),
        .in_valid(chain_valid[k]),
        .in_first(chain_first[k]),
        .in_i(chain_i[16*k +: 16]),
        .in_q(chain_q[16*k +: 16]),
        .rg_valid(rg_valid[k]),
        .rg_i(rg_i[16*k +: 16]),
        .rg_q(rg_q[16*k +: 16]),
        .out_valid(chain_valid[k+1]),
        .out_first(chain_first[k+1]),
        .out_i(chain_i[16*(k+1) +: 16]),
        .out_q(chain_q[16*(k+1) +: 16]),
        .bist_busy(line_busy[k]),
        .bist_en(line_bist_en[k]),
        .bist_men(line_bist_men[k]),
        .bist_wen(line_bist_wen[k]),
        .bist_ren(line_bist_ren[k]),
        .bist_addr(line_bist_addr[8*k +: 8]),
        .bist_din(line_bist_din[32*k +: 32]),
        .mem_dout(line_dout[32*k +: 32])
      );
    end
  endgenerate

  // RESIDUAL OUTPUT
  wire [15:0] last_i = chain_i[79:64];
  wire [15:0] last_q = chain_q[79:64];
  wire [11:0] sat_i = (last_i[15:11] == {5{last_i[15]}}) ? last_i[11:0] : {last_i[15], {11{~last_i[15]}}};
  wire [11:0] sat_q = (last_q[15:11] == {5{last_q[15]}}) ? last_q[11:0] : {last_q[15], {11{~last_q[15]}}};

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_data <= 24'd0;
    end else begin
      res_valid <= chain_valid[4];
      res_data <= chain_valid[4] ? {sat_q, sat_i} : 24'd0;
    end
  end

  // LINK PARTITIONS
  wire [3:0]   lb_req;
  wire [3:0]   lb_we;
  wire [39:0]  lb_addr;
  wire [127:0] lb_wdata;
  wire [3:0]   lb_ack;
  wire [255:0] lb_rdata;
  wire [3:0]   ep_done;
  wire [3:0]   ep_bank;
  wire         link_bist_start;
  wire [3:0]   link_bist_done;
  wire [7:0]   link_bist_fail;
  wire [3:0]   scan_0_1;
  wire [3:0]   scan_1_2;
  wire [3:0]   scan_2_3;

  corr_link u_link0 (
    .clk(clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_0_1),
    .in_valid(chain_valid[0]),
    .in_first(chain_first[0]),
    .in_i(chain_i[15:0]),
    .in_q(chain_q[15:0]),
    .rg_valid(rg_valid[0]),
    .rg_i(rg_i[15:0]),
    .rg_q(rg_q[15:0]),
    .lb_req(lb_req[0]),
    .lb_we(lb_we[0]),
    .lb_addr(lb_addr[9:0]),
    .lb_wdata(lb_wdata[31:0]),
    .lb_ack(lb_ack[0]),
    .lb_rdata(lb_rdata[63:0]),
    .ep_done(ep_done[0]),
    .ep_bank(ep_bank[0]),
    .bist_start(link_bist_start),
    .bist_done(link_bist_done[0]),
    .bist_fail(link_bist_fail[1:0])
  );

  corr_link u_link1 (
    .clk(clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_0_1),
    .scan_out(scan_1_2),
    .in_valid(chain_valid[1]),
    .in_first(chain_first[1]),
    .in_i(chain_i[31:16]),
    .in_q(chain_q[31:16]),
    .rg_valid(rg_valid[1]),
    .rg_i(rg_i[31:16]),
    .rg_q(rg_q[31:16]),
    .lb_req(lb_req[1]),
    .lb_we(lb_we[1]),
    .lb_addr(lb_addr[19:10]),
    .lb_wdata(lb_wdata[63:32]),
    .lb_ack(lb_ack[1]),
    .lb_rdata(lb_rdata[127:64]),
    .ep_done(ep_done[1]),
    .ep_bank(ep_bank[1]),
    .bist_start(link_bist_start),
    .bist_done(link_bist_done[1]),
    .bist_fail(link_bist_fail[3:2])
  );

  corr_link u_link2 (
    .clk(clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_1_2),
    .scan_out(scan_2_3),
    .in_valid(chain_valid[2]),
    .in_first(chain_first[2]),
    .in_i(chain_i[47:32]),
    .in_q(chain_q[47:32]),
    .rg_valid(rg_valid[2]),
    .rg_i(rg_i[47:32]),
    .rg_q(rg_q[47:32]),
    .lb_req(lb_req[2]),
    .lb_we(lb_we[2]),
    .lb_addr(lb_addr[29:20]),
    .lb_wdata(lb_wdata[95:64]),
    .lb_ack(lb_ack[2]),
    .lb_rdata(lb_rdata[191:128]),
    .ep_done(ep_done[2]),
    .ep_bank(ep_bank[2]),
    .bist_start(link_bist_start),
    .bist_done(link_bist_done[2]),
    .bist_fail(link_bist_fail[5:4])
  );

  corr_link u_link3 (
    .clk(clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_2_3),
    .scan_out(scan_out[3:0]),
    .in_valid(chain_valid[3]),
    .in_first(chain_first[3]),
    .in_i(chain_i[63:48]),
    .in_q(chain_q[63:48]),
    .rg_valid(rg_valid[3]),
    .rg_i(rg_i[63:48]),
    .rg_q(rg_q[63:48]),
    .lb_req(lb_req[3]),
    .lb_we(lb_we[3]),
    .lb_addr(lb_addr[39:30]),
    .lb_wdata(lb_wdata[127:96]),
    .lb_ack(lb_ack[3]),
    .lb_rdata(lb_rdata[255:192]),
    .ep_done(ep_done[3]),
    .ep_bank(ep_bank[3]),
    .bist_start(link_bist_start),
    .bist_done(link_bist_done[3]),
    .bist_fail(link_bist_fail[7:6])
  );

  // The top's own chain 4 segments are stitched in by the flow.
  assign scan_out[4] = 1'b0;

  // MEMORY BIST
  wire        bist_start;
  wire        bist_done;
  wire [11:0] bist_fail;

  mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .link_start(link_bist_start),
    .link_done(link_bist_done),
    .link_fail(link_bist_fail),
    .line_busy(line_busy),
    .line_bist_en(line_bist_en),
    .line_bist_men(line_bist_men),
    .line_bist_wen(line_bist_wen),
    .line_bist_ren(line_bist_ren),
    .line_bist_addr(line_bist_addr),
    .line_bist_din(line_bist_din),
    .line_dout(line_dout)
  );

  // LOOP ENGINE
  wire [3:0]   loop_en;
  wire [19:0]  car_shift;
  wire [19:0]  code_shift;
  wire [63:0]  k1;
  wire [63:0]  k2;
  wire [63:0]  kc;
  wire [127:0] thr;
  wire [19:0]  prompt;
  wire [3:0]   car_load;
  wire [3:0]   code_load;
  wire [31:0]  load_data;
  wire         read_req;
  wire [1:0]   read_link;
  wire [5:0]   read_word;
  wire         read_ack;
  wire         write_req;
  wire [1:0]   write_link;
  wire         write_code;
  wire [31:0]  write_data;
  wire         write_ack;
  wire [3:0]   loop_locked;
  wire [63:0]  loop_updates;
  wire [3:0]   loop_late;

  loop_engine u_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .ep_done(ep_done),
    .ep_bank(ep_bank),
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
    .read_req(read_req),
    .read_link(read_link),
    .read_word(read_word),
    .read_ack(read_ack),
    .link_rdata(lb_rdata),
    .write_req(write_req),
    .write_link(write_link),
    .write_code(write_code),
    .write_data(write_data),
    .write_ack(write_ack),
    .locked(loop_locked),
    .updates(loop_updates),
    .late(loop_late)
  );

  // APB AND REGISTERS
  apb_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_sync_rst_n),
    .core_alarm_n(core_alarm_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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
