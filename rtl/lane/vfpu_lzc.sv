// Leading-zero count of a power-of-two width, WIDTH when the input is zero
module vfpu_lzc #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         in,
  output logic [$clog2(WIDTH):0]   count
);

  localparam int LEVELS = $clog2(WIDTH);

  // Level l holds WIDTH >> l groups, each with a zero flag and an l-bit count
  logic [WIDTH-1:0]  zero  [LEVELS+1];
  logic [LEVELS-1:0] value [LEVELS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      zero[0][i] = ~in[i];
      value[0][i] = '0;
    end
    for (int l = 1; l <= LEVELS; l++) begin
      zero[l] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        value[l][i] = '0;
      end
      for (int i = 0; i < (WIDTH >> l); i++) begin
        zero[l][i] = zero[l-1][2*i+1] & zero[l-1][2*i];
        value[l][i] = value[l-1][2*i+1];
        if (zero[l-1][2*i+1]) begin
          value[l][i] = value[l-1][2*i];
        end
        value[l][i][l-1] = zero[l-1][2*i+1];
      end
    end
  end

  assign count = zero[LEVELS][0] ? ($clog2(WIDTH)+1)'(WIDTH) : {1'b0, value[LEVELS][0]};

endmodule
