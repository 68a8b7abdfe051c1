module line_buffer (
  input  logic           clk,
  input  logic           wr_clk,
  input  logic           rd_clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           wr_valid,
  input  logic [9:0]     wr_pair,
  input  logic [1:0]     wr_slot,
  input  logic [47:0]    wr_bins,
  input  logic           rd_valid,
  input  logic           rd_ahead,
  input  logic [9:0]     rd_pair,
  input  logic [9:0]     rd_next,
  output logic [4*48-1:0] rd_bins
);

  logic [9:0]  wr_word;
  logic [8:0]  wr_addr_even;
  logic [8:0]  wr_addr_odd;
  logic [15:0] wr_held;
  logic [31:0] wr_low;
  logic [31:0] wr_high;
  logic [1:0]  macro_wr_en;
  logic [3:0]  slot_wr_en;
  logic [31:0] mem_wr_data [2];
  logic [7:0]  stage_wr_next;
  logic [7:0]  stage_wr_en;
  logic [7:0]  wr_gate;
  logic [7:0]  rd_gate;
  logic [8:0]  stage_addr_even;
  logic [8:0]  stage_addr_odd;
  logic [31:0] stage_data [2];

  logic [9:0]  rd_word;
  logic [9:0]  next_word;
  logic        address_clk;
  logic [8:0]  rd_addr_even;
  logic [8:0]  rd_addr_odd;
  logic [1:0]  rd_valid_pipe;
  logic [1:0]  rd_select_1;
  logic [1:0]  rd_select_2;
  logic [31:0] mem_rd_data [4][2];
  logic [63:0] rd_bits [4];

  // first word touched by a pair is floor(3p/2)
  assign wr_word = wr_pair + {1'b0, wr_pair[9:1]};
  assign wr_addr_even = wr_word[9:1] + {8'd0, wr_word[0]};
  assign wr_addr_odd = wr_word[9:1];

  // top 16 bits of an even pair wait for the next pair
  always_ff @(posedge wr_clk) begin
    if (wr_valid && !wr_pair[0]) begin
      wr_held <= wr_bins[47:32];
    end
  end

  // write word assembly
  assign wr_low = wr_pair[0] ? {wr_bins[15:0], wr_held} : wr_bins[31:0];
  assign wr_high = wr_bins[47:16];

  // an even pair completes one word, an odd pair two
  assign macro_wr_en[0] = wr_pair[0] || !wr_word[0];
  assign macro_wr_en[1] = wr_pair[0] || wr_word[0];
  assign mem_wr_data[0] = wr_word[0] ? wr_high : wr_low;
  assign mem_wr_data[1] = wr_word[0] ? wr_low : wr_high;

  always_comb begin
    slot_wr_en = '0;
    slot_wr_en[wr_slot] = wr_valid;
  end

  // The write port is registered once more, so that the address adders and the
  // wires to the far corner macros fall in separate cycles. Writes trail the
  // reads of the same slot by at least four words, so the extra cycle is free.
  // The staged enables are the selects of the next edge, so they run on the
  // free clock, and each gate passes that edge and the one after it.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      stage_wr_next[2*slot] = slot_wr_en[slot] && macro_wr_en[0];
      stage_wr_next[2*slot+1] = slot_wr_en[slot] && macro_wr_en[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr_en <= '0;
      wr_gate <= '1;
    end else begin
      stage_wr_en <= stage_wr_next;
      wr_gate <= stage_wr_next | stage_wr_en;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      stage_addr_even <= wr_addr_even;
      stage_addr_odd <= wr_addr_odd;
      stage_data[0] <= mem_wr_data[0];
      stage_data[1] <= mem_wr_data[1];
    end
  end

  // read port gate enables for the next edge and the one after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gate <= '1;
    end else begin
      rd_gate <= {8{rd_ahead || rd_valid}};
    end
  end

  // read addresses
  // The addresses are formed a cycle ahead and registered, so that the adders
  // and the wires to the far corner macros fall in separate cycles. The gate
  // passes exactly the edges that start a read cycle, which the port gates and
  // the back gate do not all pass.
  assign rd_word = rd_pair + {1'b0, rd_pair[9:1]};
  assign next_word = rd_next + {1'b0, rd_next[9:1]};

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (rd_ahead),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    rd_addr_even <= next_word[9:1] + {8'd0, next_word[0]};
    rd_addr_odd <= next_word[9:1];
  end

  // the registers hold the addresses of the pair that is read
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      assert (rd_addr_even == rd_word[9:1] + {8'd0, rd_word[0]} && rd_addr_odd == rd_word[9:1])
        else $error("line_buffer: read address registers out of step");
    end
  end

  // slot 0
  sram_512x32 u_lb_mem0_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[0]),
    .wr_en       (stage_wr_en[0]),
    .wr_addr     (stage_addr_even),
    .wr_data     (stage_data[0]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[0]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_even),
    .rd_data     (mem_rd_data[0][0])
  );

  sram_512x32 u_lb_mem0_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[1]),
    .wr_en       (stage_wr_en[1]),
    .wr_addr     (stage_addr_odd),
    .wr_data     (stage_data[1]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[1]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_odd),
    .rd_data     (mem_rd_data[0][1])
  );

  // slot 1
  sram_512x32 u_lb_mem1_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[2]),
    .wr_en       (stage_wr_en[2]),
    .wr_addr     (stage_addr_even),
    .wr_data     (stage_data[0]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[2]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_even),
    .rd_data     (mem_rd_data[1][0])
  );

  sram_512x32 u_lb_mem1_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[3]),
    .wr_en       (stage_wr_en[3]),
    .wr_addr     (stage_addr_odd),
    .wr_data     (stage_data[1]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[3]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_odd),
    .rd_data     (mem_rd_data[1][1])
  );

  // slot 2
  sram_512x32 u_lb_mem2_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[4]),
    .wr_en       (stage_wr_en[4]),
    .wr_addr     (stage_addr_even),
    .wr_data     (stage_data[0]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[4]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_even),
    .rd_data     (mem_rd_data[2][0])
  );

  sram_512x32 u_lb_mem2_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[5]),
    .wr_en       (stage_wr_en[5]),
    .wr_addr     (stage_addr_odd),
    .wr_data     (stage_data[1]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[5]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_odd),
    .rd_data     (mem_rd_data[2][1])
  );

  // slot 3
  sram_512x32 u_lb_mem3_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[6]),
    .wr_en       (stage_wr_en[6]),
    .wr_addr     (stage_addr_even),
    .wr_data     (stage_data[0]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[6]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_even),
    .rd_data     (mem_rd_data[3][0])
  );

  sram_512x32 u_lb_mem3_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[7]),
    .wr_en       (stage_wr_en[7]),
    .wr_addr     (stage_addr_odd),
    .wr_data     (stage_data[1]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[7]),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr_odd),
    .rd_data     (mem_rd_data[3][1])
  );

  // read pipeline
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_pipe <= '0;
    end else begin
      rd_valid_pipe <= {rd_valid_pipe[0], rd_valid};
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_select_1 <= {rd_word[0], rd_pair[0]};
    rd_select_2 <= rd_select_1;
  end

  // unpack
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rd_select_2[1]) begin
        rd_bits[slot] = {mem_rd_data[slot][0], mem_rd_data[slot][1]};
      end else begin
        rd_bits[slot] = {mem_rd_data[slot][1], mem_rd_data[slot][0]};
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_valid_pipe[1]) begin
      for (int slot = 0; slot < 4; slot++) begin
        rd_bins[slot*48 +: 48] <= rd_select_2[0] ? rd_bits[slot][63:16] : rd_bits[slot][47:0];
      end
    end
  end

endmodule
