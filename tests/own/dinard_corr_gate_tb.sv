`timescale 1ns/1ps

// The project bench may not reach inside dut, so the clock gate checks wrap
// it as a second bench and report through its error log. Each gate is judged
// at the falling edge of clk on the values that its rising edge sampled.
module dinard_corr_gate_tb;

  dinard_corr_tb bench ();

  // +open_regen_gate holds stage 0's regenerated-sample gate open, for the negative run
  initial
    if ($test$plusargs("open_regen_gate"))
      force bench.dut.g_stage[0].u_stage.u_regen_gate.en = 1'b1;

  localparam int REFETCH_CYCLES = 32;           // code words 0 and 1 fetched again
  localparam int UPDATE_CYCLES = 212;           // ep_done to the last rate write, 208 at most

  wire clk = bench.clk;

  // GATED CLOCKS
  wire [3:0] root_clk = {bench.dut.u_link3.gclk, bench.dut.u_link2.gclk,
                         bench.dut.u_link1.gclk, bench.dut.u_link0.gclk};
  wire       loop_clk = bench.dut.u_loop.gclk;
  wire       bist_clk = bench.dut.u_mbist.engine_clk;
  wire [3:0] config_clk;
  wire [3:0] high_clk;
  wire [3:0] bus_clk;
  wire [3:0] input_clk;
  wire [3:0] write_clk;
  wire [3:0] delayed_clk;
  wire [3:0] regen_clk;
  wire [3:0] out_clk;

  // OBSERVED CONTROLS
  wire [3:0]  link_rst_n = {bench.dut.u_link3.rst_n, bench.dut.u_link2.rst_n,
                            bench.dut.u_link1.rst_n, bench.dut.u_link0.rst_n};
  wire [3:0]  link_enable = {bench.dut.u_link3.u_ctrl.enable, bench.dut.u_link2.u_ctrl.enable,
                             bench.dut.u_link1.u_ctrl.enable, bench.dut.u_link0.u_ctrl.enable};
  wire [3:0]  lb_req = bench.dut.lb_req;
  wire [3:0]  lb_we = bench.dut.lb_we;
  wire [3:0]  lb_ack = bench.dut.lb_ack;
  wire [39:0] lb_addr = bench.dut.lb_addr;
  wire [3:0]  ep_done = bench.dut.ep_done;
  wire [3:0]  rg_valid = bench.dut.rg_valid;
  wire        link_bist_start = bench.dut.link_bist_start;
  wire [3:0]  link_bist_done = bench.dut.link_bist_done;
  wire        loop_rst_n = bench.dut.u_loop.rst_n;
  wire [3:0]  loop_en = bench.dut.u_loop.loop_en;
  wire [3:0]  rate_load = bench.dut.u_loop.car_load | bench.dut.u_loop.code_load;
  wire        bist_rst_n = bench.dut.u_mbist.rst_n;
  wire        bist_running = bench.dut.u_mbist.running;
  wire        bist_launch = bench.dut.u_mbist.link_start;
  wire        file_busy = bench.dut.u_regs.u_file.busy;
  wire [3:0]  file_page = bench.dut.u_regs.u_file.addr[9:6];
  wire [3:0]  stage_valid;
  wire [3:0]  stage_restart;
  wire [3:0]  stage_out;
  wire [3:0]  stage_rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign config_clk[k] = bench.dut.u_regs.u_file.g_link[k].config_clk;
    assign high_clk[k] = bench.dut.u_regs.u_file.g_link[k].high_clk;
    assign bus_clk[k] = bench.dut.u_regs.u_file.g_link[k].bus_clk;
    assign input_clk[k] = bench.dut.g_stage[k].u_stage.input_clk;
    assign write_clk[k] = bench.dut.g_stage[k].u_stage.write_clk;
    assign delayed_clk[k] = bench.dut.g_stage[k].u_stage.delayed_clk;
    assign regen_clk[k] = bench.dut.g_stage[k].u_stage.regen_clk;
    assign out_clk[k] = bench.dut.g_stage[k].u_stage.out_clk;
    assign stage_valid[k] = bench.dut.g_stage[k].u_stage.in_valid;
    assign stage_restart[k] = bench.dut.g_stage[k].u_stage.restart;
    assign stage_out[k] = bench.dut.g_stage[k].u_stage.out_valid;
    assign stage_rst_n[k] = bench.dut.g_stage[k].u_stage.rst_n;
  end

  // EDGE COUNTS
  int root_edges[4];
  int config_edges[4];
  int high_edges[4];
  int bus_edges[4];
  int input_edges[4];
  int write_edges[4];
  int delayed_edges[4];
  int regen_edges[4];
  int out_edges[4];
  int loop_edges = 0;
  int bist_edges = 0;

  for (genvar k = 0; k < 4; k++) begin : g_count
    always @(posedge root_clk[k]) root_edges[k]++;
    always @(posedge config_clk[k]) config_edges[k]++;
    always @(posedge high_clk[k]) high_edges[k]++;
    always @(posedge bus_clk[k]) bus_edges[k]++;
    always @(posedge input_clk[k]) input_edges[k]++;
    always @(posedge write_clk[k]) write_edges[k]++;
    always @(posedge delayed_clk[k]) delayed_edges[k]++;
    always @(posedge regen_clk[k]) regen_edges[k]++;
    always @(posedge out_clk[k]) out_edges[k]++;
  end

  always @(posedge loop_clk) loop_edges++;
  always @(posedge bist_clk) bist_edges++;

  task automatic fault(input string gate, input string what);
    bench.report($sformatf("clock gate %s %s (cycle %0d)", gate, what, bench.cycle));
  endtask

  // OPENED AT THE LAST EDGE
  int root_seen[4], config_seen[4], high_seen[4], bus_seen[4];
  int input_seen[4], write_seen[4], delayed_seen[4], regen_seen[4], out_seen[4];
  int loop_seen = 0;
  int bist_seen = 0;

  bit [3:0] root_open, config_open, high_open, bus_open;
  bit [3:0] input_open, write_open, delayed_open, regen_open, out_open;
  bit       loop_open, bist_open;

  task automatic sample_edges();
    for (int k = 0; k < 4; k++) begin
      root_open[k] = root_edges[k] != root_seen[k];
      config_open[k] = config_edges[k] != config_seen[k];
      high_open[k] = high_edges[k] != high_seen[k];
      bus_open[k] = bus_edges[k] != bus_seen[k];
      input_open[k] = input_edges[k] != input_seen[k];
      write_open[k] = write_edges[k] != write_seen[k];
      delayed_open[k] = delayed_edges[k] != delayed_seen[k];
      regen_open[k] = regen_edges[k] != regen_seen[k];
      out_open[k] = out_edges[k] != out_seen[k];
    end
    loop_open = loop_edges != loop_seen;
    bist_open = bist_edges != bist_seen;
    root_seen = root_edges;
    config_seen = config_edges;
    high_seen = high_edges;
    bus_seen = bus_edges;
    input_seen = input_edges;
    write_seen = write_edges;
    delayed_seen = delayed_edges;
    regen_seen = regen_edges;
    out_seen = out_edges;
    loop_seen = loop_edges;
    bist_seen = bist_edges;
  endtask

  // STATE BEFORE THE EDGE
  // Each was_ value is what the edge being judged sampled.
  bit  [3:0] was_link_rst_n = '0;
  bit  [3:0] was_enable = '0;
  bit  [3:0] was_enable_2 = '0;
  bit  [3:0] was_lb_ack = '0;
  bit  [3:0] bus_flight = '0;
  bit  [3:0] bus_opened = '0;
  bit  [3:0] memory_access = '0;
  int        bus_wait[4];
  bit  [3:0] link_bist_flight = '0;
  bit  [3:0] was_bist_done = '0;
  int        root_grace[4] = '{default: REFETCH_CYCLES};
  int        root_closed[4];
  bit        was_loop_rst_n = 1'b0;
  bit        was_asks = 1'b0;
  bit        was_load = 1'b0;
  int        update_grace = 0;
  bit        was_bist_rst_n = 1'b0;
  bit        was_bist_running = 1'b0;
  bit        was_bist_launch = 1'b0;
  bit        was_busy = 1'b0;
  bit  [3:0] was_page = '0;
  bit  [3:0] was_stage_rst_n = '0;
  bit  [3:0] was_valid = '0;
  bit  [3:0] was_restart = '0;
  bit  [3:0] was_rg_valid = '0;
  bit  [3:0] delayed_last = '0;
  int        unwritten[4];
  longint    last_capture[4] = '{default: -8};

  always @(negedge clk) begin
    sample_edges();
    if (bench.clk_armed && !bench.finished) begin
      for (int k = 0; k < 4; k++) begin
        judge_root(k);
        judge_bus(k);
        judge_file(k);
        judge_stage(k);
      end
      judge_loop();
      judge_bist();
    end
    record();
  end

  // PARTITION ROOT GATES
  // Besides an enabled link, a link bus access and BIST, the gate stays open
  // for the code refetch after a reset, a stop, a write or BIST.
  task automatic judge_root(input int k);
    string name;

    name = $sformatf("u_link%0d root", k);
    if (root_open[k] && was_link_rst_n[k] && !was_enable[k] && !bus_flight[k] && !link_bist_flight[k]
        && root_grace[k] == 0)
      fault(name, "open with the link disabled and no access, BIST or refetch");
    if (!root_open[k] && was_enable[k] && was_enable_2[k])
      fault(name, "closed while the link is enabled");
    if (root_open[k] && bus_flight[k])
      bus_opened[k] = 1'b1;
    if (lb_ack[k] && bus_flight[k] && !bus_opened[k])
      fault(name, "never opened for a link bus access");

    root_closed[k] = (root_open[k] || !link_bist_flight[k]) ? 0 : root_closed[k] + 1;
    if (root_closed[k] > 2)
      fault(name, "closed while the partition runs BIST");
  endtask

  // PARTITION LINK BUS
  // lb_ack is a one-cycle pulse, 2 or 3 cycles after a register request and
  // at most 7 after a memory request.
  task automatic judge_bus(input int k);
    if (lb_req[k]) begin
      bus_wait[k] = 0;
      memory_access[k] = lb_addr[10 * k + 8 +: 2] != 2'b00;
    end else begin
      bus_wait[k]++;
    end

    if (lb_ack[k] && was_lb_ack[k])
      bench.report($sformatf("lb_ack of u_link%0d high for more than one cycle (cycle %0d)", k, bench.cycle));
    if (lb_ack[k] && bus_flight[k] && (memory_access[k] ? bus_wait[k] > 7 : (bus_wait[k] < 2 || bus_wait[k] > 3)))
      bench.report($sformatf("lb_ack of u_link%0d %0d cycles after a %s request (cycle %0d)", k, bus_wait[k],
                             memory_access[k] ? "memory" : "register", bench.cycle));
  endtask

  // REGISTER FILE GATES
  task automatic judge_file(input int k);
    string name;
    bit    in_access;

    name = $sformatf("g_link[%0d]", k);
    in_access = was_busy && was_page == k + 1;
    if (config_open[k] && !in_access)
      fault({name, ".u_config_gate"}, "open outside an APB access to its link");
    if (high_open[k] && !in_access)
      fault({name, ".u_high_gate"}, "open outside an APB access to its link");

    // lb_req rises on the edge that captures the access
    if (bus_open[k] && !lb_req[k])
      fault({name, ".u_bus_gate"}, "open with no link bus access");
    if (!bus_open[k] && lb_req[k])
      fault({name, ".u_bus_gate"}, "closed at the start of a link bus access");
  endtask

  // CANCELLATION STAGE GATES
  // The core reset clears the stage's strobes at once, so its edges are not judged.
  task automatic judge_stage(input int k);
    string name;
    bit    capture;

    if (!stage_rst_n[k] || !was_stage_rst_n[k]) begin
      unwritten[k] = 0;
      delayed_last[k] = 1'b0;
      return;
    end

    name = $sformatf("g_stage[%0d]", k);
    capture = was_valid[k] || was_restart[k];
    if (input_open[k] && !capture)
      fault({name, ".u_input_gate"}, "open with no sample");
    if (!input_open[k] && capture)
      fault({name, ".u_input_gate"}, "closed for a sample");
    if (input_open[k] && !was_restart[k]) begin
      if (bench.cycle - last_capture[k] < 4)
        fault({name, ".u_input_gate"}, $sformatf("open again after %0d cycles", bench.cycle - last_capture[k]));
      last_capture[k] = bench.cycle;
    end

    // One write per captured sample, before the next one is captured
    if (write_open[k]) begin
      if (unwritten[k] == 0)
        fault({name, ".u_write_gate"}, "open with no sample to write");
      else
        unwritten[k]--;
    end
    if (was_restart[k])
      unwritten[k] = 0;
    else if (input_open[k])
      unwritten[k]++;
    if (unwritten[k] > 1)
      fault({name, ".u_write_gate"}, "closed until the next sample arrived");

    // The read data gate opens one edge before the stage output, the output gate with it
    if (!was_restart[k] && delayed_last[k] != stage_out[k])
      fault({name, ".u_delayed_gate"}, delayed_last[k] ? "open for no delay-line read" : "closed for a delay-line read");
    delayed_last[k] = delayed_open[k];
    if (out_open[k] != stage_out[k])
      fault({name, ".u_out_gate"}, out_open[k] ? "open with no stage output" : "closed for a stage output");

    if (regen_open[k] && !was_enable[k])
      fault({name, ".u_regen_gate"}, $sformatf("open while link %0d is disabled", k));
    else if (regen_open[k] != (was_rg_valid[k] && !was_restart[k]))
      fault({name, ".u_regen_gate"}, regen_open[k] ? "open with no regenerated sample" : "closed for a regenerated sample");
  endtask

  // LOOP ENGINE AND BIST GATES
  task automatic judge_loop();
    if (loop_open && was_loop_rst_n && !was_asks && !was_load && update_grace == 0)
      fault("u_loop", "open with no loop update or rate write");
    if (!loop_open && (was_asks || was_load))
      fault("u_loop", "closed for a loop update or rate write");
  endtask

  task automatic judge_bist();
    if (bist_open && was_bist_rst_n && !was_bist_running)
      fault("u_mbist", "open with no BIST running");
    if (!bist_open && was_bist_launch)
      fault("u_mbist", "closed at a BIST start");
  endtask

  // RECORD
  task automatic record();
    for (int k = 0; k < 4; k++) begin
      if (lb_req[k])
        bus_opened[k] = 1'b0;
      if (!link_rst_n[k] || link_enable[k] || link_bist_flight[k])
        root_grace[k] = REFETCH_CYCLES;
      else if (lb_ack[k] && bus_flight[k])
        root_grace[k] = lb_we[k] ? REFETCH_CYCLES : 2;
      else if (root_grace[k] > 0)
        root_grace[k]--;
      bus_flight[k] = lb_req[k] || (bus_flight[k] && !lb_ack[k]);
      link_bist_flight[k] = link_bist_start || (link_bist_flight[k] && !(link_bist_done[k] && !was_bist_done[k]));
    end

    if (|(ep_done & loop_en))
      update_grace = UPDATE_CYCLES;
    else if (update_grace > 0)
      update_grace--;
    was_lb_ack = lb_ack;
    was_bist_done = link_bist_done;
    was_link_rst_n = link_rst_n;
    was_enable_2 = was_enable;
    was_enable = link_enable;
    was_loop_rst_n = loop_rst_n;
    was_asks = |(ep_done & loop_en);
    was_load = |rate_load;
    was_bist_rst_n = bist_rst_n;
    was_bist_running = bist_running;
    was_bist_launch = bist_launch;
    was_busy = file_busy;
    was_page = file_page;
    was_stage_rst_n = stage_rst_n;
    was_valid = stage_valid;
    was_restart = stage_restart;
    was_rg_valid = rg_valid;
  endtask

  // APB ACCESSES THAT MUST OPEN A GATE
  int         config_before;
  int         high_before;
  logic [11:0] setup_addr;

  always @(posedge bench.apb_clk) begin
    if (bench.apb_psel && !bench.apb_penable) begin
      setup_addr = bench.apb_paddr;
      if (setup_addr[11:8] >= 4'd1 && setup_addr[11:8] <= 4'd4) begin
        config_before = config_edges[setup_addr[11:8] - 1];
        high_before = high_edges[setup_addr[11:8] - 1];
      end
    end

    if (bench.apb_psel && bench.apb_penable && bench.apb_pready === 1'b1 && bench.apb_pslverr === 1'b0
        && setup_addr[11:8] >= 4'd1 && setup_addr[11:8] <= 4'd4)
      judge_access(setup_addr[11:8] - 1, setup_addr[7:0], bench.apb_pwrite);
  end

  task automatic judge_access(input int k, input logic [7:0] offset, input bit write);
    bit steps;

    steps = write ? offset inside {8'h40, 8'h44, 8'h48, 8'h4C, 8'h80, 8'h88} : offset == 8'h88;
    if (steps && config_edges[k] == config_before)
      fault($sformatf("g_link[%0d].u_config_gate", k), $sformatf("never opened for the access to %h", {k[3:0] + 4'd1, offset}));
    if (!write && offset == 8'h84 && high_edges[k] == high_before)
      fault($sformatf("g_link[%0d].u_high_gate", k), $sformatf("never opened for the read of %h", {k[3:0] + 4'd1, offset}));
  endtask

endmodule
