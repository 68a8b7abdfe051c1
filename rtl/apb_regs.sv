module apb_regs #(
  parameter int NEIGHBORS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [11:0]                     paddr,
  input  logic [31:0]                     pwdata,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,
  output logic [remosaic_pkg::CFG_W-1:0]  stage_cfg,
  output logic                            commit,
  input  logic                            commit_busy,
  input  logic                            loaded,
  input  logic [remosaic_pkg::FLAG_W-1:0] flag_events
);

  import remosaic_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h524D_0001;
  localparam logic HIGHLIGHT_RECOVERY = 1'b1;
  localparam logic [3:0] METAL_REVISION = 4'd2;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_BUILD = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_FLAGS = 10'h005;
  localparam logic [9:0] ADDR_GAIN_R = 10'h008;
  localparam logic [9:0] ADDR_GAIN_G = 10'h009;
  localparam logic [9:0] ADDR_GAIN_B = 10'h00A;
  localparam logic [9:0] ADDR_NOISE = 10'h00C;
  localparam logic [9:0] ADDR_BLEND = 10'h00D;
  localparam logic [9:0] ADDR_WTABLE0 = 10'h010;
  localparam logic [9:0] ADDR_WTABLE1 = 10'h011;

  logic              psel_q;
  logic              penable_q;
  logic              pwrite_q;
  logic [9:0]        word_q;
  logic [31:0]       pwdata_q;
  logic              access;
  logic              write_access;
  logic [31:0]       read_data;
  logic              error;
  logic [FLAG_W-1:0] flags;
  logic [FLAG_W-1:0] flags_clear;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
    end
  end

  // The other registers of the bus side are clocked only from a setup phase
  // to the cycle after the access, which clears the response, so that the
  // APB clock does not reach them between accesses. The gate is also open in
  // reset, because a two-state simulation starts with the reset low and
  // gives its registers no falling edge to reset on.
  logic bus_enable;
  logic bus_clk;

  assign bus_enable = psel || psel_q || !rst_n;

  clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (test_enable),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    pwrite_q <= pwrite;
    word_q <= paddr[11:2];
    pwdata_q <= pwdata;
  end

  // The setup phase is seen a cycle late, in the first access cycle. The
  // access is done at the end of that cycle and completes in the next one,
  // which gives exactly one wait state.
  assign access = psel_q && !penable_q;
  assign write_access = access && pwrite_q;

  // read mux and error decode
  always_comb begin
    read_data = '0;
    error = 1'b0;
    case (word_q)
      ADDR_ID: begin
        read_data = ID_VALUE;
        error = pwrite_q;
      end
      ADDR_BUILD: begin
        read_data[3:0] = 4'(NEIGHBORS);
        read_data[8] = HIGHLIGHT_RECOVERY;
        read_data[15:12] = METAL_REVISION;
        error = pwrite_q;
      end
      ADDR_CTRL: begin
        read_data[0] = stage_cfg[CFG_ENABLE];
        read_data[1] = stage_cfg[CFG_MOTION_EN];
      end
      ADDR_COMMIT: begin
        error = pwrite_q && pwdata_q[0] && commit_busy;
      end
      ADDR_STATUS: begin
        read_data[0] = commit_busy;
        read_data[1] = loaded;
        error = pwrite_q;
      end
      ADDR_FLAGS: begin
        read_data[FLAG_W-1:0] = flags;
      end
      ADDR_GAIN_R: begin
        read_data[11:0] = stage_cfg[CFG_GAIN_R +: 12];
      end
      ADDR_GAIN_G: begin
        read_data[11:0] = stage_cfg[CFG_GAIN_G +: 12];
      end
      ADDR_GAIN_B: begin
        read_data[11:0] = stage_cfg[CFG_GAIN_B +: 12];
      end
      ADDR_NOISE: begin
        read_data[7:0] = stage_cfg[CFG_NOISE_GAIN +: 8];
        read_data[27:16] = stage_cfg[CFG_NOISE_OFFSET +: 12];
      end
      ADDR_BLEND: begin
        read_data[3:0] = stage_cfg[CFG_ALPHA +: 4];
        read_data[10:8] = stage_cfg[CFG_WSHIFT +: 3];
      end
      ADDR_WTABLE0: begin
        read_data = stage_cfg[CFG_WTABLE +: 32];
      end
      ADDR_WTABLE1: begin
        read_data = stage_cfg[CFG_WTABLE + 32 +: 32];
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  // response
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access;
      pslverr <= access && error;
      prdata <= (access && !pwrite_q) ? read_data : '0;
    end
  end

  // staging set
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_cfg <= CFG_DEFAULT;
    end else if (write_access) begin
      case (word_q)
        ADDR_CTRL: begin
          stage_cfg[CFG_ENABLE] <= pwdata_q[0];
          stage_cfg[CFG_MOTION_EN] <= pwdata_q[1];
        end
        ADDR_GAIN_R: begin
          stage_cfg[CFG_GAIN_R +: 12] <= pwdata_q[11:0];
        end
        ADDR_GAIN_G: begin
          stage_cfg[CFG_GAIN_G +: 12] <= pwdata_q[11:0];
        end
        ADDR_GAIN_B: begin
          stage_cfg[CFG_GAIN_B +: 12] <= pwdata_q[11:0];
        end
        ADDR_NOISE: begin
          stage_cfg[CFG_NOISE_GAIN +: 8] <= pwdata_q[7:0];
          stage_cfg[CFG_NOISE_OFFSET +: 12] <= pwdata_q[27:16];
        end
        ADDR_BLEND: begin
          stage_cfg[CFG_ALPHA +: 4] <= pwdata_q[3:0];
          stage_cfg[CFG_WSHIFT +: 3] <= pwdata_q[10:8];
        end
        ADDR_WTABLE0: begin
          stage_cfg[CFG_WTABLE +: 32] <= pwdata_q;
        end
        ADDR_WTABLE1: begin
          stage_cfg[CFG_WTABLE + 32 +: 32] <= pwdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  // commit, refused while a handshake is open
  assign commit = write_access && (word_q == ADDR_COMMIT) && pwdata_q[0] && !commit_busy;

  // sticky flags
  assign flags_clear = (write_access && (word_q == ADDR_FLAGS)) ? pwdata_q[FLAG_W-1:0] : '0;

  // an event in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flag_events;
    end
  end

endmodule
