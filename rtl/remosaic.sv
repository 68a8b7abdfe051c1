module remosaic
  import remosaic_pkg::*;
#(
  parameter int NEIGHBORS = 12
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        rdo_valid,
  input  logic        rdo_frame,
  input  logic        rdo_line,
  input  logic [39:0] rdo_data,
  output logic        bay_valid,
  output logic        bay_frame,
  output logic        bay_line,
  output logic [23:0] bay_data,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic pix_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_pix_rst (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  reset_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // registers and crossings
  logic [CFG_W-1:0]  stage_cfg;
  logic [CFG_W-1:0]  cfg;
  logic              commit;
  logic              commit_busy;
  logic              loaded_apb;
  logic              loaded;
  logic              load;
  logic [FLAG_W-1:0] pix_events;
  logic [FLAG_W-1:0] apb_events;

  apb_regs #(
    .NEIGHBORS (NEIGHBORS)
  ) u_regs (
    .clk         (apb_clk),
    .rst_n       (apb_rst_sync_n),
    .test_enable (scan_en),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .stage_cfg   (stage_cfg),
    .commit      (commit),
    .commit_busy (commit_busy),
    .loaded      (loaded_apb),
    .flag_events (apb_events)
  );

  config_sync u_cfg (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_sync_n),
    .stage_cfg   (stage_cfg),
    .commit      (commit),
    .commit_busy (commit_busy),
    .loaded_apb  (loaded_apb),
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_sync_n),
    .load        (load),
    .shadow_cfg  (cfg),
    .loaded      (loaded),
    .test_enable (scan_en)
  );

  status_sync u_status (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_sync_n),
    .pix_events (pix_events),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_sync_n),
    .test_enable (scan_en),
    .apb_events (apb_events)
  );

  // input stages and sequencer on the free clock
  logic        flush_busy;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [9:0]  beat_index;
  logic [10:0] row_index;
  logic [39:0] beat_data;
  logic        ahead_valid;
  logic [9:0]  ahead_index;
  logic [10:0] ahead_row;
  logic        frame_active;
  logic        frame_ending;
  logic        frame_done;
  logic [10:0] frame_rows;

  pix_input u_input (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .test_enable  (scan_en),
    .rdo_valid    (rdo_valid),
    .rdo_frame    (rdo_frame),
    .rdo_line     (rdo_line),
    .rdo_data     (rdo_data),
    .flush_busy   (flush_busy),
    .cfg_enable   (cfg[CFG_ENABLE]),
    .load         (load),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_index   (beat_index),
    .row_index    (row_index),
    .beat_data    (beat_data),
    .ahead_valid  (ahead_valid),
    .ahead_index  (ahead_index),
    .ahead_row    (ahead_row),
    .frame_active (frame_active),
    .frame_ending (frame_ending),
    .frame_done   (frame_done),
    .frame_rows   (frame_rows),
    .events       (pix_events)
  );

  logic        raw_wr_valid;
  logic        raw_rd_valid;
  logic [9:0]  raw_beat;
  logic        raw_wr_ahead;
  logic        raw_rd_ahead;
  logic [9:0]  raw_beat_ahead;
  logic        lb_rd_valid;
  logic        lb_rd_ahead;
  logic [9:0]  lb_rd_pair;
  logic [9:0]  lb_rd_next;
  logic        lb_wr_valid;
  logic [9:0]  lb_wr_pair;
  logic [1:0]  lb_wr_slot;
  logic        win_valid;
  logic        win_first;
  logic        win_last;
  logic [14:0] win_sel;
  logic [3:0]  win_tag;
  logic        raw_enable;
  logic        front_enable;
  logic        back_enable;

  frame_ctrl u_frame (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .test_enable    (scan_en),
    .load           (load),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .row_index      (row_index),
    .ahead_valid    (ahead_valid),
    .ahead_index    (ahead_index),
    .ahead_row      (ahead_row),
    .frame_active   (frame_active),
    .frame_ending   (frame_ending),
    .frame_done     (frame_done),
    .frame_rows     (frame_rows),
    .flush_busy     (flush_busy),
    .raw_wr_valid   (raw_wr_valid),
    .raw_rd_valid   (raw_rd_valid),
    .raw_beat       (raw_beat),
    .raw_wr_ahead   (raw_wr_ahead),
    .raw_rd_ahead   (raw_rd_ahead),
    .raw_beat_ahead (raw_beat_ahead),
    .lb_rd_valid    (lb_rd_valid),
    .lb_rd_pair     (lb_rd_pair),
    .lb_rd_ahead    (lb_rd_ahead),
    .lb_rd_next     (lb_rd_next),
    .lb_wr_valid    (lb_wr_valid),
    .lb_wr_pair     (lb_wr_pair),
    .lb_wr_slot     (lb_wr_slot),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_sel        (win_sel),
    .win_tag        (win_tag),
    .raw_enable     (raw_enable),
    .front_enable   (front_enable),
    .back_enable    (back_enable)
  );

  // unit clock gates near the root
  logic raw_clk;
  logic front_clk;
  logic back_clk;

  clock_gate u_gate_raw (
    .clk         (pix_clk),
    .enable      (raw_enable),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  clock_gate u_gate_front (
    .clk         (pix_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  clock_gate u_gate_back (
    .clk         (pix_clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  // front: raw row buffer, binning and divider
  logic [39:0] odd_pixels [3];
  logic [39:0] even_pixels;

  always_ff @(posedge front_clk) begin
    odd_pixels[0] <= beat_data;
    odd_pixels[1] <= odd_pixels[0];
    odd_pixels[2] <= odd_pixels[1];
  end

  raw_row_buffer u_raw (
    .clk         (pix_clk),
    .wr_clk      (raw_clk),
    .rd_clk      (front_clk),
    .rst_n       (pix_rst_sync_n),
    .test_enable (scan_en),
    .wr_ahead    (raw_wr_ahead),
    .rd_ahead    (raw_rd_ahead),
    .beat_ahead  (raw_beat_ahead),
    .wr_valid    (raw_wr_valid),
    .wr_beat     (raw_beat),
    .wr_data     (beat_data),
    .rd_valid    (raw_rd_valid),
    .rd_beat     (raw_beat),
    .rd_data     (even_pixels)
  );

  logic [10:0] white0;
  logic [10:0] colour0;
  logic        clipped0;
  logic [10:0] white1;
  logic [10:0] colour1;
  logic        clipped1;

  bin_unit u_bin (
    .clk              (front_clk),
    .even_pixels      (even_pixels),
    .odd_pixels       (odd_pixels[2]),
    .cfg_motion_en    (cfg[CFG_MOTION_EN]),
    .cfg_noise_gain   (cfg[CFG_NOISE_GAIN +: 8]),
    .cfg_noise_offset (cfg[CFG_NOISE_OFFSET +: 12]),
    .white0           (white0),
    .colour0          (colour0),
    .clipped0         (clipped0),
    .white1           (white1),
    .colour1          (colour1),
    .clipped1         (clipped1)
  );

  logic [23:0] live_bin0;
  logic [23:0] live_bin1;

  ratio_divider u_div (
    .clk      (front_clk),
    .white0   (white0),
    .colour0  (colour0),
    .clipped0 (clipped0),
    .white1   (white1),
    .colour1  (colour1),
    .clipped1 (clipped1),
    .bin0     (live_bin0),
    .bin1     (live_bin1)
  );

  // line buffer between the two halves
  logic [4*48-1:0] lb_bins;

  line_buffer u_lb (
    .clk         (pix_clk),
    .wr_clk      (front_clk),
    .rd_clk      (back_clk),
    .rst_n       (pix_rst_sync_n),
    .test_enable (scan_en),
    .wr_valid    (lb_wr_valid),
    .wr_pair     (lb_wr_pair),
    .wr_slot     (lb_wr_slot),
    .wr_bins     ({live_bin1, live_bin0}),
    .rd_valid    (lb_rd_valid),
    .rd_ahead    (lb_rd_ahead),
    .rd_pair     (lb_rd_pair),
    .rd_next     (lb_rd_next),
    .rd_bins     (lb_bins)
  );

  // back: window, chroma and output
  logic               window_valid;
  logic               window_first;
  logic               window_last;
  logic [3:0]         window_tag;
  logic [5*6*24-1:0]  window;

  bin_window #(
    .TAG_W (4)
  ) u_window (
    .clk        (back_clk),
    .rst_n      (pix_rst_sync_n),
    .in_valid   (win_valid),
    .in_first   (win_first),
    .in_last    (win_last),
    .in_tag     (win_tag),
    .in_sel     (win_sel),
    .lb_bins    (lb_bins),
    .live_bins  ({live_bin1, live_bin0}),
    .out_valid  (window_valid),
    .out_first  (window_first),
    .out_last   (window_last),
    .out_tag    (window_tag),
    .out_window (window)
  );

  logic        site_valid;
  logic [5:0]  site_tag;
  logic [12:0] site_white0;
  logic [11:0] site_ratio0;
  logic [12:0] site_white1;
  logic [11:0] site_ratio1;

  chroma_unit #(
    .NEIGHBORS (NEIGHBORS),
    .TAG_W     (6)
  ) u_chroma (
    .clk        (back_clk),
    .rst_n      (pix_rst_sync_n),
    .in_valid   (window_valid),
    .in_first   (window_first),
    .in_row_odd (window_tag[0]),
    .in_tag     ({window_last, window_first, window_tag}),
    .in_window  (window),
    .cfg_wtable (cfg[CFG_WTABLE +: 64]),
    .cfg_wshift (cfg[CFG_WSHIFT +: 3]),
    .cfg_alpha  (cfg[CFG_ALPHA +: 4]),
    .out_valid  (site_valid),
    .out_tag    (site_tag),
    .out_white0 (site_white0),
    .out_ratio0 (site_ratio0),
    .out_white1 (site_white1),
    .out_ratio1 (site_ratio1)
  );

  logic [11:0] pixel0;
  logic [11:0] pixel1;

  output_unit u_out (
    .clk        (back_clk),
    .row_odd    (site_tag[0]),
    .white0     (site_white0),
    .ratio0     (site_ratio0),
    .white1     (site_white1),
    .ratio1     (site_ratio1),
    .cfg_gain_r (cfg[CFG_GAIN_R +: 12]),
    .cfg_gain_g (cfg[CFG_GAIN_G +: 12]),
    .cfg_gain_b (cfg[CFG_GAIN_B +: 12]),
    .pixel0     (pixel0),
    .pixel1     (pixel1)
  );

  // marks follow the output unit's three stages
  logic       mark_valid [3];
  logic [4:0] mark_tag [3];

  always_ff @(posedge back_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      for (int i = 0; i < 3; i++) begin
        mark_valid[i] <= 1'b0;
        mark_tag[i] <= '0;
      end
    end else begin
      mark_valid[0] <= site_valid && site_tag[1];
      mark_tag[0] <= site_tag[5:1];
      for (int i = 1; i < 3; i++) begin
        mark_valid[i] <= mark_valid[i-1];
        mark_tag[i] <= mark_tag[i-1];
      end
    end
  end

  // Bayer port registers
  logic beat_out;
  logic frame_open;
  logic frame_set;

  assign beat_out = mark_valid[2];
  assign frame_set = beat_out && mark_tag[2][3] && mark_tag[2][1];

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      bay_valid <= 1'b0;
      bay_line <= 1'b0;
      bay_frame <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      bay_valid <= beat_out;
      bay_line <= beat_out && mark_tag[2][3];
      bay_frame <= frame_set || frame_open;
      frame_open <= (frame_set || frame_open) && !(beat_out && mark_tag[2][4] && mark_tag[2][2]);
    end
  end

  // The Bayer data is clocked only for a beat and the edge after it, which
  // clears it, so that the free clock does not reach it between beats: with
  // bay_valid low the data is already zero. The gate is also open in reset
  // (see the APB bank gate).
  logic bay_enable;
  logic bay_clk;

  assign bay_enable = beat_out || bay_valid || !pix_rst_sync_n;

  clock_gate u_gate_bay (
    .clk         (pix_clk),
    .enable      (bay_enable),
    .test_enable (scan_en),
    .gclk        (bay_clk)
  );

  always_ff @(posedge bay_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      bay_data <= '0;
    end else begin
      bay_data <= beat_out ? {pixel1, pixel0} : 24'd0;
    end
  end

endmodule
