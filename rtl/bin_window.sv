module bin_window #(
  parameter int TAG_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic [14:0]        in_sel,
  input  logic [4*48-1:0]    lb_bins,
  input  logic [47:0]        live_bins,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [TAG_W-1:0]   out_tag,
  output logic [5*6*24-1:0]  out_window
);

  // one column pair of five rows, picked from the stored slots or the live row
  logic [47:0] incoming [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      case (in_sel[3*i +: 3])
        3'd0: incoming[i] = lb_bins[0*48 +: 48];
        3'd1: incoming[i] = lb_bins[1*48 +: 48];
        3'd2: incoming[i] = lb_bins[2*48 +: 48];
        3'd3: incoming[i] = lb_bins[3*48 +: 48];
        default: incoming[i] = live_bins;
      endcase
    end
  end

  // pairs p-3, p-2 and p-1 while pair p comes in
  logic [47:0] held [3][5];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 5; i++) begin
        held[0][i] <= held[1][i];
        held[1][i] <= held[2][i];
        held[2][i] <= incoming[i];
      end
    end
  end

  logic             first_seen;
  logic             last_seen;
  logic [TAG_W-1:0] row_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      last_seen <= 1'b0;
      row_tag <= '0;
    end else begin
      first_seen <= in_valid && in_first;
      last_seen <= in_valid && in_last;
      if (in_valid && in_first) begin
        row_tag <= in_tag;
      end
    end
  end

  // centre pair p-1 from the held pairs and the incoming one; the row's
  // last centre pair follows its last incoming pair and mirrors its right edge
  logic [47:0] left [5];
  logic [47:0] centre [5];
  logic [47:0] right [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (last_seen) begin
        left[i] = held[1][i];
        centre[i] = held[2][i];
        right[i] = {held[1][i][47:24], held[2][i][23:0]};
      end else if (first_seen) begin
        left[i] = {held[2][i][47:24], incoming[i][23:0]};
        centre[i] = held[2][i];
        right[i] = incoming[i];
      end else begin
        left[i] = held[1][i];
        centre[i] = held[2][i];
        right[i] = incoming[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= (in_valid && !in_first) || last_seen;
      out_first <= first_seen && !last_seen;
      out_last <= last_seen;
      out_tag <= row_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      out_window[(i*6+0)*24 +: 24] <= left[i][23:0];
      out_window[(i*6+1)*24 +: 24] <= left[i][47:24];
      out_window[(i*6+2)*24 +: 24] <= centre[i][23:0];
      out_window[(i*6+3)*24 +: 24] <= centre[i][47:24];
      out_window[(i*6+4)*24 +: 24] <= right[i][23:0];
      out_window[(i*6+5)*24 +: 24] <= right[i][47:24];
    end
  end

endmodule
