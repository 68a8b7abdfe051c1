module status_sync (
  input  logic                            pix_clk,
  input  logic                            pix_rst_n,
  input  logic [remosaic_pkg::FLAG_W-1:0] pix_events,
  input  logic                            apb_clk,
  input  logic                            apb_rst_n,
  input  logic                            test_enable,
  output logic [remosaic_pkg::FLAG_W-1:0] apb_events
);

  import remosaic_pkg::*;

  logic [FLAG_W-1:0] pending;
  logic [FLAG_W-1:0] held;
  logic              request;
  logic              ack_pix;
  logic [3:0]        ack_valid;
  logic              send;
  logic              request_apb;
  logic              ack;
  logic              deliver;

  // pixel side

  sync_2ff u_ack_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (ack),
    .q     (ack_pix)
  );

  // New transfers are held off for four cycles after a pixel reset. A request
  // caught by the APB side just before the reset can still raise its
  // acknowledge two APB cycles later, and that must not end a new transfer.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= {ack_valid[2:0], 1'b1};
    end
  end

  assign send = !request && !ack_pix && ack_valid[3] && (pending != '0);

  // The pending and held flags load only on an event or a transfer, each
  // behind a gate of its own, so that the pixel clock does not reach them
  // between frames. The pending gate is also open in reset, because a
  // two-state simulation starts with the reset low and gives its registers
  // no falling edge to reset on.
  logic pending_enable;
  logic pending_clk;
  logic held_clk;

  assign pending_enable = send || (pix_events != '0) || !pix_rst_n;

  clock_gate u_gate_pending (
    .clk         (pix_clk),
    .enable      (pending_enable),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  clock_gate u_gate_held (
    .clk         (pix_clk),
    .enable      (send),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  // events of the cycle that opens a transfer wait for the next one
  always_ff @(posedge pending_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending <= '0;
    end else if (send) begin
      pending <= pix_events;
    end else begin
      pending <= pending | pix_events;
    end
  end

  always_ff @(posedge held_clk) begin
    held <= pending;
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (ack_pix) begin
      request <= 1'b0;
    end
  end

  // apb side

  sync_2ff u_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (request),
    .q     (request_apb)
  );

  // the acknowledge follows the synchronized request a cycle later
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_apb;
    end
  end

  // held is stable while the request is up, so it is sampled with no
  // synchronizer of its own
  assign deliver = request_apb && !ack;
  assign apb_events = deliver ? held : '0;

endmodule
