module chroma_lane (
  input  logic        clk,
  input  logic [10:0] centre_white,
  input  logic [10:0] white,
  input  logic [11:0] ratio,
  input  logic        clipped,
  input  logic [63:0] wtable,
  input  logic [2:0]  wshift,
  output logic [3:0]  weight,
  output logic [15:0] product
);

  logic [10:0] distance;
  logic [10:0] distance_shifted;
  logic [3:0]  level;
  logic [11:0] ratio_held;

  // white distance and table index
  assign distance = (centre_white >= white) ? centre_white - white : white - centre_white;
  assign distance_shifted = distance >> wshift;
  assign level = (|distance_shifted[10:4]) ? 4'd15 : distance_shifted[3:0];

  // weight lookup, zero for a clipped neighbor
  always_ff @(posedge clk) begin
    weight <= clipped ? 4'd0 : wtable[{level, 2'b00} +: 4];
    ratio_held <= ratio;
  end

  // weighted ratio
  always_ff @(posedge clk) begin
    product <= {12'd0, weight} * {4'd0, ratio_held};
  end

endmodule
