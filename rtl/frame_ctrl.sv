module frame_ctrl
  import remosaic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // from the input unit
  input  logic         load,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [9:0]   beat_index,
  input  logic [10:0]  row_index,
  input  logic         ahead_valid,
  input  logic [9:0]   ahead_index,
  input  logic [10:0]  ahead_row,
  input  logic         frame_active,
  input  logic         frame_ending,
  input  logic         frame_done,
  input  logic [10:0]  frame_rows,
  output logic         flush_busy,

  // raw row buffer at s2
  output logic         raw_wr_valid,
  output logic         raw_rd_valid,
  output logic [9:0]   raw_beat,

  // raw row buffer accesses of the next cycle
  output logic         raw_wr_ahead,
  output logic         raw_rd_ahead,
  output logic [9:0]   raw_beat_ahead,

  // line buffer read, eight cycles behind s2
  output logic         lb_rd_valid,
  output logic [9:0]   lb_rd_pair,
  output logic         lb_rd_ahead,
  output logic [9:0]   lb_rd_next,

  // line buffer write and window, eleven cycles behind s2
  output logic         lb_wr_valid,
  output logic [9:0]   lb_wr_pair,
  output logic [1:0]   lb_wr_slot,
  output logic         win_valid,
  output logic         win_first,
  output logic         win_last,
  output logic [14:0]  win_sel,
  output logic [3:0]   win_tag,

  // unit clock gate enables
  output logic         raw_enable,
  output logic         front_enable,
  output logic         back_enable
);

  localparam int READ_DELAY = 8;
  localparam int WINDOW_DELAY = 11;
  localparam int DRAIN_CYCLES = 32;

  // Edges that a row slot at s2 needs after it: the front units until the
  // line buffer's write stage, the back units from the line buffer read until
  // the marks are clear behind the last Bayer beat.
  localparam int FRONT_EDGES = WINDOW_DELAY + 1;
  localparam int BACK_EDGES = 24;

  // raw row buffer
  assign raw_wr_valid = beat_valid && !row_index[0];
  assign raw_rd_valid = beat_valid && row_index[0];
  assign raw_beat = beat_index;
  assign raw_wr_ahead = ahead_valid && !ahead_row[0];
  assign raw_rd_ahead = ahead_valid && ahead_row[0];
  assign raw_beat_ahead = ahead_index;

  // flush rows after the frame end
  logic        sequencer_clk;
  logic        flushing;
  logic [9:0]  flush_count;
  logic [1:0]  flush_left;
  logic [9:0]  flush_row;
  logic [9:0]  flush_height;
  logic [9:0]  done_height;
  logic [5:0]  drain;
  logic        flush_first;
  logic        flush_last;

  assign done_height = frame_rows[10:1];
  assign flush_first = flushing && (flush_count == 10'd0);
  assign flush_last = flushing && (flush_count == 10'(BEATS_PER_ROW - 1));

  logic flushing_next;

  always_comb begin
    flushing_next = flushing;
    if (frame_done) begin
      flushing_next = (done_height != 10'd0);
    end else if (flush_last) begin
      flushing_next = (flush_left != 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= flushing_next;
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_left <= '0;
      flush_row <= '0;
      flush_height <= '0;
      drain <= '0;
    end else begin
      if (frame_done) begin
        flush_height <= done_height;
        flush_row <= (done_height >= 10'd2) ? done_height - 10'd2 : 10'd0;
        flush_left <= (done_height >= 10'd2) ? 2'd2 : {1'b0, done_height[0]};
        flush_count <= '0;
      end else if (flush_last) begin
        flush_count <= '0;
        flush_row <= flush_row + 10'd1;
        flush_left <= flush_left - 2'd1;
      end else if (flushing) begin
        flush_count <= flush_count + 10'd1;
      end

      if ((frame_done && (done_height == 10'd0)) || (flush_last && (flush_left == 2'd1))) begin
        drain <= 6'(DRAIN_CYCLES);
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
    end
  end

  assign flush_busy = frame_ending || frame_done || flushing || (drain != 6'd0);

  // binned row slots at s2
  logic        slot_valid;
  logic        slot_first;
  logic        slot_last;
  logic        slot_live;
  logic [9:0]  binned_row;

  assign slot_live = beat_valid && row_index[0];
  assign slot_valid = slot_live || flushing;
  assign slot_first = slot_live ? beat_first : flush_first;
  assign slot_last = slot_live ? beat_last : flush_last;
  assign binned_row = row_index[10:1];

  // The sequencer's registers load only while a row slot or a flush is in
  // the pipeline, or at a frame's end, so between frames a gate of their own
  // stops them. It is also open in reset, for a two-state simulation that
  // starts with the reset low.
  logic [WINDOW_DELAY:1] delay_valid;
  logic                  sequencer_enable;

  assign sequencer_enable = slot_valid || (delay_valid != '0) || frame_done || (drain != 6'd0) || !rst_n;

  clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (test_enable),
    .gclk        (sequencer_clk)
  );

  // window rows of the output row, mirrored at the edges
  logic signed [11:0] out_row;
  logic signed [11:0] last_row;
  logic               emit;
  logic [14:0]        sel_next;
  logic [3:0]         tag_next;
  logic signed [11:0] source_row [5];

  always_comb begin
    if (slot_live) begin
      out_row = $signed({2'b00, binned_row}) - 12'sd2;
      last_row = 12'sd2047;
    end else begin
      out_row = $signed({2'b00, flush_row});
      last_row = $signed({2'b00, flush_height}) - 12'sd1;
    end
    emit = (out_row >= 12'sd0);

    for (int i = 0; i < 5; i++) begin
      source_row[i] = out_row - 12'sd2 + 12'(i);
      if (source_row[i] < 12'sd0) begin
        source_row[i] = -source_row[i];
      end
      if (source_row[i] > last_row) begin
        source_row[i] = (last_row <<< 1) - source_row[i];
      end
      if (slot_live && (source_row[i] == $signed({2'b00, binned_row}))) begin
        sel_next[3*i +: 3] = 3'd4;
      end else begin
        sel_next[3*i +: 3] = {1'b0, source_row[i][1:0]};
      end
    end

    // tag: row parity, emit, first and last output row of the frame
    tag_next[0] = out_row[0];
    tag_next[1] = emit;
    tag_next[2] = emit && (out_row == 12'sd0);
    tag_next[3] = !slot_live && (out_row == last_row);
  end

  logic [14:0] row_sel;
  logic [3:0]  row_tag;
  logic [1:0]  row_slot;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sel <= '0;
      row_tag <= '0;
      row_slot <= '0;
    end else if (slot_valid && slot_first) begin
      row_sel <= sel_next;
      row_tag <= tag_next;
      row_slot <= binned_row[1:0];
    end
  end

  // valid pipeline
  logic [WINDOW_DELAY:1] delay_first;
  logic [WINDOW_DELAY:1] delay_last;
  logic [WINDOW_DELAY:1] delay_live;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last <= '0;
      delay_live <= '0;
    end else begin
      delay_valid <= {delay_valid[WINDOW_DELAY-1:1], slot_valid};
      delay_first <= {delay_first[WINDOW_DELAY-1:1], slot_valid && slot_first};
      delay_last <= {delay_last[WINDOW_DELAY-1:1], slot_valid && slot_last};
      delay_live <= {delay_live[WINDOW_DELAY-1:1], slot_live};
    end
  end

  // line buffer read
  logic [9:0] read_count;

  assign lb_rd_valid = delay_valid[READ_DELAY];
  assign lb_rd_ahead = delay_valid[READ_DELAY-1];
  assign lb_rd_pair = delay_first[READ_DELAY] ? 10'd0 : read_count;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (lb_rd_valid) begin
      read_count <= lb_rd_pair + 10'd1;
    end
  end

  // the pair of the next cycle, for the line buffer's address registers
  assign lb_rd_next = delay_first[READ_DELAY-1] ? 10'd0 :
                      lb_rd_valid ? lb_rd_pair + 10'd1 : read_count;

  // row values move to the window one cycle ahead of its first pair
  logic [9:0] write_count;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_sel <= '0;
      win_tag <= '0;
      lb_wr_slot <= '0;
      write_count <= '0;
    end else begin
      if (delay_first[WINDOW_DELAY-1]) begin
        win_sel <= row_sel;
        win_tag <= row_tag;
        lb_wr_slot <= row_slot;
      end
      if (win_valid) begin
        write_count <= lb_wr_pair + 10'd1;
      end
    end
  end

  assign win_valid = delay_valid[WINDOW_DELAY];
  assign win_first = delay_first[WINDOW_DELAY];
  assign win_last = delay_last[WINDOW_DELAY];
  assign lb_wr_valid = delay_live[WINDOW_DELAY];
  assign lb_wr_pair = win_first ? 10'd0 : write_count;

  // unit clock gate enables, decoded a cycle ahead
  logic       slot_ahead;
  logic [5:0] raw_drain;
  logic [4:0] front_count;
  logic [4:0] back_count;

  assign slot_ahead = raw_rd_ahead || flushing_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_drain <= '0;
      front_count <= '0;
      back_count <= '0;
      raw_enable <= 1'b0;
      front_enable <= 1'b0;
      back_enable <= 1'b0;
    end else begin
      if (frame_done) begin
        raw_drain <= 6'(DRAIN_CYCLES);
      end else if (raw_drain != 6'd0) begin
        raw_drain <= raw_drain - 6'd1;
      end
      raw_enable <= load || frame_active || frame_ending || (raw_drain != 6'd0);

      if (slot_ahead) begin
        front_count <= 5'(FRONT_EDGES - 1);
      end else if (front_count != 5'd0) begin
        front_count <= front_count - 5'd1;
      end
      front_enable <= slot_ahead || (front_count != 5'd0);

      if (delay_valid[READ_DELAY-1]) begin
        back_count <= 5'(BACK_EDGES - 1);
      end else if (back_count != 5'd0) begin
        back_count <= back_count - 5'd1;
      end
      back_enable <= delay_valid[READ_DELAY-1] || (back_count != 5'd0);
    end
  end

endmodule
