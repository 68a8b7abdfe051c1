`timescale 1ns/1ps

module reset_x_tb #(
  parameter int NEIGHBORS = 0
);

  localparam realtime PIX_PERIOD = 10.0;
  localparam realtime APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 3;
  localparam int WATCH_CYCLES = 16;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        rdo_valid = 1'b0;
  logic        rdo_frame = 1'b0;
  logic        rdo_line = 1'b0;
  logic [39:0] rdo_data = '0;
  wire         bay_valid;
  wire         bay_frame;
  wire         bay_line;
  wire  [23:0] bay_data;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // the netlist has no parameters, so the RTL alone is given NEIGHBORS
  if (NEIGHBORS > 0) begin : rtl
    remosaic #(.NEIGHBORS(NEIGHBORS)) dut (.*);
  end else begin : netlist
    remosaic dut (.*);
  end

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  int failures = 0;
  bit reported [2][8];

  // With every input idle, every output is 0 by the interface. Each output is
  // reported once a phase, when it is first seen unknown or at 1.
  function automatic void look(bit released, int index, string name, logic [31:0] value, int width);
    string bits = "";
    bit unknown = 1'b0;
    bit high = 1'b0;
    logic sample;
    for (int i = width - 1; i >= 0; i--) begin
      sample = value[i];
      unknown |= $isunknown(sample);
      high |= sample === 1'b1;
      bits = {bits, $sformatf("%b", sample)};
    end
    if ((unknown || high) && !reported[released][index]) begin
      reported[released][index] = 1'b1;
      failures++;
      $display("%s %s %s at %.1f ns: %0d'b%s", name, unknown ? "unknown" : "not 0",
               released ? "after release" : "in reset", $realtime, width, bits);
    end
  endfunction

  function automatic void look_pix(bit released);
    look(released, 0, "bay_valid", bay_valid, 1);
    look(released, 1, "bay_frame", bay_frame, 1);
    look(released, 2, "bay_line", bay_line, 1);
    look(released, 3, "bay_data", bay_data, 24);
    look(released, 7, "scan_out", scan_out, 8);
  endfunction

  function automatic void look_apb(bit released);
    look(released, 4, "apb_pready", apb_pready, 1);
    look(released, 5, "apb_pslverr", apb_pslverr, 1);
    look(released, 6, "apb_prdata", apb_prdata, 32);
    look(released, 7, "scan_out", scan_out, 8);
  endfunction

  initial begin
    // reset with both clocks running
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge pix_clk) look_pix(1'b0);
    @(negedge apb_clk) look_apb(1'b0);

    // release away from the rising edges, then let both synchronizers finish
    fork
      begin
        @(negedge pix_clk) pix_rst_n = 1'b1;
        repeat (RELEASE_CYCLES) @(posedge pix_clk);
      end
      begin
        @(negedge apb_clk) apb_rst_n = 1'b1;
        repeat (RELEASE_CYCLES) @(posedge apb_clk);
      end
    join

    // every output sampled between its own clock's edges
    fork
      repeat (WATCH_CYCLES) @(negedge pix_clk) look_pix(1'b1);
      repeat (WATCH_CYCLES) @(negedge apb_clk) look_apb(1'b1);
    join

    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
