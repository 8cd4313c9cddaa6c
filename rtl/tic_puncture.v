module tic_puncture (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] cs,
  input  wire       load,
  input  wire       reverse,
  input  wire       advance,
  output reg  [8:0] step,
  output reg  [8:0] addr0,
  output reg  [8:0] addr1,
  output reg        send1
);

  // the G0 bit of a step is never left out, so only the G1 bit has a flag
  function left_out;
    input [1:0] scheme;
    input [8:0] index;
    input [4:0] phase;
    reg   in_range2;
    reg   in_range3;
    reg   third;
    begin
      in_range2 = (index >= 9'd7) && (index <= 9'd293);
      in_range3 = (index >= 9'd7) && (index <= 9'd335);
      third = (phase == 5'd0) || (phase == 5'd3) || (phase == 5'd6) || (phase == 5'd9) ||
              (phase == 5'd12) || (phase == 5'd15) || (phase == 5'd18) || (phase == 5'd21);
      case (scheme)
        2'd2:    left_out = in_range2 && index[0] && (phase != 5'd19);
        2'd3:    left_out = in_range3 && !third;
        default: left_out = 1'b0;
      endcase
    end
  endfunction

  // phase is the step modulo 24
  reg  [4:0] phase;
  reg        backward;

  wire [8:0] next_step = backward ? step - 9'd1 : step + 9'd1;
  wire [4:0] next_phase = backward ? ((phase == 5'd0) ? 5'd23 : phase - 5'd1)
                                   : ((phase == 5'd23) ? 5'd0 : phase + 5'd1);
  wire       next_send1 = !left_out(cs, next_step, next_phase);

  // first step of each direction
  wire [8:0] last_step = (cs == 2'd2) ? 9'd293 : (cs == 2'd3) ? 9'd337 : 9'd227;
  wire [4:0] last_phase = (cs == 2'd2) ? 5'd5 : (cs == 2'd3) ? 5'd1 : 5'd11;
  wire       last_send1 = (cs != 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward <= 1'b0;
      step <= 9'd0;
      phase <= 5'd0;
      addr0 <= 9'd0;
      addr1 <= 9'd1;
      send1 <= 1'b1;
    end else if (load && !reverse) begin
      backward <= 1'b0;
      step <= 9'd0;
      phase <= 5'd0;
      addr0 <= 9'd0;
      addr1 <= 9'd1;
      send1 <= 1'b1;
    end else if (load) begin
      backward <= 1'b1;
      step <= last_step;
      phase <= last_phase;
      addr0 <= last_send1 ? 9'd454 : 9'd455;
      addr1 <= 9'd455;
      send1 <= last_send1;
    end else if (advance && !backward) begin
      step <= next_step;
      phase <= next_phase;
      addr0 <= addr0 + {8'd0, send1} + 9'd1;
      addr1 <= addr0 + {8'd0, send1} + 9'd2;
      send1 <= next_send1;
    end else if (advance) begin
      step <= next_step;
      phase <= next_phase;
      addr0 <= addr0 - {8'd0, next_send1} - 9'd1;
      addr1 <= addr0 - 9'd1;
      send1 <= next_send1;
    end
  end

endmodule
