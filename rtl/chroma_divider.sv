module chroma_divider #(
  parameter int TOTAL_W = 8
) (
  input  logic                clk,
  input  logic [TOTAL_W+11:0] sum,
  input  logic [TOTAL_W-1:0]  total,
  output logic [11:0]         quotient
);

  // The partial word is the remainder above the twelve low bits, which hold the
  // dividend bits still to come followed by the quotient bits found so far. The
  // sum is below total * 4096, so the starting remainder is already below total.
  function automatic logic [TOTAL_W+11:0] divide_steps(
    input logic [TOTAL_W+11:0] partial,
    input logic [TOTAL_W-1:0]  divisor
  );
    logic [TOTAL_W-1:0] remainder;
    logic [11:0]        bits;
    logic [TOTAL_W:0]   trial;
    remainder = partial[TOTAL_W+11:12];
    bits = partial[11:0];
    for (int step = 0; step < 4; step++) begin
      trial = {remainder, bits[11]};
      bits = {bits[10:0], 1'b0};
      if (trial >= {1'b0, divisor}) begin
        trial = trial - {1'b0, divisor};
        bits[0] = 1'b1;
      end
      remainder = trial[TOTAL_W-1:0];
    end
    return {remainder, bits};
  endfunction

  logic [TOTAL_W+11:0] partial_first;
  logic [TOTAL_W+11:0] partial_second;
  logic [TOTAL_W+11:0] partial_last;
  logic [TOTAL_W-1:0]  divisor_first;
  logic [TOTAL_W-1:0]  divisor_second;

  // quotient bits 11 to 8
  always_ff @(posedge clk) begin
    partial_first <= divide_steps(sum, total);
    divisor_first <= total;
  end

  // quotient bits 7 to 4
  always_ff @(posedge clk) begin
    partial_second <= divide_steps(partial_first, divisor_first);
    divisor_second <= divisor_first;
  end

  // quotient bits 3 to 0
  assign partial_last = divide_steps(partial_second, divisor_second);

  always_ff @(posedge clk) begin
    quotient <= partial_last[11:0];
  end

endmodule
