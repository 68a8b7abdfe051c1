module raw_row_buffer (
  input  logic        clk,
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_ahead,
  input  logic        rd_ahead,
  input  logic [9:0]  beat_ahead,
  input  logic        wr_valid,
  input  logic [9:0]  wr_beat,
  input  logic [39:0] wr_data,
  input  logic        rd_valid,
  input  logic [9:0]  rd_beat,
  output logic [39:0] rd_data
);

  logic [9:0]  wr_word;
  logic [9:0]  ahead_word;
  logic        address_clk;
  logic [8:0]  addr_even;
  logic [8:0]  addr_odd;
  logic [23:0] wr_held;
  logic [63:0] wr_bits;
  logic [31:0] wr_low;
  logic [31:0] wr_high;
  logic [1:0]  mem_wr_en;
  logic [1:0]  wr_gate;
  logic [1:0]  rd_gate;
  logic [31:0] mem_wr_data [2];

  logic [9:0]  rd_word;
  logic [1:0]  rd_valid_pipe;
  logic [2:0]  rd_select_1;
  logic [2:0]  rd_select_2;
  logic [31:0] mem_rd_data [2];
  logic [63:0] rd_bits;

  // A beat writes the words whose last bit it carries: the last beat of a
  // group of four completes two words, every other beat one.
  function automatic logic [1:0] word_writes(input logic valid, input logic [9:0] beat);
    logic [9:0] word;
    word = beat + {2'b00, beat[9:2]};
    word_writes[0] = valid && ((&beat[1:0]) || !word[0]);
    word_writes[1] = valid && ((&beat[1:0]) || word[0]);
  endfunction

  // first word touched by a beat is floor(5b/4)
  assign wr_word = wr_beat + {2'b00, wr_beat[9:2]};

  // Both ports take the addresses of the next cycle's beat, formed a cycle
  // ahead and registered, so that the adders and the wires to the far corner
  // macros fall in separate cycles. A row either writes or reads, so one pair
  // of registers serves both ports.
  assign ahead_word = beat_ahead + {2'b00, beat_ahead[9:2]};

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (wr_ahead || rd_ahead),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_even <= ahead_word[9:1] + {8'd0, ahead_word[0]};
    addr_odd <= ahead_word[9:1];
  end

  // the registers hold the addresses of the beat that is written or read
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      assert (addr_even == wr_word[9:1] + {8'd0, wr_word[0]} && addr_odd == wr_word[9:1])
        else $error("raw_row_buffer: write address registers out of step");
    end
    if (rd_valid) begin
      assert (addr_even == rd_word[9:1] + {8'd0, rd_word[0]} && addr_odd == rd_word[9:1])
        else $error("raw_row_buffer: read address registers out of step");
    end
  end

  // bits of the previous beat that spill into the next word
  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      wr_held <= wr_data[39:16];
    end
  end

  // write word assembly
  assign wr_bits = {wr_data, wr_held};
  assign wr_low = wr_bits[{1'b0, ~wr_beat[1:0], 3'b000} +: 32];
  assign wr_high = wr_data[39:8];

  assign mem_wr_en = word_writes(wr_valid, wr_beat);
  assign mem_wr_data[0] = wr_word[0] ? wr_high : wr_low;
  assign mem_wr_data[1] = wr_word[0] ? wr_low : wr_high;

  // read word, for the unpack selects
  assign rd_word = rd_beat + {2'b00, rd_beat[9:2]};

  // Port gate enables for the next edge. A macro works in the low half of
  // its clock, and a gate stops the clock low, so each gate also passes the
  // edge after an access, which ends it with the port deselected. In reset
  // the gates stay open with every select low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gate <= '1;
      rd_gate <= '1;
    end else begin
      wr_gate <= word_writes(wr_ahead, beat_ahead) | mem_wr_en;
      rd_gate <= {2{rd_ahead || rd_valid}};
    end
  end

  // macros
  sram_512x32 u_raw_mem0 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[0]),
    .wr_en       (mem_wr_en[0]),
    .wr_addr     (addr_even),
    .wr_data     (mem_wr_data[0]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[0]),
    .rd_en       (rd_valid),
    .rd_addr     (addr_even),
    .rd_data     (mem_rd_data[0])
  );

  sram_512x32 u_raw_mem1 (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_gate     (wr_gate[1]),
    .wr_en       (mem_wr_en[1]),
    .wr_addr     (addr_odd),
    .wr_data     (mem_wr_data[1]),
    .rd_clk      (rd_clk),
    .rd_gate     (rd_gate[1]),
    .rd_en       (rd_valid),
    .rd_addr     (addr_odd),
    .rd_data     (mem_rd_data[1])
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
    rd_select_1 <= {rd_word[0], rd_beat[1:0]};
    rd_select_2 <= rd_select_1;
  end

  // unpack
  assign rd_bits = rd_select_2[2] ? {mem_rd_data[0], mem_rd_data[1]} : {mem_rd_data[1], mem_rd_data[0]};

  always_ff @(posedge rd_clk) begin
    if (rd_valid_pipe[1]) begin
      rd_data <= rd_bits[{1'b0, rd_select_2[1:0], 3'b000} +: 40];
    end
  end

endmodule
