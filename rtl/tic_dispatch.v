module tic_dispatch #(
  parameter ENGINES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rx_drained,

  input  wire         available,
  input  wire [9:0]   read_gray,
  input  wire [9:0]   write_gray_seen,
  output reg          read,
  input  wire [31:0]  read_data0,
  input  wire [31:0]  read_data1,

  input  wire [1:0]   idle,
  output reg  [1:0]   start,
  output reg  [15:0]  start_tag,
  output reg  [1:0]   start_cs,
  output reg  [25:0]  start_tsc,
  output wire [1:0]   start_passes,
  output wire         start_loaded,
  output wire [511:0] start_table,
  output wire [1:0]   load_valid,
  input  wire [1:0]   load_ready,
  output reg  [31:0]  load_data0,
  output reg  [31:0]  load_data1,
  output reg  [1:0]   end_valid,
  output reg          end_error
);

  localparam KIND_HEAD   = 2'd0;
  localparam KIND_BODY   = 2'd1;
  localparam KIND_STATUS = 2'd2;

  localparam TYPE_BLOCK = 2'd0;
  localparam TYPE_TSC   = 2'd1;
  localparam TYPE_PASS  = 2'd2;
  localparam TYPE_TABLE = 2'd3;

  localparam R_HEAD   = 3'd0;
  localparam R_TYPE   = 3'd1;
  localparam R_BODY   = 3'd2;
  localparam R_STATUS = 3'd3;
  localparam R_CUT    = 3'd4;

  // the receiver's drained flag (synchronized) rises after a front-end reset
  // once every word taken before the reset is in the landing buffer; the write
  // pointer seen then marks the cut
  reg       drained_prev;
  reg       cut_pending;
  reg [9:0] cut_gray;
  reg       cut_taken;

  wire fe_release = rx_drained & ~drained_prev;
  wire at_cut = cut_pending & (read_gray == cut_gray);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_prev  <= 1'b1;
      cut_pending   <= 1'b0;
      cut_gray      <= 10'd0;
    end else begin
      drained_prev  <= rx_drained;
      if (fe_release) begin
        cut_pending <= 1'b1;
        cut_gray    <= write_gray_seen;
      end else if (cut_taken) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // slot reader
  reg [2:0] read_state;
  reg [1:0] packet_type;
  reg [9:0] body_count;

  reg       issue;
  reg       issue_synthetic;
  reg [1:0] issue_kind;

  reg       tag1_valid;
  reg       tag1_synthetic;
  reg [1:0] tag1_kind;
  reg [1:0] tag1_type;
  reg [2:0] tag1_index;
  reg       tag2_valid;
  reg       tag2_synthetic;
  reg [1:0] tag2_kind;
  reg [1:0] tag2_type;
  reg [2:0] tag2_index;

  reg [2:0] queue_count;
  wire [2:0] queue_committed = queue_count + {2'b00, tag1_valid} + {2'b00, tag2_valid};
  wire space = (queue_committed <= 3'd3);

  reg [9:0] nominal;

  always @(*) begin
    case (packet_type)
      TYPE_BLOCK: nominal = 10'd624;
      TYPE_TSC:   nominal = 10'd4;
      TYPE_PASS:  nominal = 10'd1;
      default:    nominal = 10'd8;
    endcase
  end

  wire cut_block = (packet_type == TYPE_BLOCK) & (body_count != 10'd624);

  always @(*) begin
    read            = 1'b0;
    issue           = 1'b0;
    issue_synthetic = 1'b0;
    issue_kind      = KIND_HEAD;
    cut_taken       = 1'b0;
    case (read_state)
      R_HEAD: begin
        if (at_cut) begin
          cut_taken = 1'b1;
        end else if (available & space) begin
          read  = 1'b1;
          issue = 1'b1;
        end
      end
      R_BODY: begin
        if (at_cut) begin
          cut_taken = 1'b1;
        end else if (available & space) begin
          read       = 1'b1;
          issue      = 1'b1;
          issue_kind = KIND_BODY;
        end
      end
      R_STATUS: begin
        if (at_cut) begin
          cut_taken = 1'b1;
        end else if (available & space) begin
          read       = 1'b1;
          issue      = 1'b1;
          issue_kind = KIND_STATUS;
        end
      end
      R_CUT: begin
        issue           = space;
        issue_synthetic = 1'b1;
        issue_kind      = cut_block ? KIND_BODY : KIND_STATUS;
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state  <= R_HEAD;
      packet_type <= TYPE_BLOCK;
      body_count  <= 10'd0;
    end else begin
      case (read_state)
        R_HEAD: begin
          if (issue)
            read_state <= R_TYPE;
        end
        R_TYPE: begin
          if (tag2_valid & (tag2_kind == KIND_HEAD)) begin
            packet_type <= read_data0[29:28] - 2'd1;
            body_count  <= 10'd0;
            read_state  <= R_BODY;
          end
        end
        R_BODY: begin
          if (cut_taken) begin
            read_state <= R_CUT;
          end else if (issue) begin
            body_count <= body_count + 10'd1;
            if (body_count == nominal - 10'd1)
              read_state <= R_STATUS;
          end
        end
        R_STATUS: begin
          if (cut_taken)
            read_state <= R_CUT;
          else if (issue)
            read_state <= R_HEAD;
        end
        R_CUT: begin
          if (issue & cut_block)
            body_count <= body_count + 10'd1;
          else if (issue)
            read_state <= R_HEAD;
        end
        default: begin
          read_state <= R_HEAD;
        end
      endcase
    end
  end

  // read latency: the slot data is registered two cycles after the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid     <= 1'b0;
      tag1_synthetic <= 1'b0;
      tag1_kind      <= KIND_HEAD;
      tag1_type      <= TYPE_BLOCK;
      tag1_index     <= 3'd0;
      tag2_valid     <= 1'b0;
      tag2_synthetic <= 1'b0;
      tag2_kind      <= KIND_HEAD;
      tag2_type      <= TYPE_BLOCK;
      tag2_index     <= 3'd0;
    end else begin
      tag1_valid     <= issue;
      tag1_synthetic <= issue_synthetic;
      tag1_kind      <= issue_kind;
      tag1_type      <= packet_type;
      tag1_index     <= body_count[2:0];
      tag2_valid     <= tag1_valid;
      tag2_synthetic <= tag1_synthetic;
      tag2_kind      <= tag1_kind;
      tag2_type      <= tag1_type;
      tag2_index     <= tag1_index;
    end
  end

  // slot queue
  reg  [1:0] queue_kind  [0:3];
  reg  [1:0] queue_type  [0:3];
  reg  [2:0] queue_index [0:3];
  reg [31:0] queue_data0 [0:3];
  reg [31:0] queue_data1 [0:3];
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg        pop;

  wire        push = tag2_valid;
  wire [31:0] push_data0 = tag2_synthetic ? {31'd0, tag2_kind == KIND_STATUS} : read_data0;
  wire [31:0] push_data1 = tag2_synthetic ? 32'd0 : read_data1;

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

  always @(posedge clk) begin
    if (push) begin
      queue_kind[queue_write]  <= tag2_kind;
      queue_type[queue_write]  <= tag2_type;
      queue_index[queue_write] <= tag2_index;
      queue_data0[queue_write] <= push_data0;
      queue_data1[queue_write] <= push_data1;
    end
  end

  wire        head_valid = (queue_count != 3'd0);
  wire  [1:0] head_kind = queue_kind[queue_read];
  wire  [1:0] head_type = queue_type[queue_read];
  wire  [2:0] head_index = queue_index[queue_read];
  wire [31:0] head_data0 = queue_data0[queue_read];
  wire [31:0] head_data1 = queue_data1[queue_read];

  // configuration
  reg  [25:0] tsc [0:7];
  reg   [1:0] passes;
  reg [511:0] table_entries;
  reg   [2:0] loaded;

  assign start_passes = passes;
  assign start_loaded = &loaded;
  assign start_table = table_entries;

  // engine choice from registered idle flags, which keeps engine logic out of
  // the pop path
  reg [1:0] idle_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_seen <= 2'b00;
    else
      idle_seen <= {(ENGINES > 1) & idle[1], idle[0]};
  end

  wire engine_free = idle_seen[0] | idle_seen[1];
  wire engine_pick = ~idle_seen[0];

  reg        target;
  reg        cs_invalid;
  reg        pass_error;
  reg        load_pending;
  reg        skid_valid;
  reg [31:0] skid_data0;
  reg [31:0] skid_data1;

  assign load_valid = {load_pending & target, load_pending & ~target};
  wire target_ready = target ? load_ready[1] : load_ready[0];
  wire load_open = ~load_pending | target_ready;

  wire head_block = (head_data0[31:28] == 4'd1);
  wire block_body = (head_kind == KIND_BODY) & (head_type == TYPE_BLOCK);

  always @(*) begin
    pop = 1'b0;
    if (head_valid) begin
      if (head_kind == KIND_HEAD)
        pop = ~head_block | (engine_free & ~load_pending & ~skid_valid);
      else if (block_body)
        pop = ~skid_valid;
      else
        pop = 1'b1;
    end
  end

  wire start_block = pop & (head_kind == KIND_HEAD) & head_block;
  wire load_block = pop & block_body;
  wire end_block = pop & (head_kind == KIND_STATUS) & (head_type == TYPE_BLOCK);

  // block start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start      <= 2'b00;
      start_tag  <= 16'd0;
      start_cs   <= 2'd0;
      start_tsc  <= 26'd0;
      target     <= 1'b0;
      cs_invalid <= 1'b0;
      end_valid  <= 2'b00;
      end_error  <= 1'b0;
    end else begin
      start     <= {start_block & engine_pick, start_block & ~engine_pick};
      end_valid <= {end_block & target, end_block & ~target};
      if (start_block) begin
        start_tag  <= head_data0[15:0];
        start_cs   <= head_data0[17:16];
        start_tsc  <= tsc[head_data0[20:18]];
        target     <= engine_pick;
        cs_invalid <= (head_data0[17:16] == 2'd0);
      end
      if (end_block)
        end_error <= head_data0[0] | cs_invalid;
    end
  end

  // sample load with a skid register, so that load_ready acts only on enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_data0   <= 32'd0;
      load_data1   <= 32'd0;
      skid_valid   <= 1'b0;
      skid_data0   <= 32'd0;
      skid_data1   <= 32'd0;
    end else if (load_open) begin
      load_pending <= skid_valid | load_block;
      load_data0   <= skid_valid ? skid_data0 : head_data0;
      load_data1   <= skid_valid ? skid_data1 : head_data1;
      skid_valid   <= 1'b0;
    end else if (load_block) begin
      skid_valid <= 1'b1;
      skid_data0 <= head_data0;
      skid_data1 <= head_data1;
    end
  end

  // configuration packets, whose entries never wait, so pop is left out of
  // the write enables
  wire config_body = head_valid & (head_kind == KIND_BODY) & (head_type != TYPE_BLOCK);
  wire config_status = head_valid & (head_kind == KIND_STATUS);

  // wide writes go through a register stage to cut the enable fan-out path;
  // the status entry that ends every packet covers the extra cycle before the
  // next block header reads the configuration
  reg  [3:0] tsc_write;
  reg  [7:0] table_write;
  reg [63:0] write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsc_write   <= 4'd0;
      table_write <= 8'd0;
    end else begin
      tsc_write   <= {4{config_body & (head_type == TYPE_TSC)}} & (4'd1 << head_index[1:0]);
      table_write <= {8{config_body & (head_type == TYPE_TABLE)}} & (8'd1 << head_index);
    end
  end

  always @(posedge clk) begin
    if (config_body)
      write_data <= {head_data1, head_data0};
  end

  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 8; i = i + 1)
        tsc[i] <= 26'd0;
      table_entries <= 512'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (tsc_write[i]) begin
          tsc[2*i]   <= write_data[25:0];
          tsc[2*i+1] <= write_data[57:32];
        end
      end
      for (i = 0; i < 8; i = i + 1) begin
        if (table_write[i])
          table_entries[64*i +: 64] <= write_data;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes     <= 2'd1;
      loaded     <= 3'b000;
      pass_error <= 1'b0;
    end else begin
      if (head_valid & (head_kind == KIND_HEAD))
        pass_error <= 1'b0;
      if (config_body & (head_type == TYPE_PASS)) begin
        if (head_data0[1:0] == 2'd0)
          pass_error <= 1'b1;
        else
          passes <= head_data0[1:0];
      end
      if (config_status) begin
        case (head_type)
          TYPE_TSC:   loaded[0] <= ~head_data0[0];
          TYPE_PASS:  loaded[1] <= ~head_data0[0] & ~pass_error;
          TYPE_TABLE: loaded[2] <= ~head_data0[0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
