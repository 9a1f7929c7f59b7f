// Link partition that tracks one link and regenerates its signal.
module corr_link #(
  parameter TAPS = 12
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0]  scan_out,
  input         in_valid,
  input         in_first,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output        rg_valid,
  output [15:0] rg_i,
  output [15:0] rg_q,
  input         lb_req,
  input         lb_we,
  input  [9:0]  lb_addr,
  input  [31:0] lb_wdata,
  output        lb_ack,
  output [63:0] lb_rdata,
  output        ep_done,
  output        ep_bank,
  input         bist_start,
  output        bist_done,
  output [1:0]  bist_fail
);

  // The chains are stitched by the flow.
  assign scan_out = 4'd0;

  // CONTROL
  wire        gclk;
  wire        logic_rst_n;
  wire        mem_ok;
  wire [1:0]  slot;
  wire [7:0]  position;
  wire        take;
  wire        first_taken;
  wire        take_1;
  wire        take_2;
  wire        take_3;
  wire        take_4;
  wire        block_first;
  wire        idle;
  wire        stop;
  wire        restart_1;
  wire        restart;
  wire        replay_start;
  wire        keep;
  wire        enable;
  wire        running;
  wire [13:0] len_m1;
  wire [4:0]  prompt;
  wire [31:0] car_rate;
  wire [31:0] code_rate;
  wire        refresh;
  wire        refresh_next;
  wire        bist_go;
  wire        bist_active;
  wire        code_bist_busy;
  wire        dump_bist_busy;
  wire        replay_on;
  wire        bus_code_req;
  wire        bus_code_we;
  wire [7:0]  bus_code_addr;
  wire [63:0] bus_code_wdata;
  wire        bus_code_grant;
  wire        bus_dump_req;
  wire [5:0]  bus_dump_addr;
  wire        bus_dump_grant;
  wire [63:0] code_dout;
  wire [63:0] dump_dout;
  wire [13:0] index;
  wire [31:0] fraction;
  wire        track_ready;

  // INPUT REGISTER
  reg        sample_valid;
  reg        sample_first;
  reg [15:0] sample_i;
  reg [15:0] sample_q;

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_valid & in_first;
    end
  end

  always @(posedge gclk) begin
    if (in_valid) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  link_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gclk(gclk),
    .logic_rst_n(logic_rst_n),
    .mem_ok(mem_ok),
    .lb_req(lb_req),
    .lb_we(lb_we),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .lb_ack(lb_ack),
    .lb_rdata(lb_rdata),
    .bist_start(bist_start),
    .bist_go(bist_go),
    .bist_active(bist_active),
    .code_bist_busy(code_bist_busy),
    .dump_bist_busy(dump_bist_busy),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .slot(slot),
    .position(position),
    .take(take),
    .first_taken(first_taken),
    .take_1(take_1),
    .take_2(take_2),
    .take_3(take_3),
    .take_4(take_4),
    .block_first(block_first),
    .idle(idle),
    .stop(stop),
    .restart_1(restart_1),
    .restart(restart),
    .replay_start(replay_start),
    .keep(keep),
    .enable(enable),
    .running(running),
    .len_m1(len_m1),
    .prompt(prompt),
    .car_rate(car_rate),
    .code_rate(code_rate),
    .index(index),
    .ep_done(ep_done),
    .regen(replay_on),
    .nco_ready(track_ready),
    .refresh(refresh),
    .refresh_next(refresh_next),
    .code_req(bus_code_req),
    .code_we(bus_code_we),
    .code_addr(bus_code_addr),
    .code_wdata(bus_code_wdata),
    .code_grant(bus_code_grant),
    .code_dout(code_dout),
    .dump_req(bus_dump_req),
    .dump_addr(bus_dump_addr),
    .dump_grant(bus_dump_grant),
    .dump_dout(dump_dout)
  );

  // CARRIER
  wire [24:0] w_i;
  wire [24:0] w_q;
  wire        carrier_step;
  wire        replay_negate;
  wire [7:0]  replay_cos;
  wire [7:0]  replay_sin;

  carrier_nco u_carrier (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .hold(~running),
    .step(take_1),
    .rate(car_rate),
    .sample_load(in_valid),
    .sample_taken(take),
    .product_taken(take_1),
    .sum_taken(take_2),
    .in_i(sample_i),
    .in_q(sample_q),
    .w_i(w_i),
    .w_q(w_q),
    .save(first_taken),
    .replay_load(replay_start),
    .replay_step(carrier_step),
    .replay_negate(replay_negate),
    .replay_cos(replay_cos),
    .replay_sin(replay_sin)
  );

  // CODE
  wire       chip;
  wire       marker;
  wire       track_req;
  wire [7:0] track_addr;
  wire       track_grant;

  code_nco u_code (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .load(stop),
    .load_index(14'd0),
    .load_fraction(32'd0),
    .refresh(refresh),
    .refresh_next(refresh_next),
    .step(take_1),
    .rate(code_rate),
    .len_m1(len_m1),
    .index(index),
    .fraction(fraction),
    .chip(chip),
    .marker(marker),
    .ready(track_ready),
    .fetch_req(track_req),
    .fetch_addr(track_addr),
    .fetch_grant(track_grant),
    .fetch_data(code_dout)
  );

  // TAPS
  wire [TAPS-1:0] chips;
  wire            dump_put;
  wire [63:0]     dump_data;
  wire [5:0]      dump_addr;
  wire            dump_last;

  tap_array #(
    .TAPS(TAPS)
  ) u_taps (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .clear(idle),
    .shift(take_1),
    .shift_restart(restart_1),
    .restart(restart),
    .chip_in(chip),
    .marker_in(marker),
    .phase_next({take_4, take_3, take_2, take_1}),
    .w_i(w_i),
    .w_q(w_q),
    .chips(chips),
    .dump_put(dump_put),
    .dump_data(dump_data),
    .dump_addr(dump_addr),
    .dump_last(dump_last)
  );

  // REGENERATOR
  wire       replay_req;
  wire [7:0] replay_addr;
  wire       replay_grant;

  regenerator #(
    .TAPS(TAPS)
  ) u_regen (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .first_taken(first_taken),
    .prompt(prompt),
    .add_i(take_2),
    .add_q(take_3),
    .block_first(block_first),
    .w_i(w_i),
    .w_q(w_q),
    .chips(chips),
    .chip_shift(take_1),
    .chip_in(chip),
    .code_taken(take_3 & block_first),
    .index(index),
    .fraction(fraction),
    .replay_start(replay_start),
    .keep(keep),
    .code_rate(code_rate),
    .len_m1(len_m1),
    .length_write(refresh_next),
    .position(position),
    .carrier_step(carrier_step),
    .replay_negate(replay_negate),
    .replay_cos(replay_cos),
    .replay_sin(replay_sin),
    .fetch_req(replay_req),
    .fetch_addr(replay_addr),
    .fetch_grant(replay_grant),
    .fetch_data(code_dout),
    .replay_on(replay_on),
    .rg_valid(rg_valid),
    .rg_i(rg_i),
    .rg_q(rg_q)
  );

  // MEMORIES
  wire        code_bist_en;
  wire        code_bist_men;
  wire        code_bist_wen;
  wire        code_bist_ren;
  wire [7:0]  code_bist_addr;
  wire [63:0] code_bist_din;
  wire        dump_bist_en;
  wire        dump_bist_men;
  wire        dump_bist_wen;
  wire        dump_bist_ren;
  wire [5:0]  dump_bist_addr;
  wire [63:0] dump_bist_din;

  code_mem u_code_mem (
    .clk(gclk),
    .slot(slot),
    .allow(mem_ok),
    .bist_busy(code_bist_busy),
    .track_req(track_req),
    .track_addr(track_addr),
    .track_grant(track_grant),
    .replay_req(replay_req),
    .replay_addr(replay_addr),
    .replay_grant(replay_grant),
    .bus_req(bus_code_req),
    .bus_we(bus_code_we),
    .bus_addr(bus_code_addr),
    .bus_wdata(bus_code_wdata),
    .bus_grant(bus_code_grant),
    .dout(code_dout),
    .bist_en(code_bist_en),
    .bist_men(code_bist_men),
    .bist_wen(code_bist_wen),
    .bist_ren(code_bist_ren),
    .bist_addr(code_bist_addr),
    .bist_din(code_bist_din)
  );

  dump_mem u_dump_mem (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .slot(slot),
    .allow(mem_ok),
    .bist_busy(dump_bist_busy),
    .enable(enable),
    .put(dump_put),
    .put_data(dump_data),
    .put_addr(dump_addr),
    .put_last(dump_last),
    .bus_req(bus_dump_req),
    .bus_addr(bus_dump_addr),
    .bus_grant(bus_dump_grant),
    .dout(dump_dout),
    .ep_done(ep_done),
    .ep_bank(ep_bank),
    .bist_en(dump_bist_en),
    .bist_men(dump_bist_men),
    .bist_wen(dump_bist_wen),
    .bist_ren(dump_bist_ren),
    .bist_addr(dump_bist_addr),
    .bist_din(dump_bist_din)
  );

  mbist u_mbist (
    .clk(gclk),
    .rst_n(logic_rst_n),
    .start(bist_go),
    .code_busy(code_bist_busy),
    .dump_busy(dump_bist_busy),
    .active(bist_active),
    .done(bist_done),
    .fail(bist_fail),
    .code_bist_en(code_bist_en),
    .code_bist_men(code_bist_men),
    .code_bist_wen(code_bist_wen),
    .code_bist_ren(code_bist_ren),
    .code_bist_addr(code_bist_addr),
    .code_bist_din(code_bist_din),
    .code_dout(code_dout),
    .dump_bist_en(dump_bist_en),
    .dump_bist_men(dump_bist_men),
    .dump_bist_wen(dump_bist_wen),
    .dump_bist_ren(dump_bist_ren),
    .dump_bist_addr(dump_bist_addr),
    .dump_bist_din(dump_bist_din),
    .dump_dout(dump_dout)
  );

  // REGENERATION TIMING CHECK
  // Sample 0 of a regenerated block must leave the output register 8 cycles
  // after the input register took the block's last sample (one cycle before
  // the replay start), and sample j 4j cycles later. Only the last sample of
  // the block before can fall 2 to 4 cycles after the start.
  reg [9:0] since_last;
  reg       block_kept;
  reg       checking = 1'b0;  // the reset has been seen; registers start random in gate simulation

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      since_last <= 10'h3FF;
      block_kept <= 1'b0;
      checking <= 1'b1;
    end else begin
      if (replay_start)
        since_last <= 10'd2;
      else if (since_last != 10'h3FF)
        since_last <= since_last + 10'd1;
      if (replay_start)
        block_kept <= keep;
      else if (!keep)
        block_kept <= 1'b0;
      if (checking && since_last == 10'd8)
        assert (rg_valid == block_kept);
      if (checking && rg_valid)
        assert (since_last == 10'd2 || since_last == 10'd3 || since_last == 10'd4
                || (since_last[1:0] == 2'd0 && since_last >= 10'd8 && since_last <= 10'd996));
    end
  end

endmodule
