module bin_unit (
  input  logic        clk,
  input  logic [39:0] even_pixels,
  input  logic [39:0] odd_pixels,
  input  logic        cfg_motion_en,
  input  logic [7:0]  cfg_noise_gain,
  input  logic [11:0] cfg_noise_offset,
  output logic [10:0] white0,
  output logic [10:0] colour0,
  output logic        clipped0,
  output logic [10:0] white1,
  output logic [10:0] colour1,
  output logic        clipped1
);

  logic [9:0]  difference [4];
  logic [10:0] sum [4];
  logic [9:0]  odd_sample [4];
  logic [3:0]  pair_moving;
  logic [1:0]  bin_moving;
  logic [10:0] white [2];
  logic [10:0] colour [2];
  logic [1:0]  even_full;
  logic [1:0]  odd_full;
  logic [1:0]  clipped;

  // pair p takes even pixel p and odd pixel p ^ 1, white at even p
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [9:0]  even_in;
    logic [9:0]  odd_in;
    logic [19:0] square;
    logic [19:0] threshold;

    assign even_in = even_pixels[10*p +: 10];
    assign odd_in = odd_pixels[10*(p^1) +: 10];

    // difference and sum
    always_ff @(posedge clk) begin
      difference[p] <= even_in > odd_in ? even_in - odd_in : odd_in - even_in;
      sum[p] <= even_in + odd_in;
      odd_sample[p] <= odd_in;
    end

    // noise test, with settings read a stage after the beat because they are
    // static within a frame
    assign square = difference[p] * difference[p];
    assign threshold = cfg_noise_gain * sum[p] + {4'b0000, cfg_noise_offset, 4'b0000};
    assign pair_moving[p] = square > threshold;
  end

  // bin sums
  for (genvar b = 0; b < 2; b++) begin : g_bin
    // whites at full scale (1,008 and up: six upper bits all ones), even pixel 2b and odd pixel 2b + 1
    always_ff @(posedge clk) begin
      even_full[b] <= &even_pixels[20*b+4 +: 6];
      odd_full[b] <= &odd_pixels[20*b+14 +: 6];
    end

    // a full white is no evidence of motion, so its pair's noise test is dropped
    assign bin_moving[b] = cfg_motion_en &
                           ((pair_moving[2*b] & ~(even_full[b] | odd_full[b])) | pair_moving[2*b+1]);

    // a moving bin drops its even white, so only the odd one can clip it
    always_ff @(posedge clk) begin
      white[b] <= bin_moving[b] ? {odd_sample[2*b], 1'b0} : sum[2*b];
      colour[b] <= bin_moving[b] ? {odd_sample[2*b+1], 1'b0} : sum[2*b+1];
      clipped[b] <= odd_full[b] | (even_full[b] & ~bin_moving[b]);
    end
  end

  assign white0 = white[0];
  assign colour0 = colour[0];
  assign clipped0 = clipped[0];
  assign white1 = white[1];
  assign colour1 = colour[1];
  assign clipped1 = clipped[1];

endmodule
