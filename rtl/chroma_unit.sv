module chroma_unit #(
  parameter int NEIGHBORS = 8,
  parameter int TAG_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_row_odd,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [5*6*24-1:0]     in_window,
  input  logic [63:0]           cfg_wtable,
  input  logic [2:0]            cfg_wshift,
  input  logic [3:0]            cfg_alpha,
  output logic                  out_valid,
  output logic [TAG_W-1:0]      out_tag,
  output logic [12:0]           out_white0,
  output logic [11:0]           out_ratio0,
  output logic [12:0]           out_white1,
  output logic [11:0]           out_ratio1
);

  localparam int GREEN_LANES = NEIGHBORS;
  localparam int OTHER_LANES = (NEIGHBORS < 8) ? NEIGHBORS : 8;

  // Group 0 weighs the green site of the pair and group 1 the red or blue one.
  // The red and blue list is the green list from its fifth entry on.
  localparam int ROW_OFFSET [12] = '{-1, -1, 1, 1, 0, 0, -2, 2, -2, -2, 2, 2};
  localparam int COLUMN_OFFSET [12] = '{-1, 1, -1, 1, -2, 2, 0, 0, -2, 2, -2, 2};

  // window fields
  logic [10:0] bin_white [5][6];
  logic [11:0] bin_ratio [5][6];

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar column = 0; column < 6; column++) begin : g_column
      assign bin_white[row][column] = in_window[(row*6+column)*24 +: 11];
      assign bin_ratio[row][column] = in_window[(row*6+column)*24+11 +: 12];
    end
  end

  // beat sideband
  logic [8:1]       valid_stage;
  logic [8:1]       odd_stage;
  logic [7:1]       first_stage;
  logic [TAG_W-1:0] tag_stage [1:8];
  logic [10:0]      white0_stage [1:9];
  logic [10:0]      white1_stage [1:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_stage <= {odd_stage[7:1], in_row_odd};
    first_stage <= {first_stage[6:1], in_first};
    tag_stage[1] <= in_tag;
    white0_stage[1] <= bin_white[2][2];
    white1_stage[1] <= bin_white[2][3];
    for (int stage = 2; stage <= 8; stage++) begin
      tag_stage[stage] <= tag_stage[stage-1];
    end
    for (int stage = 2; stage <= 9; stage++) begin
      white0_stage[stage] <= white0_stage[stage-1];
      white1_stage[stage] <= white1_stage[stage-1];
    end
  end

  // colour groups
  logic [11:0] group_ratio [2];

  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam int LANES = (group == 0) ? GREEN_LANES : OTHER_LANES;
    localparam int LIST_START = (group == 0) ? 0 : 4;
    localparam int TOTAL_W = $clog2(15 * LANES + 1);
    localparam int SUM_W = TOTAL_W + 12;
    localparam int EVEN_COLUMN = 2 + group;
    localparam int ODD_COLUMN = 3 - group;

    logic [10:0]        centre_white;
    logic [11:0]        centre_ratio [1:2];
    logic [3:0]         weight [LANES];
    logic [15:0]        product [LANES];
    logic [TOTAL_W-1:0] weight_sum;
    logic [TOTAL_W-1:0] total_second;
    logic [TOTAL_W-1:0] total_third;
    logic [SUM_W-1:0]   product_sum;
    logic [SUM_W-1:0]   sum_third;
    logic [6:3]         weighted;
    logic [11:0]        quotient;
    logic [15:0]        blend_offset;
    logic               update;
    logic [11:0]        ratio_kept;
    logic [16:0]        blend_sum;
    logic [11:0]        blend;
    logic [11:0]        ratio;

    // centre bin of the group's site
    assign centre_white = in_row_odd ? bin_white[2][ODD_COLUMN] : bin_white[2][EVEN_COLUMN];

    always_ff @(posedge clk) begin
      centre_ratio[1] <= in_row_odd ? bin_ratio[2][ODD_COLUMN] : bin_ratio[2][EVEN_COLUMN];
      centre_ratio[2] <= centre_ratio[1];
    end

    // weight lanes, stages 1 and 2
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int ROW = 2 + ROW_OFFSET[LIST_START+lane];
      localparam int COLUMN = COLUMN_OFFSET[LIST_START+lane];

      chroma_lane u_lane (
        .clk          (clk),
        .centre_white (centre_white),
        .white        (in_row_odd ? bin_white[ROW][ODD_COLUMN+COLUMN] : bin_white[ROW][EVEN_COLUMN+COLUMN]),
        .ratio        (in_row_odd ? bin_ratio[ROW][ODD_COLUMN+COLUMN] : bin_ratio[ROW][EVEN_COLUMN+COLUMN]),
        .wtable       (cfg_wtable),
        .wshift       (cfg_wshift),
        .weight       (weight[lane]),
        .product      (product[lane])
      );
    end

    // weight total, stage 2
    always_comb begin
      weight_sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        weight_sum = weight_sum + TOTAL_W'(weight[lane]);
      end
    end

    always_ff @(posedge clk) begin
      total_second <= weight_sum;
    end

    // product sum, stage 3
    always_comb begin
      product_sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        product_sum = product_sum + SUM_W'(product[lane]);
      end
    end

    // A zero weight sum sends the centre ratio over one instead, which gives
    // the first site its value without carrying the centre ratio to stage 7.
    always_ff @(posedge clk) begin
      if (|total_second) begin
        sum_third <= product_sum;
        total_third <= total_second;
      end else begin
        sum_third <= SUM_W'(centre_ratio[2]);
        total_third <= TOTAL_W'(1);
      end
      weighted[3] <= |total_second;
      weighted[6:4] <= weighted[5:3];
    end

    // normalization, stages 4 to 6
    chroma_divider #(
      .TOTAL_W (TOTAL_W)
    ) u_divider (
      .clk      (clk),
      .sum      (sum_third),
      .total    (total_third),
      .quotient (quotient)
    );

    // blend terms ahead of the loop, stage 7
    // The first site of a row enters as 16 * n with the old ratio masked, so the
    // loop needs no load path of its own.
    always_ff @(posedge clk) begin
      if (first_stage[6]) begin
        blend_offset <= {quotient, 4'b0000};
      end else begin
        blend_offset <= 16'(cfg_alpha) * 16'(quotient) + 16'd8;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update <= 1'b0;
      end else begin
        update <= valid_stage[6] & (first_stage[6] | weighted[6]);
      end
    end

    // running ratio, stage 8
    // The blend is written as 16 * R - ALPHA * R so that the loop holds a 4 by
    // 12 bit product. The sum never exceeds 65,528, and the clamp is kept as the
    // specification asks.
    assign ratio_kept = first_stage[7] ? 12'd0 : ratio;
    assign blend_sum = {1'b0, ratio_kept, 4'b0000} + {1'b0, blend_offset} - 17'(cfg_alpha) * 17'(ratio_kept);
    assign blend = blend_sum[16] ? 12'hfff : blend_sum[15:4];

    always_ff @(posedge clk) begin
      if (update) begin
        ratio <= blend;
      end
    end

    assign group_ratio[group] = ratio;
  end

  // sites, stage 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[8];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_stage[8];
    out_ratio0 <= odd_stage[8] ? group_ratio[1] : group_ratio[0];
    out_ratio1 <= odd_stage[8] ? group_ratio[0] : group_ratio[1];
  end

  assign out_white0 = {2'b00, white0_stage[9]};
  assign out_white1 = {2'b00, white1_stage[9]};

endmodule
