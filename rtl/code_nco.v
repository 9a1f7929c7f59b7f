// Code NCO with chip fetch from the code memory and a one-word prefetch.
module code_nco (
  input             clk,
  input             rst_n,
  input             load,
  input      [13:0] load_index,
  input      [31:0] load_fraction,
  input             refresh,
  input             refresh_next,
  input             step,
  input      [31:0] rate,
  input      [13:0] len_m1,
  output reg [13:0] index,
  output reg [31:0] fraction,
  output            chip,
  output reg        marker,
  output            ready,
  output            fetch_req,
  output     [7:0]  fetch_addr,
  input             fetch_grant,
  input      [63:0] fetch_data
);

  reg        side;           // word register holding the chip at index
  reg [1:0]  valid;
  reg [63:0] word_0;
  reg [63:0] word_1;
  reg        arriving;
  reg        arrive_side;

  // STEP
  // The fraction is added in two 16-bit halves on consecutive cycles; the
  // index moves with the upper half.
  reg         step_high;
  reg         fraction_carry;
  wire [16:0] low_sum = {1'b0, fraction[15:0]} + {1'b0, rate[15:0]};
  wire [16:0] high_sum = {1'b0, fraction[31:16]} + {1'b0, rate[31:16]} + {16'd0, fraction_carry};
  wire        at_end = index == len_m1;
  wire [13:0] index_step = at_end ? 14'd0 : index + 14'd1;
  wire [13:0] index_next = high_sum[16] ? index_step : index;
  wire        crossing = step_high && (index_next[13:6] != index[13:6]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 14'd0;
      fraction <= 32'd0;
      fraction_carry <= 1'b0;
      step_high <= 1'b0;
      marker <= 1'b0;
      side <= 1'b0;
    end else if (load) begin
      index <= load_index;
      fraction <= load_fraction;
      step_high <= 1'b0;
      marker <= 1'b0;
      side <= 1'b0;
    end else begin
      step_high <= step;
      if (step) begin
        fraction[15:0] <= low_sum[15:0];
        fraction_carry <= low_sum[16];
      end
      if (step_high) begin
        fraction[31:16] <= high_sum[15:0];
        index <= index_next;
        marker <= high_sum[16] & at_end;
        if (crossing)
          side <= ~side;
      end
    end
  end

  // PREFETCH
  wire [7:0] word_now = index[13:6];
  wire [7:0] word_after = (word_now == len_m1[13:6]) ? 8'd0 : word_now + 8'd1;
  wire       side_valid = side ? valid[1] : valid[0];
  wire       fetch_side = side_valid ? ~side : side;
  // A new code length can change the word after the current one. In a
  // crossing, that word is the one being left, which the crossing itself
  // invalidates, so the word being entered stays valid.
  wire       refresh_after = refresh_next & ~crossing;
  wire       drop = load | refresh | (refresh_after & (fetch_side != side)) | (crossing & (fetch_side == side));

  assign fetch_req = ~(valid[0] & valid[1]);
  assign fetch_addr = side_valid ? word_after : word_now;
  assign ready = valid[0] & valid[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      arrive_side <= 1'b0;
    end else begin
      arriving <= fetch_grant & ~drop;
      arrive_side <= fetch_side;
    end
  end

  // A crossing invalidates the word it leaves; that wins over an arrival
  // into the same register, which would hold the old word.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 2'b00;
    end else if (load || refresh) begin
      valid <= 2'b00;
    end else begin
      if (arriving)
        valid[arrive_side] <= 1'b1;
      if (refresh_after)
        valid[~side] <= 1'b0;
      if (crossing)
        valid[side] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (arriving && !arrive_side)
      word_0 <= fetch_data;
    if (arriving && arrive_side)
      word_1 <= fetch_data;
  end

  // CHIP
  assign chip = side ? word_1[index[5:0]] : word_0[index[5:0]];

endmodule
