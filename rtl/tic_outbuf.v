module tic_outbuf (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [1:0]  ob_req,
  input  wire [6:0]  ob_addr0,
  input  wire [31:0] ob_data0,
  input  wire [6:0]  ob_addr1,
  input  wire [31:0] ob_data1,
  output wire [1:0]  ob_ack,

  input  wire        tx_req,
  input  wire [7:0]  tx_addr,
  output wire        tx_grant,

  output wire        cs,
  output wire        we,
  output wire [7:0]  addr,
  output wire [31:0] wdata
);

  // engine 1 is held for a cycle when both engines write
  reg        hold_valid;
  reg  [6:0] hold_addr;
  reg [31:0] hold_data;

  // engine writes go first, because the decoder cannot pause; the
  // transmitter's reads wait, which can leave gaps in m_axis_tvalid
  wire engine_turn = ~hold_valid;
  wire engine_write = ob_req[0] | ob_req[1];

  assign tx_grant = tx_req & ~hold_valid & ~engine_write;

  assign ob_ack = {2{engine_turn}} & ob_req;
  wire hold_load = engine_turn & ob_req[0] & ob_req[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_addr  <= 7'd0;
      hold_data  <= 32'd0;
    end else begin
      hold_valid <= hold_load;
      if (hold_load) begin
        hold_addr <= ob_addr1;
        hold_data <= ob_data1;
      end
    end
  end

  assign cs = hold_valid | tx_req | engine_write;
  assign we = hold_valid | engine_write;

  assign addr = hold_valid   ? {1'b1, hold_addr} :
                ob_req[0]    ? {1'b0, ob_addr0} :
                ob_req[1]    ? {1'b1, ob_addr1} :
                               tx_addr;

  assign wdata = hold_valid ? hold_data :
                 ob_req[0]  ? ob_data0 :
                              ob_data1;

endmodule
