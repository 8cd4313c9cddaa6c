module tic_engine_ctrl (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       start,
  input  wire [1:0] passes,
  input  wire [2:0] load_count,
  input  wire       end_valid,
  input  wire       end_error,

  input  wire       chest_done,
  input  wire       regen_done,
  input  wire       ls_done,
  input  wire       eq_done,
  input  wire       dec_done,

  input  wire       slot_free,
  input  wire       pack_empty,
  input  wire       ob_ack,

  output reg        busy,
  output reg  [1:0] pass,
  output wire       first_pass,
  output wire       last_pass,

  output reg        chest_start,
  output reg        regen_start,
  output reg        ls_clear,
  output reg        ls_solve,
  output reg        eq_start,
  output reg        dec_start,
  output reg  [1:0] rg_burst,
  output reg  [1:0] eq_burst,

  output reg        rg_busy,
  output reg        eq_busy,
  output reg        dec_busy,

  output reg        header_req,
  output reg        status_error,
  output reg        out_done
);

  localparam EST_WAIT  = 2'd0;
  localparam EST_UNIT  = 2'd1;
  localparam EST_SOLVE = 2'd2;
  localparam EST_HOLD  = 2'd3;

  localparam EQ_WAIT  = 3'd0;
  localparam EQ_RUN   = 3'd1;
  localparam DEC_WAIT = 3'd2;
  localparam DEC_RUN  = 3'd3;
  localparam FLUSH    = 3'd4;
  localparam HEADER   = 3'd5;

  reg [1:0] est_state;
  reg [2:0] solved;
  reg [2:0] eq_state;
  reg       status_seen;

  assign first_pass = (pass == 2'd1);
  assign last_pass  = (pass >= passes);

  // pass 1 keeps the estimate off the even slots while the equalizer runs
  wire est_go = (est_state == EST_WAIT) & (~first_pass | ((load_count > {1'b0, rg_burst}) & (eq_state == EQ_WAIT) & (eq_burst == rg_burst)));
  wire unit_done = first_pass ? chest_done : regen_done;

  wire eq_go = (eq_state == EQ_WAIT) & (solved > {1'b0, eq_burst});
  wire dec_go = (eq_state == DEC_WAIT) & (~last_pass | slot_free);
  wire next_pass = (eq_state == DEC_RUN) & dec_done & ~last_pass;

  // estimate track: chest or regen, then the combiner solve, burst by burst
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_state   <= EST_HOLD;
      rg_burst    <= 2'd0;
      solved      <= 3'd0;
      chest_start <= 1'b0;
      regen_start <= 1'b0;
      ls_clear    <= 1'b0;
      ls_solve    <= 1'b0;
      rg_busy     <= 1'b0;
    end else begin
      chest_start <= 1'b0;
      regen_start <= 1'b0;
      ls_clear    <= 1'b0;
      ls_solve    <= 1'b0;

      if (regen_done) begin
        rg_busy <= 1'b0;
      end

      if (start | next_pass) begin
        est_state <= EST_WAIT;
        rg_burst  <= 2'd0;
        solved    <= 3'd0;
      end else begin
        case (est_state)
          EST_WAIT: begin
            if (est_go) begin
              chest_start <= first_pass;
              regen_start <= ~first_pass;
              rg_busy     <= ~first_pass;
              ls_clear    <= 1'b1;
              est_state   <= EST_UNIT;
            end
          end

          EST_UNIT: begin
            if (unit_done) begin
              ls_solve  <= 1'b1;
              est_state <= EST_SOLVE;
            end
          end

          EST_SOLVE: begin
            if (ls_done) begin
              solved   <= solved + 3'd1;
              rg_burst <= rg_burst + 2'd1;
              if (rg_burst == 2'd3) begin
                est_state <= EST_HOLD;
              end else begin
                est_state <= EST_WAIT;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // equalizer track, decoder and packet close
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pass       <= 2'd1;
      eq_state   <= EQ_WAIT;
      eq_burst   <= 2'd0;
      eq_start   <= 1'b0;
      dec_start  <= 1'b0;
      eq_busy    <= 1'b0;
      dec_busy   <= 1'b0;
      header_req <= 1'b0;
      out_done   <= 1'b0;
    end else begin
      eq_start  <= 1'b0;
      dec_start <= 1'b0;
      out_done  <= 1'b0;

      if (eq_done) begin
        eq_busy <= 1'b0;
      end
      if (dec_done) begin
        dec_busy <= 1'b0;
      end

      if (start) begin
        busy     <= 1'b1;
        pass     <= 2'd1;
        eq_state <= EQ_WAIT;
        eq_burst <= 2'd0;
      end else if (busy) begin
        case (eq_state)
          EQ_WAIT: begin
            if (eq_go) begin
              eq_start <= 1'b1;
              eq_busy  <= 1'b1;
              eq_state <= EQ_RUN;
            end
          end

          EQ_RUN: begin
            if (eq_done) begin
              eq_burst <= eq_burst + 2'd1;
              if (eq_burst == 2'd3) begin
                eq_state <= DEC_WAIT;
              end else begin
                eq_state <= EQ_WAIT;
              end
            end
          end

          DEC_WAIT: begin
            if (dec_go) begin
              dec_start <= 1'b1;
              dec_busy  <= 1'b1;
              eq_state  <= DEC_RUN;
            end
          end

          DEC_RUN: begin
            if (dec_done) begin
              if (last_pass) begin
                eq_state <= FLUSH;
              end else begin
                pass     <= pass + 2'd1;
                eq_state <= EQ_WAIT;
              end
            end
          end

          // the last decoded word enters the queue one cycle after the decoder ends
          FLUSH: begin
            if (pack_empty & status_seen) begin
              header_req <= 1'b1;
              eq_state   <= HEADER;
            end
          end

          default: begin
            if (ob_ack) begin
              header_req <= 1'b0;
              out_done   <= 1'b1;
              busy       <= 1'b0;
              eq_state   <= EQ_WAIT;
            end
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
    end
  end

  // block status, which can come at any time after start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen  <= 1'b0;
      status_error <= 1'b0;
    end else if (start) begin
      status_seen  <= end_valid;
      status_error <= end_valid & end_error;
    end else if (end_valid) begin
      status_seen  <= 1'b1;
      status_error <= end_error;
    end
  end

endmodule
