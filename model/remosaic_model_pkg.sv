package remosaic_model_pkg;

  typedef struct {
    bit enable;
    bit motion_en;
    int gain_r;
    int gain_g;
    int gain_b;
    int noise_gain;
    int noise_offset;
    int alpha;
    int wshift;
    int wtable[16];
  } model_cfg_t;

  localparam int MODEL_RAW_COLUMNS = 2560;
  localparam int MODEL_BIN_COLUMNS = 1280;

  // a white sample clips its bin from this level up, its six upper bits all ones (1,023 alone in release 1.0)
  localparam int MODEL_CLIP_LEVEL = 1008;

  // BUILD: NEIGHBORS at 3:0, highlight recovery at 8 and the metal revision at 15:12, which is 0 in the base
  // revision and in release 1.0, 1 in releases 1.1 and 2.0 and 2 in release 2.1
  localparam int MODEL_METAL_REVISION = 2;

  function automatic bit [31:0] model_build(input int neighbors, input bit recovery = 1'b1,
                                            input int metal_revision = MODEL_METAL_REVISION);
    return 32'(neighbors & 'hf) | (32'(recovery) << 8) | (32'(metal_revision & 'hf) << 12);
  endfunction

  // neighbor lists, green sites at 0 to 11 and red or blue sites at 12 to 19
  localparam int MODEL_ROW_OFFSET[20] = '{-1, -1, 1, 1, 0, 0, -2, 2, -2, -2, 2, 2,
                                          0, 0, -2, 2, -2, -2, 2, 2};
  localparam int MODEL_COLUMN_OFFSET[20] = '{-1, 1, -1, 1, -2, 2, 0, 0, -2, 2, -2, 2,
                                             -2, 2, 0, 0, -2, 2, -2, 2};

  function automatic model_cfg_t model_default_cfg();
    model_cfg_t cfg;
    cfg.enable = 1'b1;
    cfg.motion_en = 1'b1;
    cfg.gain_r = 256;
    cfg.gain_g = 256;
    cfg.gain_b = 256;
    cfg.noise_gain = 16;
    cfg.noise_offset = 64;
    cfg.alpha = 4;
    cfg.wshift = 3;
    for (int q = 0; q < 16; q++)
      cfg.wtable[q] = (q < 14) ? 15 - q : 1;
    return cfg;
  endfunction

  // register fields keep only their own width, as the hardware does
  function automatic model_cfg_t model_field_cfg(input model_cfg_t cfg);
    model_cfg_t fields;
    fields = cfg;
    fields.gain_r = cfg.gain_r & 'hfff;
    fields.gain_g = cfg.gain_g & 'hfff;
    fields.gain_b = cfg.gain_b & 'hfff;
    fields.noise_gain = cfg.noise_gain & 'hff;
    fields.noise_offset = cfg.noise_offset & 'hfff;
    fields.alpha = cfg.alpha & 'hf;
    fields.wshift = cfg.wshift & 'h7;
    for (int q = 0; q < 16; q++)
      fields.wtable[q] = cfg.wtable[q] & 'hf;
    return fields;
  endfunction

  function automatic int model_mirror(input int x, input int last);
    if (x < 0)
      return -x;
    if (x > last)
      return 2 * last - x;
    return x;
  endfunction

  function automatic bit model_pair_moving(input model_cfg_t cfg, input int even, input int odd);
    int difference;
    int sum;
    int threshold;
    difference = (even > odd) ? even - odd : odd - even;
    sum = even + odd;
    threshold = (cfg.noise_gain & 'hff) * sum + (cfg.noise_offset & 'hfff) * 16;
    return difference * difference > threshold;
  endfunction

  function automatic void model_bin(input model_cfg_t cfg, input int we, input int ce, input int co, input int wo,
                                    output int white, output int colour, output bit clipped,
                                    input bit recovery = 1'b1);
    int white_even;
    int colour_even;
    int colour_odd;
    int white_odd;
    bit moving;

    white_even = we & 'h3ff;
    colour_even = ce & 'h3ff;
    colour_odd = co & 'h3ff;
    white_odd = wo & 'h3ff;

    // from release 2.1 a white at full scale is no evidence of motion, and the base rule still tests its pair
    moving = cfg.motion_en && ((model_pair_moving(cfg, white_even, white_odd) &&
                                !(recovery && (white_even >= MODEL_CLIP_LEVEL || white_odd >= MODEL_CLIP_LEVEL))) ||
                               model_pair_moving(cfg, colour_even, colour_odd));
    if (moving) begin
      white = 2 * white_odd;
      colour = 2 * colour_odd;
    end else begin
      white = white_even + white_odd;
      colour = colour_even + colour_odd;
    end

    // a moving bin does not use its even white, so only the odd one clips it
    clipped = white_odd >= MODEL_CLIP_LEVEL || (!moving && white_even >= MODEL_CLIP_LEVEL);
  endfunction

  function automatic int model_ratio(input int white, input int colour);
    int quotient;
    if (white == 0)
      return 0;
    quotient = (colour * 1024) / white;
    return (quotient > 4095) ? 4095 : quotient;
  endfunction

  function automatic int model_output(input int white, input int ratio, input int gain);
    longint product;
    product = (longint'(white) * longint'(ratio) * longint'(gain) + 131072) >> 18;
    return (product > 4095) ? 4095 : int'(product);
  endfunction

  // the bin as the line buffer holds it, with the colour sum in place of the ratio when clipped
  function automatic int model_bin_word(input model_cfg_t cfg, input int we, input int ce, input int co, input int wo,
                                        input bit recovery = 1'b1);
    int white;
    int colour;
    bit clipped;
    model_bin(cfg, we, ce, co, wo, white, colour, clipped, recovery);
    if (recovery && clipped)
      return white | (colour << 11) | (1 << 23);
    return white | (model_ratio(white, colour) << 11);
  endfunction

  function automatic int model_clipped_ratio(input int running);
    return (running < 256) ? 256 : running;
  endfunction

  function automatic int model_rebuilt_white(input int colour, input int running);
    int white;
    white = (colour * 1024) / model_clipped_ratio(running);
    return (white > 8191) ? 8191 : white;
  endfunction

  function automatic int model_clipped_pixel(input int colour, input int running, input int gain);
    return model_output(model_rebuilt_white(colour, running), model_clipped_ratio(running), gain);
  endfunction

  function automatic void model_frame(input int neighbors, input model_cfg_t cfg, input int rows,
                                      ref int pixels[], ref int out_pixels[], input bit recovery = 1'b1);
    model_cfg_t fields;
    int binned_rows;
    int green_count;
    int other_count;
    int wtable[16];
    int wshift;
    int alpha;
    int bin_words[];
    int row_base[];
    int column_index[MODEL_BIN_COLUMNS + 4];
    int running[2];
    bit started[2];

    if (neighbors < 6 || neighbors > 12)
      $fatal(1, "model_frame: NEIGHBORS %0d outside 6 to 12", neighbors);
    if (rows < 8 || rows > 1440 || rows % 2 != 0)
      $fatal(1, "model_frame: %0d rows, expected an even count from 8 to 1440", rows);
    if (pixels.size() < rows * MODEL_RAW_COLUMNS)
      $fatal(1, "model_frame: %0d pixels for %0d rows", pixels.size(), rows);

    fields = model_field_cfg(cfg);
    binned_rows = rows / 2;
    green_count = neighbors;
    other_count = (neighbors < 8) ? neighbors : 8;
    wtable = fields.wtable;
    wshift = fields.wshift;
    alpha = fields.alpha;

    // bin words
    bin_words = new[binned_rows * MODEL_BIN_COLUMNS];
    for (int k = 0; k < binned_rows; k++) begin
      for (int c = 0; c < MODEL_BIN_COLUMNS; c++) begin
        int even_base;
        int odd_base;
        even_base = 2 * k * MODEL_RAW_COLUMNS + 2 * c;
        odd_base = even_base + MODEL_RAW_COLUMNS;
        bin_words[k * MODEL_BIN_COLUMNS + c] = model_bin_word(fields, pixels[even_base], pixels[even_base + 1],
                                                              pixels[odd_base], pixels[odd_base + 1], recovery);
      end
    end

    // mirrored row and column lookup, offset by 2
    row_base = new[binned_rows + 4];
    for (int r = -2; r < binned_rows + 2; r++)
      row_base[r + 2] = model_mirror(r, binned_rows - 1) * MODEL_BIN_COLUMNS;
    for (int c = -2; c < MODEL_BIN_COLUMNS + 2; c++)
      column_index[c + 2] = model_mirror(c, MODEL_BIN_COLUMNS - 1);

    out_pixels = new[binned_rows * MODEL_BIN_COLUMNS];

    for (int k = 0; k < binned_rows; k++) begin
      started[0] = 1'b0;
      started[1] = 1'b0;

      for (int c = 0; c < MODEL_BIN_COLUMNS; c++) begin
        int centre;
        int centre_white;
        int centre_field;
        bit clipped;
        bit phase;
        bit green;
        int first;
        int last;
        int total;
        int weighted;
        int normalized;
        int gain;

        centre = bin_words[k * MODEL_BIN_COLUMNS + c];
        centre_white = centre & 'h7ff;
        centre_field = (centre >> 11) & 'hfff;
        clipped = centre[23];
        phase = c[0];
        green = ((k ^ c) & 1) == 0;

        // weights
        first = green ? 0 : 12;
        last = green ? green_count : 12 + other_count;
        total = 0;
        weighted = 0;
        for (int i = first; i < last; i++) begin
          int neighbor;
          int difference;
          int q;
          int weight;
          neighbor = bin_words[row_base[k + 2 + MODEL_ROW_OFFSET[i]] + column_index[c + 2 + MODEL_COLUMN_OFFSET[i]]];
          if (neighbor[23])
            continue;
          difference = centre_white - (neighbor & 'h7ff);
          if (difference < 0)
            difference = -difference;
          q = difference >> wshift;
          if (q > 15)
            q = 15;
          weight = wtable[q];
          total += weight;
          weighted += weight * ((neighbor >> 11) & 'hfff);
        end

        // running ratio, held by a clipped site and zero at a leading one
        normalized = (total > 0) ? weighted / total : centre_field;
        if (clipped) begin
          if (!started[phase])
            running[phase] = 0;
        end else if (!started[phase]) begin
          running[phase] = normalized;
          started[phase] = 1'b1;
        end else if (total > 0) begin
          running[phase] = ((16 - alpha) * running[phase] + alpha * normalized + 8) >> 4;
          if (running[phase] > 4095)
            running[phase] = 4095;
        end

        // output
        if (green)
          gain = fields.gain_g;
        else if ((k & 1) == 0)
          gain = fields.gain_r;
        else
          gain = fields.gain_b;
        if (clipped)
          out_pixels[k * MODEL_BIN_COLUMNS + c] = model_clipped_pixel(centre_field, running[phase], gain);
        else
          out_pixels[k * MODEL_BIN_COLUMNS + c] = model_output(centre_white, running[phase], gain);
      end
    end
  endfunction

endpackage
