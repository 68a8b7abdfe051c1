module config_sync (
  input  logic                           apb_clk,
  input  logic                           apb_rst_n,
  input  logic [remosaic_pkg::CFG_W-1:0] stage_cfg,
  input  logic                           commit,
  output logic                           commit_busy,
  output logic                           loaded_apb,
  input  logic                           pix_clk,
  input  logic                           pix_rst_n,
  input  logic                           load,
  output logic [remosaic_pkg::CFG_W-1:0] shadow_cfg,
  output logic                           loaded,
  input  logic                           test_enable
);

  import remosaic_pkg::*;

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    REQUEST = 2'b01,
    RELEASE = 2'b10
  } state_t;

  state_t           state;
  logic             request;
  logic             accept;
  logic             committed;
  logic [1:0]       ack_valid;
  logic             ack_apb;
  logic [CFG_W-1:0] transfer_cfg;
  logic             request_pix;
  logic             ack;
  logic             take;
  logic             transfer_clk;
  logic             shadow_clk;

  // apb side

  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_apb)
  );

  sync_2ff u_loaded_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (loaded),
    .q     (loaded_apb)
  );

  // The acknowledge synchronizer reads 0 for two cycles after an APB reset.
  // RELEASE is held until it carries a real sample, so a new request never
  // meets the acknowledge of the old one.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= {ack_valid[0], 1'b1};
    end
  end

  assign accept = commit && (state == IDLE);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= RELEASE;
    end else begin
      case (state)
        IDLE: begin
          if (accept || (committed && !loaded_apb)) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_apb) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (ack_valid[1] && !ack_apb) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  // enables the reload after a pixel reset
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      committed <= 1'b0;
    end else if (accept) begin
      committed <= 1'b1;
    end
  end

  // the transfer set is clocked only when a commit is accepted
  clock_gate u_gate_transfer (
    .clk         (apb_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_cfg <= stage_cfg;
  end

  // the request is a state bit, so no logic sits before its synchronizer
  assign request = state[0];
  assign commit_busy = (state != IDLE);

  // pixel side

  sync_2ff u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_pix)
  );

  assign take = load && request_pix && !ack;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!request_pix) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end
  end

  // The shadow set is clocked only when it takes the transfer set, and in
  // reset, as the bus registers of the APB side are.
  logic shadow_enable;

  assign shadow_enable = take || !pix_rst_n;

  clock_gate u_gate_shadow (
    .clk         (pix_clk),
    .enable      (shadow_enable),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  // transfer_cfg is held from the request to the acknowledge, so it is
  // sampled here with no synchronizer of its own
  always_ff @(posedge shadow_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow_cfg <= CFG_DEFAULT;
    end else begin
      shadow_cfg <= transfer_cfg;
    end
  end

endmodule
