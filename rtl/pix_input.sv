module pix_input
  import remosaic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // readout pins
  input  logic              rdo_valid,
  input  logic              rdo_frame,
  input  logic              rdo_line,
  input  logic [39:0]       rdo_data,

  // from the sequencer and the configuration
  input  logic              flush_busy,
  input  logic              cfg_enable,

  // s1 decode
  output logic              load,

  // s2 beat
  output logic              beat_valid,
  output logic              beat_first,
  output logic              beat_last,
  output logic [9:0]        beat_index,
  output logic [10:0]       row_index,
  output logic [39:0]       beat_data,

  // beat of the next cycle, for the memory port gates
  output logic              ahead_valid,
  output logic [9:0]        ahead_index,
  output logic [10:0]       ahead_row,

  // frame events at s2
  output logic              frame_active,
  output logic              frame_ending,
  output logic              frame_done,
  output logic [10:0]       frame_rows,

  output logic [FLAG_W-1:0] events
);

  logic        valid1;
  logic        frame1;
  logic        line1;
  logic [39:0] data1;
  logic        valid2;
  logic        frame2;
  logic        line2;
  logic [39:0] data2;
  logic        sampled;
  logic        armed;
  logic        start2;
  logic        start_ok2;
  logic        end2;

  // input register and second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      frame1 <= 1'b0;
      line1 <= 1'b0;
      valid2 <= 1'b0;
      frame2 <= 1'b0;
      line2 <= 1'b0;
    end else begin
      valid1 <= rdo_valid;
      frame1 <= rdo_frame;
      line1 <= rdo_line;
      valid2 <= valid1;
      frame2 <= frame1;
      line2 <= line1;
    end
  end

  // The second data stage loads only at the edge of a beat, behind a gate of
  // its own, so that no clock reaches it between beats and frames. Between
  // beats it holds a value that no output reads (beat_data counts only with
  // valid2). The input register stays on the free clock: the readout gives
  // no warning of a beat, and an enable straight from rdo_valid would open
  // the gate in the same half cycle in which the pin changes.
  logic data2_clk;

  clock_gate u_gate_data2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gclk        (data2_clk)
  );

  always_ff @(posedge clk) begin
    data1 <= rdo_data;
  end

  always_ff @(posedge data2_clk) begin
    data2 <= data1;
  end

  // frame marks at s1
  logic start1;
  logic end1;

  assign start1 = frame1 && !frame2 && armed;
  assign end1 = !frame1 && frame2;
  assign load = start1 && !flush_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      armed <= 1'b0;
      start2 <= 1'b0;
      start_ok2 <= 1'b0;
      end2 <= 1'b0;
    end else begin
      // the reset value of the input register is no sample of the pin
      sampled <= 1'b1;
      if (sampled && !frame1) begin
        armed <= 1'b1;
      end
      start2 <= start1;
      start_ok2 <= load;
      end2 <= end1;
    end
  end

  // frame and row slots at s2
  logic        in_frame;
  logic        accept;
  logic        slot_open;
  logic [9:0]  slot_count;
  logic        slot_now;
  logic        row_start;
  logic        overflow;
  logic        end_pending;
  logic [10:0] rows;
  logic        last_beat;
  logic        frame_live;
  logic        first_row_pending;

  // the frame-end sample itself is outside the frame
  assign accept = start_ok2 && cfg_enable;
  assign frame_live = (in_frame && !end2) || accept;
  assign first_row_pending = accept || (in_frame && (rows == 11'd0));
  assign row_start = line2 && frame_live && !slot_open && (rows < 11'(MAX_ROWS) || accept);
  assign slot_now = row_start || slot_open;
  assign last_beat = slot_open && (slot_count == 10'(BEATS_PER_ROW - 1));

  // slot state of the next cycle
  logic        in_frame_next;
  logic        slot_open_next;
  logic [9:0]  slot_count_next;
  logic [10:0] rows_next;

  always_comb begin
    in_frame_next = in_frame;
    if (accept) begin
      in_frame_next = 1'b1;
    end else if (end2) begin
      in_frame_next = 1'b0;
    end

    rows_next = rows;
    if (accept) begin
      rows_next = {10'd0, row_start};
    end else if (row_start) begin
      rows_next = rows + 11'd1;
    end

    slot_open_next = slot_open;
    slot_count_next = slot_count;
    if (row_start) begin
      slot_open_next = 1'b1;
      slot_count_next = 10'd1;
    end else if (last_beat) begin
      slot_open_next = 1'b0;
      slot_count_next = '0;
    end else if (slot_open) begin
      slot_count_next = slot_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      slot_open <= 1'b0;
      slot_count <= '0;
      overflow <= 1'b0;
      end_pending <= 1'b0;
      rows <= '0;
    end else begin
      in_frame <= in_frame_next;
      rows <= rows_next;
      slot_open <= slot_open_next;
      slot_count <= slot_count_next;

      if (accept) begin
        overflow <= 1'b0;
      end

      if (line2 && frame_live && !slot_open && !accept && (rows == 11'(MAX_ROWS))) begin
        overflow <= 1'b1;
      end

      if (end2 && in_frame && slot_open && !last_beat) begin
        end_pending <= 1'b1;
      end else if (last_beat) begin
        end_pending <= 1'b0;
      end
    end
  end

  // The next cycle's beat, decoded from s1. A frame start at s1 is taken as
  // accepted, since ENABLE may change at the same edge, so every beat of the
  // next cycle is among those predicted.
  logic ahead_live;
  logic ahead_start;

  assign ahead_live = (in_frame_next && !end1) || load;
  assign ahead_start = line1 && ahead_live && !slot_open_next && ((rows_next < 11'(MAX_ROWS)) || load);

  always_comb begin
    ahead_valid = ahead_start || slot_open_next;
    ahead_index = ahead_start ? 10'd0 : slot_count_next;
    ahead_row = load ? 11'd0 : (ahead_start ? rows_next : rows_next - 11'd1);
  end

  // beat outputs
  always_comb begin
    beat_valid = slot_now;
    beat_first = row_start;
    beat_last = last_beat;
    beat_index = row_start ? 10'd0 : slot_count;
    row_index = accept ? 11'd0 : (row_start ? rows : rows - 11'd1);
    beat_data = valid2 ? data2 : 40'd0;
  end

  // a frame ends when its mark falls and its last row slot has closed
  always_comb begin
    frame_active = in_frame || start_ok2;
    frame_ending = (end2 && in_frame) || end_pending;
    frame_done = (end2 && in_frame && !(slot_open && !last_beat)) || (end_pending && last_beat);
    frame_rows = rows;
  end

  // error events
  always_comb begin
    events = '0;
    events[FLAG_ROW_SHORT] = slot_now && !valid2;
    events[FLAG_ROW_LONG] = valid2 && !slot_now && frame2 && in_frame && !first_row_pending && !overflow;
    events[FLAG_LINE_EARLY] = line2 && frame_live && slot_open;
    events[FLAG_VALID_STRAY] = valid2 && !slot_now && (!frame2 || first_row_pending);
    events[FLAG_LINE_STRAY] = line2 && !frame2;
    events[FLAG_FRAME_IN_ROW] = end2 && in_frame && slot_open && !last_beat;
    events[FLAG_FRAME_LONG] = line2 && frame_live && !slot_open && !accept && (rows == 11'(MAX_ROWS));
    events[FLAG_FRAME_ODD] = frame_done && frame_rows[0];
    events[FLAG_FRAME_SHORT] = frame_done && (frame_rows < 11'(MIN_ROWS));
    events[FLAG_FRAME_DROPPED] = start2 && !start_ok2;
  end

endmodule
