module tic_landing (
  input  wire        fe_clk,
  input  wire        rst_n_sync,
  input  wire        write0,
  input  wire        write1,
  input  wire [31:0] write_data0,
  input  wire [31:0] write_data1,
  input  wire        commit,
  output wire        full,
  output wire        empty,
  output wire        a_cs0,
  output wire        a_cs1,
  output wire [8:0]  a_addr,
  output wire [31:0] a_wdata0,
  output wire [31:0] a_wdata1,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        read,
  output wire        available,
  output wire [9:0]  read_gray,
  output wire [9:0]  write_gray_seen,
  output wire        b_cs,
  output wire [8:0]  b_addr
);

  reg  [9:0] write_pointer;
  reg  [9:0] write_gray;
  wire [9:0] read_gray_seen;
  reg  [9:0] read_pointer;
  reg  [9:0] read_gray_reg;
  reg        wait_zero;

  // write side
  always @(posedge fe_clk) begin
    if (!rst_n_sync)
      write_pointer <= 10'd0;
    else if (commit)
      write_pointer <= write_pointer + 10'd1;
  end

  always @(posedge fe_clk) begin
    write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  tic_sync #(.WIDTH(10)) u_read_sync (
    .clk (fe_clk),
    .d   (read_gray_reg),
    .q   (read_gray_seen)
  );

  wire [9:0] write_gray_now = write_pointer ^ (write_pointer >> 1);

  assign full = (write_gray_now == {~read_gray_seen[9:8], read_gray_seen[7:0]});
  assign empty = (write_gray_now == read_gray_seen);

  assign a_cs0 = write0;
  assign a_cs1 = write1;
  assign a_addr = write_pointer[8:0];
  assign a_wdata0 = write_data0;
  assign a_wdata1 = write_data1;

  // read side
  tic_sync #(.WIDTH(10)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_gray = read_pointer ^ (read_pointer >> 1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 10'd0;
      read_gray_reg <= 10'd0;
    end else begin
      if (read)
        read_pointer <= read_pointer + 10'd1;
      read_gray_reg <= read_gray;
    end
  end

  // the write side clears its pointer only after the core reset has crossed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wait_zero <= 1'b1;
    else if (write_gray_seen == 10'd0)
      wait_zero <= 1'b0;
  end

  assign available = ~wait_zero & (read_gray != write_gray_seen);
  assign b_cs = read;
  assign b_addr = read_pointer[8:0];

endmodule
