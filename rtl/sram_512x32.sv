module sram_512x32 (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // port 0 writes only, so its read data stay open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // read data arrive after the falling edge: capture with no logic in front
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

  // the macro returns undefined data for a read and a write of one word
  always_ff @(posedge rd_clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr)
        else $error("sram_512x32: read and write of one address");
    end
  end

endmodule
