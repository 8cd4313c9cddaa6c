module tic_eq_bm (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [95:0]  gs,
  input  wire         backward,
  input  wire         first_pass,
  input  wire         in_valid,
  input  wire [7:0]   in_pos,
  input  wire [11:0]  in_ys_i,
  input  wire [11:0]  in_ys_q,
  input  wire         in_known,
  input  wire         in_bit,
  input  wire [7:0]   late_apriori,
  output reg          out_valid,
  output reg  [7:0]   out_pos,
  output wire [55:0]  bm_a,
  output wire [55:0]  bm_b,
  output wire [79:0]  bm_diff,
  output wire [111:0] bmc
);

  genvar u;
  genvar t;
  genvar i;

  // expected samples of the transitions with c[n] = 0, the others are their negatives;
  // gs holds still for the whole burst, so z needs no register
  wire signed [9:0]  gs_i [0:3];
  wire signed [9:0]  gs_q [0:3];
  wire signed [11:0] z_i [0:7];
  wire signed [11:0] z_q [0:7];

  // the combiner scale keeps every tap within -512 to 511, so 10 bits of each
  // are taken and z fits 12 bits
  generate
    for (u = 0; u < 4; u = u + 1) begin : g_tap
      assign gs_i[u] = gs[24*u + 12 +: 10];
      assign gs_q[u] = gs[24*u +: 10];

      always @(posedge clk) begin
        if (rst_n && in_valid) begin
          assert (gs[24*u + 21 +: 3] == {3{gs[24*u + 21]}});
          assert (gs[24*u + 9 +: 3] == {3{gs[24*u + 9]}});
        end
      end
    end
  endgenerate

  // sign tree: bits 2, 1 and 0 of u negate taps 1, 2 and 3
  wire signed [10:0] pair_i [0:1];
  wire signed [10:0] pair_q [0:1];
  wire signed [11:0] quad_i [0:3];
  wire signed [11:0] quad_q [0:3];

  assign pair_i[0] = gs_i[0] + gs_i[1];
  assign pair_q[0] = gs_q[0] + gs_q[1];
  assign pair_i[1] = gs_i[0] - gs_i[1];
  assign pair_q[1] = gs_q[0] - gs_q[1];

  generate
    for (u = 0; u < 4; u = u + 1) begin : g_quad
      assign quad_i[u] = ((u & 1) != 0) ? pair_i[u / 2] - gs_i[2] : pair_i[u / 2] + gs_i[2];
      assign quad_q[u] = ((u & 1) != 0) ? pair_q[u / 2] - gs_q[2] : pair_q[u / 2] + gs_q[2];
    end

    for (u = 0; u < 8; u = u + 1) begin : g_expect
      assign z_i[u] = ((u & 1) != 0) ? quad_i[u / 2] - gs_i[3] : quad_i[u / 2] + gs_i[3];
      assign z_q[u] = ((u & 1) != 0) ? quad_q[u / 2] - gs_q[3] : quad_q[u / 2] + gs_q[3];
    end
  endgenerate

  // stage 1: error magnitudes clamped to 127
  reg [6:0] mag_i [0:15];
  reg [6:0] mag_q [0:15];
  reg       s1_valid;
  reg [7:0] s1_pos;
  reg       s1_known;
  reg       s1_bit;

  wire signed [12:0] ys_i = {in_ys_i[11], in_ys_i};
  wire signed [12:0] ys_q = {in_ys_q[11], in_ys_q};

  generate
    for (u = 0; u < 8; u = u + 1) begin : g_error
      wire signed [12:0] minus_i = ys_i - z_i[u];
      wire signed [12:0] minus_q = ys_q - z_q[u];
      wire signed [12:0] plus_i = ys_i + z_i[u];
      wire signed [12:0] plus_q = ys_q + z_q[u];

      always @(posedge clk) begin
        mag_i[u] <= clamp(minus_i);
        mag_q[u] <= clamp(minus_q);
        mag_i[15 - u] <= clamp(plus_i);
        mag_q[15 - u] <= clamp(plus_q);
      end
    end
  endgenerate

  function [6:0] clamp;
    input [12:0] value;
    reg         near;
    reg   [7:0] size;
    begin
      near = (value[12:7] == 6'h00) || (value[12:7] == 6'h3f);
      size = value[12] ? (8'd0 - value[7:0]) : value[7:0];
      clamp = (!near || size[7]) ? 7'd127 : size[6:0];
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_pos <= 8'd0;
      s1_known <= 1'b0;
      s1_bit <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_pos <= in_pos;
      s1_known <= in_known;
      s1_bit <= in_bit;
    end
  end

  // stage 2: channel terms
  reg [6:0] channel [0:15];
  reg       s2_valid;
  reg [7:0] s2_pos;
  reg       s2_known;
  reg       s2_bit;

  generate
    for (t = 0; t < 16; t = t + 1) begin : g_channel
      wire [14:0] distance = mag_i[t] * mag_i[t] + mag_q[t] * mag_q[t];
      wire [9:0]  scaled = first_pass ? {1'b0, distance[14:6]} : distance[14:5];

      always @(posedge clk) begin
        channel[t] <= (scaled > 10'd127) ? 7'd127 : scaled[6:0];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_pos <= 8'd0;
      s2_known <= 1'b0;
      s2_bit <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_pos <= s1_pos;
      s2_known <= s1_known;
      s2_bit <= s1_bit;
    end
  end

  // stage 3: a-priori term, known bits, order for the recursion in use
  wire [7:0] cost_zero = late_apriori[7] ? (8'd0 - late_apriori) : 8'd0;
  wire [7:0] cost_one = late_apriori[7] ? 8'd0 : late_apriori;
  wire [6:0] metric [0:15];

  generate
    for (t = 0; t < 16; t = t + 1) begin : g_metric
      wire [8:0] total = {2'b00, channel[t]} + {1'b0, (t >= 8) ? cost_one : cost_zero};
      wire       banned = s2_known && (s2_bit != (t >= 8));

      assign metric[t] = (banned || (total > 9'd127)) ? 7'd127 : total[6:0];
    end
  endgenerate

  reg [6:0] metric_a [0:7];
  reg [6:0] metric_b [0:7];
  reg [9:0] metric_diff [0:7];
  reg [6:0] channel_out [0:15];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_order
      wire [6:0] pick_a = backward ? metric[i] : metric[2*i];
      wire [6:0] pick_b = backward ? metric[8 + i] : metric[2*i + 1];

      always @(posedge clk) begin
        metric_a[i] <= pick_a;
        metric_b[i] <= pick_b;
        metric_diff[i] <= {3'b000, pick_b} - {3'b000, pick_a};
      end

      assign bm_a[7*i +: 7] = metric_a[i];
      assign bm_b[7*i +: 7] = metric_b[i];
      assign bm_diff[10*i +: 10] = metric_diff[i];
    end

    for (t = 0; t < 16; t = t + 1) begin : g_channel_out
      always @(posedge clk) begin
        channel_out[t] <= channel[t];
      end

      assign bmc[7*t +: 7] = channel_out[t];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos <= 8'd0;
    end else begin
      out_valid <= s2_valid;
      out_pos <= s2_pos;
    end
  end

endmodule
