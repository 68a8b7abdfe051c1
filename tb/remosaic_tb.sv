`timescale 1ns/1ps

interface remosaic_tb_if;
  logic pix_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic rdo_valid = 1'b0;
  logic rdo_frame = 1'b0;
  logic rdo_line = 1'b0;
  logic [39:0] rdo_data = '0;
  logic bay_valid;
  logic bay_frame;
  logic bay_line;
  logic [23:0] bay_data;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // clocks held low while set
  bit pix_clock_stop = 1'b0;
  bit apb_clock_stop = 1'b0;

  int pix_cycle = 0;

  always @(posedge pix_clk)
    pix_cycle <= pix_cycle + 1;

  // Expected pready, high in the second access cycle of a transfer whose setup phase was sampled out of reset.
  // The domain stays in reset through its second edge after the pin rises, except in test mode, where it leaves
  // reset with the pin.
  int apb_release_edges = 0;
  bit setup_seen = 1'b0;
  bit expect_ready = 1'b0;

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_release_edges <= 0;
      setup_seen <= 1'b0;
      expect_ready <= 1'b0;
    end else begin
      if (apb_release_edges < 2)
        apb_release_edges <= apb_release_edges + 1;
      if (apb_release_edges < 2 && !test_mode) begin
        setup_seen <= 1'b0;
        expect_ready <= 1'b0;
      end else begin
        setup_seen <= apb_psel && !apb_penable;
        expect_ready <= setup_seen;
      end
    end
  end
endinterface

package remosaic_tb_pkg;
  import remosaic_model_pkg::*;

  localparam int RAW_COLUMNS = 2560;
  localparam int BIN_COLUMNS = 1280;
  localparam int ROW_BEATS = 640;
  localparam int LATENCY = 34;
  localparam int BASE_LATENCY = 28;
  localparam int MIN_BLANKING = 1320;
  localparam int MAX_ROWS = 1440;
  localparam int FULL_SCALE = 1023;
  localparam int CLIP_LEVEL = MODEL_CLIP_LEVEL;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_BUILD = 12'h004;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h00C;
  localparam bit [11:0] ADDR_STATUS = 12'h010;
  localparam bit [11:0] ADDR_FLAGS = 12'h014;
  localparam bit [11:0] ADDR_GAIN_R = 12'h020;
  localparam bit [11:0] ADDR_GAIN_G = 12'h024;
  localparam bit [11:0] ADDR_GAIN_B = 12'h028;
  localparam bit [11:0] ADDR_NOISE = 12'h030;
  localparam bit [11:0] ADDR_BLEND = 12'h034;
  localparam bit [11:0] ADDR_WTABLE0 = 12'h040;
  localparam bit [11:0] ADDR_WTABLE1 = 12'h044;
  localparam bit [31:0] ID_VALUE = 32'h524D0001;
  localparam int BUILD_HIGHLIGHT = 8;
  localparam int BUILD_METAL = 12;

  localparam int FLAG_SHORT_ROW = 0;
  localparam int FLAG_LONG_ROW = 1;
  localparam int FLAG_LINE_IN_ROW = 2;
  localparam int FLAG_VALID_OUTSIDE = 3;
  localparam int FLAG_LINE_OUTSIDE = 4;
  localparam int FLAG_FRAME_IN_ROW = 5;
  localparam int FLAG_MISSING_END = 6;
  localparam int FLAG_ODD_ROWS = 7;
  localparam int FLAG_SHORT_FRAME = 8;
  localparam int FLAG_FRAME_DROPPED = 9;

  localparam bit [1:0] STATUS_IDLE = 2'b00;
  localparam bit [1:0] STATUS_PENDING = 2'b01;
  localparam bit [1:0] STATUS_LOADED = 2'b10;
  localparam bit [1:0] STATUS_BOTH = 2'b11;

  // one frame of readout and the Bayer output it should give
  class frame_rec;
    string name;
    int rows;
    int hb;
    int lead;
    int gap;
    int tail;
    bit accept;
    bit check_values;
    bit check_latency;
    bit has_b;
    int defect;
    int defect_row;
    int defect_beat;
    int pixels[];
    int expect_a[];
    int expect_b[];
    int start_pin;
    int end_pin;
    real start_time;
    int row_pin[$];
    real row_time[$];
    int out_start[$];
    bit match_a;
    bit match_b;
    string miss_a;
    string miss_b;

    function new(string frame_name, int raw_rows);
      name = frame_name;
      rows = raw_rows;
      hb = raw_rows / 2;
      lead = 4;
      gap = 0;
      tail = 0;
      accept = 1'b1;
      check_values = 1'b0;
      check_latency = 1'b1;
      has_b = 1'b0;
      defect = -1;
      defect_row = 0;
      defect_beat = 0;
      pixels = new[raw_rows * RAW_COLUMNS];
      start_pin = -1;
      end_pin = -1;
      start_time = 0.0;
      match_a = 1'b1;
      match_b = 1'b1;
      miss_a = "";
      miss_b = "";
    endfunction
  endclass

  // Tasks are kept in a class because Verilator inlines module tasks with timing at every call, which made the
  // bench take half an hour to compile.
  class remosaic_bench;
    virtual remosaic_tb_if vif;

    // run state
    real pix_period = 12.121;
    string test_name = "";
    int cases_left = 1;
    int seed = 1;
    int max_errors = 10;
    int errors = 0;
    int neighbors = 8;
    bit idle_junk = 1'b1;
    bit monitor_on = 1'b0;
    bit [31:0] rng = 32'h2545F491;

    // +revision=base expects the base revision's latency and BUILD, and +recovery=0 gives the model the base rule,
    // so that the base RTL can be run against the same cases. +metal=N expects the metal revision N in BUILD.
    int latency = LATENCY;
    bit highlight_build = 1'b1;
    int metal_revision = MODEL_METAL_REVISION;
    bit recovery = 1'b1;

    // the flush must be out within the minimum blanking plus the pipeline
    function int flush_start_limit();
      return MIN_BLANKING - 2 * ROW_BEATS + latency;
    endfunction

    // reporting
    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR at %0.1f ns (pixel cycle %0d): %s", $realtime, vif.pix_cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
      end
    endfunction

    function int unsigned rand32();
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      return rng;
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function int clip10(int value);
      if (value < 0)
        return 0;
      if (value > 1023)
        return 1023;
      return value;
    endfunction

    // Bayer monitor
    frame_rec monitor_queue[$];
    frame_rec monitor_frame = null;
    bit monitor_previous_frame = 1'b0;
    bit monitor_in_row = 1'b0;
    bit monitor_stray = 1'b0;
    int monitor_row = 0;
    int monitor_beat = 0;
    int monitor_last_beat = -1;
    int compared = 0;

    function void monitor_clear();
      monitor_queue.delete();
      monitor_frame = null;
      monitor_previous_frame = 1'b0;
      monitor_in_row = 1'b0;
      monitor_stray = 1'b0;
      monitor_row = 0;
      monitor_beat = 0;
    endfunction

    function void compare_pixel(frame_rec f, int column, int seen);
      int index;
      index = monitor_row * BIN_COLUMNS + column;
      compared++;
      if (!f.has_b) begin
        if (seen != f.expect_a[index])
          fail($sformatf("%s: row %0d column %0d is %0d, expected %0d", f.name, monitor_row, column, seen,
                         f.expect_a[index]));
      end else begin
        if (f.match_a && seen != f.expect_a[index]) begin
          f.match_a = 1'b0;
          f.miss_a = $sformatf("row %0d column %0d is %0d, old set gives %0d", monitor_row, column, seen,
                               f.expect_a[index]);
        end
        if (f.match_b && seen != f.expect_b[index]) begin
          f.match_b = 1'b0;
          f.miss_b = $sformatf("row %0d column %0d is %0d, new set gives %0d", monitor_row, column, seen,
                               f.expect_b[index]);
        end
      end
    endfunction

    function void row_start_check(frame_rec f);
      int expected;
      f.out_start.push_back(vif.pix_cycle);
      if (!f.check_latency)
        return;
      if (monitor_row <= f.hb - 3) begin
        if (f.row_pin.size() <= 2 * monitor_row + 5)
          fail($sformatf("%s: output row %0d starts before raw row %0d", f.name, monitor_row, 2 * monitor_row + 5));
        else begin
          expected = f.row_pin[2 * monitor_row + 5] + latency;
          if (vif.pix_cycle != expected)
            fail($sformatf("%s: output row %0d starts in cycle %0d, expected %0d", f.name, monitor_row, vif.pix_cycle,
                           expected));
        end
      end else if (monitor_row == f.hb - 2 || monitor_row == 0) begin
        if (f.end_pin < 0)
          fail($sformatf("%s: flush row %0d starts before the frame end", f.name, monitor_row));
        else if (vif.pix_cycle <= f.end_pin || vif.pix_cycle > f.end_pin + flush_start_limit())
          fail($sformatf("%s: flush row %0d starts %0d cycles after the frame end", f.name, monitor_row,
                         vif.pix_cycle - f.end_pin));
      end else if (monitor_row == f.hb - 1) begin
        if (vif.pix_cycle != f.out_start[monitor_row - 1] + ROW_BEATS)
          fail($sformatf("%s: last row starts %0d cycles after the one before", f.name,
                         vif.pix_cycle - f.out_start[monitor_row - 1]));
      end
    endfunction

    function void frame_end_check(frame_rec f);
      if (monitor_row != f.hb || monitor_in_row)
        fail($sformatf("%s: bay_frame fell after %0d rows and %0d beats, expected %0d rows", f.name, monitor_row,
                       monitor_beat, f.hb));
      else if (monitor_last_beat != vif.pix_cycle - 1)
        fail($sformatf("%s: bay_frame fell %0d cycles after the last beat", f.name, vif.pix_cycle - monitor_last_beat));
      if (f.has_b && !f.match_a && !f.match_b)
        fail($sformatf("%s: matches neither set (%s; %s)", f.name, f.miss_a, f.miss_b));
    endfunction

    function void bayer_cycle();
      if (!vif.pix_rst_n) begin
        if (vif.bay_valid !== 1'b0 || vif.bay_frame !== 1'b0 || vif.bay_line !== 1'b0 || vif.bay_data !== 24'd0)
          fail("bay outputs not 0 in pixel reset");
        monitor_clear();
        return;
      end

      if (!vif.bay_valid && (vif.bay_line !== 1'b0 || vif.bay_data !== 24'd0))
        fail($sformatf("bay_line %b, bay_data 0x%06h without bay_valid", vif.bay_line, vif.bay_data));
      if (vif.bay_valid && !vif.bay_frame)
        fail("bay_valid outside bay_frame");

      if (vif.bay_frame && !monitor_previous_frame) begin
        if (monitor_queue.size() == 0) begin
          fail("bay_frame rose with no frame expected");
          monitor_stray = 1'b1;
        end else begin
          monitor_frame = monitor_queue.pop_front();
          monitor_row = 0;
          monitor_in_row = 1'b0;
        end
        if (!(vif.bay_valid && vif.bay_line))
          fail("bay_frame rose without the first beat");
      end

      if (!vif.bay_frame && monitor_previous_frame) begin
        if (monitor_frame != null)
          frame_end_check(monitor_frame);
        monitor_frame = null;
        monitor_stray = 1'b0;
        monitor_in_row = 1'b0;
      end

      monitor_previous_frame = vif.bay_frame;
      if (monitor_stray || monitor_frame == null)
        return;

      if (vif.bay_line && vif.bay_valid) begin
        if (monitor_in_row)
          fail($sformatf("%s: bay_line at beat %0d of row %0d", monitor_frame.name, monitor_beat, monitor_row));
        if (monitor_row >= monitor_frame.hb)
          fail($sformatf("%s: row %0d beyond the %0d rows of the frame", monitor_frame.name, monitor_row,
                         monitor_frame.hb));
        monitor_in_row = 1'b1;
        monitor_beat = 0;
        row_start_check(monitor_frame);
      end

      if (monitor_in_row) begin
        if (!vif.bay_valid) begin
          fail($sformatf("%s: gap at beat %0d of row %0d", monitor_frame.name, monitor_beat, monitor_row));
          monitor_in_row = 1'b0;
          monitor_row++;
          return;
        end
        if (monitor_frame.check_values && monitor_row < monitor_frame.hb) begin
          compare_pixel(monitor_frame, 2 * monitor_beat, int'(vif.bay_data[11:0]));
          compare_pixel(monitor_frame, 2 * monitor_beat + 1, int'(vif.bay_data[23:12]));
        end
        monitor_beat++;
        if (monitor_beat == ROW_BEATS) begin
          monitor_in_row = 1'b0;
          monitor_row++;
          monitor_last_beat = vif.pix_cycle;
        end
      end else if (vif.bay_valid) begin
        fail($sformatf("%s: bay_valid between rows after row %0d", monitor_frame.name, monitor_row));
      end else if (vif.bay_frame && monitor_row >= monitor_frame.hb && vif.pix_cycle > monitor_last_beat + 1) begin
        fail($sformatf("%s: bay_frame still high after the last row", monitor_frame.name));
        monitor_stray = 1'b1;
      end
    endfunction

    // readout driver
    function logic [39:0] idle_word();
      return idle_junk ? {8'(rand32()), rand32()} : 40'd0;
    endfunction

    function logic [39:0] beat_data(frame_rec f, int row, int beat);
      int base;
      base = row * RAW_COLUMNS + 4 * beat;
      return {f.pixels[base + 3][9:0], f.pixels[base + 2][9:0], f.pixels[base + 1][9:0], f.pixels[base][9:0]};
    endfunction

    task pix_step(bit frame, bit line, bit valid, logic [39:0] data);
      @(negedge vif.pix_clk);
      vif.rdo_frame = frame;
      vif.rdo_line = line;
      vif.rdo_valid = valid;
      vif.rdo_data = data;
    endtask

    task blank(int cycles);
      repeat (cycles)
        pix_step(1'b0, 1'b0, 1'b0, idle_word());
    endtask

    task play_frame(frame_rec f, int blanking);
      bit frame;
      bit line;
      bit valid;
      logic [39:0] data;

      if (f.accept)
        monitor_queue.push_back(f);

      for (int i = 0; i < f.lead; i++) begin
        valid = (f.defect == FLAG_VALID_OUTSIDE && i == f.defect_beat);
        pix_step(1'b1, 1'b0, valid, idle_word());
        if (i == 0) begin
          f.start_pin = vif.pix_cycle;
          f.start_time = $realtime;
        end
      end

      for (int r = 0; r < f.rows; r++) begin
        for (int b = 0; b < ROW_BEATS; b++) begin
          frame = 1'b1;
          line = (b == 0);
          valid = 1'b1;
          data = beat_data(f, r, b);
          if (f.defect == FLAG_SHORT_ROW && r == f.defect_row && b >= f.defect_beat) begin
            valid = 1'b0;
            data = idle_word();
          end
          if (f.defect == FLAG_LINE_IN_ROW && r == f.defect_row && b == f.defect_beat)
            line = 1'b1;
          if (f.defect == FLAG_FRAME_IN_ROW && r == f.rows - 1 && b >= f.defect_beat)
            frame = 1'b0;
          if (f.defect == FLAG_FRAME_DROPPED && r == f.defect_row && b == f.defect_beat)
            frame = 1'b0;
          pix_step(frame, line, valid, data);
          if (b == 0) begin
            f.row_pin.push_back(vif.pix_cycle);
            f.row_time.push_back($realtime);
            if (r == 0 && f.lead == 0) begin
              f.start_pin = vif.pix_cycle;
              f.start_time = $realtime;
            end
          end
        end
        if (f.defect == FLAG_LONG_ROW && r == f.defect_row)
          pix_step(1'b1, 1'b0, 1'b1, idle_word());
        if (r < f.rows - 1)
          repeat (f.gap)
            pix_step(1'b1, 1'b0, 1'b0, idle_word());
      end

      // a row start beyond the 1,440th without data, then a whole row
      if (f.defect == FLAG_MISSING_END) begin
        pix_step(1'b1, 1'b1, 1'b0, idle_word());
        for (int b = 0; b < ROW_BEATS; b++)
          pix_step(1'b1, b == 0, 1'b1, idle_word());
      end
      repeat (f.tail)
        pix_step(1'b1, 1'b0, 1'b0, idle_word());

      pix_step(1'b0, f.defect == FLAG_LINE_OUTSIDE, 1'b0, idle_word());
      f.end_pin = vif.pix_cycle;
      blank(blanking - 1);
    endtask

    task wait_rows(frame_rec f, int count);
      int guard;
      guard = 0;
      while (f.row_pin.size() < count && guard < 2000000) begin
        @(negedge vif.pix_clk);
        guard++;
      end
    endtask

    task wait_frame_end(frame_rec f);
      int guard;
      guard = 0;
      while (f.end_pin < 0 && guard < 2000000) begin
        @(negedge vif.pix_clk);
        guard++;
      end
    endtask

    task wait_frame_start(frame_rec f);
      int guard;
      guard = 0;
      while (f.start_pin < 0 && guard < 2000000) begin
        @(negedge vif.pix_clk);
        guard++;
      end
    endtask

    task wait_pix_cycle(int cycle);
      while (vif.pix_cycle < cycle)
        @(negedge vif.pix_clk);
    endtask

    task wait_output_done();
      int guard;
      guard = 0;
      while ((monitor_frame != null || monitor_queue.size() != 0) && guard < 8000) begin
        @(negedge vif.pix_clk);
        guard++;
      end
      if (guard >= 8000)
        fail($sformatf("output frame not finished (%0d rows of %s out, %0d frames queued)", monitor_row,
                       monitor_frame == null ? "none" : monitor_frame.name, monitor_queue.size()));
    endtask

    // APB master
    task apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit slverr, input bit hold = 1'b0);
      @(negedge vif.apb_clk);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = addr;
      vif.apb_pwdata = write ? wdata : rand32();
      @(negedge vif.apb_clk);
      vif.apb_penable = 1'b1;
      @(negedge vif.apb_clk);
      rdata = vif.apb_prdata;
      slverr = vif.apb_pslverr;
      if (vif.apb_pready !== 1'b1) begin
        fail($sformatf("no pready for %s of 0x%03h", write ? "write" : "read", addr));
        rdata = '0;
        slverr = 1'b0;
      end
      if (!hold) begin
        @(negedge vif.apb_clk);
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        vif.apb_pwrite = rand32() % 2 == 1;
        vif.apb_paddr = 12'(rand32());
        vif.apb_pwdata = rand32();
      end
    endtask

    // setup and access phases of a transfer left open; a read leaves pwdata as it was
    task apb_open_access(bit write, bit [11:0] addr, bit [31:0] wdata = 32'd0);
      @(negedge vif.apb_clk);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = addr;
      if (write)
        vif.apb_pwdata = wdata;
      @(negedge vif.apb_clk);
      vif.apb_penable = 1'b1;
    endtask

    task apb_close();
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
      bit error;
      apb_transfer(1'b0, addr, 32'd0, data, error);
      if (error !== expect_error)
        fail($sformatf("read of 0x%03h: pslverr %b, expected %b", addr, error, expect_error));
    endtask

    task reg_check(bit [11:0] addr, bit [31:0] expected, input bit expect_error = 1'b0);
      bit [31:0] data;
      reg_read(addr, data, expect_error);
      if (data !== expected)
        fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", addr, data, expected));
    endtask

    task reg_write(bit [11:0] addr, bit [31:0] data, input bit expect_error = 1'b0);
      bit [31:0] unused;
      bit error;
      apb_transfer(1'b1, addr, data, unused, error);
      if (error !== expect_error)
        fail($sformatf("write of 0x%08h to 0x%03h: pslverr %b, expected %b", data, addr, error, expect_error));
    endtask

    task status_read(output bit [31:0] data);
      reg_read(ADDR_STATUS, data);
      if (data[31:2] != 0)
        fail($sformatf("STATUS 0x%08h has unused bits set", data));
    endtask

    task status_check(bit [1:0] expected, string when);
      bit [31:0] data;
      status_read(data);
      if (data[1:0] != expected)
        fail($sformatf("STATUS %02b %s, expected %02b", data[1:0], when, expected));
    endtask

    // poll until STATUS reads the value, within the time given
    task status_wait(bit [1:0] expected, real limit_ns, string when);
      bit [31:0] data;
      real deadline;
      deadline = $realtime + limit_ns;
      status_read(data);
      while (data[1:0] != expected && $realtime < deadline)
        status_read(data);
      if (data[1:0] != expected)
        fail($sformatf("STATUS %02b %s, expected %02b within %0.0f ns", data[1:0], when, expected, limit_ns));
    endtask

    task flags_check(bit [9:0] expected, string when);
      bit [31:0] data;
      reg_read(ADDR_FLAGS, data);
      if (data !== {22'd0, expected})
        fail($sformatf("FLAGS 0x%03h %s, expected 0x%03h", data, when, expected));
    endtask

    task flags_clear(bit [9:0] flags);
      reg_write(ADDR_FLAGS, {22'd0, flags});
      flags_check(10'd0, "after the clear");
    endtask

    task apb_wait(int cycles);
      repeat (cycles)
        @(negedge vif.apb_clk);
    endtask

    // output finished and the flags across to the APB domain before the read
    task flags_settled_check(bit [9:0] expected, string when);
      wait_output_done();
      apb_wait(20);
      flags_check(expected, when);
    endtask

    task flags_settled_clear(bit [9:0] expected, string when);
      flags_settled_check(expected, when);
      flags_clear(expected);
    endtask

    function bit [31:0] build_value();
      return model_build(neighbors, highlight_build, metal_revision);
    endfunction

    // configuration
    function bit [31:0] ctrl_word(model_cfg_t c);
      return {30'd0, c.motion_en, c.enable};
    endfunction

    function bit [31:0] noise_word(model_cfg_t c);
      return {4'd0, 12'(c.noise_offset), 8'd0, 8'(c.noise_gain)};
    endfunction

    function bit [31:0] blend_word(model_cfg_t c);
      return {21'd0, 3'(c.wshift), 4'd0, 4'(c.alpha)};
    endfunction

    function bit [31:0] wtable_word(model_cfg_t c, int half);
      bit [31:0] word;
      word = '0;
      for (int q = 0; q < 8; q++)
        word[4 * q +: 4] = 4'(c.wtable[8 * half + q]);
      return word;
    endfunction

    task write_config(model_cfg_t c);
      reg_write(ADDR_CTRL, ctrl_word(c));
      reg_write(ADDR_GAIN_R, 32'(c.gain_r));
      reg_write(ADDR_GAIN_G, 32'(c.gain_g));
      reg_write(ADDR_GAIN_B, 32'(c.gain_b));
      reg_write(ADDR_NOISE, noise_word(c));
      reg_write(ADDR_BLEND, blend_word(c));
      reg_write(ADDR_WTABLE0, wtable_word(c, 0));
      reg_write(ADDR_WTABLE1, wtable_word(c, 1));
      reg_check(ADDR_CTRL, ctrl_word(c));
      reg_check(ADDR_GAIN_R, 32'(c.gain_r));
      reg_check(ADDR_GAIN_G, 32'(c.gain_g));
      reg_check(ADDR_GAIN_B, 32'(c.gain_b));
      reg_check(ADDR_NOISE, noise_word(c));
      reg_check(ADDR_BLEND, blend_word(c));
      reg_check(ADDR_WTABLE0, wtable_word(c, 0));
      reg_check(ADDR_WTABLE1, wtable_word(c, 1));
    endtask

    task commit(input bit expect_error = 1'b0);
      reg_write(ADDR_COMMIT, 32'd1, expect_error);
    endtask

    task pending_check(string when);
      bit [31:0] data;
      status_read(data);
      if (!data[0])
        fail($sformatf("commit not pending %s", when));
    endtask

    task stage_and_commit(model_cfg_t c);
      write_config(c);
      commit();
      pending_check("right after a commit");
    endtask

    // commit written back to back until it is not refused, as a driver polling PSLVERR would
    task commit_until_taken(string when);
      bit [31:0] unused;
      bit error;
      int tries;
      tries = 0;
      do begin
        apb_transfer(1'b1, ADDR_COMMIT, 32'd1, unused, error, 1'b1);
        tries++;
      end while (error && tries < 400);
      @(negedge vif.apb_clk);
      apb_close();
      if (error)
        fail($sformatf("commit still refused %s", when));
      pending_check(when);
    endtask

    function model_cfg_t random_cfg();
      model_cfg_t c;
      int kind;
      c = model_default_cfg();
      c.motion_en = rand32() % 2 == 1;
      kind = rand_range(0, 3);
      c.gain_r = (kind == 0) ? rand_range(0, 4095) : rand_range(128, 640);
      c.gain_g = (kind == 0) ? rand_range(0, 4095) : rand_range(128, 640);
      c.gain_b = (kind == 0) ? rand_range(0, 4095) : rand_range(128, 640);
      c.noise_gain = rand_range(0, 255);
      c.noise_offset = (rand32() % 2 == 1) ? rand_range(0, 4095) : rand_range(0, 200);
      c.alpha = rand_range(0, 15);
      c.wshift = rand_range(0, 7);
      kind = rand_range(0, 3);
      for (int q = 0; q < 16; q++) begin
        case (kind)
          0: c.wtable[q] = rand_range(0, 15);
          1: c.wtable[q] = (q < 8) ? 15 - 2 * q : 0;
          2: c.wtable[q] = (rand32() % 3 == 0) ? 0 : rand_range(1, 15);
          default: c.wtable[q] = (q < 6) ? 15 - q : 1;
        endcase
      end
      return c;
    endfunction

    // expected output
    function void expect_frame(frame_rec f, model_cfg_t c);
      model_frame(neighbors, c, f.rows, f.pixels, f.expect_a, recovery);
      f.check_values = 1'b1;
      f.has_b = 1'b0;
    endfunction

    function void expect_either(frame_rec f, model_cfg_t old_set, model_cfg_t new_set);
      model_frame(neighbors, old_set, f.rows, f.pixels, f.expect_a, recovery);
      model_frame(neighbors, new_set, f.rows, f.pixels, f.expect_b, recovery);
      f.check_values = 1'b1;
      f.has_b = 1'b1;
    endfunction

    // content
    function void set_bin(frame_rec f, int k, int c, int we, int ce, int co, int wo);
      int even;
      even = 2 * k * RAW_COLUMNS + 2 * c;
      f.pixels[even] = clip10(we);
      f.pixels[even + 1] = clip10(ce);
      f.pixels[even + RAW_COLUMNS] = clip10(co);
      f.pixels[even + RAW_COLUMNS + 1] = clip10(wo);
    endfunction

    function int site_colour(int k, int c);
      if (((k ^ c) & 1) == 0)
        return 1;
      return (k % 2 == 0) ? 0 : 2;
    endfunction

    // gradients, noise, edges and blocks of moving bins
    function void fill_scene(frame_rec f, int noise, int motion_period);
      int white;
      int colour;
      int ratio;
      for (int k = 0; k < f.hb; k++) begin
        for (int c = 0; c < BIN_COLUMNS; c++) begin
          white = 60 + (c * 700) / BIN_COLUMNS + (k * 180) / 720;
          if ((c / 160) % 2 == 1 && (k % 90) < 45)
            white = white * 3 / 5;
          case (site_colour(k, c))
            0: ratio = 5 + (c * 14) / BIN_COLUMNS;
            1: ratio = 10;
            default: ratio = 17 - (k * 12) / 720;
          endcase
          colour = white * ratio / 16;
          if (motion_period > 0 && (c % motion_period) < 6 && (k % 53) < 4)
            set_bin(f, k, c, white + rand_range(-noise, noise), colour + rand_range(-noise, noise),
                    colour + 220 + rand_range(-noise, noise), white + 380 + rand_range(-noise, noise));
          else
            set_bin(f, k, c, white + rand_range(-noise, noise), colour + rand_range(-noise, noise),
                    colour + rand_range(-noise, noise), white + rand_range(-noise, noise));
        end
      end
    endfunction

    function void fill_random(frame_rec f);
      for (int i = 0; i < f.rows * RAW_COLUMNS; i++)
        f.pixels[i] = rand32() % 1024;
    endfunction

    // border bins carry three times the interior colour ratio
    function void fill_borders(frame_rec f, int noise);
      int white;
      int colour;
      bit border;
      for (int k = 0; k < f.hb; k++) begin
        for (int c = 0; c < BIN_COLUMNS; c++) begin
          border = k < 2 || k >= f.hb - 2 || c < 2 || c >= BIN_COLUMNS - 2;
          white = 300 + ((k * 37 + c * 11) % 200);
          colour = border ? white * 3 / 2 : white / 2;
          set_bin(f, k, c, white + rand_range(-noise, noise), colour + rand_range(-noise, noise),
                  colour + rand_range(-noise, noise), white + rand_range(-noise, noise));
        end
      end
    endfunction

    // dark field with isolated bright bins, also at the borders
    function void fill_isolated(frame_rec f, int noise);
      int level;
      for (int k = 0; k < f.hb; k++)
        for (int c = 0; c < BIN_COLUMNS; c++) begin
          level = 20 + ((noise > 0 && (c / 64) % 2 == 1) ? rand_range(0, noise) : 0);
          set_bin(f, k, c, level, 12, 12, level);
        end
      for (int c = 0; c < BIN_COLUMNS; c += 37) begin
        set_bin(f, (c / 37) % f.hb, c, 900, 500, 500, 900);
        set_bin(f, 0, c + 11, 850, 300, 300, 850);
        set_bin(f, f.hb - 1, c + 17, 950, 700, 700, 950);
      end
      set_bin(f, 2, 0, 1000, 800, 800, 1000);
      set_bin(f, 3, BIN_COLUMNS - 1, 1000, 900, 900, 1000);
    endfunction

    // full-scale and zero samples, bright bins beside dark ones with full colour
    function void fill_extremes(frame_rec f, int kind);
      int white;
      int colour;
      for (int k = 0; k < f.hb; k++)
        for (int c = 0; c < BIN_COLUMNS; c++) begin
          case (kind)
            0: begin
              white = 1023;
              colour = 1023;
            end
            1: begin
              white = ((k + c) % 3 == 0) ? 1023 : 40;
              colour = 1023;
            end
            default: begin
              case (rand32() % 4)
                0: white = 0;
                1: white = 1;
                2: white = 1023;
                default: white = rand_range(0, 1023);
              endcase
              case (rand32() % 3)
                0: colour = 0;
                1: colour = 1023;
                default: colour = rand_range(0, 1023);
              endcase
            end
          endcase
          set_bin(f, k, c, white, colour, colour, white);
        end
    endfunction

    // one pair of each bin at either side of its motion threshold, the other pair still
    function void fill_motion(frame_rec f, model_cfg_t c);
      int odd_value;
      int even_value;
      int step;
      int level;
      for (int k = 0; k < f.hb; k++)
        for (int col = 0; col < BIN_COLUMNS; col++) begin
          odd_value = rand_range(0, 1023);
          step = (odd_value < 512) ? 1 : -1;
          even_value = odd_value;
          while (!model_pair_moving(c, even_value, odd_value) && even_value + step >= 0 && even_value + step <= 1023)
            even_value += step;
          if (rand32() % 2 == 1 && even_value != odd_value)
            even_value -= step;
          level = (even_value + odd_value) / 2 + rand_range(-20, 20);
          if (level < 64)
            level = 64;
          if (rand32() % 2 == 0)
            set_bin(f, k, col, even_value, level, level, odd_value);
          else
            set_bin(f, k, col, level, even_value, odd_value, level);
        end
    endfunction

    // one white and one colour level for each channel, both samples of a pair alike
    function void fill_flat(frame_rec f, int green_white, int green, int red_white, int red, int blue_white, int blue);
      for (int k = 0; k < f.hb; k++)
        for (int c = 0; c < BIN_COLUMNS; c++)
          case (site_colour(k, c))
            0: set_bin(f, k, c, red_white, red, red, red_white);
            1: set_bin(f, k, c, green_white, green, green, green_white);
            default: set_bin(f, k, c, blue_white, blue, blue, blue_white);
          endcase
    endfunction

    // a white at full scale: 1,023 half the time, otherwise from the clip level up
    function int clip_white();
      if (rand32() % 2 == 0)
        return FULL_SCALE;
      return rand_range(CLIP_LEVEL, FULL_SCALE - 1);
    endfunction

    // Kinds 0 to 4 are clipped with the default noise test: both whites, the even or the odd one alone beside a
    // white just below the clip level and close enough to keep the pair still, and the odd or the even one alone
    // beside a white far below it, which keeps the bin still from release 2.1 because a full white is no evidence
    // of motion. Kind 5 has full-scale colour samples and is not clipped.
    function void highlight_bin(frame_rec f, int k, int c, int kind);
      int colour;
      int high_white;
      if (k < 0 || k >= f.hb || c < 0 || c >= BIN_COLUMNS)
        return;
      colour = rand_range(0, FULL_SCALE);
      high_white = CLIP_LEVEL - rand_range(1, 40);
      case (kind)
        0: set_bin(f, k, c, clip_white(), colour, colour + rand_range(-2, 2), clip_white());
        1: set_bin(f, k, c, clip_white(), colour, colour + rand_range(-2, 2), high_white);
        2: set_bin(f, k, c, high_white, colour, colour + rand_range(-2, 2), clip_white());
        3: set_bin(f, k, c, rand_range(150, 600), colour, colour + rand_range(-2, 2), clip_white());
        4: set_bin(f, k, c, clip_white(), colour, colour + rand_range(-2, 2), rand_range(150, 600));
        default: set_bin(f, k, c, high_white - 300, FULL_SCALE, FULL_SCALE, high_white - 300);
      endcase
    endfunction

    // round highlights, mostly both whites clipped, with a rim just below the clip level
    function void add_highlights(frame_rec f, int count, int largest);
      int row;
      int column;
      int radius;
      int distance;
      int kind;
      int colour;
      for (int n = 0; n < count; n++) begin
        row = rand_range(0, f.hb - 1);
        column = rand_range(0, BIN_COLUMNS - 1);
        radius = rand_range(0, largest);
        for (int k = row - radius - 1; k <= row + radius + 1; k++)
          for (int c = column - radius - 1; c <= column + radius + 1; c++) begin
            if (k < 0 || k >= f.hb || c < 0 || c >= BIN_COLUMNS)
              continue;
            distance = (k - row) * (k - row) + (c - column) * (c - column);
            if (distance <= radius * radius) begin
              kind = rand_range(0, 9);
              highlight_bin(f, k, c, kind < 5 ? 0 : kind - 4);
            end else if (distance <= (radius + 1) * (radius + 1)) begin
              colour = rand_range(200, 900);
              set_bin(f, k, c, CLIP_LEVEL - rand_range(1, 60), colour, colour, CLIP_LEVEL - rand_range(1, 60));
            end
          end
      end
    endfunction

    // every kind of highlight bin, alone, in pairs of one colour and in 2x2 blocks
    function void add_kinds(frame_rec f);
      int c;
      int kind;
      for (int k = 0; k < f.hb; k++)
        for (int j = 0; 5 + 19 * j + 2 < BIN_COLUMNS; j++) begin
          c = 5 + 19 * j + (3 * k) % 7;
          kind = (j + k) % 8;
          if (kind < 6)
            highlight_bin(f, k, c, kind);
          else if (kind == 6) begin
            highlight_bin(f, k, c, 0);
            highlight_bin(f, k, c + 2, rand_range(0, 3));
          end else begin
            highlight_bin(f, k, c, 0);
            highlight_bin(f, k, c + 1, 0);
            highlight_bin(f, k + 1, c, 0);
            highlight_bin(f, k + 1, c + 1, 0);
          end
        end
    endfunction

    // every entry of the site's neighbor list clipped, mirrored at the borders
    function void clip_neighbors(frame_rec f, int k, int c);
      int first;
      int last;
      first = (site_colour(k, c) == 1) ? 0 : 12;
      last = (site_colour(k, c) == 1) ? 12 : 20;
      for (int i = first; i < last; i++)
        highlight_bin(f, model_mirror(k + MODEL_ROW_OFFSET[i], f.hb - 1),
                      model_mirror(c + MODEL_COLUMN_OFFSET[i], BIN_COLUMNS - 1), 0);
    endfunction

    // whole binned rows clipped, by the even raw row, by the odd raw row, or in one colour only
    function void clip_row(frame_rec f, int k, int how);
      int base;
      for (int c = 0; c < BIN_COLUMNS; c++) begin
        base = 2 * k * RAW_COLUMNS + 2 * c;
        case (how)
          0: f.pixels[base] = clip_white();
          1: f.pixels[base + RAW_COLUMNS + 1] = clip_white();
          default:
            if (site_colour(k, c) == 1)
              highlight_bin(f, k, c, 0);
        endcase
      end
    endfunction

    // bins within three of an edge clipped at random
    function void clip_border(frame_rec f, int percent);
      for (int k = 0; k < f.hb; k++)
        for (int c = 0; c < BIN_COLUMNS; c++)
          if ((k < 3 || k >= f.hb - 3 || c < 3 || c >= BIN_COLUMNS - 3) && rand_range(0, 99) < percent)
            highlight_bin(f, k, c, rand_range(0, 4));
    endfunction

    // the specification's examples: a flat field of twenty rows with clipped bins at a few sites
    function frame_rec example_frame();
      frame_rec f;
      int ring_rows[12];
      int ring_columns[12];
      f = new("examples of the specification", 20);
      fill_flat(f, 400, 210, 400, 300, 400, 50);
      ring_rows = '{4, 4, 6, 6, 5, 5, 3, 7, 3, 3, 7, 7};
      ring_columns = '{100, 102, 100, 102, 99, 103, 101, 101, 99, 103, 99, 103};
      foreach (ring_rows[i])
        set_bin(f, ring_rows[i], ring_columns[i], 1023, 700, 701, 1023);
      set_bin(f, 0, 2, 1023, 700, 701, 1023);
      set_bin(f, 1, 1, 1023, 700, 701, 1023);
      set_bin(f, 2, 0, 1023, 700, 701, 1023);
      set_bin(f, 2, 2, 1023, 700, 701, 1023);
      set_bin(f, 0, 0, 400, 250, 250, 400);
      set_bin(f, 5, 101, 400, 250, 250, 400);
      set_bin(f, 3, 6, 1023, 1023, 1023, 1023);
      set_bin(f, 5, 61, 400, 210, 600, 1023);
      set_bin(f, 1, 1101, 300, 200, 203, 1023);
      set_bin(f, 2, 1000, 1023, 210, 210, 400);
      set_bin(f, 7, 1201, 1023, 100, 260, 400);
      set_bin(f, 8, 41, 400, 1023, 1023, 400);
      return f;
    endfunction

    // the model against the tables of the specification, which are given for twelve neighbors
    function void example_check(frame_rec f);
      model_cfg_t defaults;
      int final_pixels[];
      int base_pixels[];
      int rows[14];
      int columns[14];
      int final_values[14];
      int base_values[14];
      int colours[5];
      int ratios[5];
      int gains[5];
      int clipped_ratios[5];
      int whites[5];
      int values[5];

      defaults = model_default_cfg();
      if (model_bin_word(defaults, 1023, 700, 701, 1023) != 'hABCFFE ||
          model_bin_word(defaults, 400, 250, 250, 400) != 'h140320 ||
          model_bin_word(defaults, 1023, 1023, 1023, 1023) != 'hBFF7FE ||
          model_bin_word(defaults, 400, 210, 600, 1023) != 'hA587FE ||
          model_bin_word(defaults, 300, 200, 203, 1023) != 'h8C9D2B ||
          model_bin_word(defaults, 1023, 210, 210, 400) != 'h8D258F ||
          model_bin_word(defaults, 1023, 100, 260, 400) != 'h14CB20 ||
          model_bin_word(defaults, 400, 1023, 1023, 400) != 'h51D320)
        fail("model bin words differ from the examples");
      if (model_bin_word(defaults, 400, 210, 210, 400) >> 11 != 537 ||
          model_bin_word(defaults, 400, 300, 300, 400) >> 11 != 768 ||
          model_bin_word(defaults, 400, 50, 50, 400) >> 11 != 128)
        fail("model ratios of the flat field differ from the examples");

      model_frame(12, defaults, f.rows, f.pixels, final_pixels);
      model_frame(12, defaults, f.rows, f.pixels, base_pixels, 1'b0);
      rows = '{0, 0, 0, 1, 1, 1, 2, 2, 3, 3, 5, 5, 7, 8};
      columns = '{0, 2, 4, 1, 3, 1101, 2, 1000, 6, 8, 61, 101, 1201, 43};
      final_values = '{500, 1401, 480, 1401, 420, 403, 1401, 420, 2046, 100, 1200, 420, 421, 775};
      base_values = '{548, 1397, 515, 1381, 511, 977, 1373, 421, 260, 103, 1073, 474, 422, 775};
      foreach (rows[i]) begin
        if (final_pixels[rows[i] * BIN_COLUMNS + columns[i]] != final_values[i])
          fail($sformatf("model gives %0d at site (%0d, %0d) of the examples, expected %0d",
                         final_pixels[rows[i] * BIN_COLUMNS + columns[i]], rows[i], columns[i], final_values[i]));
        if (base_pixels[rows[i] * BIN_COLUMNS + columns[i]] != base_values[i])
          fail($sformatf("model gives %0d at site (%0d, %0d) of the examples by the base rule, expected %0d",
                         base_pixels[rows[i] * BIN_COLUMNS + columns[i]], rows[i], columns[i], base_values[i]));
      end
      if (final_pixels[4 * BIN_COLUMNS + 641] != 600 || final_pixels[9 * BIN_COLUMNS + 640] != 100 ||
          final_pixels[9 * BIN_COLUMNS + 641] != 420)
        fail("model pixels of the flat field differ from the examples");

      colours = '{2046, 1023, 7, 2046, 0};
      ratios = '{4095, 1000, 4095, 300, 537};
      gains = '{256, 256, 256, 600, 256};
      clipped_ratios = '{4095, 1000, 4095, 300, 537};
      whites = '{511, 1047, 1, 6983, 0};
      values = '{2044, 1022, 4, 4095, 0};
      foreach (colours[i])
        if (model_clipped_ratio(ratios[i]) != clipped_ratios[i] || model_rebuilt_white(colours[i], ratios[i]) != whites[i]
            || model_clipped_pixel(colours[i], ratios[i], gains[i]) != values[i])
          fail($sformatf("model differs from the example of a single clipped site with C %0d and R %0d", colours[i],
                         ratios[i]));
    endfunction

    // a pixel of the expected output against a value worked out by hand
    function void site_check(frame_rec f, int k, int c, int expected, string rule);
      if (!recovery)
        return;
      if (f.expect_a[k * BIN_COLUMNS + c] != expected)
        fail($sformatf("%s: model gives %0d at (%0d, %0d), expected %0d (%s)", f.name,
                       f.expect_a[k * BIN_COLUMNS + c], k, c, expected, rule));
    endfunction

    function frame_rec scene_frame(string name, int rows);
      frame_rec f;
      f = new(name, rows);
      fill_scene(f, 10, 41);
      return f;
    endfunction

    // resets

    // Outputs are checked just after the first clock edge in reset rather than at once, because a simulator may
    // apply a reset that reaches a flip-flop through the synchronizer's scan bypass only at that edge. The checks
    // of every cycle cover the rest of the reset.
    task pix_reset_assert();
      @(negedge vif.pix_clk);
      #2 vif.pix_rst_n = 1'b0;
      @(posedge vif.pix_clk);
      #1;
      if (vif.bay_valid !== 1'b0 || vif.bay_frame !== 1'b0 || vif.bay_line !== 1'b0 || vif.bay_data !== 24'd0)
        fail("bay outputs not 0 at the first edge in pix_rst_n");
    endtask

    // the step after these drives the first cycle after the domain leaves reset
    task pix_reset_release();
      @(negedge vif.pix_clk);
      #2 vif.pix_rst_n = 1'b1;
      @(negedge vif.pix_clk);
    endtask

    task pix_reset_pulse(int cycles);
      pix_reset_assert();
      repeat (cycles)
        @(negedge vif.pix_clk);
      pix_reset_release();
    endtask

    // checked from the first edge in reset on, as for the pixel reset
    task apb_reset_drop();
      #2 vif.apb_rst_n = 1'b0;
      @(posedge vif.apb_clk);
      #1;
      if (vif.apb_pready !== 1'b0)
        fail("apb_pready not low at the first edge in apb_rst_n");
    endtask

    task apb_reset_assert();
      @(negedge vif.apb_clk);
      apb_reset_drop();
    endtask

    task apb_reset_release();
      @(negedge vif.apb_clk);
      #2 vif.apb_rst_n = 1'b1;
      @(negedge vif.apb_clk);
    endtask

    task apb_reset_pulse(int cycles);
      apb_reset_assert();
      apb_wait(cycles);
      apb_reset_release();
    endtask

    // reset pulse with pix_clk held low, from just after a falling edge
    task pix_reset_pulse_stopped();
      vif.pix_clock_stop = 1'b1;
      #(2.0 * pix_period);
      vif.pix_rst_n = 1'b0;
      #100;
      vif.pix_rst_n = 1'b1;
      #(2.0 * pix_period);
      vif.pix_clock_stop = 1'b0;
    endtask

    task start_up();
      bit [31:0] build;
      vif.pix_rst_n = 1'b0;
      vif.apb_rst_n = 1'b0;
      #2 monitor_on = 1'b1;
      repeat (6)
        @(negedge vif.pix_clk);
      #2 vif.pix_rst_n = 1'b1;
      repeat (3)
        @(negedge vif.apb_clk);
      #2 vif.apb_rst_n = 1'b1;
      apb_wait(6);
      reg_check(ADDR_ID, ID_VALUE);
      reg_read(ADDR_BUILD, build);
      neighbors = int'(build[3:0]);
      if (neighbors < 6 || neighbors > 12) begin
        fail($sformatf("BUILD 0x%08h", build));
        neighbors = 8;
      end
      if (build != build_value())
        fail($sformatf("BUILD 0x%08h, expected 0x%08h", build, build_value()));
      $display("NEIGHBORS %0d", neighbors);
      blank(16);
    endtask

    task finish_run(bit [9:0] expected_flags);
      flags_settled_check(expected_flags, "at the end of the run");
      blank(8);
      // a case followed by another in the same run ends here, and the next
      // one starts from both resets
      if (cases_left > 1) begin
        cases_left--;
        return;
      end
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

    // a frame with its expectation, then blanking
    task run_frame(frame_rec f, model_cfg_t c, int blanking = MIN_BLANKING);
      if (f.accept)
        expect_frame(f, c);
      play_frame(f, blanking);
    endtask

    // a scene frame with the set, then STATUS polled until the set is loaded
    task loaded_frame(model_cfg_t c, string name, string when);
      frame_rec f;
      f = scene_frame(name, 8);
      run_frame(f, c);
      status_wait(STATUS_LOADED, 2000.0, when);
    endtask

    task commit_and_load(model_cfg_t c, string name, string when);
      stage_and_commit(c);
      loaded_frame(c, name, when);
    endtask

    // tests

    task test_workload();
      frame_rec f;
      model_cfg_t c;
      int largest;
      real idle_start;
      real idle_end;

      idle_junk = 1'b0;
      c = model_default_cfg();
      f = new("workload", MAX_ROWS);
      fill_scene(f, 12, 97);
      add_highlights(f, 64, 7);
      expect_frame(f, c);
      f.lead = 12;
      play_frame(f, 64);
      wait_output_done();

      largest = 0;
      for (int k = 1; k <= 717 && k < f.out_start.size(); k++)
        if (f.out_start[k] - f.out_start[k - 1] > largest)
          largest = f.out_start[k] - f.out_start[k - 1];
      if (f.out_start.size() != f.hb)
        fail($sformatf("workload gave %0d rows", f.out_start.size()));

      blank(400);
      idle_start = $realtime;
      blank(20000);
      idle_end = $realtime;
      blank(100);

      $display("FIGURE row_pair_cycles %0d", largest);
      $display("FIGURE active_start_ns %0d", longint'(f.row_time[8]));
      $display("FIGURE active_end_ns %0d", longint'(f.row_time[MAX_ROWS - 2]));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      finish_run(10'd0);
    endtask

    task check_all_staging(model_cfg_t c, string when);
      bit [31:0] data;
      reg_read(ADDR_CTRL, data);
      if (data !== ctrl_word(c)) fail($sformatf("CTRL 0x%08h %s", data, when));
      reg_read(ADDR_GAIN_R, data);
      if (data !== 32'(c.gain_r)) fail($sformatf("GAIN_R 0x%08h %s", data, when));
      reg_read(ADDR_GAIN_G, data);
      if (data !== 32'(c.gain_g)) fail($sformatf("GAIN_G 0x%08h %s", data, when));
      reg_read(ADDR_GAIN_B, data);
      if (data !== 32'(c.gain_b)) fail($sformatf("GAIN_B 0x%08h %s", data, when));
      reg_read(ADDR_NOISE, data);
      if (data !== noise_word(c)) fail($sformatf("NOISE 0x%08h %s", data, when));
      reg_read(ADDR_BLEND, data);
      if (data !== blend_word(c)) fail($sformatf("BLEND 0x%08h %s", data, when));
      reg_read(ADDR_WTABLE0, data);
      if (data !== wtable_word(c, 0)) fail($sformatf("WTABLE0 0x%08h %s", data, when));
      reg_read(ADDR_WTABLE1, data);
      if (data !== wtable_word(c, 1)) fail($sformatf("WTABLE1 0x%08h %s", data, when));
    endtask

    function bit mapped(bit [11:0] addr);
      case ({addr[11:2], 2'b00})
        ADDR_ID, ADDR_BUILD, ADDR_CTRL, ADDR_COMMIT, ADDR_STATUS, ADDR_FLAGS, ADDR_GAIN_R, ADDR_GAIN_G, ADDR_GAIN_B,
        ADDR_NOISE, ADDR_BLEND, ADDR_WTABLE0, ADDR_WTABLE1:
          return 1'b1;
        default:
          return 1'b0;
      endcase
    endfunction

    task test_registers();
      bit [11:0] rw_addr[8];
      bit [31:0] rw_mask[8];
      bit [31:0] rw_reset[8];
      bit [11:0] all_addr[13];
      bit [31:0] data;
      bit [31:0] pattern;
      bit error;
      model_cfg_t c;
      frame_rec f;

      rw_addr = '{ADDR_CTRL, ADDR_GAIN_R, ADDR_GAIN_G, ADDR_GAIN_B, ADDR_NOISE, ADDR_BLEND, ADDR_WTABLE0, ADDR_WTABLE1};
      rw_mask = '{32'h3, 32'hfff, 32'hfff, 32'hfff, 32'h0fff00ff, 32'h70f, 32'hffffffff, 32'hffffffff};
      rw_reset = '{32'h3, 32'h100, 32'h100, 32'h100, 32'h00400010, 32'h304, 32'h89ABCDEF, 32'h11234567};
      all_addr = '{ADDR_ID, ADDR_BUILD, ADDR_CTRL, ADDR_COMMIT, ADDR_STATUS, ADDR_FLAGS, ADDR_GAIN_R, ADDR_GAIN_G,
                   ADDR_GAIN_B, ADDR_NOISE, ADDR_BLEND, ADDR_WTABLE0, ADDR_WTABLE1};

      // reset values
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_BUILD, build_value());
      reg_check(ADDR_COMMIT, 32'd0);
      reg_check(ADDR_STATUS, 32'd0);
      reg_check(ADDR_FLAGS, 32'd0);
      for (int i = 0; i < 8; i++)
        reg_check(rw_addr[i], rw_reset[i]);

      // byte lanes of the address are ignored
      reg_check(ADDR_ID | 12'h1, ID_VALUE);
      reg_check(ADDR_ID | 12'h3, ID_VALUE);
      reg_check(ADDR_WTABLE1 | 12'h2, rw_reset[7]);

      // walking ones and zeros
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < 32; b++) begin
          pattern = 32'd1 << b;
          reg_write(rw_addr[i] | 12'(b % 4), pattern);
          reg_check(rw_addr[i], pattern & rw_mask[i]);
          reg_write(rw_addr[i], ~pattern);
          reg_check(rw_addr[i] | 12'(3 - b % 4), ~pattern & rw_mask[i]);
        end
        reg_write(rw_addr[i], 32'hA5A5A5A5 ^ rw_reset[i]);
      end
      for (int i = 0; i < 8; i++)
        reg_check(rw_addr[i], (32'hA5A5A5A5 ^ rw_reset[i]) & rw_mask[i]);
      for (int i = 0; i < 8; i++)
        reg_write(rw_addr[i], rw_reset[i]);

      // read-only registers refuse writes and keep their value
      reg_write(ADDR_ID, 32'hFFFFFFFF, 1'b1);
      reg_write(ADDR_BUILD, 32'hFFFFFFFF, 1'b1);
      reg_write(ADDR_STATUS, 32'hFFFFFFFF, 1'b1);
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_BUILD, build_value());
      reg_check(ADDR_STATUS, 32'd0);

      // a commit write without bit 0 does nothing
      reg_write(ADDR_COMMIT, 32'hFFFFFFFE);
      reg_check(ADDR_COMMIT, 32'd0);
      reg_check(ADDR_STATUS, 32'd0);

      // unmapped neighbours of every register, one address bit away
      foreach (all_addr[i])
        for (int b = 2; b < 12; b++) begin
          bit [11:0] other;
          other = all_addr[i] ^ (12'd1 << b);
          if (!mapped(other)) begin
            reg_check(other, 32'd0, 1'b1);
            reg_write(other, 32'hFFFFFFFF, 1'b1);
          end
        end
      reg_check(12'hFFC, 32'd0, 1'b1);
      reg_write(12'hFFD, 32'h0, 1'b1);
      for (int i = 0; i < 8; i++)
        reg_check(rw_addr[i], rw_reset[i]);
      reg_check(ADDR_STATUS, 32'd0);
      reg_check(ADDR_FLAGS, 32'd0);

      // back-to-back transfers
      apb_transfer(1'b1, ADDR_GAIN_R, 32'h0ABC, data, error, 1'b1);
      apb_transfer(1'b0, ADDR_GAIN_R, 32'd0, data, error, 1'b1);
      if (data !== 32'h0ABC || error) fail($sformatf("back-to-back read 0x%08h", data));
      apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, 1'b1);
      if (data !== ID_VALUE || error) fail($sformatf("back-to-back read of ID 0x%08h", data));
      apb_transfer(1'b0, 12'h018, 32'd0, data, error, 1'b1);
      if (data !== 32'd0 || !error) fail("back-to-back unmapped read");
      apb_transfer(1'b1, ADDR_GAIN_R, 32'h0100, data, error);
      if (error) fail("back-to-back write");
      reg_check(ADDR_GAIN_R, 32'h100);

      // sticky flags and write one to clear
      pix_step(1'b0, 1'b0, 1'b1, idle_word());
      blank(40);
      pix_step(1'b0, 1'b1, 1'b0, idle_word());
      blank(80);
      apb_wait(10);
      flags_check(10'h018, "after a valid beat and a line mark outside a frame");
      reg_write(ADDR_FLAGS, 32'hFFFFFFE7);
      flags_check(10'h018, "after clearing other flags");
      reg_write(ADDR_FLAGS, 32'h00000008);
      flags_check(10'h010, "after clearing flag 3");
      reg_write(ADDR_FLAGS, 32'hFFFFFFFF);
      flags_check(10'h000, "after clearing all");
      pix_step(1'b0, 1'b1, 1'b0, idle_word());
      blank(80);
      apb_wait(10);
      flags_check(10'h010, "after a second line mark outside a frame");
      reg_write(ADDR_FLAGS, 32'h00000010);
      flags_check(10'h000, "after clearing flag 4");

      // an event of another flag beside a clear is kept
      for (int delay = 0; delay < 14; delay++) begin
        pix_step(1'b0, 1'b0, 1'b1, idle_word());
        blank(60);
        apb_wait(10);
        flags_check(10'h008, "before the clear");
        fork
          pix_step(1'b0, 1'b1, 1'b0, idle_word());
          begin
            apb_wait(delay);
            reg_write(ADDR_FLAGS, 32'h00000008);
          end
        join
        blank(60);
        apb_wait(10);
        flags_check(10'h010, $sformatf("after a clear %0d cycles after another flag event", delay));
        reg_write(ADDR_FLAGS, 32'h00000010);
      end
      flags_check(10'h000, "after the clears");

      // staging alone does not reach the pixel domain
      c = random_cfg();
      write_config(c);
      f = scene_frame("defaults with uncommitted staging", 8);
      run_frame(f, model_default_cfg());
      reg_check(ADDR_STATUS, 32'd0);
      finish_run(10'd0);
    endtask

    // reads STATUS around a frame start: pending up to it, cleared a few cycles of each clock after it
    task pending_around_start(frame_rec previous, frame_rec f, bit [1:0] value_before, bit [1:0] value_after);
      real begin_time[$];
      real end_time[$];
      bit [1:0] value[$];
      bit [31:0] data;
      bit seen_after;
      real read_start;

      wait_frame_end(previous);
      wait_pix_cycle(previous.end_pin + MIN_BLANKING - 30);
      repeat (30) begin
        read_start = $realtime;
        status_read(data);
        begin_time.push_back(read_start);
        end_time.push_back($realtime);
        value.push_back(data[1:0]);
      end
      seen_after = 1'b0;
      foreach (value[i]) begin
        if (end_time[i] < f.start_time && value[i] != value_before)
          fail($sformatf("STATUS %02b before the frame start, expected %02b", value[i], value_before));
        if (begin_time[i] > f.start_time + 1000.0) begin
          seen_after = 1'b1;
          if (value[i] != value_after)
            fail($sformatf("STATUS %02b %0.0f ns after the frame start, expected %02b", value[i],
                           begin_time[i] - f.start_time, value_after));
        end
        if (i > 0 && value[i - 1] == value_after && value[i] != value_after)
          fail("STATUS went back after the load");
      end
      if (!seen_after)
        fail("STATUS poll ended too early");
    endtask

    task test_commit();
      model_cfg_t defaults;
      model_cfg_t set_x;
      model_cfg_t set_y;
      model_cfg_t set_z;
      model_cfg_t set_w;
      model_cfg_t off;
      frame_rec f0;
      frame_rec f1;
      frame_rec f2;
      frame_rec f3;
      frame_rec f4;
      frame_rec f5;
      frame_rec f6;
      frame_rec f7;
      frame_rec f8;

      defaults = model_default_cfg();
      set_x = defaults;
      set_x.gain_r = 'h1c0;
      set_x.gain_g = 'h0e0;
      set_x.gain_b = 'h240;
      set_x.alpha = 9;
      set_x.wshift = 2;
      set_y = random_cfg();
      set_z = random_cfg();
      set_w = random_cfg();

      // no commit: defaults, nothing loaded
      f0 = scene_frame("defaults", 8);
      run_frame(f0, defaults);
      reg_check(ADDR_STATUS, 32'd0);

      // commit during a frame, taken at the next start
      write_config(set_x);
      f1 = scene_frame("frame of the commit", 10);
      f2 = scene_frame("first frame after the commit", 8);
      expect_frame(f1, defaults);
      expect_frame(f2, set_x);
      fork
        begin
          play_frame(f1, MIN_BLANKING);
          play_frame(f2, MIN_BLANKING);
        end
        begin
          wait_rows(f1, 3);
          commit();
          status_check(STATUS_PENDING, "right after the commit");
          wait_rows(f1, 9);
          status_check(STATUS_PENDING, "during the frame of the commit");
          pending_around_start(f1, f2, STATUS_PENDING, STATUS_LOADED);
        end
      join

      // a second commit is refused, staging writes are not
      write_config(set_y);
      commit();
      commit(1'b1);
      status_check(STATUS_BOTH, "after a refused commit");
      write_config(set_z);
      check_all_staging(set_z, "after staging during an open commit");
      f3 = scene_frame("set of the first commit", 8);
      run_frame(f3, set_y);
      status_wait(STATUS_LOADED, 2000.0, "after the frame start");
      commit();
      f4 = scene_frame("staging written while pending", 8);
      run_frame(f4, set_z);
      status_check(STATUS_LOADED, "after the load");

      // no commit without bit 0
      reg_write(ADDR_COMMIT, 32'h0000FFFE);
      status_check(STATUS_LOADED, "after a commit write without bit 0");
      write_config(set_w);
      f5 = scene_frame("shadow kept", 8);
      run_frame(f5, set_z);

      // commit next to a frame start: one whole set, either way
      for (int lag = 4; lag <= 12; lag += 4) begin
        f6 = new($sformatf("commit %0d cycles before the frame start", lag), 8);
        fill_random(f6);
        f7 = scene_frame("after the commit at the frame start", 8);
        expect_either(f6, set_z, set_w);
        expect_frame(f7, set_w);
        fork
          begin
            blank(lag);
            play_frame(f6, MIN_BLANKING);
            play_frame(f7, MIN_BLANKING);
          end
          commit();
        join
        status_wait(STATUS_LOADED, 2000.0, "after the second frame");
        set_z = set_w;
        set_w = random_cfg();
        write_config(set_w);
      end
      set_w = set_z;

      // a disabled set is loaded and the frame is not accepted
      off = set_w;
      off.enable = 1'b0;
      write_config(off);
      commit();
      f8 = scene_frame("disabled", 8);
      f8.accept = 1'b0;
      play_frame(f8, MIN_BLANKING);
      status_wait(STATUS_LOADED, 2000.0, "after loading a disabled set");
      write_config(set_x);
      commit();
      loaded_frame(set_x, "enabled again", "after enabling");

      // a commit retried from the frame start on is taken once the handshake has closed
      set_y = random_cfg();
      set_z = random_cfg();
      stage_and_commit(set_y);
      write_config(set_z);
      f0 = scene_frame("frame loading the first commit", 8);
      f1 = scene_frame("frame of the retried commit", 8);
      expect_frame(f0, set_y);
      expect_frame(f1, set_z);
      fork
        begin
          play_frame(f0, MIN_BLANKING);
          play_frame(f1, MIN_BLANKING);
        end
        begin
          wait_frame_start(f0);
          commit_until_taken("after the retried commit");
          wait_rows(f0, 4);
          status_check(STATUS_BOTH, "while the retried commit waits");
        end
      join
      status_wait(STATUS_LOADED, 2000.0, "after the retried commit was taken");
      finish_run(10'd0);
    endtask

    task test_pix_reset();
      model_cfg_t defaults;
      model_cfg_t set_x;
      model_cfg_t set_y;
      model_cfg_t set_z;
      frame_rec f;
      int offsets[2];

      defaults = model_default_cfg();
      set_x = random_cfg();
      set_y = random_cfg();
      set_z = random_cfg();
      offsets = '{3, 9};

      f = scene_frame("before any reset", 8);
      run_frame(f, defaults);

      // in test mode the synchronizer is bypassed and the domain leaves reset as the pin rises
      wait_output_done();
      vif.test_mode = 1'b1;
      pix_reset_assert();
      repeat (3)
        @(negedge vif.pix_clk);
      @(negedge vif.pix_clk);
      #2 vif.pix_rst_n = 1'b1;
      f = scene_frame("test mode, start in the second cycle", 8);
      f.lead = 0;
      run_frame(f, defaults);

      // a reset of one cycle just after a frame start leaves no flag
      wait_output_done();
      pix_step(1'b1, 1'b0, 1'b0, idle_word());
      pix_reset_assert();
      pix_reset_release();
      repeat (8)
        pix_step(1'b1, 1'b0, 1'b0, idle_word());
      blank(MIN_BLANKING);

      // Nor does a pulse with the clock stopped once the start has reached the second stage. In test mode no edge
      // falls inside it, so only the asynchronous resets clear the start marks.
      repeat (3)
        pix_step(1'b1, 1'b0, 1'b0, idle_word());
      pix_reset_pulse_stopped();
      repeat (8)
        pix_step(1'b1, 1'b0, 1'b0, idle_word());
      blank(MIN_BLANKING);
      vif.test_mode = 1'b0;
      apb_wait(20);
      flags_check(10'd0, "after resets at a frame start");

      // reset mid-frame with output running, released while the frame goes on
      f = scene_frame("reset mid-frame", 12);
      f.lead = 5;
      expect_frame(f, defaults);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_rows(f, 7);
          wait_pix_cycle(vif.pix_cycle + 100);
          pix_reset_pulse(4);
        end
      join
      status_check(STATUS_IDLE, "after a pixel reset with no commit");
      f = scene_frame("after the reset", 8);
      run_frame(f, defaults);

      // a frame start in the first cycle after the reset is not accepted
      pix_reset_pulse(3);
      f = scene_frame("start in the first cycle", 8);
      f.accept = 1'b0;
      f.lead = 0;
      play_frame(f, MIN_BLANKING);

      // the second cycle is, with the row in it
      pix_reset_pulse(3);
      blank(1);
      f = scene_frame("start in the second cycle", 8);
      f.lead = 0;
      run_frame(f, defaults);
      status_check(STATUS_IDLE, "with no commit");

      // reload of the last committed set
      commit_and_load(set_x, "committed set", "after the load");
      f = scene_frame("reset mid-frame after a commit", 10);
      expect_frame(f, set_x);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_rows(f, 6);
          pix_reset_pulse(2);
          apb_wait(40);
          status_check(STATUS_PENDING, "while the reload waits");
        end
      join
      loaded_frame(set_x, "reloaded set", "after the reload");
      f = scene_frame("reloaded set kept", 8);
      run_frame(f, set_x);

      // reset with a commit open, frame in the first acceptable cycle
      stage_and_commit(set_y);
      pix_reset_pulse(2);
      blank(1);
      f = scene_frame("open commit across the reset", 8);
      f.lead = 0;
      run_frame(f, set_y);
      status_wait(STATUS_LOADED, 2000.0, "after the open commit was taken");

      // reset while the handshake of a load is open
      foreach (offsets[i]) begin
        set_z = random_cfg();
        stage_and_commit(set_z);
        f = scene_frame("reset in the handshake", 8);
        f.accept = 1'b1;
        expect_frame(f, set_z);
        fork
          play_frame(f, MIN_BLANKING);
          begin
            wait_frame_start(f);
            wait_pix_cycle(f.start_pin + offsets[i]);
            pix_reset_pulse(1);
          end
        join
        loaded_frame(set_z, "after the reset in the handshake", "after the reset in the handshake");
      end

      // the reload is an open commit, so a commit beside it is refused
      pix_reset_assert();
      apb_wait(20);
      status_check(STATUS_PENDING, "with the reload open");
      write_config(set_x);
      commit(1'b1);
      pix_reset_release();
      blank(40);
      loaded_frame(set_z, "reload beside a refused commit", "after the reload");

      // no reload without a commit since the APB reset, and a commit made in the pixel reset waits for it
      apb_reset_pulse(2);
      apb_wait(10);
      pix_reset_assert();
      apb_wait(20);
      status_check(STATUS_IDLE, "in the pixel reset with no commit since the APB reset");
      stage_and_commit(set_x);
      apb_wait(20);
      status_check(STATUS_PENDING, "with the pixel domain in reset");
      pix_reset_release();
      blank(40);
      loaded_frame(set_x, "commit made in the pixel reset", "after the commit made in the pixel reset");
      finish_run(10'd0);
    endtask

    task test_apb_reset();
      model_cfg_t defaults;
      model_cfg_t set_x;
      model_cfg_t set_y;
      model_cfg_t set_z;
      frame_rec f;
      bit [31:0] data;
      bit error;

      defaults = model_default_cfg();
      set_x = random_cfg();
      set_y = random_cfg();
      set_z = random_cfg();

      commit_and_load(set_x, "committed set", "after the load");

      // reset in the access phase of a write, bus held through the reset
      write_config(set_y);
      apb_open_access(1'b1, ADDR_GAIN_R, 32'h00000555);
      #2 vif.apb_rst_n = 1'b0;
      #1;
      if (vif.apb_pready !== 1'b0)
        fail("apb_pready high in reset");
      @(posedge vif.apb_clk);
      #1;
      if (vif.apb_pready !== 1'b0)
        fail("apb_pready rose in reset");
      apb_wait(4);
      apb_close();
      apb_reset_release();
      reg_check(ADDR_GAIN_R, 32'h100);
      check_all_staging(defaults, "after the APB reset");
      status_check(STATUS_LOADED, "after the APB reset");
      reg_check(ADDR_FLAGS, 32'd0);

      // reset with pready up, then an access in the first cycle after it
      apb_open_access(1'b1, ADDR_BLEND, 32'h00000102);
      @(negedge vif.apb_clk);
      if (vif.apb_pready !== 1'b1)
        fail("no pready before the reset");
      apb_reset_drop();
      apb_close();
      apb_wait(3);
      apb_reset_release();
      apb_transfer(1'b0, ADDR_ID, 32'd0, data, error);
      if (data !== ID_VALUE || error)
        fail($sformatf("first access after the APB reset: 0x%08h, pslverr %b", data, error));
      reg_check(ADDR_BLEND, 32'h304);

      // reset with the read data up and the clock stopped: the bus outputs fall with the pin
      reg_write(ADDR_GAIN_G, 32'h00000155);
      apb_open_access(1'b0, ADDR_ID);
      @(negedge vif.apb_clk);
      if (vif.apb_pready !== 1'b1 || vif.apb_prdata !== ID_VALUE)
        fail("no read data before the reset");
      vif.apb_clock_stop = 1'b1;
      #5 vif.apb_rst_n = 1'b0;
      #40;
      if (vif.apb_pready !== 1'b0 || vif.apb_prdata !== 32'd0 || vif.apb_pslverr !== 1'b0)
        fail($sformatf("pready %b, prdata 0x%08h, pslverr %b in reset with the clock stopped", vif.apb_pready,
                       vif.apb_prdata, vif.apb_pslverr));
      apb_close();
      #40 vif.apb_rst_n = 1'b1;
      #40 vif.apb_clock_stop = 1'b0;
      apb_wait(2);
      reg_check(ADDR_GAIN_G, 32'h100);

      f = scene_frame("shadow kept across the APB reset", 8);
      run_frame(f, set_x);

      // reset with the request open, before any frame start
      stage_and_commit(set_y);
      apb_reset_pulse(3);
      status_wait(STATUS_LOADED, 1000.0, "after the request fell");
      f = scene_frame("request dropped by the APB reset", 8);
      run_frame(f, set_x);
      status_check(STATUS_LOADED, "with no commit since the APB reset");
      f = scene_frame("no reload after the APB reset", 8);
      run_frame(f, set_x);

      // reset just after the load: the copied set stays
      stage_and_commit(set_y);
      f = scene_frame("load before the APB reset", 8);
      expect_frame(f, set_y);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_frame_start(f);
          wait_pix_cycle(f.start_pin + 4);
          apb_reset_pulse(2);
          status_wait(STATUS_LOADED, 1000.0, "after the APB reset in the handshake");
        end
      join
      f = scene_frame("copied set kept", 8);
      run_frame(f, set_y);
      check_all_staging(defaults, "after the second APB reset");
      commit_and_load(set_z, "commit after the APB reset", "after the last load");

      // flags reset with the APB domain
      pix_step(1'b0, 1'b1, 1'b0, idle_word());
      blank(60);
      apb_wait(10);
      flags_check(10'h010, "after a line mark outside a frame");
      apb_reset_pulse(2);
      apb_wait(4);
      flags_check(10'h000, "after the APB reset");

      // a setup phase on the second edge after the pin rises is still in reset and is ignored
      apb_reset_assert();
      apb_wait(2);
      @(negedge vif.apb_clk);
      #2 vif.apb_rst_n = 1'b1;
      apb_open_access(1'b1, ADDR_GAIN_R, 32'h00000ABC);
      apb_wait(2);
      apb_close();
      reg_check(ADDR_GAIN_R, 32'h100);

      // in test mode a setup phase in the first cycle after the pin rises is taken
      vif.test_mode = 1'b1;
      apb_reset_assert();
      apb_wait(2);
      @(negedge vif.apb_clk);
      #2 vif.apb_rst_n = 1'b1;
      apb_transfer(1'b0, ADDR_ID, 32'd0, data, error);
      if (data !== ID_VALUE || error)
        fail($sformatf("first access after the APB reset in test mode: 0x%08h, pslverr %b", data, error));
      apb_wait(4);
      vif.test_mode = 1'b0;
      reg_check(ADDR_BLEND, 32'h304);
      finish_run(10'd0);
    endtask

    task test_borders();
      model_cfg_t c;
      frame_rec f;
      int heights[5];

      heights = '{8, 10, 12, 16, 14};
      c = model_default_cfg();
      foreach (heights[i]) begin
        if (i == 2) begin
          c.wshift = 7;
          c.alpha = 15;
          stage_and_commit(c);
        end
        if (i == 4) begin
          c = random_cfg();
          stage_and_commit(c);
        end
        f = new($sformatf("borders %0d rows", heights[i]), heights[i]);
        fill_borders(f, i == 0 ? 0 : 6);
        f.lead = rand_range(0, 6);
        f.tail = rand_range(0, 4);
        run_frame(f, c);
      end
      finish_run(10'd0);
    endtask

    task test_no_lead_in();
      model_cfg_t c;
      model_cfg_t next;
      frame_rec f;
      frame_rec g;
      frame_rec h;

      c = model_default_cfg();
      next = random_cfg();
      f = scene_frame("no lead-in 8 rows", 8);
      g = scene_frame("no lead-in 10 rows", 10);
      h = new("no lead-in 16 rows", 16);
      fill_random(h);
      foreach (f.pixels[i])
        if (i >= 5 * RAW_COLUMNS)
          f.pixels[i] = rand32() % 1024;
      f.lead = 0;
      g.lead = 0;
      h.lead = 0;
      expect_frame(f, c);
      expect_frame(g, next);
      expect_frame(h, next);
      fork
        begin
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
          play_frame(h, MIN_BLANKING);
        end
        begin
          wait_rows(f, 2);
          write_config(next);
          commit();
        end
      join
      finish_run(10'd0);
    endtask

    // The set is committed before the frame is filled, since both draw on the random sequence.
    task isolated_case(model_cfg_t c, string name, int rows, int noise);
      frame_rec f;
      stage_and_commit(c);
      f = new(name, rows);
      fill_isolated(f, noise);
      run_frame(f, c);
    endtask

    task extremes_case(model_cfg_t c, string name, int rows, int kind);
      frame_rec f;
      stage_and_commit(c);
      f = new(name, rows);
      fill_extremes(f, kind);
      run_frame(f, c);
    endtask

    task test_zero_weight();
      model_cfg_t c;

      c = model_default_cfg();
      c.wshift = 0;
      for (int q = 0; q < 16; q++)
        c.wtable[q] = (q == 0) ? 15 : 0;
      isolated_case(c, "edge-preserving table", 8, 0);

      for (int q = 0; q < 16; q++)
        c.wtable[q] = 0;
      c.alpha = 11;
      isolated_case(c, "table of zeros", 10, 3);

      c.wshift = 1;
      for (int q = 0; q < 16; q++)
        c.wtable[q] = (q == 0) ? 9 : 0;
      isolated_case(c, "edge-preserving table, noisy field", 8, 5);
      finish_run(10'd0);
    endtask

    task test_clamp();
      model_cfg_t c;

      c = model_default_cfg();
      c.gain_r = 'hfff;
      c.gain_g = 'hfff;
      c.gain_b = 'hfff;
      extremes_case(c, "full scale", 8, 0);

      c.wshift = 7;
      c.alpha = 15;
      c.gain_g = 'h100;
      c.gain_b = 'h800;
      extremes_case(c, "bright beside full colour", 8, 1);

      c = model_default_cfg();
      c.noise_gain = 0;
      c.noise_offset = 0;
      c.gain_r = 0;
      c.gain_g = 1;
      c.gain_b = 'hfff;
      c.alpha = 0;
      extremes_case(c, "extremes, every pair moving", 10, 2);

      c.noise_gain = 255;
      c.noise_offset = 4095;
      c.gain_r = 'hfff;
      c.gain_g = 'hfff;
      c.alpha = 15;
      c.wshift = 0;
      for (int q = 0; q < 16; q++)
        c.wtable[q] = 15;
      extremes_case(c, "extremes, largest threshold", 8, 2);
      finish_run(10'd0);
    endtask

    task malformed_case(int flag, frame_rec f, int blanking = MIN_BLANKING, bit [9:0] other = 10'd0);
      frame_rec check;
      f.check_values = 1'b0;
      play_frame(f, blanking);
      flags_settled_clear((10'd1 << flag) | other, $sformatf("after the case of flag %0d", flag));
      check = scene_frame($sformatf("well-formed after flag %0d", flag), 8);
      run_frame(check, model_default_cfg());
    endtask

    function frame_rec defect_frame(string name, int defect, int row = 0, int beat = 0);
      frame_rec f;
      f = scene_frame(name, 8);
      f.defect = defect;
      f.defect_row = row;
      f.defect_beat = beat;
      return f;
    endfunction

    // a defect that raises its own flag alone
    task defect_case(int flag, string name, int row = 0, int beat = 0);
      malformed_case(flag, defect_frame(name, flag, row, beat));
    endtask

    // a valid beat or a line mark in blanking, then a well-formed frame
    task stray_mark_case(int flag, string name);
      frame_rec f;
      pix_step(1'b0, flag == FLAG_LINE_OUTSIDE, flag == FLAG_VALID_OUTSIDE, idle_word());
      blank(30);
      f = scene_frame(name, 8);
      run_frame(f, model_default_cfg());
      flags_settled_clear(10'd1 << flag, name);
    endtask

    task test_malformed();
      model_cfg_t defaults;
      frame_rec f;
      frame_rec g;
      bit [31:0] data;

      defaults = model_default_cfg();

      defect_case(FLAG_SHORT_ROW, "short row", 3, 600);
      defect_case(FLAG_LONG_ROW, "long row", 4);
      defect_case(FLAG_LINE_IN_ROW, "line mark in a row", 2, 100);

      stray_mark_case(FLAG_VALID_OUTSIDE, "after a valid beat outside a frame");
      f = defect_frame("valid beat before the first row", FLAG_VALID_OUTSIDE, 0, 2);
      f.lead = 6;
      malformed_case(FLAG_VALID_OUTSIDE, f);

      stray_mark_case(FLAG_LINE_OUTSIDE, "after a line mark outside a frame");
      defect_case(FLAG_LINE_OUTSIDE, "line mark with the frame end");

      defect_case(FLAG_FRAME_IN_ROW, "frame end in a row", 0, 300);

      // the frame mark low for one cycle in a row ends the frame there and starts one that is dropped
      f = defect_frame("frame mark low for one cycle in a row", FLAG_FRAME_DROPPED, 7, 300);
      malformed_case(FLAG_FRAME_DROPPED, f, MIN_BLANKING, 10'd1 << FLAG_FRAME_IN_ROW);

      // A frame end on the last beat of a row closes the slot and the frame together, so flag 5 may be set or
      // not. The flush must still follow.
      f = defect_frame("frame end on the last beat", FLAG_FRAME_IN_ROW, 0, ROW_BEATS - 1);
      play_frame(f, MIN_BLANKING);
      wait_output_done();
      apb_wait(20);
      reg_read(ADDR_FLAGS, data);
      if (data !== 32'd0 && data !== 32'd1 << FLAG_FRAME_IN_ROW)
        fail($sformatf("FLAGS 0x%03h after a frame end on the last beat", data));
      flags_clear(10'd1 << FLAG_FRAME_IN_ROW);

      f = scene_frame("odd row count", 9);
      malformed_case(FLAG_ODD_ROWS, f);

      f = scene_frame("short frame", 6);
      malformed_case(FLAG_SHORT_FRAME, f);

      // one and two binned rows come from the flush alone
      f = scene_frame("short frame of 4 rows", 4);
      malformed_case(FLAG_SHORT_FRAME, f);
      f = scene_frame("short frame of 2 rows", 2);
      malformed_case(FLAG_SHORT_FRAME, f);

      // no binned row at all
      f = scene_frame("short frame of 1 row", 1);
      f.accept = 1'b0;
      malformed_case(FLAG_SHORT_FRAME, f, MIN_BLANKING, 10'd1 << FLAG_ODD_ROWS);

      // a frame start just after an empty frame falls within the minimum blanking
      f = scene_frame("empty frame", 0);
      f.accept = 1'b0;
      g = scene_frame("dropped after an empty frame", 8);
      g.accept = 1'b0;
      play_frame(f, 8);
      malformed_case(FLAG_FRAME_DROPPED, g, MIN_BLANKING, 10'd1 << FLAG_SHORT_FRAME);

      // a frame start inside the flush
      f = scene_frame("before the dropped frame", 8);
      expect_frame(f, defaults);
      g = scene_frame("dropped", 8);
      g.accept = 1'b0;
      play_frame(f, 500);
      malformed_case(FLAG_FRAME_DROPPED, g);

      f = new("missing frame end", MAX_ROWS);
      f.defect = FLAG_MISSING_END;
      f.tail = 3;
      malformed_case(FLAG_MISSING_END, f);

      // the next frame starts with the row limit cleared
      defect_case(FLAG_LONG_ROW, "long row after the overlong frame", 2);
      finish_run(10'd0);
    endtask

    task test_flush_start();
      model_cfg_t set_x;
      model_cfg_t set_y;
      model_cfg_t set_z;
      frame_rec f;
      frame_rec dropped;
      int gaps[3];

      set_x = random_cfg();
      gaps = '{700, 100, 1200};
      commit_and_load(set_x, "before the flush", "after the load");

      foreach (gaps[i]) begin
        set_y = random_cfg();
        f = new($sformatf("flushed with a commit pending, gap %0d", gaps[i]), 8 + 2 * i);
        fill_random(f);
        expect_frame(f, set_x);
        dropped = scene_frame("dropped in the flush", 8);
        dropped.accept = 1'b0;
        fork
          begin
            play_frame(f, gaps[i]);
            play_frame(dropped, MIN_BLANKING);
          end
          begin
            wait_rows(f, 2);
            stage_and_commit(set_y);
            wait_frame_start(dropped);
            apb_wait(40);
            status_check(STATUS_BOTH, "after a dropped frame start");
          end
        join
        loaded_frame(set_y, "after the dropped frame", "after the load");
        flags_settled_clear(10'd1 << FLAG_FRAME_DROPPED, "after a frame start in the flush");
        set_x = set_y;
      end
      finish_run(10'd0);
    endtask

    // random timing, with the next set committed at a random row of the frame
    task random_commit_frame(frame_rec f, model_cfg_t c, model_cfg_t next);
      f.lead = (rand32() % 3 == 0) ? 0 : rand_range(1, 30);
      f.gap = (rand32() % 3 == 0) ? rand_range(1, 5) : 0;
      f.tail = rand_range(0, 4);
      expect_frame(f, c);
      fork
        play_frame(f, MIN_BLANKING + rand_range(0, 300));
        begin
          wait_rows(f, rand_range(1, f.rows - 1));
          write_config(next);
          commit();
        end
      join
      pending_check("between random frames");
    endtask

    task test_random();
      model_cfg_t c;
      model_cfg_t next;
      frame_rec f;
      int kind;

      c = model_default_cfg();
      for (int n = 0; n < 7; n++) begin
        next = random_cfg();
        f = new($sformatf("random frame %0d", n), 2 * rand_range(4, 8));
        kind = rand_range(0, 3);
        case (kind)
          0: fill_random(f);
          1: fill_scene(f, rand_range(0, 40), rand_range(7, 90));
          2: fill_borders(f, rand_range(0, 30));
          default: fill_extremes(f, 2);
        endcase
        if (kind != 3)
          add_highlights(f, rand_range(1, 16), rand_range(0, 9));
        random_commit_frame(f, c, next);
        c = next;
      end
      f = scene_frame("last random set", 8);
      run_frame(f, c);
      status_wait(STATUS_LOADED, 2000.0, "after the last load");

      // Motion thresholds from a few counts up to the largest. A gain of 8 is included because an odd square lies
      // exactly one above the threshold only with a gain that is a multiple of 8.
      for (int n = 0; n < 5; n++) begin
        c = model_default_cfg();
        case (n)
          0: begin
            c.noise_gain = 1;
            c.noise_offset = rand_range(0, 8);
          end
          1: begin
            c.noise_gain = 8;
            c.noise_offset = rand_range(0, 8);
          end
          2: begin
            c.noise_gain = rand_range(1, 4);
            c.noise_offset = rand_range(0, 4095);
          end
          3: begin
            c.noise_gain = rand_range(8, 40);
            c.noise_offset = rand_range(0, 200);
          end
          default: begin
            c.noise_gain = rand_range(128, 255);
            c.noise_offset = rand_range(2000, 4095);
          end
        endcase
        stage_and_commit(c);
        f = new($sformatf("motion threshold %0d", n), 8);
        fill_motion(f, c);
        run_frame(f, c);
      end
      finish_run(10'd0);
    endtask

    task test_highlights();
      model_cfg_t defaults;
      model_cfg_t c;
      frame_rec f;

      defaults = model_default_cfg();

      // examples of the specification
      f = example_frame();
      example_check(f);
      run_frame(f, defaults);

      // rebuilt whites at the ends of the ratio range: green 4095, red 300 at a gain of 600, blue 1000
      c = defaults;
      c.gain_r = 600;
      stage_and_commit(c);
      f = new("rebuild at the ends of the ratio range", 8);
      fill_flat(f, 1, 10, 512, 150, 512, 500);
      set_bin(f, 0, 100, 1023, 1023, 1023, 1023);
      set_bin(f, 1, 301, 1023, 3, 4, 1023);
      set_bin(f, 2, 201, 1023, 1023, 1023, 1023);
      set_bin(f, 3, 400, 1023, 511, 512, 1023);
      expect_frame(f, c);
      site_check(f, 0, 100, 2044, "C 2046, R 4095");
      site_check(f, 1, 301, 4, "C 7, R 4095");
      site_check(f, 2, 201, 4095, "C 2046, R 300, gain 600");
      site_check(f, 3, 400, 1022, "C 1023, R 1000");
      play_frame(f, MIN_BLANKING);

      // running ratios about 0.25: red 256 and blue 255, which is raised to 256, with blue whites below the clip
      // level
      stage_and_commit(defaults);
      f = new("rebuild about a ratio of 0.25", 8);
      fill_flat(f, 400, 210, 512, 128, 1005, 251);
      if (model_bin_word(defaults, 1005, 251, 251, 1005) != (255 << 11 | 2010))
        fail("model: a blue bin of whites at 1,005 is not an unclipped bin of ratio 255");
      set_bin(f, 0, 50, 1023, 0, 0, 1023);
      set_bin(f, 2, 51, 1023, 1023, 1023, 1023);
      set_bin(f, 1, 60, 1023, 1023, 1023, 1023);
      set_bin(f, 3, 62, 1023, 0, 1, 1023);
      set_bin(f, 2, 0, 1023, 700, 701, 1023);
      expect_frame(f, defaults);
      site_check(f, 0, 50, 0, "C 0, R 537");
      site_check(f, 2, 51, 2046, "C 2046, R 256");
      site_check(f, 1, 60, 2046, "C 2046, R 255 raised to 256");
      site_check(f, 3, 62, 1, "C 1, R 255 raised to 256");
      site_check(f, 2, 0, 1401, "leading site, R 0 raised to 256");
      play_frame(f, MIN_BLANKING);

      // single and double clipped whites, moving bins, pairs and blocks, under several sets
      for (int n = 0; n < 4; n++) begin
        c = defaults;
        case (n)
          1: c.motion_en = 1'b0;
          2: begin
            c.alpha = 15;
            c.wshift = 7;
            for (int q = 0; q < 16; q++)
              c.wtable[q] = 15;
          end
          3: c = random_cfg();
          default: ;
        endcase
        stage_and_commit(c);
        f = new($sformatf("highlight kinds, set %0d", n), 8 + 2 * n);
        fill_scene(f, 10, 0);
        add_kinds(f);
        run_frame(f, c);
      end

      // Every neighbor clipped around clipped and unclipped centres: first in the row, first after leading sites,
      // later, and at the last row and column. An unclipped centre one bin inside an edge reads itself through the
      // mirror, so it never has every entry clipped.
      stage_and_commit(defaults);
      f = new("clipped neighborhoods", 16);
      fill_scene(f, 6, 0);
      clip_neighbors(f, 0, 0);
      highlight_bin(f, 4, 1, 0);
      clip_neighbors(f, 4, 5);
      clip_neighbors(f, 3, 201);
      clip_neighbors(f, 2, 301);
      clip_neighbors(f, 5, 400);
      clip_neighbors(f, 7, 700);
      clip_neighbors(f, 2, BIN_COLUMNS - 1);
      clip_neighbors(f, 2, 640);
      highlight_bin(f, 2, 640, 0);
      clip_neighbors(f, 4, 901);
      highlight_bin(f, 4, 901, 2);
      for (int k = 1; k <= 5; k++)
        for (int col = 1100; col <= 1104; col++)
          highlight_bin(f, k, col, 0);
      run_frame(f, defaults);

      // running ratios below 0.25 in every channel
      f = new("clipped sites at low ratios", 10);
      fill_flat(f, 512, 50, 512, 100, 512, 15);
      add_kinds(f);
      clip_neighbors(f, 2, 700);
      clip_neighbors(f, 3, 800);
      run_frame(f, defaults);

      // highlights a whole row wide: by the even raw row, by the odd one, green alone, two rows, the last row
      f = new("highlights a full row wide", 16);
      fill_scene(f, 8, 0);
      clip_row(f, 1, 0);
      clip_row(f, 3, 1);
      clip_row(f, 4, 2);
      clip_row(f, 5, 1);
      clip_row(f, 6, 1);
      clip_row(f, 7, 1);
      run_frame(f, defaults);

      c = defaults;
      c.alpha = 13;
      c.wshift = 1;
      stage_and_commit(c);
      f = new("highlights a full row wide, odd rows", 8);
      fill_scene(f, 8, 0);
      clip_row(f, 0, 1);
      clip_row(f, 2, 0);
      clip_row(f, 3, 2);
      run_frame(f, c);
      finish_run(10'd0);
    endtask

    task test_highlight_borders();
      model_cfg_t c;
      frame_rec f;
      int heights[8];
      int span;

      heights = '{8, 10, 12, 16, 8, 14, 10, 12};
      c = model_default_cfg();
      foreach (heights[i]) begin
        if (i == 2) begin
          c.alpha = 15;
          c.wshift = 7;
          for (int q = 0; q < 16; q++)
            c.wtable[q] = 15;
          stage_and_commit(c);
        end
        if (i >= 4) begin
          c = random_cfg();
          stage_and_commit(c);
        end
        f = new($sformatf("clipped borders, %0d rows, pattern %0d", heights[i], i % 4), heights[i]);
        fill_borders(f, 6);
        case (i % 4)
          // leading streaks at the row start, of both colours or of one, and clipped ends of rows
          0: for (int k = 0; k < f.hb; k++) begin
            span = 2 * (k % 4) + 1;
            for (int col = 0; col <= span; col++)
              if (k % 2 == 0 || col % 2 == 1)
                highlight_bin(f, k, col, rand_range(0, 3));
            for (int col = BIN_COLUMNS - 1 - k % 3; col < BIN_COLUMNS; col++)
              highlight_bin(f, k, col, 0);
          end
          // top and bottom rows, and the rows that the mirror reads twice
          1: for (int col = 0; col < BIN_COLUMNS; col++) begin
            if (rand_range(0, 99) < 30) highlight_bin(f, 0, col, 0);
            if (rand_range(0, 99) < 30) highlight_bin(f, 1, col, 0);
            if (rand_range(0, 99) < 10) highlight_bin(f, 2, col, 0);
            if (rand_range(0, 99) < 10) highlight_bin(f, f.hb - 3, col, 0);
            if (rand_range(0, 99) < 30) highlight_bin(f, f.hb - 2, col, 0);
            if (rand_range(0, 99) < 30) highlight_bin(f, f.hb - 1, col, 0);
          end
          // corners, and the columns that the mirror reads twice
          2: for (int k = 0; k < f.hb; k++) begin
            for (int col = 0; col < 3; col++)
              if (k < 3 || k >= f.hb - 3) begin
                highlight_bin(f, k, col, 0);
                highlight_bin(f, k, BIN_COLUMNS - 1 - col, 0);
              end
            if (k % 3 != 1) begin
              highlight_bin(f, k, 2, 0);
              highlight_bin(f, k, BIN_COLUMNS - 3, 0);
            end
          end
          default: clip_border(f, 35);
        endcase
        f.lead = (i == 5) ? 0 : rand_range(1, 6);
        f.gap = (i == 3) ? 3 : 0;
        f.tail = rand_range(0, 4);
        run_frame(f, c);
      end
      finish_run(10'd0);
    endtask

    task test_highlight_reset();
      model_cfg_t defaults;
      model_cfg_t set_x;
      frame_rec f;
      frame_rec g;

      defaults = model_default_cfg();
      set_x = random_cfg();

      // reset while a clipped row is in the chroma unit, no commit made
      f = new("reset in a clipped row", 12);
      fill_scene(f, 8, 0);
      clip_row(f, 3, 1);
      add_highlights(f, 20, 5);
      expect_frame(f, defaults);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_rows(f, 12);
          wait_pix_cycle(vif.pix_cycle + 300);
          pix_reset_pulse(3);
        end
      join
      status_check(STATUS_IDLE, "after a pixel reset with no commit");
      g = new("after the reset in a clipped row", 8);
      fill_scene(g, 8, 0);
      clip_row(g, 0, 1);
      add_kinds(g);
      run_frame(g, defaults);

      // reset in a clipped flush after a commit, then the reload
      stage_and_commit(set_x);
      f = new("committed set", 8);
      fill_scene(f, 8, 0);
      add_highlights(f, 20, 5);
      run_frame(f, set_x);
      status_wait(STATUS_LOADED, 2000.0, "after the load");
      f = new("reset in a clipped flush", 10);
      fill_scene(f, 8, 0);
      clip_row(f, 3, 1);
      clip_row(f, 4, 0);
      add_highlights(f, 20, 5);
      expect_frame(f, set_x);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_frame_end(f);
          wait_pix_cycle(f.end_pin + 700);
          pix_reset_pulse(2);
          apb_wait(40);
          status_check(STATUS_PENDING, "while the reload waits");
        end
      join
      g = new("reloaded after a clipped flush", 8);
      fill_scene(g, 8, 0);
      add_highlights(g, 30, 6);
      clip_border(g, 20);
      run_frame(g, set_x);
      status_wait(STATUS_LOADED, 2000.0, "after the reload");

      // reset just after the last row slot, with clipped bins in the binning unit and the divider
      f = new("reset behind the last row", 8);
      fill_scene(f, 8, 0);
      clip_row(f, 3, 1);
      add_highlights(f, 20, 5);
      expect_frame(f, set_x);
      fork
        play_frame(f, MIN_BLANKING);
        begin
          wait_frame_end(f);
          wait_pix_cycle(f.end_pin + 3);
          pix_reset_pulse(1);
        end
      join
      g = new("after the reset behind the last row", 10);
      fill_scene(g, 8, 0);
      clip_row(g, 0, 2);
      add_kinds(g);
      g.lead = 0;
      run_frame(g, set_x);
      status_wait(STATUS_LOADED, 2000.0, "after the second reload");
      finish_run(10'd0);
    endtask

    task test_highlight_random();
      model_cfg_t c;
      model_cfg_t next;
      frame_rec f;

      c = model_default_cfg();
      for (int n = 0; n < 10; n++) begin
        next = random_cfg();
        f = new($sformatf("random highlights %0d", n), 2 * rand_range(4, 8));
        case (rand_range(0, 3))
          0: fill_scene(f, rand_range(0, 30), (rand32() % 2 == 1) ? rand_range(7, 90) : 0);
          1: fill_borders(f, rand_range(0, 20));
          2: fill_isolated(f, rand_range(0, 8));
          default: fill_random(f);
        endcase
        add_highlights(f, rand_range(1, 40), rand_range(0, 12));
        if (rand32() % 3 == 0)
          add_kinds(f);
        if (rand32() % 3 == 0)
          clip_row(f, rand_range(0, f.hb - 1), rand_range(0, 2));
        if (rand32() % 3 == 0)
          clip_border(f, rand_range(5, 50));
        random_commit_frame(f, c, next);
        c = next;
      end
      f = new("last random highlights", 8);
      fill_scene(f, 10, 0);
      add_highlights(f, 30, 8);
      run_frame(f, c);
      finish_run(10'd0);
    endtask

    // The clip level: whites at 1,007, 1,008, 1,015, 1,022 and 1,023, and at 991, 959, 895, 767 and 511, each with
    // one of bits 9:4 cleared, in the even and the odd white sample, in bin 0 and bin 1 of a beat, in still bins and
    // in bins moving by their white pair or by their colour pair, and colour samples at the same levels. A bin clips
    // from 1,008 up (release 1.1), no longer at 1,023 alone (release 1.0). From release 2.1 the white pair is not
    // tested at those levels, so patterns 3 and 4 move only where v is below 1,008.
    // The patterns, with v the level under test and h a white 10 to 60 below it that keeps the pair still:
    //   0  still, We = v, Wo = h                     4  moving by the whites, We = 300, Wo = v
    //   1  still, We = h, Wo = v                     5  moving by the colours, We = v, Wo = h
    //   2  still, We = Wo = v                        6  moving by the colours, We = 1023, Wo = v
    //   3  moving by the whites, We = v, Wo = 300    7  still, whites 600, Ce = Co = v
    // Each case is a bin of its own column, 6 bins from the next in the same row, bin 0 in the left half of the
    // row and bin 1 in the right half. The frame runs with motion detection on and again with it off, where every
    // bin is still.
    task test_clip_level();
      localparam int PATTERNS = 8;
      localparam int LEVELS = 10;
      int levels[LEVELS];
      bit clips[LEVELS];
      bit [31:0] id;
      bit [31:0] build;
      bit [31:0] build_base;
      model_cfg_t c;
      frame_rec f;
      frame_rec g;
      int we[PATTERNS][LEVELS][2];
      int ce[PATTERNS][LEVELS][2];
      int co[PATTERNS][LEVELS][2];
      int wo[PATTERNS][LEVELS][2];
      int rows[PATTERNS][LEVELS][2];
      int columns[PATTERNS][LEVELS][2];

      levels = '{1007, 1008, 1015, 1022, 1023, 991, 959, 895, 767, 511};
      clips = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

      // BUILD: the metal revision at 15:12, and ID and the other fields as in release 1.0
      reg_read(ADDR_ID, id);
      if (id !== ID_VALUE)
        fail($sformatf("ID 0x%08h, expected 0x%08h", id, ID_VALUE));
      reg_read(ADDR_BUILD, build);
      build_base = 32'(neighbors) | (32'(highlight_build) << BUILD_HIGHLIGHT);
      if (int'(build[BUILD_METAL +: 4]) != metal_revision)
        fail($sformatf("BUILD metal revision %0d, expected %0d", build[BUILD_METAL +: 4], metal_revision));
      if ((build & ~(32'hf << BUILD_METAL)) !== build_base)
        fail($sformatf("BUILD 0x%08h without the metal revision, expected 0x%08h", build & ~(32'hf << BUILD_METAL),
                       build_base));
      if (build !== model_build(neighbors, highlight_build, metal_revision))
        fail($sformatf("BUILD 0x%08h, the model gives 0x%08h", build,
                       model_build(neighbors, highlight_build, metal_revision)));

      f = new("clip level", 16);
      fill_flat(f, 500, 250, 500, 300, 500, 200);
      for (int p = 0; p < PATTERNS; p++)
        for (int l = 0; l < LEVELS; l++)
          for (int b = 0; b < 2; b++) begin
            int v;
            int partner;
            int colour;
            v = levels[l];
            partner = v - rand_range(10, 60);
            colour = rand_range(80, 240);
            rows[p][l][b] = 1 + (p + l + b) % 6;
            columns[p][l][b] = 8 + 6 * (p * LEVELS + l) + b * (BIN_COLUMNS / 2 + 1);
            ce[p][l][b] = colour;
            co[p][l][b] = colour + rand_range(-2, 2);
            case (p)
              0, 2, 3, 5: we[p][l][b] = v;
              1: we[p][l][b] = partner;
              4: we[p][l][b] = 300;
              6: we[p][l][b] = FULL_SCALE;
              default: we[p][l][b] = 600;
            endcase
            case (p)
              0, 5: wo[p][l][b] = partner;
              1, 2, 4, 6: wo[p][l][b] = v;
              3: wo[p][l][b] = 300;
              default: wo[p][l][b] = 600;
            endcase
            if (p == 5 || p == 6) begin
              ce[p][l][b] = 100;
              co[p][l][b] = 700;
            end
            if (p == 7) begin
              ce[p][l][b] = v;
              co[p][l][b] = v;
            end
            set_bin(f, rows[p][l][b], columns[p][l][b], we[p][l][b], ce[p][l][b], co[p][l][b], wo[p][l][b]);
          end

      for (int n = 0; n < 2; n++) begin
        c = model_default_cfg();
        c.motion_en = n == 0;
        stage_and_commit(c);
        if (n == 1) begin
          g = new("clip level, motion detection off", 16);
          g.pixels = f.pixels;
          f = g;
        end

        // the model's bins against the rule, worked out by hand for each pattern
        if (recovery)
          for (int p = 0; p < PATTERNS; p++)
            for (int l = 0; l < LEVELS; l++)
              for (int b = 0; b < 2; b++) begin
                int white;
                int colour;
                bit clipped;
                bit moving;
                bit expected;
                moving = c.motion_en && (p == 3 || p == 4 ? !clips[l] : p == 5 || p == 6);
                case (p)
                  5: expected = !moving && clips[l];
                  6: expected = moving ? clips[l] : 1'b1;
                  7: expected = 1'b0;
                  default: expected = clips[l];
                endcase
                model_bin(c, we[p][l][b], ce[p][l][b], co[p][l][b], wo[p][l][b], white, colour, clipped);
                if (clipped != expected || white != (moving ? 2 * wo[p][l][b] : we[p][l][b] + wo[p][l][b]))
                  fail($sformatf("%s: model bin (%0d, %0d) of pattern %0d at %0d is %sclipped with white %0d",
                                 f.name, rows[p][l][b], columns[p][l][b], p, levels[l], clipped ? "" : "not ",
                                 white));
              end
        run_frame(f, c);
      end
      finish_run(10'd0);
    endtask

    // Full whites in the noise test (release 2.1): a white at 1,008 or above is no evidence of motion, so its bin
    // moves only by its colour pair. The cases, with the pixel that each gives under the defaults with motion
    // detection on and off and under a threshold of 16 (NOISE_GAIN 0, NOISE_OFFSET 1) with it on:
    //    0  even white full, colours still            402   402   402   moving in release 2.0
    //    1  odd white full, colours still             402   402   402   moving in release 2.0
    //    2  both whites full, colours still           402   402   402   moving in release 2.0 at 16
    //    3  review finding E-2, both full, moving     1400  800   1400
    //    4  even white full, colours moving           300   750   300
    //    5  odd white full, colours moving            300   750   300
    //    6  even white at 1,008, colours still        302   302   302   moving in release 2.0
    //    7  odd white at 1,008, colours still         1006  1006  1006  moving in release 2.0
    //    8  even white at 1,007, odd 1,000            1004  1004  1000
    //    9  even white at 1,008, odd 1,000            1004  1004  1004  moving in release 2.0 at 16
    //   10  even white at 1,007, odd 300              300   -     300
    //   11  odd white at 1,007, even 300              1007  -     1007
    //   12  odd white full, colours 200 and 203       403   403   403   406 in release 2.0
    //   13  both whites full, colours 200 and 203     403   403   403   406 in release 2.0 at 16
    //   14  even white full, colours 4 apart          296   296   296   300 in release 2.0
    //   15  even white full, colours 5 apart          295   295   300   300 in release 2.0
    //   16  odd white full, colours 4 apart           404   404   404   408 in release 2.0
    //   17  odd white full, colours 5 apart           405   405   410   410 in release 2.0
    // Cases 12 and 13 have colour samples that differ, so a clipped bin shows by its C alone whether it summed its
    // pairs or doubled the odd samples. Cases 14 to 17 put the colour pair of a bin with one full white at the
    // threshold of 16, where a difference of 4 is still and one of 5 moves.
    // The field and every case bin that is not clipped have a ratio of 512, so the running ratio stays 512 and a
    // site gives C when clipped and (W + 1) / 2 when not. Cases 10 and 11 with motion detection off are the
    // exception: their ratio reaches their own running ratio through the site two columns to the left, so they and
    // the sites behind them in the row and colour are checked against the model alone. The cases stand every third
    // binned row: in bin 0 beside a still field bin, in bin 1, in both bins of a beat, and in both bins reversed.
    task test_full_white();
      localparam int CASES = 18;
      localparam int ROWS = 4;
      int we[CASES];
      int ce[CASES];
      int co[CASES];
      int wo[CASES];
      bit moving_default[CASES];
      bit moving_low[CASES];
      int pixel_default[CASES];
      int pixel_off[CASES];
      int pixel_low[CASES];
      int placed[ROWS][CASES][2];
      bit [31:0] build;
      int white;
      int colour;
      bit clipped;
      model_cfg_t c;
      frame_rec f;
      frame_rec g;

      we = '{1023, 300, 1008, 1023, 1023, 300, 1008, 300, 1007, 1008, 1007, 300,
             300, 1008, 1023, 1023, 300, 300};
      ce = '{200, 200, 200, 100, 600, 600, 152, 502, 504, 504, 152, 502,
             200, 200, 146, 145, 200, 200};
      co = '{202, 202, 202, 700, 150, 150, 150, 504, 500, 500, 150, 504,
             203, 203, 150, 150, 204, 205};
      wo = '{300, 1023, 1023, 1023, 300, 1023, 300, 1008, 1000, 1000, 300, 1007,
             1023, 1023, 300, 300, 1023, 1023};
      moving_default = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1,
                         1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      moving_low = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1,
                     1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      pixel_default = '{402, 402, 402, 1400, 300, 300, 302, 1006, 1004, 1004, 300, 1007,
                        403, 403, 296, 295, 404, 405};
      pixel_off = '{402, 402, 402, 800, 750, 750, 302, 1006, 1004, 1004, -1, -1,
                    403, 403, 296, 295, 404, 405};
      pixel_low = '{402, 402, 402, 1400, 300, 300, 302, 1006, 1000, 1004, 300, 1007,
                    403, 403, 296, 300, 404, 410};

      // BUILD names the rule: highlight recovery and a metal revision of 2 or more
      reg_read(ADDR_BUILD, build);
      if (recovery && (build[BUILD_HIGHLIGHT] !== 1'b1 || build[BUILD_METAL +: 4] < 2))
        fail($sformatf("BUILD 0x%08h, expected highlight recovery and a metal revision of at least 2", build));

      // review finding E-2: the colour pair moves, so the bin keeps release 2.0's outcome
      if (recovery) begin
        model_bin(model_default_cfg(), 1023, 100, 700, 1023, white, colour, clipped);
        if (white != 2046 || colour != 1400 || !clipped)
          fail($sformatf("model: E-2 bin gives W %0d, C %0d, clipped %0d, expected W 2046, C 1400, clipped 1", white,
                         colour, clipped));
      end

      // cases 12 and 13 by hand, where release 2.0 gives W 2046 and C 406
      if (recovery) begin
        model_bin(model_default_cfg(), 300, 200, 203, 1023, white, colour, clipped);
        if (white != 1323 || colour != 403 || !clipped)
          fail($sformatf("model: odd full bin gives W %0d, C %0d, clipped %0d, expected 1323, 403, 1", white, colour,
                         clipped));
        c = model_default_cfg();
        c.noise_gain = 0;
        c.noise_offset = 1;
        model_bin(c, 1008, 200, 203, 1023, white, colour, clipped);
        if (white != 2031 || colour != 403 || !clipped)
          fail($sformatf("model: both full bin at 16 gives W %0d, C %0d, clipped %0d, expected 2031, 403, 1", white,
                         colour, clipped));
      end

      for (int t = 0; t < CASES; t++) begin
        placed[0][t] = '{t, -1};
        placed[1][t] = '{-1, t};
        placed[2][t] = '{t, (t + 1) % CASES};
        placed[3][t] = '{CASES - 1 - t, t};
      end

      f = new("full whites", 28);
      fill_flat(f, 400, 200, 400, 200, 400, 200);
      for (int r = 0; r < ROWS; r++)
        for (int t = 0; t < CASES; t++)
          for (int b = 0; b < 2; b++)
            if (placed[r][t][b] >= 0)
              set_bin(f, 2 + 3 * r, 8 + 6 * t + b, we[placed[r][t][b]], ce[placed[r][t][b]], co[placed[r][t][b]],
                      wo[placed[r][t][b]]);

      for (int n = 0; n < 4; n++) begin
        bit low;
        low = n >= 2;
        c = model_default_cfg();
        c.motion_en = n % 2 == 0;
        if (low) begin
          c.noise_gain = 0;
          c.noise_offset = 1;
        end
        stage_and_commit(c);
        if (low)
          g = new($sformatf("full whites, threshold 16, motion detection %0d", c.motion_en), 28);
        else
          g = new($sformatf("full whites, default threshold, motion detection %0d", c.motion_en), 28);
        g.pixels = f.pixels;
        expect_frame(g, c);

        // each case bin against the rule and its pixel against the table
        if (recovery)
          for (int r = 0; r < ROWS; r++) begin
            bit disturbed[2];
            disturbed = '{1'b0, 1'b0};
            for (int t = 0; t < CASES; t++)
              for (int b = 0; b < 2; b++) begin
                int i;
                int k;
                int column;
                bit moving;
                int expected_white;
                int expected_colour;
                bit expected_clipped;
                int pixel;
                int table_pixel;
                bit disturbing;
                i = placed[r][t][b];
                if (i < 0)
                  continue;
                k = 2 + 3 * r;
                column = 8 + 6 * t + b;
                moving = c.motion_en && (low ? moving_low[i] : moving_default[i]);
                expected_white = moving ? 2 * wo[i] : we[i] + wo[i];
                expected_colour = moving ? 2 * co[i] : ce[i] + co[i];
                expected_clipped = wo[i] >= CLIP_LEVEL || (!moving && we[i] >= CLIP_LEVEL);
                model_bin(c, we[i], ce[i], co[i], wo[i], white, colour, clipped);
                if (white != expected_white || colour != expected_colour || clipped != expected_clipped)
                  fail($sformatf("%s: model bin (%0d, %0d), case %0d: W %0d, C %0d, clipped %0d, by hand %0d, %0d, %0d",
                                 g.name, k, column, i, white, colour, clipped, expected_white, expected_colour,
                                 expected_clipped));
                disturbing = !expected_clipped && expected_colour * 1024 / expected_white != 512;
                pixel = expected_clipped ? expected_colour : (expected_white + 1) / 2;
                table_pixel = !c.motion_en ? pixel_off[i] : low ? pixel_low[i] : pixel_default[i];
                if (disturbing != (table_pixel < 0))
                  fail($sformatf("%s: case %0d, ratio other than 512 %0d by the rule, table pixel %0d", g.name, i,
                                 disturbing, table_pixel));
                else if (!disturbing && pixel != table_pixel)
                  fail($sformatf("%s: case %0d gives %0d by the rule, not the table's value", g.name, i, pixel));
                disturbed[b] |= disturbing;
                if (!disturbed[b])
                  site_check(g, k, column, pixel, $sformatf("case %0d", i));
              end
          end
        play_frame(g, MIN_BLANKING);
      end
      finish_run(10'd0);
    endtask

    // Bins that release 2.0 took as moving and unclipped, green with We = 1023, Wo = 400 and Ce = Co = 210, are
    // clipped from release 2.1. They stand at the start of row 0 and of row 3, where they are leading sites, and in
    // row 6 after the first site, four columns after a bin with a ratio of 1536 that raises the running ratio. No
    // bin of the frame moves from release 2.1, so motion detection on and off must give the same output. In release
    // 2.0 the case bins move, and 2,624 pixels of the frame differ, among them every green site of rows 0 to 3.
    task test_full_white_frame();
      int rows[9];
      int columns[9];
      int values[9];
      int off_pixels[];
      model_cfg_t c;
      model_cfg_t still;
      frame_rec f;
      frame_rec g;

      if (recovery && model_bin_word(model_default_cfg(), 1023, 210, 210, 400) != 'h8D258F)
        fail($sformatf("model: case bin word 0x%06h, expected 0x8D258F",
                       model_bin_word(model_default_cfg(), 1023, 210, 210, 400)));
      if (recovery && neighbors != 12)
        fail($sformatf("NEIGHBORS %0d, and the hand values of the case frame are for 12", neighbors));

      f = new("full whites at row starts", 20);
      fill_flat(f, 400, 250, 400, 300, 400, 50);
      set_bin(f, 0, 0, 1023, 210, 210, 400);
      set_bin(f, 3, 1, 1023, 210, 210, 400);
      set_bin(f, 6, 16, 400, 600, 600, 400);
      set_bin(f, 6, 20, 1023, 210, 210, 400);

      // leading sites, zero weights and the held running ratio
      rows = '{0, 0, 1, 2, 3, 3, 6, 6, 6};
      columns = '{0, 2, 1, 0, 1, 3, 18, 20, 22};
      values = '{420, 500, 500, 500, 420, 500, 524, 419, 518};

      for (int n = 0; n < 2; n++) begin
        c = model_default_cfg();
        c.motion_en = n == 0;
        stage_and_commit(c);
        g = new($sformatf("full whites at row starts, motion detection %0d", c.motion_en), 20);
        g.pixels = f.pixels;
        expect_frame(g, c);
        foreach (rows[i])
          site_check(g, rows[i], columns[i], values[i], "case frame");
        if (n == 0) begin
          still = c;
          still.motion_en = 1'b0;
          model_frame(neighbors, still, g.rows, g.pixels, off_pixels, recovery);
          if (recovery && off_pixels != g.expect_a)
            fail("model: the case frame differs with motion detection on and off");
        end
        play_frame(g, MIN_BLANKING);
      end
      finish_run(10'd0);
    endtask

    // A row every 916 cycles and a frame every 1,375,000, which is 60 fps with room for 1,500 rows. What the 1,440
    // rows leave of the frame is vertical blanking.
    task test_full_frame();
      model_cfg_t c;
      frame_rec f;
      int hblank;
      int active;
      int largest;

      c = random_cfg();
      stage_and_commit(c);
      f = new("full frame", MAX_ROWS);
      fill_scene(f, 12, 97);
      add_highlights(f, 64, 7);
      expect_frame(f, c);
      hblank = 276;
      f.lead = hblank;
      f.gap = hblank;
      f.tail = hblank;
      active = f.lead + MAX_ROWS * ROW_BEATS + (MAX_ROWS - 1) * f.gap + f.tail;
      play_frame(f, 1375000 - active);
      wait_output_done();

      largest = 0;
      for (int k = 1; k <= f.hb - 3 && k < f.out_start.size(); k++)
        if (f.out_start[k] - f.out_start[k - 1] > largest)
          largest = f.out_start[k] - f.out_start[k - 1];
      if (compared != f.hb * BIN_COLUMNS)
        fail($sformatf("%0d pixels compared, expected %0d", compared, f.hb * BIN_COLUMNS));

      $display("FIGURE pixels_compared %0d", compared);
      $display("FIGURE row_pair_cycles %0d", largest);
      $display("FIGURE frame_end_cycles %0d", f.end_pin - f.start_pin);
      $display("FIGURE last_beat_cycles %0d", monitor_last_beat - f.start_pin);
      finish_run(10'd0);
    endtask

    // watchdog and dispatch
    task watchdog(real limit_ns);
      #(limit_ns);
      $display("ERROR: watchdog at %0.0f ns in %s", $realtime, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    endtask

    bit apb_test_mode = 1'b0;
    bit pix_test_mode = 1'b0;

    // checks of every cycle
    function void apb_cycle_check();
      if (!monitor_on)
        return;
      if (vif.apb_pready !== (vif.apb_rst_n && vif.expect_ready))
        fail($sformatf("apb_pready %b, expected %b", vif.apb_pready, vif.apb_rst_n && vif.expect_ready));
      if (!vif.test_mode && !apb_test_mode && vif.scan_out !== 8'h00)
        fail($sformatf("scan_out 0x%02h in function", vif.scan_out));
      apb_test_mode = vif.test_mode;
    endfunction

    function void pix_cycle_check();
      if (!monitor_on)
        return;
      bayer_cycle();
      if (!vif.test_mode && !pix_test_mode && vif.scan_out !== 8'h00)
        fail($sformatf("scan_out 0x%02h in function", vif.scan_out));
      pix_test_mode = vif.test_mode;
    endfunction

    task run();
      real cycles;
      string revision;
      string tests[$];
      int rule;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      if ($value$plusargs("revision=%s", revision) && revision == "base") begin
        latency = BASE_LATENCY;
        highlight_build = 1'b0;
        metal_revision = 0;
      end
      void'($value$plusargs("metal=%d", metal_revision));
      if ($value$plusargs("recovery=%d", rule))
        recovery = rule != 0;
      rng = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
      if (rng == 0)
        rng = 32'h1;
      monitor_clear();

      // a run can hold several cases, separated by colons, one after another
      tests = {};
      begin
        int start = 0;
        for (int index = 0; index <= test_name.len(); index++) begin
          if (index == test_name.len() || test_name[index] == ":") begin
            tests.push_back(test_name.substr(start, index - 1));
            start = index + 1;
          end
        end
      end
      cycles = 0;
      foreach (tests[index]) begin
        case (tests[index])
          "workload": cycles += 1.1e6;
          "malformed": cycles += 1.3e6;
          "full_frame": cycles += 1.6e6;
          default: cycles += 2.5e5;
        endcase
      end
      fork
        watchdog(cycles * pix_period);
      join_none

      cases_left = tests.size();
      foreach (tests[index]) begin
        if (index > 0)
          monitor_clear();
        start_up();
        run_case(tests[index]);
      end
    endtask

    task run_case(string name);
      case (name)
        "workload": test_workload();
        "registers": test_registers();
        "commit": test_commit();
        "pix_reset": test_pix_reset();
        "apb_reset": test_apb_reset();
        "borders": test_borders();
        "no_lead_in": test_no_lead_in();
        "zero_weight": test_zero_weight();
        "clamp": test_clamp();
        "malformed": test_malformed();
        "flush_start": test_flush_start();
        "random": test_random();
        "highlights": test_highlights();
        "highlight_borders": test_highlight_borders();
        "highlight_reset": test_highlight_reset();
        "highlight_random": test_highlight_random();
        "clip_level": test_clip_level();
        "full_white": test_full_white();
        "full_white_frame": test_full_white_frame();
        "full_frame": test_full_frame();
        default: begin
          $display("BENCH FAIL: unknown test %s", name);
          $finish;
        end
      endcase
    endtask

    function new(virtual remosaic_tb_if bus);
      vif = bus;
    endfunction
  endclass

endpackage

module remosaic_tb;
  import remosaic_tb_pkg::*;

  remosaic_tb_if bus ();
  remosaic_bench bench;
  real pix_period = 12.121;

  wire [7:0] scan_out;
  logic pix_rst_pin = 1'b0;
  logic apb_rst_pin = 1'b0;

  remosaic dut (
    .pix_clk(bus.pix_clk),
    .pix_rst_n(pix_rst_pin),
    .rdo_valid(bus.rdo_valid),
    .rdo_frame(bus.rdo_frame),
    .rdo_line(bus.rdo_line),
    .rdo_data(bus.rdo_data),
    .bay_valid(bus.bay_valid),
    .bay_frame(bus.bay_frame),
    .bay_line(bus.bay_line),
    .bay_data(bus.bay_data),
    .apb_clk(bus.apb_clk),
    .apb_rst_n(apb_rst_pin),
    .apb_psel(bus.apb_psel),
    .apb_penable(bus.apb_penable),
    .apb_pwrite(bus.apb_pwrite),
    .apb_paddr(bus.apb_paddr),
    .apb_pwdata(bus.apb_pwdata),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .test_mode(bus.test_mode),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(scan_out)
  );

  // the netlist's test_mode gates drive scan_out from another interface
  // member, which the simulator does not settle when the class writes
  // test_mode, so scan_out reaches the interface through this copy
  always @(scan_out)
    bus.scan_out <= scan_out;

  // The mutation simulator settles logic behind a reset pin that the class writes only at a later clock edge, so
  // the pins are copied from the interface by these processes and act at once.
  always @(posedge bus.pix_rst_n or negedge bus.pix_rst_n)
    pix_rst_pin = bus.pix_rst_n;

  always @(posedge bus.apb_rst_n or negedge bus.apb_rst_n)
    apb_rst_pin = bus.apb_rst_n;

  // clocks, the APB one at an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever begin
      #(pix_period / 2.0);
      if (!bus.pix_clock_stop || bus.pix_clk)
        bus.pix_clk = ~bus.pix_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10;
      if (!bus.apb_clock_stop || bus.apb_clk)
        bus.apb_clk = ~bus.apb_clk;
    end
  end

  // stimulus changes and outputs are checked on falling edges, clear of the sampling edge
  always @(negedge bus.pix_clk)
    if (bench != null)
      bench.pix_cycle_check();

  always @(negedge bus.apb_clk)
    if (bench != null)
      bench.apb_cycle_check();

  initial begin
    bench = new(bus);
    void'($value$plusargs("period_ns=%f", bench.pix_period));
    bench.run();
  end

endmodule
