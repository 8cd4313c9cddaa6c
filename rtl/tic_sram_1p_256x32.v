module tic_sram_1p_256x32 (
  input  wire          clk,
  input  wire          mem_clk,
  input  wire          cs,
  input  wire          we,
  input  wire [7:0] addr,
  input  wire [31:0] wdata,
  input  wire [31:0] wmask,
  output reg  [31:0] rdata
);

  wire [31:0] dout;

  // A_DLY tied high and BIST port tied off, per the macro datasheet
  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK      (mem_clk),
    .A_MEN      (cs),
    .A_WEN      (cs & we),
    .A_REN      (cs & ~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}})
  );

  // read data registered next to the pins
  always @(posedge clk) begin
    rdata <= dout;
  end

endmodule
