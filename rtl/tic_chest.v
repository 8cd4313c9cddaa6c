module tic_chest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [1:0]   burst,
  input  wire [25:0]  tsc,
  output reg          s_req,
  output reg  [8:0]   s_addr,
  input  wire [63:0]  s_rdata0,
  input  wire [63:0]  s_rdata1,
  output reg          h_we,
  output reg  [1:0]   h_wburst,
  output wire [255:0] h_wdata,
  output reg          res_valid,
  output reg  [31:0]  res_e0,
  output reg  [31:0]  res_e1,
  output reg          done
);

  // the engine's phase flop is copied here, with the same reset, so that the
  // requests keep to the group E cycles without a phase port
  reg phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // estimate words 33..42, then residual words 32..43
  reg       issue;
  reg [4:0] req_count;
  reg [8:0] base;

  wire [8:0] word = (req_count < 5'd10) ? {4'd0, req_count} + 9'd33 : {4'd0, req_count} + 9'd22;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      req_count <= 5'd0;
      s_req <= 1'b0;
      s_addr <= 9'd0;
      base <= 9'd0;
      h_wburst <= 2'd0;
    end else begin
      s_req <= 1'b0;
      s_addr <= 9'd0;
      if (start) begin
        issue <= 1'b1;
        req_count <= 5'd0;
        base <= {1'b0, burst, 6'd0} + {3'd0, burst, 4'd0} - {6'd0, burst, 1'b0};
        h_wburst <= burst;
      end else if (issue && phase) begin
        s_req <= 1'b1;
        s_addr <= base + word;
        req_count <= req_count + 5'd1;
        if (req_count == 5'd21) begin
          issue <= 1'b0;
        end
      end
    end
  end

  // the low sample is taken straight from the read data, which holds for one
  // cycle only, and the high sample from a copy in the next cycle
  reg ret1;
  reg take_low;
  reg take_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret1 <= 1'b0;
      take_low <= 1'b0;
      take_high <= 1'b0;
    end else begin
      ret1 <= s_req;
      take_low <= ret1;
      take_high <= take_low;
    end
  end

  reg [31:0] high0;
  reg [31:0] high1;

  always @(posedge clk) begin
    if (take_low) begin
      high0 <= s_rdata0[63:32];
      high1 <= s_rdata1[63:32];
    end
  end

  wire        take = take_low | take_high;
  wire [31:0] sample0 = take_high ? high0 : s_rdata0[31:0];
  wire [31:0] sample1 = take_high ? high1 : s_rdata1[31:0];

  // samples 0..19 are r[66..85], 20..43 are r[64..87]
  reg [5:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else if (start) begin
      count <= 6'd0;
    end else if (take) begin
      count <= count + 6'd1;
    end
  end

  wire estimate = take && (count < 6'd20);
  wire residual = take && (count >= 6'd20) && (count < 6'd43);

  // training bits as a ring turned once a sample, with s[n-l] at bit 3-l. the
  // last estimate sample turns it by five so that r[64] finds bit 0 in place
  reg [25:0] train;

  always @(posedge clk) begin
    if (start) begin
      train <= {tsc[1:0], tsc[25:2]};
    end else if (take) begin
      if (count == 6'd19) begin
        train <= {train[4:0], train[25:5]};
      end else begin
        train <= {train[0], train[25:1]};
      end
    end
  end

  // correlation by sign flips, rounding offset preloaded
  genvar m;
  genvar l;

  wire [15:0] tap_i [0:7];
  wire [15:0] tap_q [0:7];

  generate
    for (m = 0; m < 2; m = m + 1) begin : branch
      for (l = 0; l < 4; l = l + 1) begin : tap
        reg  [20:0] acc_i;
        reg  [20:0] acc_q;
        wire [31:0] x = (m == 0) ? sample0 : sample1;
        wire        negate = train[3-l];
        wire [5:0]  offset = count - l;
        wire        active = estimate && (offset < 6'd16);
        wire [20:0] add_i = {{5{x[31]}}, x[31:16]} ^ {21{negate}};
        wire [20:0] add_q = {{5{x[15]}}, x[15:0]} ^ {21{negate}};

        always @(posedge clk) begin
          if (start) begin
            acc_i <= 21'd8;
            acc_q <= 21'd8;
          end else if (active) begin
            acc_i <= acc_i + add_i + {20'd0, negate};
            acc_q <= acc_q + add_q + {20'd0, negate};
          end
        end

        // a full-scale burst in step with the training reaches +32768
        assign tap_i[m*4+l] = (acc_i[20] != acc_i[19]) ? {acc_i[20], {15{~acc_i[20]}}} : acc_i[19:4];
        assign tap_q[m*4+l] = (acc_q[20] != acc_q[19]) ? {acc_q[20], {15{~acc_q[20]}}} : acc_q[19:4];
        assign h_wdata[(m*4+l)*32 +: 32] = {tap_i[m*4+l], tap_q[m*4+l]};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_we <= 1'b0;
    end else begin
      h_we <= estimate && (count == 6'd19);
    end
  end

  function [15:0] sat16;
    input [19:0] value;
    begin
      if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
        sat16 = value[15:0];
      end else if (value[19]) begin
        sat16 = 16'h8000;
      end else begin
        sat16 = 16'h7fff;
      end
    end
  endfunction

  // residual per part, saturated
  wire [3:0]  sign = train[3:0];
  wire [63:0] error;

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : part
      wire [15:0] t0 = (c % 2 == 1) ? tap_q[(c/2)*4+0] : tap_i[(c/2)*4+0];
      wire [15:0] t1 = (c % 2 == 1) ? tap_q[(c/2)*4+1] : tap_i[(c/2)*4+1];
      wire [15:0] t2 = (c % 2 == 1) ? tap_q[(c/2)*4+2] : tap_i[(c/2)*4+2];
      wire [15:0] t3 = (c % 2 == 1) ? tap_q[(c/2)*4+3] : tap_i[(c/2)*4+3];
      wire [31:0] x = (c / 2 == 1) ? sample1 : sample0;
      wire [15:0] xp = (c % 2 == 1) ? x[15:0] : x[31:16];
      wire [19:0] s0 = {{4{t0[15]}}, t0} ^ {20{~sign[3]}};
      wire [19:0] s1 = {{4{t1[15]}}, t1} ^ {20{~sign[2]}};
      wire [19:0] s2 = {{4{t2[15]}}, t2} ^ {20{~sign[1]}};
      wire [19:0] s3 = {{4{t3[15]}}, t3} ^ {20{~sign[0]}};
      wire [2:0]  ones = {2'd0, ~sign[3]} + {2'd0, ~sign[2]} + {2'd0, ~sign[1]} + {2'd0, ~sign[0]};
      wire [19:0] diff = {{4{xp[15]}}, xp} + s0 + s1 + s2 + s3 + {17'd0, ones};

      assign error[(3-c)*16 +: 16] = sat16(diff);
    end
  endgenerate

  always @(posedge clk) begin
    if (residual) begin
      res_e0 <= error[63:32];
      res_e1 <= error[31:0];
    end
  end

  reg finish;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      res_valid <= residual;
      finish <= residual && (count == 6'd42);
      done <= finish;
    end
  end

endmodule
