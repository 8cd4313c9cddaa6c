module tic_irc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         gain_start,
  input  wire [63:0]  w,
  input  wire [255:0] h,
  input  wire [25:0]  tsc,
  input  wire         word_valid,
  input  wire         word_train,
  input  wire [6:0]   word_index,
  input  wire [63:0]  rdata0,
  input  wire [63:0]  rdata1,
  output reg          scale_ready,
  output reg          gain_ready,
  output wire         early_valid,
  output wire [7:0]   early_pos,
  output reg          ys_valid,
  output reg  [7:0]   ys_pos,
  output reg  [11:0]  ys_i,
  output reg  [11:0]  ys_q,
  output wire [95:0]  gs
);

  localparam KIND_GAIN    = 2'd0;
  localparam KIND_TRAIN   = 2'd1;
  localparam KIND_FORWARD = 2'd2;

  genvar l;
  integer bit_index;

  // weights and tap feed
  reg [63:0] weight;
  reg [2:0]  tap_count;

  always @(posedge clk) begin
    if (gain_start)
      weight <= w;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_count <= 3'd0;
    else if (gain_start)
      tap_count <= 3'd4;
    else if (tap_count != 3'd0)
      tap_count <= tap_count - 3'd1;
  end

  wire [1:0]  tap = 2'd0 - tap_count[1:0];
  wire [31:0] tap0 = h[{1'b0, tap} * 32 +: 32];
  wire [31:0] tap1 = h[{1'b1, tap} * 32 +: 32];

  // second sample of a word is held for one cycle
  reg [63:0] held;
  reg        held_valid;
  reg        held_train;
  reg [7:0]  held_pos;

  always @(posedge clk) begin
    if (word_valid)
      held <= {rdata1[63:32], rdata0[63:32]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_train <= 1'b0;
      held_pos <= 8'd0;
    end else begin
      held_valid <= word_valid;
      held_train <= word_train;
      held_pos <= {word_index, 1'b1};
    end
  end

  // multiplier operands
  reg [63:0] operand;
  reg        mi_valid;
  reg [1:0]  mi_kind;
  reg [7:0]  mi_pos;

  always @(posedge clk) begin
    if (tap_count != 3'd0)
      operand <= {tap1, tap0};
    else if (held_valid)
      operand <= held;
    else
      operand <= {rdata1[31:0], rdata0[31:0]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mi_valid <= 1'b0;
      mi_kind <= KIND_GAIN;
      mi_pos <= 8'd0;
    end else if (tap_count != 3'd0) begin
      mi_valid <= 1'b1;
      mi_kind <= KIND_GAIN;
      mi_pos <= {6'd0, tap};
    end else if (held_valid) begin
      mi_valid <= 1'b1;
      mi_kind <= held_train ? KIND_TRAIN : KIND_FORWARD;
      mi_pos <= held_pos;
    end else begin
      mi_valid <= word_valid;
      mi_kind <= word_train ? KIND_TRAIN : KIND_FORWARD;
      mi_pos <= {word_index, 1'b0};
    end
  end

  // operand parts
  wire signed [15:0] w0i = weight[31:16];
  wire signed [15:0] w0q = weight[15:0];
  wire signed [15:0] w1i = weight[63:48];
  wire signed [15:0] w1q = weight[47:32];
  wire signed [15:0] r0i = operand[31:16];
  wire signed [15:0] r0q = operand[15:0];
  wire signed [15:0] r1i = operand[63:48];
  wire signed [15:0] r1q = operand[47:32];

  // inner stage: conj(w_m) * r_m for each branch
  reg signed [32:0] branch0_i;
  reg signed [32:0] branch0_q;
  reg signed [32:0] branch1_i;
  reg signed [32:0] branch1_q;
  reg               mp_valid;
  reg [1:0]         mp_kind;
  reg [7:0]         mp_pos;

  always @(posedge clk) begin
    branch0_i <= w0i * r0i + w0q * r0q;
    branch0_q <= w0i * r0q - w0q * r0i;
    branch1_i <= w1i * r1i + w1q * r1q;
    branch1_q <= w1i * r1q - w1q * r1i;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mp_valid <= 1'b0;
      mp_kind <= KIND_GAIN;
      mp_pos <= 8'd0;
    end else begin
      mp_valid <= mi_valid;
      mp_kind <= mi_kind;
      mp_pos <= mi_pos;
    end
  end

  // combined sample or tap
  reg signed [33:0] y_i;
  reg signed [33:0] y_q;
  reg               y_valid;
  reg [1:0]         y_kind;
  reg [7:0]         y_pos;

  always @(posedge clk) begin
    y_i <= branch0_i + branch1_i;
    y_q <= branch0_q + branch1_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_kind <= KIND_GAIN;
      y_pos <= 8'd0;
    end else begin
      y_valid <= mp_valid;
      y_kind <= mp_kind;
      y_pos <= mp_pos;
    end
  end

  assign early_valid = y_valid && (y_kind == KIND_FORWARD);
  assign early_pos = y_pos;

  // combined channel at full width
  reg signed [33:0] g_i [0:3];
  reg signed [33:0] g_q [0:3];
  reg               g_ready;

  always @(posedge clk) begin
    if (y_valid && (y_kind == KIND_GAIN)) begin
      g_i[y_pos[1:0]] <= y_i;
      g_q[y_pos[1:0]] <= y_q;
    end
  end

  // tap spread, negative parts inverted. bits below 18 are dropped because they
  // can never lift the scale above the noise term, which is at least 10
  wire [33:0] fold_i = y_i ^ {34{y_i[33]}};
  wire [33:0] fold_q = y_q ^ {34{y_q[33]}};
  reg  [14:0] spread;

  always @(posedge clk) begin
    if (gain_start)
      spread <= 15'd0;
    else if (y_valid && (y_kind == KIND_GAIN))
      spread <= spread | fold_i[32:18] | fold_q[32:18];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g_ready <= 1'b0;
    else if (gain_start)
      g_ready <= 1'b0;
    else if (y_valid && (y_kind == KIND_GAIN) && (y_pos[1:0] == 2'd3))
      g_ready <= 1'b1;
  end

  // training residual y - sum of g[l] * s[n-l], with -g taken as ~g + 1
  wire [31:0] train_bits = {6'd0, tsc};
  wire [4:0]  train_index = y_pos[4:0] + 5'd3;
  wire [3:0]  train_window = {train_bits[train_index - 5'd3], train_bits[train_index - 5'd2],
                              train_bits[train_index - 5'd1], train_bits[train_index]};
  wire [2:0]  zero_count = {2'd0, !train_window[0]} + {2'd0, !train_window[1]} + {2'd0, !train_window[2]} + {2'd0, !train_window[3]};
  wire signed [35:0] term_i [0:3];
  wire signed [35:0] term_q [0:3];

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_term
      assign term_i[l] = train_window[l] ? g_i[l] : ~g_i[l];
      assign term_q[l] = train_window[l] ? g_q[l] : ~g_q[l];
    end
  endgenerate

  wire signed [35:0] diff_i = y_i + term_i[0] + term_i[1] + term_i[2] + term_i[3] + $signed({33'd0, zero_count});
  wire signed [35:0] diff_q = y_q + term_q[0] + term_q[1] + term_q[2] + term_q[3] + $signed({33'd0, zero_count});
  reg  signed [19:0] res_i;
  reg  signed [19:0] res_q;
  reg               res_valid;
  reg               res_last;

  always @(posedge clk) begin
    res_i <= diff_i[35:16];
    res_q <= diff_q[35:16];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= y_valid && (y_kind == KIND_TRAIN) && (y_pos <= 8'd86);
      res_last <= y_valid && (y_kind == KIND_TRAIN) && (y_pos == 8'd86);
    end
  end

  reg [39:0] square;
  reg        square_valid;
  reg        square_last;
  reg [43:0] power;
  reg        power_done;

  always @(posedge clk) begin
    square <= res_i * res_i + res_q * res_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= res_valid;
      square_last <= res_last;
    end
  end

  always @(posedge clk) begin
    if (gain_start)
      power <= 44'd0;
    else if (square_valid)
      power <= power + {4'd0, square};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      power_done <= 1'b0;
    else
      power_done <= square_valid && square_last;
  end

  // scale, the larger of the noise term and the tap bound
  reg  [5:0] lead;
  reg  [3:0] spread_lead;
  reg  [5:0] scale;
  wire [6:0] scale_sum = {1'b0, lead} + 7'd21;
  wire [5:0] noise_scale = scale_sum[6:1];
  wire [5:0] tap_scale = {2'd0, spread_lead} + 6'd10;

  always @(*) begin
    lead = 6'd0;
    for (bit_index = 1; bit_index < 44; bit_index = bit_index + 1) begin
      if (power[bit_index])
        lead = bit_index[5:0];
    end
  end

  always @(*) begin
    spread_lead = 4'd0;
    for (bit_index = 1; bit_index < 15; bit_index = bit_index + 1) begin
      if (spread[bit_index])
        spread_lead = bit_index[3:0];
    end
  end

  always @(posedge clk) begin
    if (power_done)
      scale <= (tap_scale > noise_scale) ? tap_scale : noise_scale;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scale_ready <= 1'b0;
    else if (gain_start)
      scale_ready <= 1'b0;
    else if (power_done)
      scale_ready <= 1'b1;
  end

  // the shifter scales the four taps first, then every sample
  reg  [2:0] scale_count;
  wire       scale_taps = (scale_count != 3'd0);
  wire [1:0] scale_tap = 2'd0 - scale_count[1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scale_count <= 3'd0;
    else if (power_done)
      scale_count <= 3'd4;
    else if (scale_taps)
      scale_count <= scale_count - 3'd1;
  end

  wire signed [33:0] shift_in_i = scale_taps ? g_i[scale_tap] : y_i;
  wire signed [33:0] shift_in_q = scale_taps ? g_q[scale_tap] : y_q;
  wire signed [33:0] shifted_i = shift_in_i >>> scale;
  wire signed [33:0] shifted_q = shift_in_q >>> scale;
  wire [11:0] sat_i = (shifted_i > 34'sd2047) ? 12'h7ff : (shifted_i < -34'sd2048) ? 12'h800 : shifted_i[11:0];
  wire [11:0] sat_q = (shifted_q > 34'sd2047) ? 12'h7ff : (shifted_q < -34'sd2048) ? 12'h800 : shifted_q[11:0];

  // scaled taps
  reg [11:0] gs_i [0:3];
  reg [11:0] gs_q [0:3];

  always @(posedge clk) begin
    if (scale_taps) begin
      gs_i[scale_tap] <= sat_i;
      gs_q[scale_tap] <= sat_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gain_ready <= 1'b0;
    else if (gain_start)
      gain_ready <= 1'b0;
    else if (scale_count == 3'd1)
      gain_ready <= 1'b1;
  end

  assign gs = {gs_i[3], gs_q[3], gs_i[2], gs_q[2], gs_i[1], gs_q[1], gs_i[0], gs_q[0]};

  // scaled samples
  always @(posedge clk) begin
    ys_i <= sat_i;
    ys_q <= sat_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ys_valid <= 1'b0;
      ys_pos <= 8'd0;
    end else begin
      ys_valid <= early_valid;
      ys_pos <= y_pos;
    end
  end

  // ordering hazards
  always @(posedge clk) begin
    if (rst_n && (tap_count != 3'd0))
      assert (!word_valid && !held_valid);
    if (rst_n && y_valid && (y_kind == KIND_TRAIN))
      assert (g_ready);
    if (rst_n && y_valid && (y_kind == KIND_FORWARD))
      assert (scale_ready && !scale_taps);
  end

endmodule
