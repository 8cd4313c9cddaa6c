module tic_sram_2p_512x32 (
  input  wire          a_clk,
  input  wire          a_mem_clk,
  input  wire          a_cs,
  input  wire          a_we,
  input  wire [8:0] a_addr,
  input  wire [31:0] a_wdata,
  input  wire [31:0] a_wmask,
  output reg  [31:0] a_rdata,
  input  wire          b_clk,
  input  wire          b_mem_clk,
  input  wire          b_cs,
  input  wire          b_we,
  input  wire [8:0] b_addr,
  input  wire [31:0] b_wdata,
  input  wire [31:0] b_wmask,
  output reg  [31:0] b_rdata
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // A_DLY and B_DLY tied high and BIST ports tied off, per the macro datasheet
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK      (a_mem_clk),
    .A_MEN      (a_cs),
    .A_WEN      (a_cs & a_we),
    .A_REN      (a_cs & ~a_we),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       (a_wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}}),
    .B_CLK      (b_mem_clk),
    .B_MEN      (b_cs),
    .B_WEN      (b_cs & b_we),
    .B_REN      (b_cs & ~b_we),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       (b_wmask),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR({9{1'b0}}),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b0}})
  );

  // read data registered next to the pins
  always @(posedge a_clk) begin
    a_rdata <= a_dout;
  end

  always @(posedge b_clk) begin
    b_rdata <= b_dout;
  end

endmodule
