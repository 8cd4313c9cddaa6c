module tic_rx (
  input  wire        fe_clk,
  input  wire        fe_rst_n_sync,
  input  wire        rst_n_sync,

  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output reg         s_axis_tready,

  input  wire        landing_full,
  input  wire        landing_empty,
  output reg         write0,
  output reg         write1,
  output reg  [31:0] write_data0,
  output reg  [31:0] write_data1,
  output reg         commit,
  output reg         drained
);

  // no flop here has an asynchronous reset, because a reset in mid-cycle could
  // tear a landing write or the write pointer. both resets arrive as levels.
  // the core reset clears the word queue and the parser; the front-end reset
  // only stops taking words, and the words already taken still go into the
  // landing buffer before the packet they belong to is cut
  wire fe_reset = ~fe_rst_n_sync;
  wire core_reset = ~rst_n_sync;
  wire reset = fe_reset | core_reset;

  localparam HEADER  = 3'd0;
  localparam PAYLOAD = 3'd1;
  localparam PAD     = 3'd2;
  localparam STATUS  = 3'd3;
  localparam DISCARD = 3'd4;

  // input registers
  reg [31:0] in_data;
  reg        in_valid;
  reg        in_last;
  reg        ready_seen;

  always @(posedge fe_clk) begin
    in_data    <= s_axis_tdata;
    in_valid   <= s_axis_tvalid;
    in_last    <= s_axis_tlast;
    ready_seen <= s_axis_tready;
  end

  wire beat = in_valid & ready_seen;

  // packet framing at the port
  reg in_packet;
  reg dropping;

  wire in_packet_next = beat ? ~in_last : in_packet;

  always @(posedge fe_clk) begin
    if (fe_reset) begin
      in_packet <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (core_reset)
        dropping <= in_packet_next;
      else if (beat & in_last)
        dropping <= 1'b0;
    end
  end

  wire push = beat & ~dropping & ~core_reset;

  // word queue
  reg [31:0] queue_data [0:3];
  reg  [3:0] queue_last;
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg  [2:0] queue_count;
  reg        pop;

  wire        head_valid = (queue_count != 3'd0);
  wire [31:0] head_data = queue_data[queue_read];
  wire        head_last = queue_last[queue_read];

  always @(posedge fe_clk) begin
    if (push) begin
      queue_data[queue_write] <= in_data;
      queue_last[queue_write] <= in_last;
    end
  end

  always @(posedge fe_clk) begin
    if (core_reset) begin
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

  // cut after a front-end reset: once the reset is released and every word taken
  // before it is in the landing buffer (a short packet's padding and status
  // slot included), the parser leaves the packet it was in, and drained rises
  // two edges after the last slot written, so that the dispatcher, which ends
  // the cut packet at the write pointer it sees when drained rises, sees that
  // slot's pointer first. the parser's state is checked too, since padding and
  // status slots are written with an empty queue
  reg  [2:0] state;
  reg        cutting;
  reg        cut_done;

  wire settled = ~fe_reset & ~head_valid & ~beat & (state != PAD) & (state != STATUS);
  wire cut_end = cutting & settled;

  always @(posedge fe_clk) begin
    if (fe_reset)
      cutting <= 1'b1;
    else if (settled)
      cutting <= 1'b0;
    cut_done <= ~cutting;
    drained  <= cut_done & ~cutting;
  end

  // hold-off after a front-end reset, counted from the end of the cut
  reg       waiting;
  reg [2:0] wait_count;

  always @(posedge fe_clk) begin
    if (fe_reset | cutting) begin
      waiting    <= 1'b1;
      wait_count <= 3'd0;
    end else if (waiting) begin
      if (wait_count != 3'd4)
        wait_count <= wait_count + 3'd1;
      else if (landing_empty)
        waiting <= 1'b0;
    end
  end

  // ready leaves room for the two words that can still arrive after it falls
  wire [2:0] queue_committed = queue_count + {2'b00, beat} + {2'b00, s_axis_tready};

  always @(posedge fe_clk) begin
    s_axis_tready <= ~reset & ~waiting & (queue_committed <= 3'd3);
  end

  // packet parser
  reg  [1:0] packet_type;
  reg [10:0] word_count;
  reg        status_error;
  reg        discard_after;

  reg [10:0] nominal;

  always @(*) begin
    case (packet_type)
      2'd0:    nominal = 11'd1248;
      2'd1:    nominal = 11'd8;
      2'd2:    nominal = 11'd1;
      default: nominal = 11'd16;
    endcase
  end

  wire [3:0] head_type = head_data[31:28];
  wire       known_type = (head_type >= 4'd1) & (head_type <= 4'd4);
  wire       even = ~word_count[0];
  wire       last_word = (word_count == nominal - 11'd1);
  wire [10:0] pad_count = word_count + (even ? 11'd2 : 11'd1);

  always @(*) begin
    pop         = 1'b0;
    write0      = 1'b0;
    write1      = 1'b0;
    write_data0 = 32'd0;
    write_data1 = 32'd0;
    commit      = 1'b0;
    if (!core_reset) begin
      case (state)
        HEADER: begin
          if (head_valid & known_type) begin
            pop         = ~landing_full;
            write0      = ~landing_full;
            write1      = ~landing_full;
            write_data0 = head_data;
            commit      = ~landing_full;
          end else begin
            pop = head_valid;
          end
        end
        PAYLOAD: begin
          if (head_valid & ~landing_full) begin
            pop         = 1'b1;
            write0      = even;
            write1      = ~even | last_word;
            write_data0 = head_data;
            write_data1 = even ? 32'd0 : head_data;
            commit      = ~even | last_word;
          end
        end
        PAD: begin
          write0 = even & ~landing_full;
          write1 = ~landing_full;
          commit = ~landing_full;
        end
        STATUS: begin
          write0      = ~landing_full;
          write1      = ~landing_full;
          write_data0 = {31'd0, status_error};
          commit      = ~landing_full;
        end
        default: begin
          pop = head_valid;
        end
      endcase
    end
  end

  always @(posedge fe_clk) begin
    if (core_reset) begin
      state         <= HEADER;
      status_error  <= 1'b0;
      discard_after <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (pop & known_type) begin
            packet_type  <= head_type[1:0] - 2'd1;
            word_count   <= 11'd0;
            status_error <= head_last;
            state        <= head_last ? PAD : PAYLOAD;
          end else if (pop & ~head_last) begin
            state <= DISCARD;
          end
        end
        PAYLOAD: begin
          if (pop) begin
            word_count <= word_count + 11'd1;
            if (last_word) begin
              status_error  <= ~head_last;
              discard_after <= ~head_last;
              state         <= STATUS;
            end else if (head_last) begin
              status_error <= 1'b1;
              state        <= PAD;
            end
          end
        end
        PAD: begin
          if (commit) begin
            word_count <= pad_count;
            if (pad_count >= nominal)
              state <= STATUS;
          end
        end
        STATUS: begin
          if (commit) begin
            discard_after <= 1'b0;
            state         <= discard_after ? DISCARD : HEADER;
          end
        end
        default: begin
          if (pop & head_last)
            state <= HEADER;
        end
      endcase
      // the source starts again with a header after a front-end reset
      if (cut_end)
        state <= HEADER;
    end
  end

endmodule
