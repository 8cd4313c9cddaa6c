module tic_eq_acs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [1:0]   burst,
  input  wire         first_pass,
  input  wire [25:0]  tsc,
  input  wire [63:0]  w,
  input  wire [255:0] h,
  output reg          s_req,
  output reg  [8:0]   s_addr,
  input  wire [63:0]  s_rdata0,
  input  wire [63:0]  s_rdata1,
  output reg          la_cs,
  output reg          la_we,
  output reg  [8:0]   la_addr,
  output reg  [15:0]  la_wdata,
  output wire [15:0]  la_wmask,
  input  wire [15:0]  la_rdata,
  output reg          m_cs,
  output reg          m_we,
  output reg  [8:0]   m_addr,
  output wire [191:0] m_wdata,
  output wire [191:0] m_wmask,
  input  wire [191:0] m_rdata,
  output reg          done
);

  localparam IDLE     = 3'd0;
  localparam GAIN     = 3'd1;
  localparam TRAIN    = 3'd2;
  localparam SCALE    = 3'd3;
  localparam FORWARD  = 3'd4;
  localparam DRAIN    = 3'd5;
  localparam BACKWARD = 3'd6;
  localparam FINISH   = 3'd7;

  genvar i;
  genvar t;

  function coded;
    input [7:0] n;
    begin
      coded = ((n >= 8'd3) && (n <= 8'd59)) || ((n >= 8'd88) && (n <= 8'd144));
    end
  endfunction

  // combiner outputs
  wire        scale_ready;
  wire        gain_ready;
  wire        early_valid;
  wire [7:0]  early_pos;
  wire        ys_valid;
  wire [7:0]  ys_pos;
  wire [11:0] ys_i;
  wire [11:0] ys_q;
  wire [95:0] gs;

  // sequencer
  reg [2:0]  state;
  reg [7:0]  count;
  reg [6:0]  word;
  reg        phase;
  reg [1:0]  burst_reg;
  reg        first_reg;
  reg [25:0] tsc_reg;
  reg        s_train;
  reg [6:0]  s_word;
  reg        last_write;
  wire       backward = (state == BACKWARD) || (state == FINISH);
  wire [8:0] burst_base = {burst_reg, 6'd0} + {2'd0, burst_reg, 3'd0} + {3'd0, burst_reg, 2'd0} + {5'd0, burst_reg, 1'b0};
  wire       request_slot = phase && ((state == TRAIN) || (state == FORWARD));
  wire       forward_last = m_cs && m_we && (m_addr == 9'd147);

  // copy of the engine's phase flop, with the same clock and reset, so that
  // requests land in the even slots without a phase port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  always @(posedge clk) begin
    if (start && (state == IDLE)) begin
      burst_reg <= burst;
      first_reg <= first_pass;
      tsc_reg <= tsc;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 8'd0;
      word <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= GAIN;
            count <= 8'd0;
          end
        end
        GAIN: begin
          count <= count + 8'd1;
          if (count == 8'd0) begin
            state <= TRAIN;
            word <= 7'd32;
          end
        end
        TRAIN: begin
          if (phase) begin
            word <= word + 7'd1;
            if (word == 7'd43)
              state <= SCALE;
          end
        end
        SCALE: begin
          if (scale_ready) begin
            state <= FORWARD;
            word <= 7'd0;
          end
        end
        FORWARD: begin
          if (phase) begin
            word <= word + 7'd1;
            if (word == 7'd73)
              state <= DRAIN;
          end
        end
        DRAIN: begin
          if (forward_last) begin
            state <= BACKWARD;
            count <= 8'd147;
          end
        end
        BACKWARD: begin
          count <= count - 8'd1;
          if (count == 8'd0)
            state <= FINISH;
        end
        FINISH: begin
          if (la_cs && la_we && last_write) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // sample requests, group E slots only
  reg       req_valid_1;
  reg       req_valid_2;
  reg       req_train_1;
  reg       req_train_2;
  reg [6:0] req_word_1;
  reg [6:0] req_word_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_req <= 1'b0;
      s_addr <= 9'd0;
      s_train <= 1'b0;
      s_word <= 7'd0;
      req_valid_1 <= 1'b0;
      req_valid_2 <= 1'b0;
      req_train_1 <= 1'b0;
      req_train_2 <= 1'b0;
      req_word_1 <= 7'd0;
      req_word_2 <= 7'd0;
    end else begin
      s_req <= request_slot;
      s_addr <= burst_base + {2'd0, word};
      s_train <= (state == TRAIN);
      s_word <= word;
      req_valid_1 <= s_req;
      req_valid_2 <= req_valid_1;
      req_train_1 <= s_train;
      req_train_2 <= req_train_1;
      req_word_1 <= s_word;
      req_word_2 <= req_word_1;
    end
  end

  // combiner and scale
  tic_irc u_irc (
    .clk         (clk),
    .rst_n       (rst_n),
    .gain_start  (start && (state == IDLE)),
    .w           (w),
    .h           (h),
    .tsc         (tsc_reg),
    .word_valid  (req_valid_2),
    .word_train  (req_train_2),
    .word_index  (req_word_2),
    .rdata0      (s_rdata0),
    .rdata1      (s_rdata1),
    .scale_ready (scale_ready),
    .gain_ready  (gain_ready),
    .early_valid (early_valid),
    .early_pos   (early_pos),
    .ys_valid    (ys_valid),
    .ys_pos      (ys_pos),
    .ys_i        (ys_i),
    .ys_q        (ys_q),
    .gs          (gs)
  );

  // known bits of the forward samples
  wire [31:0] train_bits = {6'd0, tsc_reg};
  wire [4:0]  train_index = ys_pos[4:0] - 5'd29;
  wire        is_tail = (ys_pos <= 8'd2) || (ys_pos >= 8'd145);
  wire        is_train = (ys_pos >= 8'd61) && (ys_pos <= 8'd86);
  wire        ys_known = is_tail || is_train;
  wire        ys_bit = is_train && train_bits[train_index];

  // backward reads and the a-priori reads of the forward pass
  reg       read_valid_1;
  reg       read_valid_2;
  reg [7:0] read_pos_1;
  reg [7:0] read_pos_2;
  reg       prior_1;
  reg       prior_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_pos_1 <= 8'd0;
      read_pos_2 <= 8'd0;
      prior_1 <= 1'b0;
      prior_2 <= 1'b0;
    end else begin
      read_valid_1 <= m_cs && !m_we;
      read_valid_2 <= read_valid_1;
      read_pos_1 <= m_addr[7:0];
      read_pos_2 <= read_pos_1;
      prior_1 <= la_cs && !la_we;
      prior_2 <= prior_1;
    end
  end

  // branch metrics
  wire         bm_valid;
  wire [7:0]   bm_pos;
  wire [55:0]  bm_a;
  wire [55:0]  bm_b;
  wire [79:0]  bm_diff;
  wire [111:0] bmc;
  wire [7:0]   apriori = backward ? m_rdata[111:104] : (prior_2 ? la_rdata[7:0] : 8'd0);

  tic_eq_bm u_bm (
    .clk          (clk),
    .rst_n        (rst_n),
    .gs           (gs),
    .backward     (backward),
    .first_pass   (first_reg),
    .in_valid     (backward ? read_valid_2 : ys_valid),
    .in_pos       (backward ? read_pos_2 : ys_pos),
    .in_ys_i      (backward ? m_rdata[103:92] : ys_i),
    .in_ys_q      (backward ? m_rdata[91:80] : ys_q),
    .in_known     (backward ? m_rdata[112] : ys_known),
    .in_bit       (backward ? m_rdata[113] : ys_bit),
    .late_apriori (apriori),
    .out_valid    (bm_valid),
    .out_pos      (bm_pos),
    .bm_a         (bm_a),
    .bm_b         (bm_b),
    .bm_diff      (bm_diff),
    .bmc          (bmc)
  );

  // add, compare, select
  reg  [9:0]  metric [0:7];
  wire [79:0] metric_flat = {metric[7], metric[6], metric[5], metric[4], metric[3], metric[2], metric[1], metric[0]};
  wire [9:0]  metric_next [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_acs
      wire [9:0] source_a = backward ? metric[i / 2] : metric[(2 * i) % 8];
      wire [9:0] source_b = backward ? metric[4 + i / 2] : metric[(2 * i + 1) % 8];
      wire [9:0] branch_a = {3'b000, bm_a[7*i +: 7]};
      wire [9:0] branch_b = {3'b000, bm_b[7*i +: 7]};
      wire [9:0] branch_diff = bm_diff[10*i +: 10];
      wire [9:0] candidate_a = source_a + branch_a;
      wire [9:0] candidate_b = source_b + branch_b;
      wire [9:0] compare = source_b - source_a + branch_diff;

      assign metric_next[i] = compare[9] ? candidate_b : candidate_a;

      // true candidate difference, exact while the two sources lie within 511
      wire [9:0]         source_gap = source_b - source_a;
      wire signed [11:0] spread = $signed({{2{source_gap[9]}}, source_gap}) + $signed({{2{branch_diff[9]}}, branch_diff});

      always @(posedge clk) begin
        if (rst_n && bm_valid)
          assert ((spread > -12'sd512) && (spread < 12'sd512));
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric[0] <= 10'd0;
      metric[1] <= 10'd0;
      metric[2] <= 10'd0;
      metric[3] <= 10'd0;
      metric[4] <= 10'd0;
      metric[5] <= 10'd0;
      metric[6] <= 10'd0;
      metric[7] <= 10'd0;
    end else if ((start && (state == IDLE)) || ((state == DRAIN) && forward_last)) begin
      metric[0] <= 10'd0;
      metric[1] <= 10'd0;
      metric[2] <= 10'd0;
      metric[3] <= 10'd0;
      metric[4] <= 10'd0;
      metric[5] <= 10'd0;
      metric[6] <= 10'd0;
      metric[7] <= 10'd0;
    end else if (bm_valid) begin
      metric[0] <= metric_next[0];
      metric[1] <= metric_next[1];
      metric[2] <= metric_next[2];
      metric[3] <= metric_next[3];
      metric[4] <= metric_next[4];
      metric[5] <= metric_next[5];
      metric[6] <= metric_next[6];
      metric[7] <= metric_next[7];
    end
  end

  // word a holds ys[a], the a-priori of a+2 and alpha[a+2], so that the backward
  // pass can use every field in the cycle it is read
  reg [25:0] keep [1:6];
  reg [7:0]  keep_prior_1;
  reg [7:0]  keep_prior_2;
  reg [4:0]  keep_valid;
  reg [7:0]  write_count;

  always @(posedge clk) begin
    keep[1] <= {ys_bit, ys_known, ys_i, ys_q};
    keep[2] <= keep[1];
    keep[3] <= keep[2];
    keep[4] <= keep[3];
    keep[5] <= keep[4];
    keep[6] <= keep[5];
    keep_prior_1 <= apriori;
    keep_prior_2 <= keep_prior_1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_valid <= 5'd0;
      write_count <= 8'd0;
      m_cs <= 1'b0;
      m_we <= 1'b0;
      m_addr <= 9'd0;
    end else begin
      keep_valid <= {keep_valid[3:0], ys_valid && !backward};
      if (keep_valid[4]) begin
        m_cs <= 1'b1;
        m_we <= 1'b1;
        m_addr <= {1'b0, write_count};
        write_count <= write_count + 8'd1;
      end else if (state == BACKWARD) begin
        m_cs <= 1'b1;
        m_we <= 1'b0;
        m_addr <= {1'b0, count};
      end else begin
        m_cs <= 1'b0;
        m_we <= 1'b0;
      end
      if (start && (state == IDLE))
        write_count <= 8'd0;
    end
  end

  assign m_wdata = {78'd0, keep[6][25:24], keep_prior_2, keep[6][23:0], metric_flat};
  assign m_wmask = {78'd0, {114{1'b1}}};

  // llr stage 1: normalize to state 0 and form the transition sums
  reg signed [11:0] sum [0:15];
  reg               l1_valid;
  reg [7:0]         l1_pos;

  generate
    for (t = 0; t < 16; t = t + 1) begin : g_sum
      wire [9:0]         alpha_gap = m_rdata[10*(t % 8) +: 10] - m_rdata[9:0];
      wire [9:0]         beta_gap = metric[t / 2] - metric[0];
      wire signed [11:0] alpha_norm = $signed({{2{alpha_gap[9]}}, alpha_gap});
      wire signed [11:0] beta_norm = $signed({{2{beta_gap[9]}}, beta_gap});

      always @(posedge clk) begin
        sum[t] <= alpha_norm + $signed({5'd0, bmc[7*t +: 7]}) + beta_norm;
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_pos <= 8'd0;
    end else begin
      l1_valid <= bm_valid && backward && coded(bm_pos);
      l1_pos <= bm_pos;
    end
  end

  // llr stage 2: minimum per bit value
  function signed [11:0] lesser;
    input signed [11:0] a;
    input signed [11:0] b;
    begin
      lesser = (b < a) ? b : a;
    end
  endfunction

  wire signed [11:0] zero_01 = lesser(sum[0], sum[1]);
  wire signed [11:0] zero_23 = lesser(sum[2], sum[3]);
  wire signed [11:0] zero_45 = lesser(sum[4], sum[5]);
  wire signed [11:0] zero_67 = lesser(sum[6], sum[7]);
  wire signed [11:0] one_01 = lesser(sum[8], sum[9]);
  wire signed [11:0] one_23 = lesser(sum[10], sum[11]);
  wire signed [11:0] one_45 = lesser(sum[12], sum[13]);
  wire signed [11:0] one_67 = lesser(sum[14], sum[15]);
  reg  signed [11:0] least_zero;
  reg  signed [11:0] least_one;
  reg                l2_valid;
  reg  [7:0]         l2_pos;

  always @(posedge clk) begin
    least_zero <= lesser(lesser(zero_01, zero_23), lesser(zero_45, zero_67));
    least_one <= lesser(lesser(one_01, one_23), lesser(one_45, one_67));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_pos <= 8'd0;
    end else begin
      l2_valid <= l1_valid;
      l2_pos <= l1_pos;
    end
  end

  // llr stage 3: difference and clamp, then the store access
  wire signed [12:0] llr_wide = {least_one[11], least_one} - {least_zero[11], least_zero};
  wire [7:0]         llr = (llr_wide > 13'sd127) ? 8'd127 : (llr_wide < -13'sd127) ? 8'h81 : llr_wide[7:0];
  wire [7:0]         position = backward ? l2_pos : early_pos;
  wire [6:0]         coded_pos = (position < 8'd88) ? (position[6:0] - 7'd3) : (position[6:0] - 7'd31);
  wire [8:0]         llr_addr;

  tic_interleave u_interleave (
    .burst (burst_reg),
    .pos   (coded_pos),
    .addr  (llr_addr)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      la_cs <= 1'b0;
      la_we <= 1'b0;
      la_addr <= 9'd0;
      last_write <= 1'b0;
    end else begin
      la_addr <= llr_addr;
      last_write <= (l2_pos == 8'd3);
      if (backward) begin
        la_cs <= l2_valid;
        la_we <= 1'b1;
      end else begin
        la_cs <= early_valid && coded(early_pos) && !first_reg;
        la_we <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    la_wdata <= {llr, 8'd0};
  end

  assign la_wmask = 16'hff00;

  // schedule checks
  always @(posedge clk) begin
    if (rst_n && ys_valid)
      assert (gain_ready);
    if (rst_n && m_cs && m_we && (m_addr <= 9'd144))
      assert (bm_valid && (bm_pos == m_addr[7:0] + 8'd3));
  end

endmodule
