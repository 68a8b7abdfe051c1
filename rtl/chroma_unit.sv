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
  logic        bin_clipped [5][6];

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar column = 0; column < 6; column++) begin : g_column
      assign bin_white[row][column] = in_window[(row*6+column)*24 +: 11];
      assign bin_ratio[row][column] = in_window[(row*6+column)*24+11 +: 12];
      assign bin_clipped[row][column] = in_window[(row*6+column)*24+23];
    end
  end

  // beat sideband
  logic [14:1]      valid_stage;
  logic [8:1]       odd_stage;
  logic [6:1]       first_stage;
  logic [TAG_W-1:0] tag_stage [1:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[13:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_stage <= {odd_stage[7:1], in_row_odd};
    first_stage <= {first_stage[5:1], in_first};
    tag_stage[1] <= in_tag;
    for (int stage = 2; stage <= 14; stage++) begin
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // centre sites, with the colour sum in place of the white when clipped
  logic [1:0][8:1]       site_clipped;
  logic [1:0][8:1][10:0] site_sum;

  for (genvar site = 0; site < 2; site++) begin : g_site
    always_ff @(posedge clk) begin
      site_clipped[site] <= {site_clipped[site][7:1], bin_clipped[2][2+site]};
      site_sum[site][1] <= bin_clipped[2][2+site] ? bin_ratio[2][2+site][10:0] : bin_white[2][2+site];
      for (int stage = 2; stage <= 8; stage++) begin
        site_sum[site][stage] <= site_sum[site][stage-1];
      end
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
    logic               clipped;
    logic               first_site;
    logic               started;
    logic               first;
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
        .clipped      (in_row_odd ? bin_clipped[ROW][ODD_COLUMN+COLUMN] : bin_clipped[ROW][EVEN_COLUMN+COLUMN]),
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

    // clip flag of the group's site
    assign clipped = odd_stage[6] ? site_clipped[1-group][6] : site_clipped[group][6];

    // A row's ratio starts at its first unclipped site, so clipped sites ahead
    // of it leave the started bit clear.
    assign first_site = first_stage[6] | ~started;

    always_ff @(posedge clk) begin
      if (valid_stage[6]) begin
        started <= ~clipped | (started & ~first_stage[6]);
      end
    end

    // blend terms ahead of the loop, stage 7
    // The first site of a row enters as 16 * n with the old ratio masked, so the
    // loop needs no load path of its own. A leading clipped site loads 0 the
    // same way, and a later one is held by the enable, which keeps the loop free
    // of added gates.
    always_ff @(posedge clk) begin
      first <= first_site;
      if (first_site) begin
        blend_offset <= clipped ? 16'd0 : {quotient, 4'b0000};
      end else begin
        blend_offset <= 16'(cfg_alpha) * 16'(quotient) + 16'd8;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update <= 1'b0;
      end else begin
        update <= valid_stage[6] & (first_site | (weighted[6] & ~clipped));
      end
    end

    // running ratio, stage 8
    // The blend is written as 16 * R - ALPHA * R so that the loop holds a 4 by
    // 12 bit product. The sum never exceeds 65,528, and the clamp is kept as the
    // specification asks.
    assign ratio_kept = first ? 12'd0 : ratio;
    assign blend_sum = {1'b0, ratio_kept, 4'b0000} + {1'b0, blend_offset} - 17'(cfg_alpha) * 17'(ratio_kept);
    assign blend = blend_sum[16] ? 12'hfff : blend_sum[15:4];

    always_ff @(posedge clk) begin
      if (update) begin
        ratio <= blend;
      end
    end

    assign group_ratio[group] = ratio;
  end

  // white rebuild of clipped sites, stages 9 to 15
  logic [12:0] site_white [2];
  logic [11:0] site_ratio [2];

  for (genvar site = 0; site < 2; site++) begin : g_rebuild
    white_rebuild u_rebuild (
      .clk        (clk),
      .clipped_in (site_clipped[site][8]),
      .sum_in     (site_sum[site][8]),
      .ratio_in   (odd_stage[8] ? group_ratio[1-site] : group_ratio[site]),
      .white      (site_white[site]),
      .ratio      (site_ratio[site])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[14];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_stage[14];
  end

  assign out_white0 = site_white[0];
  assign out_ratio0 = site_ratio[0];
  assign out_white1 = site_white[1];
  assign out_ratio1 = site_ratio[1];

endmodule
