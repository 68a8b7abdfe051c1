module ratio_divider (
  input  logic        clk,
  input  logic [10:0] white0,
  input  logic [10:0] colour0,
  input  logic        clipped0,
  input  logic [10:0] white1,
  input  logic [10:0] colour1,
  input  logic        clipped1,
  output logic [23:0] bin0,
  output logic [23:0] bin1
);

  logic [10:0] white_in [2];
  logic [10:0] colour_in [2];
  logic        clipped_in [2];
  logic [10:0] white_out [2];
  logic [11:0] ratio_out [2];
  logic        clipped_out [2];

  // two restoring steps, one dividend bit shifted in before each
  function automatic logic [12:0] divide_two(
    input logic [10:0] rest,
    input logic [1:0]  dividend,
    input logic [10:0] divisor
  );
    logic [11:0] partial;
    logic        high;
    logic        low;

    partial = {rest, dividend[1]};
    high = partial >= {1'b0, divisor};
    if (high)
      partial = partial - {1'b0, divisor};

    partial = {partial[10:0], dividend[0]};
    low = partial >= {1'b0, divisor};
    if (low)
      partial = partial - {1'b0, divisor};

    divide_two = {high, low, partial[10:0]};
  endfunction

  assign white_in[0] = white0;
  assign colour_in[0] = colour0;
  assign clipped_in[0] = clipped0;
  assign white_in[1] = white1;
  assign colour_in[1] = colour1;
  assign clipped_in[1] = clipped1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [10:0] white [1:5];
    logic [10:0] colour [1:5];
    logic        clipped [1:5];
    logic [10:0] rest [1:5];
    logic        full [1:5];
    logic [12:0] step [1:6];
    logic [1:0]  quotient1;
    logic [3:0]  quotient2;
    logic [5:0]  quotient3;
    logic [7:0]  quotient4;
    logic [9:0]  quotient5;
    logic [11:0] ratio;

    // quotient bits above 11 are zero unless the ratio saturates, so the
    // division starts at bit 11 with C / 4 as the remainder
    assign step[1] = divide_two(
      {2'b00, colour_in[lane][10:2]},
      colour_in[lane][1:0],
      white_in[lane]
    );

    for (genvar s = 2; s <= 6; s++) begin : g_step
      assign step[s] = divide_two(rest[s-1], 2'b00, white[s-1]);
    end

    // divisor, remainder and saturation
    always_ff @(posedge clk) begin
      white[1] <= white_in[lane];
      rest[1] <= step[1][10:0];
      full[1] <= {2'b00, colour_in[lane][10:2]} >= white_in[lane];
      for (int s = 2; s <= 5; s++) begin
        white[s] <= white[s-1];
        rest[s] <= step[s][10:0];
        full[s] <= full[s-1];
      end
    end

    // colour sum and clip flag beside the division
    always_ff @(posedge clk) begin
      colour[1] <= colour_in[lane];
      clipped[1] <= clipped_in[lane];
      for (int s = 2; s <= 5; s++) begin
        colour[s] <= colour[s-1];
        clipped[s] <= clipped[s-1];
      end
    end

    // quotient, two bits a stage
    always_ff @(posedge clk) begin
      quotient1 <= step[1][12:11];
      quotient2 <= {quotient1, step[2][12:11]};
      quotient3 <= {quotient2, step[3][12:11]};
      quotient4 <= {quotient3, step[4][12:11]};
      quotient5 <= {quotient4, step[5][12:11]};
    end

    // clipped bin, zero divisor and saturation
    always_comb begin
      if (clipped[5])
        ratio = {1'b0, colour[5]};
      else if (white[5] == 11'd0)
        ratio = 12'd0;
      else if (full[5])
        ratio = 12'd4095;
      else
        ratio = {quotient5, step[6][12:11]};
    end

    always_ff @(posedge clk) begin
      white_out[lane] <= white[5];
      ratio_out[lane] <= ratio;
      clipped_out[lane] <= clipped[5];
    end
  end

  // a clipped bin carries its colour sum in the ratio field
  assign bin0 = {clipped_out[0], ratio_out[0], white_out[0]};
  assign bin1 = {clipped_out[1], ratio_out[1], white_out[1]};

endmodule
