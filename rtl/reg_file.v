// Register file of the core domain, with the link bus masters.
module reg_file (
  input              clk,
  input              rst_n,
  input              test_en,

  input              req,            // synchronized request level
  input      [9:0]   req_addr,       // word address, held by the APB side
  input      [31:0]  req_wdata,
  input              req_write,
  output reg         ack,
  output reg         busy,
  output reg [31:0]  rsp_rdata,
  output reg         rsp_err,

  input              smp_overrun,
  input      [31:0]  smp_count,
  input              res_valid,

  input              bist_running,
  input              bist_done,
  input      [11:0]  bist_fail,
  output reg         bist_start,

  output     [3:0]   loop_en,
  output     [19:0]  car_shift,
  output     [19:0]  code_shift,
  output     [63:0]  k1,
  output     [63:0]  k2,
  output     [63:0]  kc,
  output     [127:0] thr,
  output     [19:0]  prompt,
  output reg [3:0]   car_load,
  output reg [3:0]   code_load,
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

  output reg [3:0]   lb_req,
  output     [3:0]   lb_we,
  output     [39:0]  lb_addr,
  output     [127:0] lb_wdata,
  input      [3:0]   lb_ack,
  input      [255:0] lb_rdata
);

  localparam [31:0] ID_VALUE = 32'h44430100;
  localparam [7:0]  TAPS = 8'd12;

  // ACCESS CAPTURE
  localparam [2:0] H_IDLE = 3'd0;
  localparam [2:0] H_EXEC = 3'd1;
  localparam [2:0] H_LINK = 3'd2;
  localparam [2:0] H_ACK  = 3'd3;
  localparam [2:0] H_DROP = 3'd4;

  reg  [2:0]  state;
  reg  [9:0]  addr;
  reg  [31:0] wdata;
  reg         write;

  // DECODE
  wire [3:0]  page = addr[9:6];
  wire [5:0]  offset = addr[5:0];
  wire [1:0]  link = page[1:0] - 2'd1;
  wire        global_page = (page == 4'd0);
  wire        link_page = (page >= 4'd1) && (page <= 4'd4);

  wire        hit_id = global_page && (offset == 6'h00);
  wire        hit_config = global_page && (offset == 6'h01);
  wire        hit_status = global_page && (offset == 6'h02);
  wire        hit_test = global_page && (offset == 6'h03);
  wire        hit_smp_count = global_page && (offset == 6'h04);
  wire        hit_res_count = global_page && (offset == 6'h05);

  wire        hit_remote = link_page && (offset <= 6'h06);
  wire        remote_ro = (offset == 6'h05) || (offset == 6'h06);
  wire        hit_loop_ctrl = link_page && (offset == 6'h10);
  wire        hit_car_gain = link_page && (offset == 6'h11);
  wire        hit_code_gain = link_page && (offset == 6'h12);
  wire        hit_lock_thr = link_page && (offset == 6'h13);
  wire        hit_loop_stat = link_page && (offset == 6'h14);
  wire        hit_mem_addr = link_page && (offset == 6'h20);
  wire        hit_mem_lo = link_page && (offset == 6'h21);
  wire        hit_mem_hi = link_page && (offset == 6'h22);

  wire        read_only = hit_id || hit_config || hit_smp_count || hit_res_count || hit_loop_stat || (hit_remote && remote_ro);
  wire        mapped = hit_id || hit_config || hit_status || hit_test || hit_smp_count || hit_res_count || hit_remote || hit_loop_ctrl || hit_car_gain || hit_code_gain || hit_lock_thr || hit_loop_stat || hit_mem_addr || hit_mem_lo || hit_mem_hi;

  // PER-LINK REGISTERS
  reg  [3:0]   enable_shadow;
  reg  [19:0]  prompt_shadow;
  wire [3:0]   loop_en_q;
  wire [19:0]  car_shift_q;
  wire [19:0]  code_shift_q;
  wire [127:0] car_gain_q;
  wire [63:0]  code_gain_q;
  wire [127:0] lock_thr_q;
  wire [31:0]  mem_word_q;
  wire [3:0]   mem_dump_q;
  wire [127:0] mem_high_q;

  wire [7:0]  mem_word = mem_word_q[8*link +: 8];
  wire        mem_dump = mem_dump_q[link];
  wire [31:0] mem_high = mem_high_q[32*link +: 32];

  wire        window = hit_mem_lo || hit_mem_hi;
  wire        error = !mapped || (write && read_only) || (window && bist_running) || (hit_mem_hi && write && mem_dump);
  wire        remote = !error && (hit_remote || hit_mem_lo || (hit_mem_hi && write));

  // STATUS AND TEST
  reg         overrun_q;
  reg  [3:0]  late_q;
  reg         refused_q;
  reg  [31:0] res_count;

  // LOCAL READ DATA
  reg  [31:0] local_rdata;

  always @(*) begin
    local_rdata = 32'd0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_config) begin
      local_rdata = {24'd0, TAPS};
    end
    if (hit_status) begin
      local_rdata = {24'd0, late_q, 3'd0, overrun_q};
    end
    if (hit_test) begin
      local_rdata = {4'd0, bist_fail, 12'd0, refused_q, bist_done, bist_running, 1'b0};
    end
    if (hit_smp_count) begin
      local_rdata = smp_count;
    end
    if (hit_res_count) begin
      local_rdata = res_count;
    end
    if (hit_loop_ctrl) begin
      local_rdata = {11'd0, code_shift_q[5*link +: 5], 3'd0, car_shift_q[5*link +: 5], 7'd0, loop_en_q[link]};
    end
    if (hit_car_gain) begin
      local_rdata = car_gain_q[32*link +: 32];
    end
    if (hit_code_gain) begin
      local_rdata = {16'd0, code_gain_q[16*link +: 16]};
    end
    if (hit_lock_thr) begin
      local_rdata = lock_thr_q[32*link +: 32];
    end
    if (hit_loop_stat) begin
      local_rdata = {loop_updates[16*link +: 16], 15'd0, loop_locked[link]};
    end
    if (hit_mem_addr) begin
      local_rdata = {23'd0, mem_dump, mem_word};
    end
    if (hit_mem_hi) begin
      local_rdata = mem_high;
    end
  end

  // LINK BUS REQUEST OF THE REGISTER FILE
  reg        reg_req;
  reg [1:0]  reg_link;
  reg        reg_we;
  reg [9:0]  reg_addr;
  wire       reg_ack;
  wire [63:0] reg_rdata = lb_rdata[64*reg_link +: 64];

  wire [9:0] remote_addr = hit_remote ? {7'd0, offset[2:0]} : (write && hit_mem_lo) ? {2'b10, mem_word} : (!write && mem_dump) ? {4'b0100, mem_word[5:0]} : {2'b11, mem_word};

  // ACCESS SEQUENCE
  // busy stays up until one cycle after ack has fallen, and the APB side
  // starts nothing while it sees busy, so a request left by an APB reset is
  // finished here before the next one is taken.
  wire remote_done = (state == H_LINK) && reg_ack;
  wire local_done = (state == H_EXEC) && !remote;
  wire take_effect = local_done && !error;

  assign load_data = wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= H_IDLE;
      addr <= 10'd0;
      wdata <= 32'd0;
      write <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      rsp_rdata <= 32'd0;
      rsp_err <= 1'b0;
      reg_req <= 1'b0;
      reg_link <= 2'd0;
      reg_we <= 1'b0;
      reg_addr <= 10'd0;
    end else begin
      case (state)
        H_IDLE: begin
          if (req) begin
            busy <= 1'b1;
            addr <= req_addr;
            wdata <= req_wdata;
            write <= req_write;
            state <= H_EXEC;
          end
        end
        H_EXEC: begin
          if (remote) begin
            reg_req <= 1'b1;
            reg_link <= link;
            reg_we <= write;
            reg_addr <= remote_addr;
            state <= H_LINK;
          end else begin
            rsp_rdata <= (error || write) ? 32'd0 : local_rdata;
            rsp_err <= error;
            ack <= 1'b1;
            state <= H_ACK;
          end
        end
        H_LINK: begin
          if (reg_ack) begin
            reg_req <= 1'b0;
            rsp_rdata <= write ? 32'd0 : reg_rdata[31:0];
            rsp_err <= 1'b0;
            ack <= 1'b1;
            state <= H_ACK;
          end
        end
        H_ACK: begin
          if (!req) begin
            ack <= 1'b0;
            state <= H_DROP;
          end
        end
        default: begin
          busy <= 1'b0;
          state <= H_IDLE;
        end
      endcase
    end
  end

  // GLOBAL REGISTERS
  wire start_allowed = !bist_running && !(|enable_shadow);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      late_q <= 4'd0;
      refused_q <= 1'b0;
      bist_start <= 1'b0;
      res_count <= 32'd0;
    end else begin
      bist_start <= take_effect && write && hit_test && wdata[0] && start_allowed;

      if (res_valid) begin
        res_count <= res_count + 32'd1;
      end

      // A new event wins over a clear in the same cycle.
      if (take_effect && write && hit_status) begin
        overrun_q <= (overrun_q && !wdata[0]) || smp_overrun;
        late_q <= (late_q & ~wdata[7:4]) | loop_late;
      end else begin
        overrun_q <= overrun_q || smp_overrun;
        late_q <= late_q | loop_late;
      end

      if (take_effect && write && hit_test) begin
        if (wdata[0] && !start_allowed) begin
          refused_q <= 1'b1;
        end else if (wdata[3]) begin
          refused_q <= 1'b0;
        end
      end
    end
  end

  // LINK REGISTERS AND LINK BUS ARBITERS
  // Each link bus carries one access at a time. The loop engine goes first
  // when it asks in the same cycle as the register file.
  localparam [1:0] OWNER_REG   = 2'd0;
  localparam [1:0] OWNER_READ  = 2'd1;
  localparam [1:0] OWNER_WRITE = 2'd2;

  wire [3:0] ack_reg;
  wire [3:0] ack_read;
  wire [3:0] ack_write;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_link
      wire here = (link == k);
      wire local_write = take_effect && write && here;
      wire remote_write = remote_done && write && here;
      wire remote_read = remote_done && !write && here;

      // WRITE STROBES
      // A local write takes effect one cycle after its decode, from registered
      // strobes. The handshake leaves at least three cycles before the next
      // access, and the strobes also open the link's register clock.
      reg set_loop_ctrl;
      reg set_car_gain;
      reg set_code_gain;
      reg set_lock_thr;
      reg set_mem_addr;
      reg step_mem_word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          set_loop_ctrl <= 1'b0;
          set_car_gain <= 1'b0;
          set_code_gain <= 1'b0;
          set_lock_thr <= 1'b0;
          set_mem_addr <= 1'b0;
          step_mem_word <= 1'b0;
        end else begin
          set_loop_ctrl <= local_write && hit_loop_ctrl;
          set_car_gain <= local_write && hit_car_gain;
          set_code_gain <= local_write && hit_code_gain;
          set_lock_thr <= local_write && hit_lock_thr;
          set_mem_addr <= local_write && hit_mem_addr;
          step_mem_word <= (remote_write || (take_effect && here)) && hit_mem_hi;
        end
      end

      // LINK CLOCKS
      reg        loop_en_r;
      reg  [4:0] car_shift_r;
      reg  [4:0] code_shift_r;
      reg [31:0] car_gain_r;
      reg [15:0] code_gain_r;
      reg [31:0] lock_thr_r;
      reg  [7:0] mem_word_r;
      reg        mem_dump_r;
      reg [31:0] mem_high_r;
      wire config_clk;
      wire high_clk;
      wire load_high = remote_read && hit_mem_lo;

      clk_gate u_config_gate (
        .clk(clk),
        .en(set_loop_ctrl || set_car_gain || set_code_gain || set_lock_thr || set_mem_addr || step_mem_word),
        .test_en(test_en),
        .gclk(config_clk)
      );

      clk_gate u_high_gate (
        .clk(clk),
        .en(load_high),
        .test_en(test_en),
        .gclk(high_clk)
      );

      // CONFIGURATION REGISTERS
      always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
          loop_en_r <= 1'b0;
          car_shift_r <= 5'd0;
          code_shift_r <= 5'd0;
          car_gain_r <= 32'd0;
          code_gain_r <= 16'd0;
          lock_thr_r <= 32'd0;
          mem_word_r <= 8'd0;
          mem_dump_r <= 1'b0;
        end else begin
          if (set_loop_ctrl) begin
            loop_en_r <= wdata[0];
            car_shift_r <= wdata[12:8];
            code_shift_r <= wdata[20:16];
          end
          if (set_car_gain) begin
            car_gain_r <= wdata;
          end
          if (set_code_gain) begin
            code_gain_r <= wdata[15:0];
          end
          if (set_lock_thr) begin
            lock_thr_r <= wdata;
          end

          // MEM_HI steps the word after a code write or a read of the held half.
          if (set_mem_addr) begin
            mem_word_r <= wdata[7:0];
            mem_dump_r <= wdata[8];
          end else if (step_mem_word) begin
            mem_word_r <= mem_word_r + 8'd1;
          end
        end
      end

      // HELD HIGH HALF
      always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          mem_high_r <= 32'd0;
        end else begin
          mem_high_r <= reg_rdata[63:32];
        end
      end

      // REMOTE SHADOWS AND LOAD PULSES
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_shadow[k] <= 1'b0;
          prompt_shadow[5*k +: 5] <= 5'd1;
          car_load[k] <= 1'b0;
          code_load[k] <= 1'b0;
        end else begin
          car_load[k] <= remote_write && hit_remote && (offset[2:0] == 3'd3);
          code_load[k] <= remote_write && hit_remote && (offset[2:0] == 3'd4);

          if (remote_write && hit_remote && (offset[2:0] == 3'd0)) begin
            enable_shadow[k] <= wdata[0];
          end
          if (remote_write && hit_remote && (offset[2:0] == 3'd2)) begin
            prompt_shadow[5*k +: 5] <= wdata[4:0];
          end
        end
      end

      assign loop_en_q[k] = loop_en_r;
      assign car_shift_q[5*k +: 5] = car_shift_r;
      assign code_shift_q[5*k +: 5] = code_shift_r;
      assign car_gain_q[32*k +: 32] = car_gain_r;
      assign code_gain_q[16*k +: 16] = code_gain_r;
      assign lock_thr_q[32*k +: 32] = lock_thr_r;
      assign mem_word_q[8*k +: 8] = mem_word_r;
      assign mem_dump_q[k] = mem_dump_r;
      assign mem_high_q[32*k +: 32] = mem_high_r;

      assign k1[16*k +: 16] = car_gain_q[32*k +: 16];
      assign k2[16*k +: 16] = car_gain_q[32*k + 16 +: 16];
      assign kc[16*k +: 16] = code_gain_q[16*k +: 16];

      // ARBITER
      reg        bus_busy;
      reg  [1:0] owner;
      reg        we_r;
      reg  [9:0] addr_r;
      reg [31:0] wdata_r;
      wire      loop_read = read_req && (read_link == k);
      wire      loop_write = write_req && (write_link == k);
      wire      file_access = reg_req && (reg_link == k);

      wire      start = !bus_busy && (loop_read || loop_write || file_access);
      wire      bus_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bus_busy <= 1'b0;
          lb_req[k] <= 1'b0;
        end else begin
          lb_req[k] <= start;
          if (bus_busy) begin
            if (lb_ack[k]) begin
              bus_busy <= 1'b0;
            end
          end else if (start) begin
            bus_busy <= 1'b1;
          end
        end
      end

      // ACCESS CAPTURE
      clk_gate u_bus_gate (
        .clk(clk),
        .en(start),
        .test_en(test_en),
        .gclk(bus_clk)
      );

      always @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
          owner <= OWNER_REG;
          we_r <= 1'b0;
          addr_r <= 10'd0;
          wdata_r <= 32'd0;
        end else if (loop_read) begin
          owner <= OWNER_READ;
          we_r <= 1'b0;
          addr_r <= {4'b0100, read_word};
        end else if (loop_write) begin
          owner <= OWNER_WRITE;
          we_r <= 1'b1;
          addr_r <= write_code ? 10'd4 : 10'd3;
          wdata_r <= write_data;
        end else begin
          owner <= OWNER_REG;
          we_r <= reg_we;
          addr_r <= reg_addr;
          wdata_r <= wdata;
        end
      end

      assign lb_we[k] = we_r;
      assign lb_addr[10*k +: 10] = addr_r;
      assign lb_wdata[32*k +: 32] = wdata_r;

      assign ack_reg[k] = bus_busy && lb_ack[k] && (owner == OWNER_REG);
      assign ack_read[k] = bus_busy && lb_ack[k] && (owner == OWNER_READ);
      assign ack_write[k] = bus_busy && lb_ack[k] && (owner == OWNER_WRITE);
    end
  endgenerate

  assign loop_en = loop_en_q;
  assign car_shift = car_shift_q;
  assign code_shift = code_shift_q;
  assign prompt = prompt_shadow;
  assign thr = lock_thr_q;
  assign reg_ack = |ack_reg;
  assign read_ack = |ack_read;
  assign write_ack = |ack_write;

endmodule
