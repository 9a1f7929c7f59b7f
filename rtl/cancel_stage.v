// One cancellation stage: block delay line and subtraction of one link.
module cancel_stage (
  input             clk,
  input             rst_n,
  input             test_en,
  input             restart,       // BIST runs
  input             mem_en,
  input             in_valid,
  input             in_first,
  input      [15:0] in_i,
  input      [15:0] in_q,
  input             rg_valid,
  input      [15:0] rg_i,
  input      [15:0] rg_q,
  output reg        out_valid,
  output reg        out_first,
  output reg [15:0] out_i,
  output reg [15:0] out_q,
  input             bist_busy,
  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input      [7:0]  bist_addr,
  input      [31:0] bist_din,
  output     [31:0] mem_dout
);

  localparam [7:0] LAST_POSITION = 8'd247;

  // A block is released when its last sample has been taken by the link's
  // input register (edge E). Its first read is presented to the SRAM pins at
  // E+7, read at E+8 and captured at E+9, beside the link's regenerated
  // sample, which the link presents from E+8.
  localparam [2:0] LAUNCH_DELAY = 3'd6;

  // BLOCK POSITION
  reg  [7:0] count;
  reg  [7:0] buffer_addr;
  reg [31:0] buffer_data;
  reg  [7:0] write_addr;
  wire [7:0] position = in_first ? 8'd0 : count;
  wire       last = in_valid && (position == LAST_POSITION);
  wire       input_clk;

  // SAMPLE CAPTURE
  clk_gate u_input_gate (
    .clk(clk),
    .en(in_valid || restart),
    .test_en(test_en),
    .gclk(input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      write_addr <= 8'd0;
      buffer_addr <= 8'd0;
      buffer_data <= 32'd0;
    end else if (restart) begin
      count <= 8'd0;
      write_addr <= 8'd0;
    end else begin
      count <= position + 8'd1;
      write_addr <= write_addr + 8'd1;
      buffer_addr <= write_addr;
      buffer_data <= {in_q, in_i};
    end
  end

  reg       launch;
  reg [2:0] launch_count;
  reg [7:0] launch_addr;
  wire      fire = launch && (launch_count == 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      launch_count <= 3'd0;
      launch_addr <= 8'd0;
    end else if (restart) begin
      launch <= 1'b0;
      launch_count <= 3'd0;
    end else if (last) begin
      launch <= 1'b1;
      launch_count <= LAUNCH_DELAY;
      launch_addr <= write_addr - LAST_POSITION;
    end else begin
      if (fire) begin
        launch <= 1'b0;
      end
      if (launch_count != 3'd0) begin
        launch_count <= launch_count - 3'd1;
      end
    end
  end

  // BLOCK READ-OUT
  reg       reading;
  reg [1:0] slot;
  reg [7:0] read_addr;
  reg [7:0] read_index;
  wire      read_next = reading && (slot == 2'd0);
  wire      read_now = fire || read_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot <= 2'd0;
      read_addr <= 8'd0;
      read_index <= 8'd0;
    end else if (restart) begin
      reading <= 1'b0;
      slot <= 2'd0;
    end else if (fire) begin
      reading <= 1'b1;
      slot <= 2'd3;
      read_addr <= launch_addr + 8'd1;
      read_index <= 8'd1;
    end else if (reading) begin
      slot <= slot - 2'd1;
      if (read_next) begin
        read_addr <= read_addr + 8'd1;
        read_index <= read_index + 8'd1;
        if (read_index == LAST_POSITION) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // SRAM PIN REGISTERS
  // A read takes the port in its slot, and the buffered write goes in the
  // next free cycle. Writes come at most once in four cycles, so one word of
  // buffer is enough.
  reg        pin_men;
  reg        pin_wen;
  reg        pin_ren;
  reg [7:0]  pin_addr;
  reg [31:0] pin_din;
  reg        pin_first;
  reg        pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_first <= 1'b0;
      pin_addr <= 8'd0;
    end else if (restart) begin
      pending <= 1'b0;
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_first <= 1'b0;
    end else begin
      pin_first <= fire;
      if (read_now) begin
        pending <= pending || in_valid;
        pin_men <= 1'b1;
        pin_wen <= 1'b0;
        pin_ren <= 1'b1;
        pin_addr <= fire ? launch_addr : read_addr;
      end else if (pending) begin
        pending <= in_valid;
        pin_men <= 1'b1;
        pin_wen <= 1'b1;
        pin_ren <= 1'b0;
        pin_addr <= buffer_addr;
      end else begin
        pending <= in_valid;
        pin_men <= 1'b0;
        pin_wen <= 1'b0;
        pin_ren <= 1'b0;
      end
    end
  end

  // DELAY LINE
  // WRITE DATA
  wire write_clk;

  clk_gate u_write_gate (
    .clk(clk),
    .en(pending && !read_now && !restart),
    .test_en(test_en),
    .gclk(write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_din <= 32'd0;
    end else begin
      pin_din <= buffer_data;
    end
  end

  wire        sram_men = pin_men && mem_en && !bist_busy;
  wire        sram_bist_men = bist_men && mem_en;
  wire [31:0] sram_dout;

  sram_1p #(
    .WORDS(256),
    .BITS(32),
    .ABITS(8)
  ) u_delay (
    .clk(clk),
    .men(sram_men),
    .wen(pin_wen),
    .ren(pin_ren),
    .addr(pin_addr),
    .din(pin_din),
    .dout(sram_dout),
    .bist_en(bist_en),
    .bist_men(sram_bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  assign mem_dout = sram_dout;

  // CAPTURE
  reg        sram_read;
  reg        sram_first;
  reg        delayed_valid;
  reg        delayed_first;
  reg [15:0] delayed_i;
  reg [15:0] delayed_q;
  reg        regen_valid;
  reg [15:0] regen_i;
  reg [15:0] regen_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_first <= 1'b0;
      delayed_valid <= 1'b0;
      delayed_first <= 1'b0;
      regen_valid <= 1'b0;
    end else if (restart) begin
      sram_read <= 1'b0;
      sram_first <= 1'b0;
      delayed_valid <= 1'b0;
      delayed_first <= 1'b0;
      regen_valid <= 1'b0;
    end else begin
      sram_read <= sram_men && pin_ren;
      sram_first <= pin_first;
      delayed_valid <= sram_read;
      delayed_first <= sram_first;
      regen_valid <= rg_valid;
    end
  end

  // CAPTURE DATA
  // Each word has a clock of its own that runs only with its valid, so a
  // disabled link's replica costs no clock power.
  wire delayed_clk;
  wire regen_clk;

  clk_gate u_delayed_gate (
    .clk(clk),
    .en(sram_read && !restart),
    .test_en(test_en),
    .gclk(delayed_clk)
  );

  clk_gate u_regen_gate (
    .clk(clk),
    .en(rg_valid && !restart),
    .test_en(test_en),
    .gclk(regen_clk)
  );

  always @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_i <= 16'd0;
      delayed_q <= 16'd0;
    end else begin
      delayed_i <= sram_dout[15:0];
      delayed_q <= sram_dout[31:16];
    end
  end

  always @(posedge regen_clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_i <= 16'd0;
      regen_q <= 16'd0;
    end else begin
      regen_i <= rg_i;
      regen_q <= rg_q;
    end
  end

  // SUBTRACTION
  wire [15:0] minus_i = regen_valid ? regen_i : 16'd0;
  wire [15:0] minus_q = regen_valid ? regen_q : 16'd0;
  wire [16:0] diff_i = {delayed_i[15], delayed_i} - {minus_i[15], minus_i};
  wire [16:0] diff_q = {delayed_q[15], delayed_q} - {minus_q[15], minus_q};
  wire [15:0] sat_i = (diff_i[16] == diff_i[15]) ? diff_i[15:0] : {diff_i[16], {15{~diff_i[16]}}};
  wire [15:0] sat_q = (diff_q[16] == diff_q[15]) ? diff_q[15:0] : {diff_q[16], {15{~diff_q[16]}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= delayed_valid;
      out_first <= delayed_first;
    end
  end

  // OUTPUT DATA
  wire out_clk;

  clk_gate u_out_gate (
    .clk(clk),
    .en(delayed_valid && !restart),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_i <= sat_i;
      out_q <= sat_q;
    end
  end

  // CANCELLATION BOUND
  // Counts from the edge at which the link took the last sample of a block
  // to the capture of that block's sample 0. The bound of 11 cycles puts
  // the subtraction at E+11 at the latest; the check holds the capture to
  // E+9, so that the cycle of margin is kept.
  reg [3:0] since_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last <= 4'hF;
    end else if (last) begin
      since_last <= 4'd0;
    end else if (since_last != 4'hF) begin
      since_last <= since_last + 4'd1;
    end
  end

  // Registers start at random values in gate simulation, so the checks wait
  // until the reset has been held for four edges. The core reset comes
  // through a synchronizer that may start low for an edge and rise again,
  // and a partition's logic follows its reset two edges later, so arming on
  // the first low edge let a random regenerated valid through before the
  // reset had reached it.
  reg       checking = 1'b0;
  reg [2:0] reset_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 3'd0;
    else if (reset_edges != 3'd4)
      reset_edges <= reset_edges + 3'd1;
    if (reset_edges == 3'd4)
      checking <= 1'b1;
    if (checking && !restart && delayed_valid && delayed_first) begin
      assert (since_last <= 4'd9);
    end
    if (checking && !restart && regen_valid) begin
      assert (delayed_valid);
    end
  end

endmodule
