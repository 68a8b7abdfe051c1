module sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_gate,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_gate,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // port clocks
  logic write_clk;
  logic read_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wr_gate),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (rd_gate),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  logic [31:0] macro_dout;

  // port 0 writes only, so its read data stay open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // Read data arrive after the falling edge: capture with no logic in front.
  // The macro holds them while its port clock is stopped, so the capture
  // register stays on the unit clock.
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

  // A port selected at an edge that its gate does not pass loses the access,
  // and a port whose gate stops after an access stays in it.
  logic write_taken;
  logic read_taken;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      assert (wr_gate)
        else $error("sram_512x32: write with the port gate closed");
    end
    if (rd_en) begin
      assert (rd_gate)
        else $error("sram_512x32: read with the port gate closed");
    end
    if (write_taken) begin
      assert (wr_gate)
        else $error("sram_512x32: write port stopped in an access");
    end
    if (read_taken) begin
      assert (rd_gate)
        else $error("sram_512x32: read port stopped in an access");
    end
    write_taken <= wr_en;
    read_taken <= rd_en;
  end

  // the macro returns undefined data for a read and a write of one word
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr)
        else $error("sram_512x32: read and write of one address");
    end
  end

endmodule
