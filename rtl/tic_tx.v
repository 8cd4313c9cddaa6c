module tic_tx #(
  parameter ENGINES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [1:0]  out_done,
  input  wire [6:0]  out_words0,
  input  wire [6:0]  out_words1,
  output wire [1:0]  slot_free,

  output wire        read_req,
  output wire [7:0]  read_addr,
  input  wire        read_grant,
  input  wire [31:0] read_data,

  output reg  [31:0] m_axis_tdata,
  output reg         m_axis_tvalid,
  output reg         m_axis_tlast,
  input  wire        m_axis_tready
);

  reg [1:0] full;
  reg [6:0] words0;
  reg [6:0] words1;

  wire [1:0] done = out_done & {(ENGINES > 1), 1'b1};

  // slot reading
  reg       reading;
  reg       select;
  reg [6:0] index;

  wire [6:0] words = select ? words1 : words0;
  wire       final_read = read_grant & (index == words - 7'd1);

  // the choice follows a slot filling by one cycle, so two full slots at a
  // choice mean a tie, and engine 0 goes first
  wire       next_select = ~full[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full    <= 2'b00;
      words0  <= 7'd0;
      words1  <= 7'd0;
      reading <= 1'b0;
      select  <= 1'b0;
      index   <= 7'd0;
    end else begin
      if (done[0])
        words0 <= out_words0;
      if (done[1])
        words1 <= out_words1;

      full[0] <= (full[0] & ~(final_read & ~select)) | done[0];
      full[1] <= (full[1] & ~(final_read & select)) | done[1];

      if (reading) begin
        if (read_grant)
          index <= index + 7'd1;
        if (final_read)
          reading <= 1'b0;
      end else if (full != 2'b00) begin
        reading <= 1'b1;
        select  <= next_select;
        index   <= 7'd0;
      end
    end
  end

  assign slot_free = ~full;

  // read pipeline
  reg [2:0] queue_count;
  reg tag1_valid;
  reg tag1_last;
  reg tag2_valid;
  reg tag2_last;

  wire [2:0] queue_committed = queue_count + {2'b00, tag1_valid} + {2'b00, tag2_valid};

  assign read_req = reading & (queue_committed <= 3'd3);
  assign read_addr = {select, index};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_last  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_last  <= 1'b0;
    end else begin
      tag1_valid <= read_grant;
      tag1_last  <= final_read;
      tag2_valid <= tag1_valid;
      tag2_last  <= tag1_last;
    end
  end

  // word queue
  reg [31:0] queue_data [0:3];
  reg  [3:0] queue_last;
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg        skid_valid;
  reg [31:0] skid_data;
  reg        skid_last;

  wire push = tag2_valid;
  wire pop = (queue_count != 3'd0) & ~skid_valid;

  always @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= read_data;
      queue_last[queue_write] <= tag2_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  wire [31:0] pop_data = queue_data[queue_read];
  wire        pop_last = queue_last[queue_read];

  // output and skid registers, loaded by m_axis_tready in its own cycle
  wire out_load = m_axis_tready | ~m_axis_tvalid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= 32'd0;
      skid_last     <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid | pop;
      if (skid_valid | pop) begin
        m_axis_tdata <= skid_valid ? skid_data : pop_data;
        m_axis_tlast <= skid_valid ? skid_last : pop_last;
      end
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
      skid_data  <= pop_data;
      skid_last  <= pop_last;
    end
  end

endmodule
