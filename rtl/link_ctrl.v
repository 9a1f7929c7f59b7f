// Link registers, link bus, sample control, root clock gate and reset sequence.
module link_ctrl (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             test_mode,
  output            gclk,
  output            logic_rst_n,
  output            mem_ok,
  input             lb_req,
  input             lb_we,
  input      [9:0]  lb_addr,
  input      [31:0] lb_wdata,
  output reg        lb_ack,
  output reg [63:0] lb_rdata,
  input             bist_start,
  output            bist_go,
  input             bist_active,
  input             code_bist_busy,
  input             dump_bist_busy,
  input             sample_valid,
  input             sample_first,
  output reg [1:0]  slot,
  output reg [7:0]  position,
  output            take,
  output            first_taken,
  output reg        take_1,
  output reg        take_2,
  output reg        take_3,
  output reg        take_4,
  output reg        block_first,
  output            idle,
  output            stop,
  output reg        restart_1,
  output reg        restart,
  output reg        replay_start,
  output            keep,
  output reg        enable,
  output reg        running,
  output reg [13:0] len_m1,
  output reg [4:0]  prompt,
  output reg [31:0] car_rate,
  output reg [31:0] code_rate,
  input      [13:0] index,
  input             ep_done,
  input             regen,
  input             nco_ready,
  output            refresh,
  output            refresh_next,
  output            code_req,
  output            code_we,
  output     [7:0]  code_addr,
  output     [63:0] code_wdata,
  input             code_grant,
  input      [63:0] code_dout,
  output            dump_req,
  output     [5:0]  dump_addr,
  input             dump_grant,
  input      [63:0] dump_dout
);

  // RESET SEQUENCE
  // Memory enables drop at the first edge that sees rst_n low and the logic
  // follows two edges later, so that no access is cut by the reset. On
  // release the logic leaves reset one edge before the memory enables are
  // allowed again.
  reg mem_ok_q;
  reg reset_wait;
  reg logic_rst_q;

  always @(posedge clk) begin
    mem_ok_q <= rst_n & logic_rst_q;
    reset_wait <= rst_n | mem_ok_q;
    logic_rst_q <= rst_n | reset_wait;
  end

  assign mem_ok = mem_ok_q;
  assign logic_rst_n = logic_rst_q | test_mode;

  // ALWAYS-ON GROUP
  reg        gate_en;
  reg        cap_pending;
  reg        cap_we;
  reg [9:0]  cap_addr;
  reg [31:0] cap_wdata;
  reg        bist_pending;

  wire gate_open = gate_en | ~logic_rst_q | scan_en | test_mode;

  // LINK BUS DECODE
  wire reg_space = cap_addr[9:3] == 7'd0;
  wire dump_space = cap_addr[9:6] == 4'b0100;
  wire hold_space = cap_addr[9:8] == 2'b10;
  wire code_space = cap_addr[9:8] == 2'b11;

  assign code_req = cap_pending & code_space & ~code_bist_busy;
  assign code_we = cap_we;
  assign code_addr = cap_addr[7:0];
  assign dump_req = cap_pending & dump_space & ~cap_we & ~dump_bist_busy;
  assign dump_addr = cap_addr[5:0];

  wire direct = cap_pending & ~code_req & ~dump_req;
  wire bus_done = gate_open & (direct | code_grant | dump_grant);
  wire reg_write = bus_done & direct & cap_we & reg_space;
  wire lctrl_write = reg_write & (cap_addr[2:0] == 3'd0);
  wire memory_read = (code_grant & ~cap_we) | dump_grant;

  wire enable_next = lctrl_write ? cap_wdata[0] : enable;
  reg  cancel;
  wire cancel_next = lctrl_write ? cap_wdata[1] : cancel;

  assign keep = enable_next & cancel_next;
  assign bist_go = bist_pending & gate_open;

  // ROOT GATE
  reg  read_wait;
  wire gate_want = enable | cap_pending | lb_ack | read_wait | bist_pending | bist_active | ~nco_ready;

  always @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      gate_en <= 1'b0;
      cap_pending <= 1'b0;
      bist_pending <= 1'b0;
      enable <= 1'b0;
    end else begin
      gate_en <= gate_want;
      if (lb_req && !cap_pending)
        cap_pending <= 1'b1;
      else if (bus_done)
        cap_pending <= 1'b0;
      if (bist_start)
        bist_pending <= 1'b1;
      else if (bist_go)
        bist_pending <= 1'b0;
      enable <= enable_next;
    end
  end

  always @(posedge clk) begin
    if (lb_req && !cap_pending) begin
      cap_we <= lb_we;
      cap_addr <= lb_addr;
      cap_wdata <= lb_wdata;
    end
  end

  // The gate also opens while the logic is held in reset, so that a
  // simulator that applies the reset only at clock edges clears the gated
  // registers too.
  clk_gate u_gate (
    .clk(clk),
    .en(gate_en | ~logic_rst_q),
    .test_en(scan_en | test_mode),
    .gclk(gclk)
  );

  // SLOT COUNTER
  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  // LOCAL REGISTERS
  reg [31:0] car_pending;
  reg [31:0] code_pending;
  reg [31:0] hold;
  reg [15:0] epochs;
  reg [13:0] code_phase;

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      cancel <= 1'b0;
      len_m1 <= 14'h3FFF;
      prompt <= 5'd1;
      car_pending <= 32'd0;
      code_pending <= 32'h8000_0000;
    end else if (reg_write) begin
      case (cap_addr[2:0])
        3'd0: cancel <= cap_wdata[1];
        3'd1: len_m1 <= cap_wdata[13:0];
        3'd2: prompt <= cap_wdata[4:0];
        3'd3: car_pending <= cap_wdata;
        3'd4: code_pending <= cap_wdata;
        default: ;
      endcase
    end
  end

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n)
      hold <= 32'd0;
    else if (bus_done && direct && cap_we && hold_space)
      hold <= cap_wdata;
  end

  assign code_wdata = {cap_wdata, hold};

  // SAMPLE CONTROL
  // A link runs from the first block start after ENABLE rises and stops at
  // once when it falls. Samples are taken only while it runs.
  reg        cancel_rise;
  reg        block_ok;
  wire       start_now = sample_valid & sample_first & enable & ~running;
  wire       at_last = sample_valid & ~sample_first & (position == 8'd247);

  assign take = sample_valid & enable & (running | sample_first);
  assign first_taken = take & sample_first;
  assign idle = ~running;
  assign stop = running & ~enable;
  // A rise written in the cycle of a block's first sample counts at once,
  // since that cycle's clear of cancel_rise would otherwise consume it.
  wire       cancel_set = lctrl_write & cap_wdata[1] & ~cancel;
  wire       restart_now = first_taken & (~running | cancel_rise | cancel_set);
  reg        first_1;

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      running <= 1'b0;
      position <= 8'd0;
      cancel_rise <= 1'b0;
      block_ok <= 1'b0;
      replay_start <= 1'b0;
      take_1 <= 1'b0;
      take_2 <= 1'b0;
      take_3 <= 1'b0;
      take_4 <= 1'b0;
      first_1 <= 1'b0;
      restart_1 <= 1'b0;
      block_first <= 1'b0;
      restart <= 1'b0;
      car_rate <= 32'd0;
      code_rate <= 32'h8000_0000;
      code_phase <= 14'd0;
      epochs <= 16'd0;
    end else begin
      running <= enable & (running | start_now);
      if (sample_valid)
        position <= sample_first ? 8'd1 : position + 8'd1;
      if (!running || first_taken)
        cancel_rise <= 1'b0;
      else if (cancel_set)
        cancel_rise <= 1'b1;
      if (!keep)
        block_ok <= 1'b0;
      else if (first_taken)
        block_ok <= 1'b1;
      else if (replay_start)
        block_ok <= 1'b0;
      replay_start <= take & at_last & block_ok & keep;
      take_1 <= take;
      take_2 <= take_1;
      take_3 <= take_2;
      take_4 <= take_3;
      first_1 <= first_taken;
      restart_1 <= restart_now;
      if (take)
        code_phase <= index;
      if (take_1) begin
        block_first <= first_1;
        restart <= restart_1;
      end
      if (sample_valid && sample_first) begin
        car_rate <= car_pending;
        code_rate <= code_pending;
      end
      if (start_now)
        epochs <= 16'd0;
      else if (ep_done)
        epochs <= epochs + 16'd1;
    end
  end

  // The tracking NCO holds words 0 and 1 while the link is stopped, so a
  // start needs no fetch. They are fetched again after any change.
  assign refresh = ~running & ((code_grant & cap_we) | code_bist_busy);
  assign refresh_next = reg_write & (cap_addr[2:0] == 3'd1);

  // LINK BUS RESPONSE
  reg        read_dump;
  reg [31:0] reg_value;

  always @(*) begin
    case (cap_addr[2:0])
      3'd0:    reg_value = {30'd0, cancel, enable};
      3'd1:    reg_value = {18'd0, len_m1};
      3'd2:    reg_value = {27'd0, prompt};
      3'd3:    reg_value = car_pending;
      3'd4:    reg_value = code_pending;
      3'd5:    reg_value = {epochs, 14'd0, regen, running};
      3'd6:    reg_value = {18'd0, code_phase};
      default: reg_value = 32'd0;
    endcase
  end

  wire [31:0] direct_value = (reg_space && !cap_we) ? reg_value : 32'd0;

  always @(posedge gclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      lb_ack <= 1'b0;
      read_wait <= 1'b0;
      read_dump <= 1'b0;
      lb_rdata <= 64'd0;
    end else begin
      lb_ack <= (bus_done & ~memory_read) | read_wait;
      read_wait <= bus_done & memory_read;
      read_dump <= dump_grant;
      if (read_wait)
        lb_rdata <= read_dump ? dump_dout : code_dout;
      else if (bus_done)
        lb_rdata <= {32'd0, direct_value};
    end
  end

endmodule
