module tic_dec_acs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [1:0]   cs,
  input  wire         last_pass,
  output wire         la_cs,
  output wire         la_we,
  output wire [8:0]   la_addr,
  output wire [15:0]  la_wdata,
  output wire [15:0]  la_wmask,
  input  wire [15:0]  la_rdata,
  output wire         lb_cs,
  output wire         lb_we,
  output wire [8:0]   lb_addr,
  output wire [15:0]  lb_wdata,
  output wire [15:0]  lb_wmask,
  input  wire [15:0]  lb_rdata,
  output wire         m_cs,
  output wire         m_we,
  output wire [8:0]   m_addr,
  output wire [191:0] m_wdata,
  output wire [191:0] m_wmask,
  input  wire [191:0] m_rdata,
  output wire         llr_valid,
  output wire [8:0]   llr_index,
  output wire [7:0]   llr_value,
  output reg          done
);

  function [6:0] clamp63;
    input [7:0] value;
    begin
      if (!value[7] && value[6])
        clamp63 = 7'h3F;
      else if (value[7] && (!value[6] || value[5:0] == 6'd0))
        clamp63 = 7'h41;
      else
        clamp63 = value[6:0];
    end
  endfunction

  function transition_valid;
    input [3:0] state;
    input       bit_in;
    input [3:0] start_mask;
    input       tail;
    input [2:0] tail_mask;
    begin
      transition_valid = ((state & start_mask) == 4'd0) &&
                         !(tail && (bit_in || ((state[3:1] & tail_mask) != 3'd0)));
    end
  endfunction

  function signed [11:0] min2;
    input signed [11:0] a;
    input signed [11:0] b;
    begin
      min2 = (b < a) ? b : a;
    end
  endfunction

  function [7:0] clamp127;
    input signed [12:0] value;
    begin
      if (value > 13'sd127)
        clamp127 = 8'h7F;
      else if (value < -13'sd127)
        clamp127 = 8'h81;
      else
        clamp127 = value[7:0];
    end
  endfunction

  // pass control
  reg  [1:0] scheme;
  reg        final_pass;
  reg        reverse;
  reg        forward_issue;
  reg        backward_issue;
  reg  [8:0] issue_step;

  wire [8:0] last_step = (scheme == 2'd2) ? 9'd293 : (scheme == 2'd3) ? 9'd337 : 9'd227;
  wire [8:0] decoded_bits = (scheme == 2'd2) ? 9'd290 : (scheme == 2'd3) ? 9'd334 : 9'd224;

  reg        branch_valid;
  reg  [8:0] branch_step;
  reg        out_valid;

  wire       turn = branch_valid && !reverse && (branch_step == last_step);

  wire [8:0] punct_step;
  wire [8:0] punct_addr0;
  wire [8:0] punct_addr1;
  wire       punct_send1;
  wire       pass_end = out_valid && (punct_step == 9'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheme <= 2'd1;
      final_pass <= 1'b0;
      reverse <= 1'b0;
      forward_issue <= 1'b0;
      backward_issue <= 1'b0;
      issue_step <= 9'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        scheme <= (cs == 2'd0) ? 2'd1 : cs;
        final_pass <= last_pass;
        reverse <= 1'b0;
        forward_issue <= 1'b1;
        backward_issue <= 1'b0;
        issue_step <= 9'd0;
      end else if (forward_issue) begin
        forward_issue <= (issue_step != last_step);
        issue_step <= issue_step + 9'd1;
      end else if (turn) begin
        reverse <= 1'b1;
        backward_issue <= 1'b1;
        issue_step <= last_step;
      end else if (backward_issue) begin
        backward_issue <= (issue_step != 9'd0);
        issue_step <= issue_step - 9'd1;
      end else if (pass_end) begin
        reverse <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // the puncturing sequence drives the reads going forward and the writes going back
  tic_puncture u_puncture (
    .clk     (clk),
    .rst_n   (rst_n),
    .cs      (scheme),
    .load    (start || turn),
    .reverse (turn),
    .advance (reverse ? out_valid : forward_issue),
    .step    (punct_step),
    .addr0   (punct_addr0),
    .addr1   (punct_addr1),
    .send1   (punct_send1)
  );

  // read pipeline
  reg        read_valid1;
  reg        read_valid2;
  reg  [8:0] read_step1;
  reg  [8:0] read_step2;
  reg        read_send1;
  reg        read_send2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_step1 <= 9'd0;
      read_step2 <= 9'd0;
      read_send1 <= 1'b0;
      read_send2 <= 1'b0;
    end else begin
      read_valid1 <= forward_issue || backward_issue;
      read_valid2 <= read_valid1;
      read_step1 <= issue_step;
      read_step2 <= read_step1;
      read_send1 <= punct_send1;
      read_send2 <= read_send1;
    end
  end

  // channel llrs and costs
  wire [6:0] llr0 = reverse ? m_rdata[166:160] : clamp63(la_rdata[15:8]);
  wire [6:0] llr1 = reverse ? m_rdata[173:167] : read_send2 ? clamp63(lb_rdata[15:8]) : 7'd0;

  wire [5:0] zero0 = llr0[6] ? 6'd0 - llr0[5:0] : 6'd0;
  wire [5:0] one0 = llr0[6] ? 6'd0 : llr0[5:0];
  wire [5:0] zero1 = llr1[6] ? 6'd0 - llr1[5:0] : 6'd0;
  wire [5:0] one1 = llr1[6] ? 6'd0 : llr1[5:0];

  wire [7:0] wide0 = {llr0[6], llr0};
  wire [7:0] wide1 = {llr1[6], llr1};

  // branch metrics per pattern {c1, c0}
  wire [27:0] branch_next;
  wire [31:0] delta_next;

  assign branch_next[6:0] = {1'b0, zero0} + {1'b0, zero1};
  assign branch_next[13:7] = {1'b0, one0} + {1'b0, zero1};
  assign branch_next[20:14] = {1'b0, zero0} + {1'b0, one1};
  assign branch_next[27:21] = {1'b0, one0} + {1'b0, one1};

  assign delta_next[7:0] = wide0 + wide1;
  assign delta_next[15:8] = wide1 - wide0;
  assign delta_next[23:16] = wide0 - wide1;
  assign delta_next[31:24] = 8'd0 - wide0 - wide1;

  // start and tail validity
  wire [3:0] start_mask = (read_step2[8:2] == 7'd0) ? (4'hF >> read_step2[1:0]) : 4'h0;
  wire [8:0] remain = last_step - read_step2;
  wire       tail = (remain[8:2] == 7'd0);
  wire [2:0] tail_mask = 3'b111 << remain[1:0];

  reg  [27:0] branch_metric;
  reg  [31:0] branch_delta;
  reg  [23:0] branch_cost;
  reg  [6:0]  branch_llr0;
  reg  [6:0]  branch_llr1;
  reg  [15:0] valid_a;
  reg  [15:0] valid_b;
  wire [15:0] valid_a_next;
  wire [15:0] valid_b_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_step <= 9'd0;
    end else begin
      branch_valid <= read_valid2;
      branch_step <= read_step2;
    end
  end

  always @(posedge clk) begin
    branch_metric <= branch_next;
    branch_delta <= delta_next;
    branch_cost <= {one1, zero1, one0, zero0};
    branch_llr0 <= llr0;
    branch_llr1 <= llr1;
    valid_a <= valid_a_next;
    valid_b <= valid_b_next;
  end

  // backward metrics are held in bit-reversed state order, so both directions share the acs wiring
  reg  [159:0] metric;
  wire [159:0] acs_next;

  genvar q;
  generate
    for (q = 0; q < 16; q = q + 1) begin : g_acs
      localparam [3:0] SRC_A = (q % 8) * 2;
      localparam [3:0] SRC_B = (q % 8) * 2 + 1;
      localparam [0:0] INPUT = (q >= 8);
      localparam [3:0] FLIP = ((q & 1) << 3) | ((q & 2) << 1) | ((q & 4) >> 1) | ((q & 8) >> 3);
      localparam [1:0] FWD = {INPUT[0] ^ SRC_A[3] ^ SRC_A[1] ^ SRC_A[0], INPUT[0] ^ SRC_A[1] ^ SRC_A[0]};
      localparam [1:0] BWD = {FLIP[3] ^ FLIP[1] ^ FLIP[0], FLIP[1] ^ FLIP[0]};

      assign valid_a_next[q] = reverse ? transition_valid(FLIP, 1'b0, start_mask, tail, tail_mask)
                                       : transition_valid(SRC_A, INPUT[0], start_mask, tail, tail_mask);
      assign valid_b_next[q] = reverse ? transition_valid(FLIP, 1'b1, start_mask, tail, tail_mask)
                                       : transition_valid(SRC_B, INPUT[0], start_mask, tail, tail_mask);

      wire [6:0] bm_a = reverse ? branch_metric[7 * BWD +: 7] : branch_metric[7 * FWD +: 7];
      wire [6:0] bm_b = reverse ? branch_metric[7 * (3 - BWD) +: 7] : branch_metric[7 * (3 - FWD) +: 7];
      wire [7:0] delta = reverse ? branch_delta[8 * BWD +: 8] : branch_delta[8 * FWD +: 8];

      wire [9:0] old_a = metric[10 * SRC_A +: 10];
      wire [9:0] old_b = metric[10 * SRC_B +: 10];
      wire [9:0] cand_a = old_a + {3'd0, bm_a};
      wire [9:0] cand_b = old_b + {3'd0, bm_b};
      wire [9:0] gap = old_b - old_a + {{2{delta[7]}}, delta};
      wire       take_b = valid_b[q] && (!valid_a[q] || gap[9]);

      assign acs_next[10 * q +: 10] = take_b ? cand_b : cand_a;

      // the modulo compare holds only while the candidates lie within 511, so rebuild
      // their distance from the signed predecessor difference and check it
      wire [9:0]  old_gap = old_b - old_a;
      wire [11:0] spread = {{2{old_gap[9]}}, old_gap} + {{4{delta[7]}}, delta};

      always @(posedge clk) begin
        if (rst_n && branch_valid && valid_a[q] && valid_b[q]) begin
          assert ((spread[11:9] == 3'b000) || (spread[11:9] == 3'b111 && spread[8:0] != 9'd0))
            else $error("acs candidates of state %0d are 512 or more apart", q);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (start || turn)
      metric <= 160'd0;
    else if (branch_valid)
      metric <= acs_next;
  end

  // normalized forward metrics
  reg  [159:10] alpha_norm;

  genvar x;
  generate
    for (x = 1; x < 16; x = x + 1) begin : g_alpha
      always @(posedge clk) begin
        alpha_norm[10 * x +: 10] <= m_rdata[10 * x +: 10] - m_rdata[9:0];
      end
    end
  endgenerate

  // llr stage 1, transition 2x + u
  reg         stage1_valid;
  reg  [351:0] stage1_base;
  reg  [31:0] stage1_allowed;
  reg  [27:0] stage1_metric;
  reg  [23:0] stage1_cost;
  wire [351:0] base_next;
  wire [31:0] allowed_next;

  generate
    for (x = 0; x < 16; x = x + 1) begin : g_base
      localparam [3:0] Y0 = x / 2;
      localparam [3:0] Y1 = 8 + x / 2;
      localparam [3:0] R0 = ((Y0 & 1) << 3) | ((Y0 & 2) << 1) | ((Y0 & 4) >> 1) | ((Y0 & 8) >> 3);
      localparam [3:0] R1 = ((Y1 & 1) << 3) | ((Y1 & 2) << 1) | ((Y1 & 4) >> 1) | ((Y1 & 8) >> 3);
      localparam [3:0] RX = ((x & 1) << 3) | ((x & 2) << 1) | ((x & 4) >> 1) | ((x & 8) >> 3);

      wire [9:0] alpha;
      wire [9:0] beta0;
      wire [9:0] beta1 = metric[10 * R1 +: 10] - metric[9:0];

      if (x < 2) begin : g_origin
        assign beta0 = 10'd0;
      end else begin : g_other
        assign beta0 = metric[10 * R0 +: 10] - metric[9:0];
      end

      if (x == 0) begin : g_zero
        assign alpha = 10'd0;
      end else begin : g_norm
        assign alpha = alpha_norm[10 * x +: 10];
      end

      assign base_next[22 * x +: 11] = {alpha[9], alpha} + {beta0[9], beta0};
      assign base_next[22 * x + 11 +: 11] = {alpha[9], alpha} + {beta1[9], beta1};
      assign allowed_next[2 * x] = valid_a[RX];
      assign allowed_next[2 * x + 1] = valid_b[RX];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= branch_valid && reverse;
  end

  always @(posedge clk) begin
    stage1_base <= base_next;
    stage1_allowed <= allowed_next;
    stage1_metric <= branch_metric;
    stage1_cost <= branch_cost;
  end

  // llr stage 2
  // an invalid transition gets a sum that no valid one reaches, even with a branch term added
  localparam [11:0] UNREACHED = 12'd1792;

  // sets 0 to 5: decoded bit, coded bit 0 and coded bit 1, each for bit values 0 and 1
  wire [1151:0] masked;

  generate
    for (x = 0; x < 16; x = x + 1) begin : g_mask
      localparam [3:0] S = x;
      localparam [0:0] U_C0 = S[1] ^ S[0];
      localparam [0:0] U_C1 = S[3] ^ S[1] ^ S[0];

      wire [10:0] base_u0 = stage1_base[22 * x +: 11];
      wire [10:0] base_u1 = stage1_base[22 * x + 11 +: 11];
      wire [11:0] wide_u0 = stage1_allowed[2 * x] ? {base_u0[10], base_u0} : UNREACHED;
      wire [11:0] wide_u1 = stage1_allowed[2 * x + 1] ? {base_u1[10], base_u1} : UNREACHED;

      assign masked[192 * 0 + 12 * x +: 12] = wide_u0;
      assign masked[192 * 1 + 12 * x +: 12] = wide_u1;
      assign masked[192 * 2 + 12 * x +: 12] = U_C0[0] ? wide_u1 : wide_u0;
      assign masked[192 * 3 + 12 * x +: 12] = U_C0[0] ? wide_u0 : wide_u1;
      assign masked[192 * 4 + 12 * x +: 12] = U_C1[0] ? wide_u1 : wide_u0;
      assign masked[192 * 5 + 12 * x +: 12] = U_C1[0] ? wide_u0 : wide_u1;
    end
  endgenerate

  // decoded bit, groups by x[3] and x[1] ^ x[0]
  wire [95:0] group_next;

  genvar set;
  genvar part;
  generate
    for (set = 0; set < 2; set = set + 1) begin : g_group
      for (part = 0; part < 4; part = part + 1) begin : g_part
        localparam [0:0] U = (set == 1);
        localparam [0:0] A = (part >= 2);
        localparam [0:0] B = (part == 1) || (part == 3);
        localparam M0 = 8 * A + B;
        localparam M1 = 8 * A + 3 - B;
        localparam [1:0] P = {U ^ A ^ B, U ^ B};

        wire signed [11:0] s0 = masked[192 * set + 12 * M0 +: 12];
        wire signed [11:0] s1 = masked[192 * set + 12 * M1 +: 12];
        wire signed [11:0] s2 = masked[192 * set + 12 * (M0 + 4) +: 12];
        wire signed [11:0] s3 = masked[192 * set + 12 * (M1 + 4) +: 12];
        wire [11:0] least = min2(min2(s0, s1), min2(s2, s3));

        assign group_next[48 * set + 12 * part +: 12] = least + {5'd0, stage1_metric[7 * P +: 7]};
      end
    end
  endgenerate

  // coded bits, halves by x[3]
  wire [95:0] half_next;

  generate
    for (set = 0; set < 4; set = set + 1) begin : g_half
      for (part = 0; part < 2; part = part + 1) begin : g_part
        wire signed [11:0] s0 = masked[192 * (set + 2) + 96 * part +: 12];
        wire signed [11:0] s1 = masked[192 * (set + 2) + 96 * part + 12 +: 12];
        wire signed [11:0] s2 = masked[192 * (set + 2) + 96 * part + 24 +: 12];
        wire signed [11:0] s3 = masked[192 * (set + 2) + 96 * part + 36 +: 12];
        wire signed [11:0] s4 = masked[192 * (set + 2) + 96 * part + 48 +: 12];
        wire signed [11:0] s5 = masked[192 * (set + 2) + 96 * part + 60 +: 12];
        wire signed [11:0] s6 = masked[192 * (set + 2) + 96 * part + 72 +: 12];
        wire signed [11:0] s7 = masked[192 * (set + 2) + 96 * part + 84 +: 12];

        assign half_next[24 * set + 12 * part +: 12] =
          min2(min2(min2(s0, s1), min2(s2, s3)), min2(min2(s4, s5), min2(s6, s7)));
      end
    end
  endgenerate

  reg         stage2_valid;
  reg  [95:0] stage2_group;
  reg  [95:0] stage2_half;
  reg  [23:0] stage2_cost;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge clk) begin
    stage2_group <= group_next;
    stage2_half <= half_next;
    stage2_cost <= stage1_cost;
  end

  // llr stage 3
  wire [5:0] cost_zero0 = stage2_cost[5:0];
  wire [5:0] cost_one0 = stage2_cost[11:6];
  wire [5:0] cost_zero1 = stage2_cost[17:12];
  wire [5:0] cost_one1 = stage2_cost[23:18];

  wire [71:0] least;

  generate
    for (set = 0; set < 2; set = set + 1) begin : g_dec
      wire signed [11:0] q0 = stage2_group[48 * set +: 12];
      wire signed [11:0] q1 = stage2_group[48 * set + 12 +: 12];
      wire signed [11:0] q2 = stage2_group[48 * set + 24 +: 12];
      wire signed [11:0] q3 = stage2_group[48 * set + 36 +: 12];

      assign least[12 * set +: 12] = min2(min2(q0, q1), min2(q2, q3));
    end
  endgenerate

  wire signed [11:0] e00 = stage2_half[11:0] + {6'd0, cost_zero1};
  wire signed [11:0] e01 = stage2_half[23:12] + {6'd0, cost_one1};
  wire signed [11:0] e10 = stage2_half[35:24] + {6'd0, cost_one1};
  wire signed [11:0] e11 = stage2_half[47:36] + {6'd0, cost_zero1};
  wire signed [11:0] e20 = stage2_half[59:48] + {6'd0, cost_zero0};
  wire signed [11:0] e21 = stage2_half[71:60] + {6'd0, cost_one0};
  wire signed [11:0] e30 = stage2_half[83:72] + {6'd0, cost_one0};
  wire signed [11:0] e31 = stage2_half[95:84] + {6'd0, cost_zero0};

  assign least[35:24] = min2(e00, e01);
  assign least[47:36] = min2(e10, e11);
  assign least[59:48] = min2(e20, e21);
  assign least[71:60] = min2(e30, e31);

  wire signed [12:0] diff_dec = {least[23], least[23:12]} - {least[11], least[11:0]};
  wire signed [12:0] diff_ext0 = {least[47], least[47:36]} - {least[35], least[35:24]};
  wire signed [12:0] diff_ext1 = {least[71], least[71:60]} - {least[59], least[59:48]};

  reg  [7:0] out_dec;
  reg  [7:0] out_ext0;
  reg  [7:0] out_ext1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    out_dec <= clamp127(diff_dec);
    out_ext0 <= clamp127(diff_ext0);
    out_ext1 <= clamp127(diff_ext1);
  end

  // llr store ports
  assign la_cs = reverse ? out_valid : forward_issue;
  assign la_we = reverse;
  assign la_addr = punct_addr0;
  assign la_wdata = {8'd0, out_ext0};
  assign la_wmask = 16'h00FF;

  assign lb_cs = (reverse ? out_valid : forward_issue) && punct_send1;
  assign lb_we = reverse;
  assign lb_addr = punct_addr1;
  assign lb_wdata = {8'd0, out_ext1};
  assign lb_wmask = 16'h00FF;

  // metric store port
  assign m_cs = reverse ? backward_issue : branch_valid;
  assign m_we = !reverse;
  assign m_addr = reverse ? issue_step : branch_step;
  assign m_wdata = {18'd0, branch_llr1, branch_llr0, metric};
  assign m_wmask = {18'd0, {174{1'b1}}};

  assign llr_valid = out_valid && final_pass && (punct_step < decoded_bits);
  assign llr_index = punct_step;
  assign llr_value = out_dec;

endmodule
