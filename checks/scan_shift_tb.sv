`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam realtime PERIOD = 40.0;

  // every flop is passed by at least one whole chain length of known data
  localparam int CYCLES = 2 * LONGEST_CHAIN + 32;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        rdo_valid = 1'b0;
  logic        rdo_frame = 1'b0;
  logic        rdo_line = 1'b0;
  logic [39:0] rdo_data = '0;
  wire         bay_valid;
  wire         bay_frame;
  wire         bay_line;
  wire  [23:0] bay_data;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  remosaic dut (.*);

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) pix_clk = ~pix_clk;
  always #(PERIOD / 2) apb_clk = ~apb_clk;

  // one 32-bit Galois LFSR a chain, each from its own seed
  bit [31:0] lfsr [CHAINS];
  bit   [CYCLES:0] stream [CHAINS];
  logic [CYCLES:0] seen [CHAINS];

  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'd0);
    return out;
  endfunction

  // delay after which scan_out[chain] repeats scan_in[source], or -1
  function automatic int follows(int chain, int source);
    bit same;
    for (int delay = 1; delay <= CYCLES / 2; delay++) begin
      same = 1'b1;
      for (int cycle = delay; cycle <= CYCLES && same; cycle++)
        same = seen[chain][cycle] === logic'(stream[source][cycle - delay + 1]);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  // After edge n the last of L flops holds the bit driven before edge n - L + 1.
  function automatic bit check_chain(int chain);
    int length = chain_length(chain);
    int wrong = 0;
    int unknown = 0;
    int samples = 0;
    string found = "";
    logic sample;

    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      sample = seen[chain][cycle];
      samples++;
      if ($isunknown(sample))
        unknown++;
      else if (sample !== stream[chain][cycle - length + 1])
        wrong++;
    end
    if (length > 0 && wrong == 0 && unknown == 0) begin
      $display("chain %0d  %4d flops  pass", chain, length);
      return 1'b1;
    end

    for (int source = 0; source < CHAINS; source++) begin
      int delay = follows(chain, source);
      if (delay > 0)
        found = $sformatf(", scan_out[%0d] repeats scan_in[%0d] after %0d cycles", chain, source, delay);
    end
    $display("chain %0d  %4d flops  FAIL (%0d of %0d samples wrong, %0d unknown%s)",
             chain, length, wrong, samples, unknown, found);
    return 1'b0;
  endfunction

  initial begin
    int failures;
    int on_chains;

    foreach (lfsr[chain])
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    // shift: drive before each rising edge, sample half a period after it
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][cycle] = next_bit(chain);
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge pix_clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    failures = 0;
    on_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      on_chains += chain_length(chain);
      if (!check_chain(chain))
        failures++;
    end
    if (on_chains != SCAN_FLOPS) begin
      $display("%0d of %0d scan flip-flops on the chains", on_chains, SCAN_FLOPS);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
