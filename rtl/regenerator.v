// Block prompt sum, amplitude scale, replay of the block and rebuild of the regenerated sample.
module regenerator #(
  parameter TAPS = 12
) (
  input                 clk,
  input                 rst_n,
  input                 first_taken,
  input      [4:0]      prompt,
  input                 add_i,
  input                 add_q,
  input                 block_first,
  input      [24:0]     w_i,
  input      [24:0]     w_q,
  input      [TAPS-1:0] chips,
  input                 chip_shift,
  input                 chip_in,
  input                 code_taken,
  input      [13:0]     index,
  input      [31:0]     fraction,
  input                 replay_start,
  input                 keep,
  input      [31:0]     code_rate,
  input      [13:0]     len_m1,
  input                 length_write,
  input      [7:0]      position,
  output                carrier_step,
  output                replay_negate,
  input      [7:0]      replay_cos,
  input      [7:0]      replay_sin,
  output                fetch_req,
  output     [7:0]      fetch_addr,
  input                 fetch_grant,
  input      [63:0]     fetch_data,
  output reg            replay_on,
  output reg            rg_valid,
  output reg [15:0]     rg_i,
  output reg [15:0]     rg_q
);

  function select;
    input [TAPS-1:0] line;
    input [4:0]      tap;
    integer          stage;
    begin
      select = 1'b0;
      for (stage = 0; stage < TAPS; stage = stage + 1) begin
        if (tap == stage[4:0])
          select = line[stage];
      end
    end
  endfunction

  // BLOCK START STATE
  reg [4:0]      block_prompt;
  reg [13:0]     saved_index;
  reg [31:0]     saved_fraction;
  reg [TAPS-1:0] saved_chips;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_prompt <= 5'd1;
    else if (first_taken)
      block_prompt <= prompt;
  end

  // The code state is taken after the first sample's step, with the chip
  // line holding that sample's chip, so the replay fetches its words early.
  always @(posedge clk) begin
    if (code_taken) begin
      saved_index <= index;
      saved_fraction <= fraction;
      saved_chips <= chips;
    end
  end

  // REPLAY TIMER
  // The count is the number of cycles since the input register took the
  // block's last sample. Sample q is tabled at 4q+5, multiplied by AI at
  // 4q+6 and by AQ at 4q+7, and presented at 4q+8, and the code NCO steps
  // at 4q+8 and 4q+9. At the full sample rate the next block starts its
  // replay at count 994, while the last products of this block are still in
  // the pipeline, so each product stage carries its own valid bit.
  reg  [9:0] count;
  reg        product_second;
  reg        product_valid;
  wire       count_spent = count[9:2] != 8'd0;
  wire       table_step = replay_on && count[1:0] == 2'd0;
  wire       product_step = replay_on && count[1:0] == 2'd1 && count_spent;
  wire       chip_step = replay_on && count[1:0] == 2'd3 && count_spent;
  wire       emit = product_valid && keep;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_on <= 1'b0;
      count <= 10'd0;
    end else if (replay_start) begin
      replay_on <= keep;
      count <= 10'd2;
    end else if (replay_on) begin
      replay_on <= keep && count != 10'd993;
      count <= count + 10'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_second <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_second <= product_step && keep;
      product_valid <= product_second && keep;
    end
  end

  // CODE LENGTH CHANGE
  // CODE_LEN acts on the tracking NCO at once, also in a gap inside a block.
  // The first change in a block is recorded with the number of code steps
  // made before it, and the replay switches length at the same step. A step
  // whose upper half is still to come takes the new length.
  reg        length_changed;
  reg [13:0] length_before;
  reg [7:0]  length_changed_at;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      length_changed <= 1'b0;
    else if (first_taken)
      length_changed <= 1'b0;
    else if (length_write)
      length_changed <= 1'b1;
  end

  always @(posedge clk) begin
    if (length_write && !length_changed) begin
      length_before <= len_m1;
      length_changed_at <= position - {7'd0, chip_shift};
    end
  end

  // REPLAY NCOS
  reg [31:0]     replay_code_rate;
  reg [4:0]      replay_prompt;
  reg [TAPS-1:0] replay_chips;
  reg            replay_changed;
  reg [13:0]     replay_length_before;
  reg [7:0]      replay_changed_at;
  reg [13:0]     replay_length;
  wire           replay_chip;
  wire           replay_early = replay_changed && count <= {replay_changed_at, 2'd0};
  wire           replay_switch = replay_on && replay_changed && count == {replay_changed_at, 2'd0};
  wire [13:0]    replay_len_m1 = replay_early ? replay_length_before : replay_length;

  always @(posedge clk) begin
    if (replay_start) begin
      replay_code_rate <= code_rate;
      replay_prompt <= block_prompt;
      replay_chips <= saved_chips;
      replay_changed <= length_changed;
      replay_length_before <= length_before;
      replay_changed_at <= length_changed_at;
      replay_length <= len_m1;
    end else if (chip_step) begin
      replay_chips <= {replay_chips[TAPS-2:0], replay_chip};
    end
  end

  assign carrier_step = table_step;
  assign replay_negate = select(replay_chips, replay_prompt);

  // verilator lint_off PINCONNECTEMPTY
  code_nco u_replay_code (
    .clk(clk),
    .rst_n(rst_n),
    .load(replay_start),
    .load_index(saved_index),
    .load_fraction(saved_fraction),
    .refresh(1'b0),
    .refresh_next(replay_switch),
    .step(chip_step),
    .rate(replay_code_rate),
    .len_m1(replay_len_m1),
    .index(),
    .fraction(),
    .chip(replay_chip),
    .marker(),
    .ready(),
    .fetch_req(fetch_req),
    .fetch_addr(fetch_addr),
    .fetch_grant(fetch_grant),
    .fetch_data(fetch_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // BLOCK SUM
  // The prompt chip is selected as it enters the chip line. The upper half
  // is added for both values of the lower half's carry, so BI is complete in
  // the cycle after w_i and BQ in the cycle after w_q.
  reg         prompt_chip;
  wire        prompt_next = select({chips[TAPS-2:0], chip_in}, block_prompt);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prompt_chip <= 1'b0;
    else if (chip_shift)
      prompt_chip <= prompt_next;
  end

  wire        amplitude_load = replay_on && count == 10'd4;
  reg         amplitude_q_load;
  wire [39:0] amplitudes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      amplitude_q_load <= 1'b0;
    else
      amplitude_q_load <= amplitude_load;
  end

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      reg  [16:0] sum_low;
      reg  [16:0] sum_high;
      wire [24:0] wiped = part ? w_q : w_i;
      wire        add = part ? add_q : add_i;
      wire        load = part ? amplitude_q_load : amplitude_load;
      wire [33:0] term = {{9{wiped[24]}}, wiped} ^ {34{prompt_chip}};
      wire [16:0] low_base = block_first ? 17'd0 : sum_low;
      wire [16:0] high_base = block_first ? 17'd0 : sum_high;
      wire [17:0] low_next = {1'b0, low_base} + {1'b0, term[16:0]} + {17'd0, prompt_chip};
      wire [16:0] high_next = high_base + term[33:17];
      wire [16:0] high_next_carry = high_base + term[33:17] + 17'd1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_low <= 17'd0;
          sum_high <= 17'd0;
        end else if (add) begin
          sum_low <= low_next[16:0];
          sum_high <= low_next[17] ? high_next_carry : high_next;
        end
      end

      // SCALE
      // B * 8590 + 2^23 with 8590 = 2^13 + 2^9 - 2^7 + 2^4 - 2^1. The five
      // terms are reduced to two in carry-save form, the lower 24 bits are
      // added in the first cycle and the upper 24 bits, which are the result
      // of the shift by 24, in the second.
      reg  [23:0] upper_sum;
      reg  [23:0] upper_carry;
      reg         lower_carry;
      reg  [19:0] amplitude;
      wire [47:0] block = {{14{sum_high[16]}}, sum_high, sum_low};
      wire [47:0] term_13 = block << 13;
      wire [47:0] term_9 = block << 9;
      wire [47:0] term_7 = ~(block << 7);
      wire [47:0] term_4 = block << 4;
      wire [47:0] term_1 = ~(block << 1);
      wire [47:0] constant = 48'h80_0002;
      wire [47:0] sum_a = term_13 ^ term_9 ^ term_7;
      wire [47:0] carry_a = ((term_13 & term_9) | (term_13 & term_7) | (term_9 & term_7)) << 1;
      wire [47:0] sum_b = term_4 ^ term_1 ^ constant;
      wire [47:0] carry_b = ((term_4 & term_1) | (term_4 & constant) | (term_1 & constant)) << 1;
      wire [47:0] sum_c = sum_a ^ carry_a ^ sum_b;
      wire [47:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
      wire [47:0] sum_d = sum_c ^ carry_c ^ carry_b;
      wire [47:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
      // verilator lint_off UNUSEDSIGNAL
      wire [24:0] lower = {1'b0, sum_d[23:0]} + {1'b0, carry_d[23:0]};
      // verilator lint_on UNUSEDSIGNAL
      wire [23:0] shifted = upper_sum + upper_carry + {23'd0, lower_carry};
      wire        fits = shifted[23:19] == {5{shifted[19]}};
      wire [19:0] clamped = fits ? shifted[19:0] : {shifted[23], {19{~shifted[23]}}};

      always @(posedge clk) begin
        upper_sum <= sum_d[47:24];
        upper_carry <= carry_d[47:24];
        lower_carry <= lower[24];
        if (load)
          amplitude <= clamped;
      end

      assign amplitudes[20*part +: 20] = amplitude;
    end
  endgenerate

  // REBUILD
  // The chip is already in the table values, so vI = AI cos - AQ sin and
  // vQ = AQ cos + AI sin. Two multipliers take the products of AI in one
  // cycle and those of AQ in the next. The operand select is a register set
  // with product_second and cleared on the table step, the cycle before the
  // next product of AI, whose table word changes with it. The multipliers'
  // inputs then change twice per sample and not three times, and the select
  // equals product_second whenever a product register loads.
  reg select_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_q <= 1'b0;
    else if (product_step && keep)
      select_q <= 1'b1;
    else if (table_step)
      select_q <= 1'b0;
  end

  wire signed [19:0] amplitude_i = amplitudes[19:0];
  wire signed [19:0] amplitude_q = amplitudes[39:20];
  wire signed [19:0] operand = select_q ? amplitude_q : amplitude_i;
  wire signed [7:0]  cosine = replay_cos;
  wire signed [7:0]  sinus = replay_sin;
  wire signed [27:0] next_cos = operand * cosine;
  wire signed [27:0] next_sin = operand * sinus;
  reg  [27:0] product_ic;
  reg  [27:0] product_is;
  reg  [27:0] product_qc;
  reg  [27:0] product_qs;

  always @(posedge clk) begin
    if (product_step) begin
      product_ic <= next_cos;
      product_is <= next_sin;
    end
    if (product_second) begin
      product_qc <= next_cos;
      product_qs <= next_sin;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  wire [28:0] rebuilt_i = {product_ic[27], product_ic} - {product_qs[27], product_qs} + 29'd1024;
  wire [28:0] rebuilt_q = {product_qc[27], product_qc} + {product_is[27], product_is} + 29'd1024;
  // verilator lint_on UNUSEDSIGNAL
  wire        fits_i = rebuilt_i[28:26] == {3{rebuilt_i[26]}};
  wire        fits_q = rebuilt_q[28:26] == {3{rebuilt_q[26]}};
  wire [15:0] sample_i = fits_i ? rebuilt_i[26:11] : {rebuilt_i[28], {15{~rebuilt_i[28]}}};
  wire [15:0] sample_q = fits_q ? rebuilt_q[26:11] : {rebuilt_q[28], {15{~rebuilt_q[28]}}};

  // OUTPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_valid <= 1'b0;
      rg_i <= 16'd0;
      rg_q <= 16'd0;
    end else begin
      rg_valid <= emit;
      rg_i <= emit ? sample_i : 16'd0;
      rg_q <= emit ? sample_q : 16'd0;
    end
  end

endmodule
