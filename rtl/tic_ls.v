module tic_ls (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  input  wire         acc_valid,
  input  wire [31:0]  acc_e0,
  input  wire [31:0]  acc_e1,
  input  wire         start,
  input  wire [1:0]   burst,
  input  wire [255:0] h,
  output reg          w_we,
  output reg  [1:0]   w_wburst,
  output wire [63:0]  w_wdata,
  output reg          done
);

  localparam IDLE   = 4'd0;
  localparam DRAIN  = 4'd1;
  localparam LOAD   = 4'd2;
  localparam DIAG   = 4'd3;
  localparam SCALE  = 4'd4;
  localparam MUL1   = 4'd5;
  localparam MUL2   = 4'd6;
  localparam SUB1   = 4'd7;
  localparam SUB2   = 4'd8;
  localparam WEIGHT = 4'd9;
  localparam FINISH = 4'd10;

  reg [3:0] state;

  // residual input register
  reg [15:0] e0i;
  reg [15:0] e0q;
  reg [15:0] e1i;
  reg [15:0] e1q;
  reg        valid1;
  reg        valid2;
  reg        valid3;

  always @(posedge clk) begin
    if (acc_valid) begin
      e0i <= acc_e0[31:16];
      e0q <= acc_e0[15:0];
      e1i <= acc_e1[31:16];
      e1q <= acc_e1[15:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= acc_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // accumulators, which hold A, C, a and b during the solve and the weights after it
  reg [41:0] r00;
  reg [41:0] r11;
  reg [41:0] ra;
  reg [41:0] rb;

  // reference tap search over the latched channel
  reg [255:0] hl;
  reg         search;
  reg [1:0]   search_tap;
  reg [18:0]  magnitude;
  reg [1:0]   magnitude_tap;
  reg         magnitude_valid;
  reg [18:0]  best;
  reg [1:0]   lstar;
  reg         found;

  always @(posedge clk) begin
    if (start && state == IDLE) begin
      hl <= h;
    end
  end

  function [16:0] absolute;
    input [15:0] value;
    begin
      if (value[15]) begin
        absolute = {1'b0, ~value} + 17'd1;
      end else begin
        absolute = {1'b0, value};
      end
    end
  endfunction

  wire [31:0] search_h0 = hl[{1'b0, search_tap, 5'd0} +: 32];
  wire [31:0] search_h1 = hl[{1'b1, search_tap, 5'd0} +: 32];
  wire [18:0] search_sum = {2'd0, absolute(search_h0[31:16])} + {2'd0, absolute(search_h0[15:0])} + {2'd0, absolute(search_h1[31:16])} + {2'd0, absolute(search_h1[15:0])};

  always @(posedge clk) begin
    if (search) begin
      magnitude <= search_sum;
      magnitude_tap <= search_tap;
    end
    if (magnitude_valid && (magnitude_tap == 2'd0 || magnitude > best)) begin
      best <= magnitude;
      lstar <= magnitude_tap;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search <= 1'b0;
      search_tap <= 2'd0;
      magnitude_valid <= 1'b0;
      found <= 1'b0;
    end else begin
      magnitude_valid <= search;
      if (start && state == IDLE) begin
        search <= 1'b1;
        search_tap <= 2'd0;
        found <= 1'b0;
      end else if (search) begin
        search_tap <= search_tap + 2'd1;
        if (search_tap == 2'd3) begin
          search <= 1'b0;
        end
      end
      if (magnitude_valid && magnitude_tap == 2'd3) begin
        found <= 1'b1;
      end
    end
  end

  wire [31:0] p0 = hl[{1'b0, lstar, 5'd0} +: 32];
  wire [31:0] p1 = hl[{1'b1, lstar, 5'd0} +: 32];

  // multiplier operands, residual products or the adjugate in two steps
  wire solve_mul = (state == MUL1) || (state == MUL2);
  wire second = (state == MUL2);

  wire [15:0] coef_a = r00[15:0];
  wire [15:0] coef_c = r11[15:0];
  wire [15:0] coef_ra = ra[15:0];
  wire [15:0] coef_rb = rb[15:0];

  wire [15:0] x [0:7];
  wire [15:0] y [0:7];

  assign x[0] = solve_mul ? (second ? coef_a : coef_c) : e0i;
  assign y[0] = solve_mul ? (second ? p1[31:16] : p0[31:16]) : e0i;
  assign x[1] = solve_mul ? 16'd0 : e0q;
  assign y[1] = e0q;
  assign x[2] = solve_mul ? (second ? coef_a : coef_c) : e1i;
  assign y[2] = solve_mul ? (second ? p1[15:0] : p0[15:0]) : e1i;
  assign x[3] = solve_mul ? 16'd0 : e1q;
  assign y[3] = e1q;
  assign x[4] = solve_mul ? coef_ra : e0i;
  assign y[4] = solve_mul ? (second ? p0[31:16] : p1[15:0]) : e1i;
  assign x[5] = solve_mul ? coef_rb : e0q;
  assign y[5] = solve_mul ? (second ? p0[15:0] : p1[31:16]) : e1q;
  assign x[6] = solve_mul ? coef_ra : e0q;
  assign y[6] = solve_mul ? (second ? p0[15:0] : p1[31:16]) : e1i;
  assign x[7] = solve_mul ? coef_rb : e0i;
  assign y[7] = solve_mul ? (second ? p0[31:16] : p1[15:0]) : e1q;

  // 16 x 16 products in two halves of y, summed in the next stage
  wire [31:0] product [0:7];

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : mul
      wire signed [15:0] xs = x[k];
      wire signed [7:0]  yh = y[k][15:8];
      wire signed [8:0]  yl = {1'b0, y[k][7:0]};
      wire signed [23:0] high_full = xs * yh;
      wire signed [24:0] low_full = xs * yl;
      reg         [23:0] high;
      reg         [23:0] low;

      always @(posedge clk) begin
        high <= high_full;
        low <= low_full[23:0];
      end

      assign product[k] = {high, 8'd0} + {{8{low[23]}}, low};
    end
  endgenerate

  reg [32:0] t00;
  reg [32:0] t11;
  reg [32:0] ta;
  reg [32:0] tb;

  always @(posedge clk) begin
    t00 <= {product[0][31], product[0]} + {product[1][31], product[1]};
    t11 <= {product[2][31], product[2]} + {product[3][31], product[3]};
    ta <= {product[4][31], product[4]} + {product[5][31], product[5]};
    tb <= {product[6][31], product[6]} - {product[7][31], product[7]};
  end

  wire [41:0] t00_wide = {{9{t00[32]}}, t00};
  wire [41:0] t11_wide = {{9{t11[32]}}, t11};
  wire [41:0] ta_wide = {{9{ta[32]}}, ta};
  wire [41:0] tb_wide = {{9{tb[32]}}, tb};

  // diagonal load
  reg [35:0] load;

  wire [41:0] trace = r00 + r11 + 42'd64;

  always @(posedge clk) begin
    if (state == LOAD) begin
      load <= trace[41:6];
    end
  end

  wire [41:0] load_wide = {6'd0, load};

  // one adder per accumulator serves the accumulation, the diagonal load and
  // the last differences of the adjugate, v0 = (t00 - tb, t11 - ta) after the
  // first step and v1 = (t00 - ta, t11 - tb) after the second
  wire sub1 = (state == SUB1);
  wire sub2 = (state == SUB2);
  wire diag = (state == DIAG);

  wire [41:0] sum00 = (sub1 ? t00_wide : r00) + (sub1 ? ~tb_wide : (diag ? load_wide : t00_wide)) + {41'd0, sub1};
  wire [41:0] sum11 = (sub1 ? t11_wide : r11) + (sub1 ? ~ta_wide : (diag ? load_wide : t11_wide)) + {41'd0, sub1};
  wire [41:0] suma = (sub2 ? t00_wide : ra) + (ta_wide ^ {42{sub2}}) + {41'd0, sub2};
  wire [41:0] sumb = (sub2 ? t11_wide : rb) + (tb_wide ^ {42{sub2}}) + {41'd0, sub2};

  // the four registers shift together to reach 16 bits. because |Ra| and |Rb|
  // stay below the loaded diagonal (Cauchy-Schwarz), the common test gives the
  // shift of A0 | A1 first and that of the weights later
  wire over18 = (r00[41:18] != {24{r00[41]}}) || (r11[41:18] != {24{r11[41]}}) || (ra[41:18] != {24{ra[41]}}) || (rb[41:18] != {24{rb[41]}});
  wire over15 = (r00[41:15] != {27{r00[41]}}) || (r11[41:15] != {27{r11[41]}}) || (ra[41:15] != {27{ra[41]}}) || (rb[41:15] != {27{rb[41]}});

  wire scaling = (state == SCALE) || (state == WEIGHT);
  wire shift4 = scaling && over18;
  wire shift1 = scaling && !over18 && over15;

  always @(posedge clk) begin
    if (clear) begin
      r00 <= 42'd0;
      r11 <= 42'd0;
      ra <= 42'd0;
      rb <= 42'd0;
    end else if (shift4) begin
      r00 <= {{4{r00[41]}}, r00[41:4]};
      r11 <= {{4{r11[41]}}, r11[41:4]};
      ra <= {{4{ra[41]}}, ra[41:4]};
      rb <= {{4{rb[41]}}, rb[41:4]};
    end else if (shift1) begin
      r00 <= {r00[41], r00[41:1]};
      r11 <= {r11[41], r11[41:1]};
      ra <= {ra[41], ra[41:1]};
      rb <= {rb[41], rb[41:1]};
    end else begin
      if (valid3 || diag || sub1) begin
        r00 <= sum00;
        r11 <= sum11;
      end
      if (valid3 || sub2) begin
        ra <= suma;
        rb <= sumb;
      end
    end
  end

  assign w_wdata = {ra[15:0], rb[15:0], r00[15:0], r11[15:0]};

  // solve sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      w_we <= 1'b0;
      w_wburst <= 2'd0;
      done <= 1'b0;
    end else begin
      w_we <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            w_wburst <= burst;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!valid1 && !valid2 && !valid3) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= DIAG;
        end
        DIAG: begin
          state <= SCALE;
        end
        SCALE: begin
          if (!shift4 && !shift1 && found) begin
            state <= MUL1;
          end
        end
        MUL1: begin
          state <= MUL2;
        end
        MUL2: begin
          state <= SUB1;
        end
        SUB1: begin
          state <= SUB2;
        end
        SUB2: begin
          state <= WEIGHT;
        end
        WEIGHT: begin
          if (!shift4 && !shift1) begin
            w_we <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
