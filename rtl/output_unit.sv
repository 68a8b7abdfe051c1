module output_unit (
  input  logic        clk,
  input  logic        row_odd,
  input  logic [12:0] white0,
  input  logic [11:0] ratio0,
  input  logic [12:0] white1,
  input  logic [11:0] ratio1,
  input  logic [11:0] cfg_gain_r,
  input  logic [11:0] cfg_gain_g,
  input  logic [11:0] cfg_gain_b,
  output logic [11:0] pixel0,
  output logic [11:0] pixel1
);

  logic        row_odd_q;
  logic [24:0] product0;
  logic [24:0] product1;
  logic [11:0] gain0;
  logic [11:0] gain1;
  logic [18:0] scaled0;
  logic [18:0] scaled1;
  logic        over0;
  logic        over1;
  logic [11:0] level0;
  logic [11:0] level1;

  // white times ratio
  always_ff @(posedge clk) begin
    row_odd_q <= row_odd;
    product0 <= white0 * ratio0;
    product1 <= white1 * ratio1;
  end

  // GRBG channel gain, read a stage after the beat because the gains are
  // static within a frame
  assign gain0 = row_odd_q ? cfg_gain_b : cfg_gain_g;
  assign gain1 = row_odd_q ? cfg_gain_g : cfg_gain_r;

  // gain and rounding
  assign scaled0 = 19'((product0 * gain0 + 37'd131072) >> 18);
  assign scaled1 = 19'((product1 * gain1 + 37'd131072) >> 18);

  always_ff @(posedge clk) begin
    over0 <= |scaled0[18:12];
    level0 <= scaled0[11:0];
    over1 <= |scaled1[18:12];
    level1 <= scaled1[11:0];
  end

  // clamp
  always_ff @(posedge clk) begin
    pixel0 <= over0 ? 12'd4095 : level0;
    pixel1 <= over1 ? 12'd4095 : level1;
  end

endmodule
