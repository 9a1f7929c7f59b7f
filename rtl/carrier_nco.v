// Carrier NCO with its cosine and sine table and the wipe-off mixer.
module carrier_nco (
  input             clk,
  input             rst_n,
  input             hold,
  input             step,
  input      [31:0] rate,
  input             sample_load,
  input             sample_taken,
  input             product_taken,
  input             sum_taken,
  input      [15:0] in_i,
  input      [15:0] in_q,
  output reg [24:0] w_i,
  output reg [24:0] w_q,
  input             save,
  input             replay_load,
  input             replay_step,
  input             replay_negate,
  output reg [7:0]  replay_cos,
  output reg [7:0]  replay_sin
);

  // QUARTER-WAVE TABLE
  // The first quadrant holds 127 sin(2 pi k / 64) rounded. The others follow
  // by symmetry, and invert flips the sign for a chip of -1.
  function [7:0] sine;
    input [5:0] index;
    input       invert;
    reg   [4:0] angle;
    reg   [6:0] magnitude;
    begin
      angle = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
      case (angle)
        5'd0:    magnitude = 7'd0;
        5'd1:    magnitude = 7'd12;
        5'd2:    magnitude = 7'd25;
        5'd3:    magnitude = 7'd37;
        5'd4:    magnitude = 7'd49;
        5'd5:    magnitude = 7'd60;
        5'd6:    magnitude = 7'd71;
        5'd7:    magnitude = 7'd81;
        5'd8:    magnitude = 7'd90;
        5'd9:    magnitude = 7'd98;
        5'd10:   magnitude = 7'd106;
        5'd11:   magnitude = 7'd112;
        5'd12:   magnitude = 7'd117;
        5'd13:   magnitude = 7'd122;
        5'd14:   magnitude = 7'd125;
        5'd15:   magnitude = 7'd126;
        default: magnitude = 7'd127;
      endcase
      sine = (index[5] ^ invert) ? 8'd0 - {1'b0, magnitude} : {1'b0, magnitude};
    end
  endfunction

  // PHASE ACCUMULATORS
  // Copy 0 tracks the samples. Copy 1 replays a block from the phase and
  // rate its first sample saw. Each adds in two 16-bit halves on
  // consecutive cycles of the slot.
  reg  [31:0] saved_phase;
  reg  [31:0] replay_rate;
  wire [31:0] phase;
  wire [5:0]  replay_index;

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_phase
      reg  [15:0] low;
      reg  [15:0] high;
      reg         carry;
      reg         step_high;
      wire        clear = copy ? 1'b0 : hold;
      wire        load = copy ? replay_load : 1'b0;
      wire        advance = copy ? replay_step : step;
      wire [31:0] increment = copy ? replay_rate : rate;
      wire [16:0] low_sum = {1'b0, low} + {1'b0, increment[15:0]};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low <= 16'd0;
          high <= 16'd0;
          carry <= 1'b0;
          step_high <= 1'b0;
        end else if (clear) begin
          low <= 16'd0;
          high <= 16'd0;
          carry <= 1'b0;
          step_high <= 1'b0;
        end else if (load) begin
          low <= saved_phase[15:0];
          high <= saved_phase[31:16];
          step_high <= 1'b0;
        end else begin
          step_high <= advance;
          if (advance) begin
            low <= low_sum[15:0];
            carry <= low_sum[16];
          end
          if (step_high)
            high <= high + increment[31:16] + {15'd0, carry};
        end
      end

      if (copy == 0) begin : g_track
        assign phase = {high, low};
      end else begin : g_replay
        assign replay_index = high[15:10];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (save)
      saved_phase <= phase;
    if (replay_load)
      replay_rate <= rate;
  end

  // TABLE REGISTERS
  wire [7:0] cos_next = sine(phase[31:26] + 6'd16, 1'b0);
  wire [7:0] sin_next = sine(phase[31:26], 1'b0);
  wire [7:0] replay_cos_next = sine(replay_index + 6'd16, replay_negate);
  wire [7:0] replay_sin_next = sine(replay_index, replay_negate);
  reg  [7:0] cos_value;
  reg  [7:0] sin_value;

  // The replay table word is loaded once per sample, on the replay step,
  // and held through both of its rebuild products. At the full rate the
  // next block's replay load lands between the two.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= 8'd127;
      sin_value <= 8'd0;
      replay_cos <= 8'd127;
      replay_sin <= 8'd0;
    end else begin
      cos_value <= cos_next;
      sin_value <= sin_next;
      if (replay_step) begin
        replay_cos <= replay_cos_next;
        replay_sin <= replay_sin_next;
      end
    end
  end

  // MIXER PRODUCTS
  // Two multipliers, each used twice per sample: the products of w_i in the
  // sample's first cycle and those of w_q in the next. The operand select is
  // a register that turns to w_q's operands after a taken sample and back on
  // the edge at which the input register loads the next one, so that the
  // multipliers' inputs change twice per sample and not three times. It
  // equals product_taken whenever a product register loads.
  reg select_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_q <= 1'b0;
    else if (sample_taken)
      select_q <= 1'b1;
    else if (sample_load)
      select_q <= 1'b0;
  end

  wire signed [15:0] sample_i = in_i;
  wire signed [15:0] sample_q = in_q;
  wire signed [7:0]  cosine = cos_value;
  wire signed [7:0]  sinus = sin_value;
  wire signed [15:0] cos_operand = select_q ? sample_q : sample_i;
  wire signed [15:0] sin_operand = select_q ? sample_i : sample_q;
  wire signed [23:0] next_cos = cos_operand * cosine;
  wire signed [23:0] next_sin = sin_operand * sinus;
  reg  [23:0] product_cos;
  reg  [23:0] product_sin;

  always @(posedge clk) begin
    if (sample_taken || product_taken) begin
      product_cos <= next_cos;
      product_sin <= next_sin;
    end
  end

  // MIXER SUMS
  always @(posedge clk) begin
    if (product_taken)
      w_i <= {product_cos[23], product_cos} + {product_sin[23], product_sin};
    if (sum_taken)
      w_q <= {product_cos[23], product_cos} - {product_sin[23], product_sin};
  end

endmodule
