module tic_interleave (
  input  wire [1:0] burst,
  input  wire [6:0] pos,
  output wire [8:0] addr
);

  // k mod 57 = 7 * (j div 2) mod 57
  wire [5:0] half = pos[6:1];
  wire [8:0] times7 = {half, 3'b000} - {3'b000, half};
  wire [8:0] fold1 = (times7 >= 9'd228) ? times7 - 9'd228 : times7;
  wire [8:0] fold2 = (fold1 >= 9'd114) ? fold1 - 9'd114 : fold1;
  wire [5:0] rem57 = (fold2 >= 9'd57) ? fold2[5:0] - 6'd57 : fold2[5:0];

  // k mod 8 = burst + 4 * (j mod 2)
  wire [2:0] rem8 = {pos[0], burst};

  // k = 57 * a + rem57 with a = (rem8 - rem57) mod 8, since 57 = 1 mod 8
  wire [2:0] multiple = rem8 - rem57[2:0];
  wire [8:0] base = {multiple, 6'b000000} - {3'b000, multiple, 3'b000} + {6'b000000, multiple};

  assign addr = base + {3'b000, rem57};

endmodule
