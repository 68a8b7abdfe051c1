module white_rebuild (
  input  logic        clk,
  input  logic        clipped_in,
  input  logic [10:0] sum_in,
  input  logic [11:0] ratio_in,
  output logic [12:0] white,
  output logic [11:0] ratio
);

  // one restoring step, one dividend bit brought down
  function automatic logic [12:0] divide_step(
    input logic [11:0] rest,
    input logic        next,
    input logic [11:0] divisor
  );
    logic [12:0] trial;
    logic        fits;

    trial = {rest, next};
    fits = trial >= {1'b0, divisor};
    if (fits)
      trial = trial - {1'b0, divisor};

    divide_step = {fits, trial[11:0]};
  endfunction

  // two steps with zeros brought down
  function automatic logic [13:0] divide_two(
    input logic [11:0] rest,
    input logic [11:0] divisor
  );
    logic [12:0] high;
    logic [12:0] low;

    high = divide_step(rest, 1'b0, divisor);
    low = divide_step(high[11:0], 1'b0, divisor);

    divide_two = {high[12], low[12], low[11:0]};
  endfunction

  logic [11:0] divisor_in;
  logic [12:0] step1;
  logic [12:0] step2_high;
  logic [12:0] step2_low;
  logic [13:0] step [3:7];
  logic [6:1]        clipped;
  logic [6:1][10:0]  sum;
  logic [6:1][11:0]  divisor;
  logic [8:0]  rest1;
  logic [10:0] rest2;
  logic [6:3][11:0]  rest;
  logic        quotient1;
  logic [2:0]  quotient2;
  logic [4:0]  quotient3;
  logic [6:0]  quotient4;
  logic [8:0]  quotient5;
  logic [10:0] quotient6;

  // A clipped site divides by max(R, 256), so that C * 1024 / R' fits 13 bits.
  // C / 8 is below 256 and so below the divisor, which leaves bit 12 as the
  // first quotient bit. An unclipped site runs through with its own R and
  // drops the quotient.
  assign divisor_in = (clipped_in && (ratio_in[11:8] == 4'd0)) ? 12'd256 : ratio_in;

  // quotient bit 12
  assign step1 = divide_step({4'd0, sum_in[10:3]}, sum_in[2], divisor_in);

  // quotient bits 11 and 10, remainders of at most 10 and 11 bits
  assign step2_high = divide_step({3'd0, rest1}, sum[1][1], divisor[1]);
  assign step2_low = divide_step({2'd0, step2_high[9:0]}, sum[1][0], divisor[1]);

  // quotient bits 9 to 0
  assign step[3] = divide_two({1'b0, rest2}, divisor[2]);

  for (genvar s = 4; s <= 7; s++) begin : g_step
    assign step[s] = divide_two(rest[s-1], divisor[s-1]);
  end

  // site beside the division
  always_ff @(posedge clk) begin
    clipped[1] <= clipped_in;
    sum[1] <= sum_in;
    divisor[1] <= divisor_in;
    for (int s = 2; s <= 6; s++) begin
      clipped[s] <= clipped[s-1];
      sum[s] <= sum[s-1];
      divisor[s] <= divisor[s-1];
    end
  end

  // remainder and quotient
  always_ff @(posedge clk) begin
    rest1 <= step1[8:0];
    quotient1 <= step1[12];
    rest2 <= step2_low[10:0];
    quotient2 <= {quotient1, step2_high[12], step2_low[12]};
    for (int s = 3; s <= 6; s++) begin
      rest[s] <= step[s][11:0];
    end
    quotient3 <= {quotient2, step[3][13:12]};
    quotient4 <= {quotient3, step[4][13:12]};
    quotient5 <= {quotient4, step[5][13:12]};
    quotient6 <= {quotient5, step[6][13:12]};
  end

  // rebuilt or own white
  always_ff @(posedge clk) begin
    white <= clipped[6] ? {quotient6, step[7][13:12]} : {2'b00, sum[6]};
    ratio <= divisor[6];
  end

endmodule
