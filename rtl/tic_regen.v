module tic_regen (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [1:0]   burst,
  input  wire [25:0]  tsc,
  input  wire [511:0] cfg_table,
  input  wire [255:0] h,
  output reg          lb_cs,
  output wire         lb_we,
  output reg  [8:0]   lb_addr,
  output wire [15:0]  lb_wdata,
  output wire [15:0]  lb_wmask,
  input  wire [15:0]  lb_rdata,
  output reg          s_req,
  output reg  [8:0]   s_addr,
  input  wire [63:0]  s_rdata0,
  input  wire [63:0]  s_rdata1,
  output reg          h_we,
  output wire [1:0]   h_wburst,
  output reg  [3:0]   h_wfield,
  output reg  [15:0]  h_wdata,
  output reg          res_valid,
  output reg  [31:0]  res_e0,
  output reg  [31:0]  res_e1,
  output reg          done
);

  assign lb_we = 1'b0;
  assign lb_wdata = 16'd0;
  assign lb_wmask = 16'd0;

  // the engine's phase flop is copied here, with the same reset, so that the
  // requests keep to the group O cycles without a phase port
  reg phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // step 0 is a phase 0 cycle, so sample words go out on odd steps. position n
  // is read from the LLR store on step n-2, enters the symbol window on step
  // n+2 and leaves as a residual on step n+4
  reg       armed;
  reg       running;
  reg       second;
  reg       fixing;
  reg [3:0] field;
  reg [7:0] step;
  reg [1:0] burst_r;
  reg [8:0] base;

  // first run, correction, second run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      second <= 1'b0;
      fixing <= 1'b0;
      field <= 4'd0;
      step <= 8'd0;
      burst_r <= 2'd0;
      base <= 9'd0;
    end else begin
      if (start) begin
        armed <= 1'b1;
        running <= 1'b0;
        second <= 1'b0;
        fixing <= 1'b0;
        burst_r <= burst;
        base <= {1'b0, burst, 6'd0} + {3'd0, burst, 4'd0} - {6'd0, burst, 1'b0};
      end else if (armed && phase) begin
        armed <= 1'b0;
        running <= 1'b1;
        step <= 8'd0;
      end else if (running) begin
        step <= step + 8'd1;
        if (step == 8'd151) begin
          running <= 1'b0;
          fixing <= ~second;
          field <= 4'd0;
        end
      end else if (fixing) begin
        field <= field + 4'd1;
        if (field == 4'd15) begin
          fixing <= 1'b0;
          armed <= 1'b1;
          second <= 1'b1;
        end
      end
    end
  end

  assign h_wburst = burst_r;

  // sample words 1..73 (r[2..147])
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_req <= 1'b0;
      s_addr <= 9'd0;
    end else begin
      s_req <= 1'b0;
      s_addr <= 9'd0;
      if (running && !step[0] && step >= 8'd2 && step <= 8'd146) begin
        s_req <= 1'b1;
        s_addr <= base + {2'd0, step[7:1]};
      end
    end
  end

  reg ret1;
  reg ret2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret1 <= 1'b0;
      ret2 <= 1'b0;
    end else begin
      ret1 <= s_req;
      ret2 <= ret1;
    end
  end

  // even sample straight from the read data, odd one a cycle later
  reg [31:0] high0;
  reg [31:0] high1;

  always @(posedge clk) begin
    if (ret2) begin
      high0 <= s_rdata0[63:32];
      high1 <= s_rdata1[63:32];
    end
  end

  wire [31:0] r0 = step[0] ? s_rdata0[31:0] : high0;
  wire [31:0] r1 = step[0] ? s_rdata1[31:0] : high1;

  // position classes of n = step + 2
  wire coded = running && ((step >= 8'd1 && step <= 8'd57) || (step >= 8'd86 && step <= 8'd142));
  wire known_train = running && step >= 8'd59 && step <= 8'd84;
  wire flag = running && (step == 8'd58 || step == 8'd85);

  reg [6:0]  pos;
  reg [25:0] train;

  always @(posedge clk) begin
    if (armed) begin
      pos <= 7'd0;
      train <= tsc;
    end else begin
      if (coded) begin
        pos <= pos + 7'd1;
      end
      if (known_train) begin
        train <= {1'b0, train[25:1]};
      end
    end
  end

  wire [8:0] llr_addr;

  tic_interleave u_interleave (
    .burst (burst_r),
    .pos   (pos),
    .addr  (llr_addr)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_cs <= 1'b0;
      lb_addr <= 9'd0;
    end else begin
      lb_cs <= coded;
      lb_addr <= coded ? llr_addr : 9'd0;
    end
  end

  // class pipeline beside the LLR read, holding the tail class outside a run
  // so that the window starts with s[0..2] = 127
  reg [2:0] kind1;
  reg [2:0] kind2;
  reg [2:0] kind3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind1 <= 3'd0;
      kind2 <= 3'd0;
      kind3 <= 3'd0;
    end else begin
      kind1 <= {coded, flag, known_train & train[0]};
      kind2 <= kind1;
      kind3 <= kind2;
    end
  end

  // soft symbol from Ld + Le. clamping the sum to -127..127 leaves bits [7:2]
  // of -128 as they are, so only a carry out of eight bits needs handling
  wire [8:0] posterior = {lb_rdata[7], lb_rdata[7:0]} + {lb_rdata[15], lb_rdata[15:8]};
  wire       overflow = posterior[8] ^ posterior[7];
  wire [5:0] index = overflow ? {posterior[8], {5{~posterior[8]}}} : posterior[7:2];
  wire [7:0] entry = cfg_table[{index, 3'b000} +: 8];

  // soft symbol window, sym[0] = s[n]
  reg [7:0] sym [0:3];

  always @(posedge clk) begin
    if (kind3[2]) begin
      sym[0] <= entry;
    end else if (kind3[1]) begin
      sym[0] <= 8'd0;
    end else if (kind3[0]) begin
      sym[0] <= 8'h81;
    end else begin
      sym[0] <= 8'h7f;
    end
    sym[1] <= sym[0];
    sym[2] <= sym[1];
    sym[3] <= sym[2];
  end

  // h is taken on step 0 of the first run, a cycle or more after start, so that
  // it may follow a burst select that changes with start. the second run takes
  // each corrected part as it is written, the last one by its step 1, ahead of
  // the first product on step 5
  reg  [11:0] h12 [0:15];
  wire [15:0] written = {15'd0, h_we} << h_wfield;

  integer i;

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (running && !second && step == 8'd0) begin
        h12[i] <= h[i*16+4 +: 12];
      end else if (written[i]) begin
        h12[i] <= h_wdata[15:4];
      end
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

  // regeneration per part c = 2*m + (1 for Q), the four products and their sum
  // as one tree. I is the upper half of h word m*4+l, so its 12-bit copy has
  // index 2*(m*4+l)+1
  wire [63:0] error;

  genvar c;
  genvar l;

  generate
    for (c = 0; c < 4; c = c + 1) begin : part
      wire signed [21:0] term [0:3];

      for (l = 0; l < 4; l = l + 1) begin : tap
        wire signed [11:0] coef = h12[2*((c/2)*4+l) + 1 - (c%2)];
        wire signed [7:0]  symbol = sym[l];

        assign term[l] = coef * symbol;
      end

      wire [21:0] sum = term[0] + term[1] + term[2] + term[3] + 22'sd4;
      reg  [18:0] regen;

      always @(posedge clk) begin
        regen <= sum[21:3];
      end

      wire [31:0] r = (c / 2 == 1) ? r1 : r0;
      wire [15:0] rp = (c % 2 == 1) ? r[15:0] : r[31:16];
      wire [19:0] diff = {{4{rp[15]}}, rp} - {regen[18], regen};

      assign error[(3-c)*16 +: 16] = sat16(diff);
    end
  endgenerate

  always @(posedge clk) begin
    res_e0 <= error[63:32];
    res_e1 <= error[31:0];
  end

  reg live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      res_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      live <= running && step >= 8'd6 && step <= 8'd150;
      res_valid <= running && second && step >= 8'd6 && step <= 8'd150;
      done <= running && second && step == 8'd151;
    end
  end

  // ternary symbols t[n] to t[n-3] beside the residual of position n. t is
  // nonzero where bits 7 and 6 of the soft symbol differ (64 and up, -65 and
  // down) and negative where bit 7 is set
  reg [1:0] hard2;
  reg [1:0] hard3;

  always @(posedge clk) begin
    hard2 <= {sym[3][7] ^ sym[3][6], sym[3][7]};
    hard3 <= hard2;
  end

  wire [7:0] hard = {hard3, hard2, sym[3][7] ^ sym[3][6], sym[3][7], sym[2][7] ^ sym[2][6], sym[2][7]};

  // correlation of the first residual, one accumulator per part of h
  wire         gather = live && !second;
  wire [383:0] correlation;

  genvar f;

  generate
    for (f = 0; f < 16; f = f + 1) begin : tap_sum
      wire [31:0] e_pair = (f / 8 == 1) ? res_e1 : res_e0;
      wire [15:0] e_part = (f % 2 == 1) ? e_pair[31:16] : e_pair[15:0];
      wire        nonzero = hard[2*((f/2)%4) + 1];
      wire        negative = hard[2*((f/2)%4)];
      wire [23:0] term = {{8{e_part[15]}}, e_part} ^ {24{negative}};
      reg  [23:0] acc;

      always @(posedge clk) begin
        if (start) begin
          acc <= 24'd0;
        end else if (gather && nonzero) begin
          acc <= acc + term + {23'd0, negative};
        end
      end

      assign correlation[f*24 +: 24] = acc;
    end
  endgenerate

  // channel correction, one part a cycle
  reg        pick_valid;
  reg [3:0]  pick_field;
  reg [23:0] pick_c;
  reg [15:0] pick_h;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      h_we <= 1'b0;
    end else begin
      pick_valid <= fixing;
      h_we <= pick_valid;
    end
  end

  always @(posedge clk) begin
    pick_field <= field;
    pick_c <= correlation[field*24 +: 24];
    pick_h <= h[field*16 +: 16];
  end

  wire [27:0] scaled = {pick_h[15], pick_h[15], pick_h, 10'd0} + {pick_c[23], pick_c, 3'd0} - {{4{pick_c[23]}}, pick_c} + 28'd512;
  wire [17:0] shifted = scaled[27:10];

  always @(posedge clk) begin
    h_wfield <= pick_field;
    if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
      h_wdata <= shifted[15:0];
    end else if (shifted[17]) begin
      h_wdata <= 16'h8000;
    end else begin
      h_wdata <= 16'h7fff;
    end
  end

endmodule
