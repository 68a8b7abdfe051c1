`timescale 1ns/1ps

package remosaic_gating_pkg;
  import remosaic_model_pkg::*;
  import remosaic_tb_pkg::*;

  class remosaic_gating_bench extends remosaic_bench;
    int compared_start = 0;
    int compared_expected = 0;

    function new(virtual remosaic_tb_if bus);
      super.new(bus);
    endfunction

    // pixels compared in a case
    function void count_start();
      compared_start = compared;
      compared_expected = 0;
    endfunction

    function void count_check(string name);
      if (compared - compared_start != compared_expected)
        fail($sformatf("%s: %0d pixels compared, expected %0d", name, compared - compared_start, compared_expected));
      else
        $display("%s: %0d pixels compared", name, compared_expected);
    endfunction

    // Random set with gains that keep every channel visible. A noise gain of 16 or more keeps the bright bins of
    // row 0 still, because a moving bin uses only its odd samples and would hide a stale even word.
    function model_cfg_t gating_cfg(bit enable = 1'b1);
      model_cfg_t c;
      c = random_cfg();
      c.enable = enable;
      c.noise_gain = rand_range(16, 255);
      c.gain_r = rand_range(160, 640);
      c.gain_g = rand_range(160, 640);
      c.gain_b = rand_range(160, 640);
      return c;
    endfunction

    // Bins 0 and 1 of binned row 0 are bright and every other even raw row starts dark. A lost write of beat 0
    // leaves the dark word of the even row before it, which changes both bins. Their neighbors keep moderate
    // ratios, so that no gain clamps the pixels.
    function frame_rec gating_frame(string name, int rows, bit random_pixels = 1'b0);
      frame_rec f;
      int white;
      int colour;
      f = new(name, rows);
      if (random_pixels)
        fill_random(f);
      else
        fill_scene(f, 10, 41);
      for (int k = 0; k < 3; k++)
        for (int c = 0; c < 6; c++) begin
          white = rand_range(300, 500);
          colour = white / 2 + rand_range(-20, 20);
          set_bin(f, k, c, white, colour, colour, white);
        end
      for (int c = 0; c < 2; c++) begin
        white = rand_range(640, 900);
        colour = rand_range(250, 400);
        set_bin(f, 0, c, white, colour + rand_range(40, 60), colour, white - rand_range(80, 120));
      end
      for (int r = 2; r < rows; r += 2)
        for (int i = 0; i < 4; i++)
          f.pixels[r * RAW_COLUMNS + i] = rand_range(20, 120);
      return f;
    endfunction

    // The model is run again with the first beat of row 0 taken from row 2, and both pixels must change. The
    // even samples of the bright bins differ from the odd ones by steps that the noise test still passes, so that
    // a dark word changes the white and the colour sum whether it makes the bin moving or not. Bin 1 reads itself
    // through the mirror, so its pixel follows its colour sum.
    function void stale_check(frame_rec f, model_cfg_t c);
      int stale_pixels[];
      int stale_out[];
      if (f.rows < 8 || f.rows % 2 != 0)
        return;
      stale_pixels = f.pixels;
      for (int i = 0; i < 4; i++)
        stale_pixels[i] = f.pixels[2 * RAW_COLUMNS + i];
      model_frame(neighbors, c, f.rows, stale_pixels, stale_out, recovery);
      if (stale_out[0] == f.expect_a[0] || stale_out[1] == f.expect_a[1])
        fail($sformatf("%s: a stale first word of raw row 0 would not show in bins 0 and 1 (%0d, %0d against %0d, %0d)",
                       f.name, f.expect_a[0], f.expect_a[1], stale_out[0], stale_out[1]));
    endfunction

    function void expect_gating(frame_rec f, model_cfg_t c);
      expect_frame(f, c);
      compared_expected += f.hb * BIN_COLUMNS;
      stale_check(f, c);
    endfunction

    // frame played up to a beat of a row, the readout pins left as they are
    task play_until(frame_rec f, int stop_row, int stop_beat);
      if (f.accept)
        monitor_queue.push_back(f);
      for (int i = 0; i < f.lead; i++) begin
        pix_step(1'b1, 1'b0, 1'b0, idle_word());
        if (i == 0) begin
          f.start_pin = vif.pix_cycle;
          f.start_time = $realtime;
        end
      end
      for (int r = 0; r <= stop_row; r++)
        for (int b = 0; b < ROW_BEATS && (r < stop_row || b < stop_beat); b++) begin
          pix_step(1'b1, b == 0, 1'b1, beat_data(f, r, b));
          if (b == 0) begin
            f.row_pin.push_back(vif.pix_cycle);
            f.row_time.push_back($realtime);
            if (r == 0 && f.lead == 0) begin
              f.start_pin = vif.pix_cycle;
              f.start_time = $realtime;
            end
          end
        end
    endtask

    // first rows in the frame-mark cycle (review finding P-2)
    task test_gate_frame_start();
      model_cfg_t c;
      model_cfg_t next;
      frame_rec frames[$];
      frame_rec f;
      int heights[8];
      int leads[8];
      int gaps[8];
      int tails[8];

      heights = '{8, 8, 10, 8, 12, 8, 8, 8};
      leads = '{0, 0, 0, 0, 1, 0, 2, 0};
      gaps = '{0, 0, 0, 3, 0, 0, 0, 40};
      tails = '{0, 0, 2, 0, 0, 0, 0, 1};
      count_start();
      c = model_default_cfg();
      next = gating_cfg();

      foreach (heights[i]) begin
        f = gating_frame($sformatf("frame start %0d, %0d rows, lead %0d", i, heights[i], leads[i]), heights[i]);
        f.lead = leads[i];
        f.gap = gaps[i];
        f.tail = tails[i];
        expect_gating(f, i < 3 ? c : next);
        frames.push_back(f);
      end

      // the first frame follows the reset, the others the minimum blanking
      fork
        foreach (frames[i])
          play_frame(frames[i], MIN_BLANKING);
        begin
          wait_rows(frames[2], 3);
          write_config(next);
          commit();
        end
      join
      wait_output_done();
      status_check(STATUS_LOADED, "after the frames");
      count_check("gate_frame_start");
      finish_run(10'd0);
    endtask

    // A commit that reaches the pixel domain beside a frame start may be taken there or at the next start. The
    // pending bit tells which, 200 cycles after the start, when the handshake of a load has long closed. The first
    // frame is then expected from that set, and is ignored when its ENABLE is 0.
    task landing_pair(model_cfg_t old_set, model_cfg_t new_set, int lag, string name);
      frame_rec first;
      frame_rec second;
      model_cfg_t taken_set;
      bit [31:0] data;
      bit taken;
      string which;

      first = gating_frame($sformatf("%s, first frame", name), 8);
      second = gating_frame($sformatf("%s, second frame", name), 8);
      first.lead = 0;
      second.lead = 0;
      first.accept = 1'b0;
      second.accept = new_set.enable;
      if (new_set.enable)
        expect_gating(second, new_set);

      fork
        begin
          blank(lag);
          play_frame(first, MIN_BLANKING);
          play_frame(second, MIN_BLANKING);
        end
        begin
          commit();
          wait_frame_start(first);
          wait_pix_cycle(first.start_pin + 200);
          status_read(data);
          taken = !data[0];
          taken_set = taken ? new_set : old_set;
          which = "second";
          if (taken)
            which = "first";
          $display("%s: set taken at the %s frame start", name, which);
          if (taken_set.enable) begin
            first.accept = 1'b1;
            expect_gating(first, taken_set);
            monitor_queue.push_back(first);
          end
        end
      join
      status_wait(STATUS_LOADED, 2000.0, $sformatf("after %s", name));
    endtask

    // ENABLE changed by commits (review finding P-3)
    task test_gate_enable_commit();
      model_cfg_t on;
      model_cfg_t off;
      model_cfg_t current;
      model_cfg_t next;
      frame_rec f;
      frame_rec g;
      bit pattern[7];

      count_start();
      on = model_default_cfg();

      // a frame with the defaults fills the raw row buffer
      f = gating_frame("enabled before the disable", 8);
      f.lead = 0;
      expect_gating(f, on);
      play_frame(f, MIN_BLANKING);

      // disabled frames are ignored
      off = gating_cfg(1'b0);
      stage_and_commit(off);
      f = gating_frame("disabled", 8);
      f.lead = 0;
      f.accept = 1'b0;
      g = gating_frame("disabled again", 10);
      g.lead = 0;
      g.accept = 1'b0;
      play_frame(f, MIN_BLANKING);
      status_check(STATUS_LOADED, "after loading the disabled set");
      play_frame(g, MIN_BLANKING);

      // ENABLE 0 to 1, committed in blanking and during a disabled frame
      on = gating_cfg();
      stage_and_commit(on);
      f = gating_frame("first frame after enabling", 8);
      f.lead = 0;
      g = gating_frame("second frame after enabling", 8);
      g.lead = 0;
      expect_gating(f, on);
      expect_gating(g, on);
      play_frame(f, MIN_BLANKING);
      play_frame(g, MIN_BLANKING);

      off = gating_cfg(1'b0);
      stage_and_commit(off);
      f = gating_frame("disabled in blanking", 8);
      f.lead = 0;
      f.accept = 1'b0;
      on = gating_cfg();
      g = gating_frame("enabled during a disabled frame", 8);
      g.lead = 0;
      expect_gating(g, on);
      fork
        begin
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
        end
        begin
          wait_frame_start(f);
          apb_wait(40);
          status_check(STATUS_LOADED, "after the disable");
          wait_rows(f, 4);
          stage_and_commit(on);
        end
      join

      // ENABLE 1 to 0 and back, committed during enabled frames
      off = gating_cfg(1'b0);
      f = gating_frame("enabled before the second disable", 8);
      f.lead = 0;
      g = gating_frame("disabled at the frame start", 8);
      g.lead = 0;
      g.accept = 1'b0;
      expect_gating(f, on);
      fork
        begin
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
        end
        begin
          wait_rows(f, 2);
          stage_and_commit(off);
        end
      join
      status_check(STATUS_LOADED, "after the second disable");
      on = gating_cfg();
      stage_and_commit(on);
      f = gating_frame("enabled after the second disable", 8);
      f.lead = 0;
      expect_gating(f, on);
      play_frame(f, MIN_BLANKING);

      // commits that land beside the frame start of back-to-back frames
      pattern = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
      current = on;
      foreach (pattern[i]) begin
        next = gating_cfg(pattern[i]);
        write_config(next);
        landing_pair(current, next, 2 * i, $sformatf("commit at the frame start, ENABLE %0d to %0d, lag %0d",
                                                     current.enable, next.enable, 2 * i));
        current = next;
      end

      wait_output_done();
      count_check("gate_enable_commit");
      finish_run(10'd0);
    endtask

    // malformed frame, then a checked one
    task defect_then_checked(frame_rec f, int flag, model_cfg_t c);
      frame_rec g;
      f.check_values = 1'b0;
      play_frame(f, MIN_BLANKING);
      g = gating_frame($sformatf("after the case of flag %0d", flag), 8);
      g.lead = 0;
      expect_gating(g, c);
      play_frame(g, MIN_BLANKING);
      flags_settled_clear(10'd1 << flag, $sformatf("after the case of flag %0d", flag));
    endtask

    // rows, flushes and frame sizes (review finding P-4)
    task test_gate_rows();
      model_cfg_t c;
      frame_rec f;
      frame_rec dropped;
      int heights[6];
      int leads[6];
      int starts[3];
      int short_rows[3];

      heights = '{8, 8, 16, 8, 12, 8};
      leads = '{0, 0, 0, 3, 0, 0};
      count_start();
      c = model_default_cfg();

      foreach (heights[i]) begin
        if (i == 3) begin
          c = gating_cfg();
          stage_and_commit(c);
        end
        f = gating_frame($sformatf("rows back to back %0d, %0d rows", i, heights[i]), heights[i], 1'b1);
        f.lead = leads[i];
        expect_gating(f, c);
        play_frame(f, MIN_BLANKING);
      end

      // Starts in the flush, early, mid and late. No flush follows the dropped frame, so the next frame starts
      // 16 cycles after it.
      starts = '{2, 640, 1250};
      foreach (starts[i]) begin
        f = gating_frame($sformatf("flushed under a start %0d cycles after the end", starts[i]), 8);
        f.lead = 0;
        expect_gating(f, c);
        dropped = gating_frame("dropped in the flush", 8);
        dropped.lead = 0;
        dropped.accept = 1'b0;
        play_frame(f, starts[i]);
        play_frame(dropped, 16);
        f = gating_frame("after the dropped frame", 8);
        f.lead = 0;
        expect_gating(f, c);
        play_frame(f, MIN_BLANKING);
        flags_settled_clear(10'd1 << FLAG_FRAME_DROPPED, "after a frame start in the flush");
      end

      // short frames have shorter flushes
      short_rows = '{2, 4, 6};
      foreach (short_rows[i])
        defect_then_checked(scene_frame($sformatf("short frame of %0d rows", short_rows[i]), short_rows[i]),
                            FLAG_SHORT_FRAME, c);

      // malformed rows
      defect_then_checked(defect_frame("short row", FLAG_SHORT_ROW, 5, 200), FLAG_SHORT_ROW, c);
      defect_then_checked(defect_frame("line mark in a row", FLAG_LINE_IN_ROW, 3, 639), FLAG_LINE_IN_ROW, c);
      defect_then_checked(defect_frame("frame end in the last row", FLAG_FRAME_IN_ROW, 0, 500), FLAG_FRAME_IN_ROW, c);
      defect_then_checked(scene_frame("odd row count", 9), FLAG_ODD_ROWS, c);

      // row limit
      f = gating_frame("full height", MAX_ROWS);
      f.lead = 0;
      expect_gating(f, c);
      play_frame(f, MIN_BLANKING);
      f = gating_frame("after the full height", 8);
      f.lead = 0;
      expect_gating(f, c);
      play_frame(f, MIN_BLANKING);

      wait_output_done();
      blank(2000);
      count_check("gate_rows");
      finish_run(10'd0);
    endtask

    // The readout pins are held through the reset. A line mark alone in the first cycle after it must raise
    // its flag, and the frame starts in the second cycle, the first that can take a start.
    task pix_reset_then_frame(frame_rec g, model_cfg_t c, string when);
      pix_reset_pulse(3);
      pix_step(1'b0, 1'b1, 1'b0, idle_word());
      g.lead = 0;
      expect_gating(g, c);
      play_frame(g, MIN_BLANKING);
      flags_settled_clear(10'd1 << FLAG_LINE_OUTSIDE, when);
    endtask

    task test_gate_resets();
      model_cfg_t defaults;
      model_cfg_t set_x;
      model_cfg_t set_y;
      model_cfg_t set_z;
      frame_rec f;
      frame_rec g;

      defaults = model_default_cfg();
      set_x = gating_cfg();
      set_y = gating_cfg();
      stage_and_commit(set_x);
      f = gating_frame("loads the set", 8);
      f.lead = 0;
      expect_gating(f, set_x);
      play_frame(f, MIN_BLANKING);
      status_check(STATUS_LOADED, "after the load");

      // pixel reset in a row
      f = gating_frame("pixel reset in a row", 12);
      f.lead = 0;
      expect_frame(f, set_x);
      play_until(f, 9, 320);
      pix_reset_then_frame(gating_frame("after the pixel reset in a row", 8), set_x, "after the pixel reset in a row");

      // pixel reset in the flush
      f = gating_frame("pixel reset in its flush", 10);
      f.lead = 0;
      expect_frame(f, set_x);
      play_frame(f, 700);
      pix_reset_then_frame(gating_frame("after the pixel reset in the flush", 8), set_x,
                           "after the pixel reset in the flush");

      // APB reset in a row, which drops an open commit
      set_z = defaults;
      set_z.gain_g = rand_range(160, 640);
      f = gating_frame("APB reset in a row", 10);
      f.lead = 0;
      expect_gating(f, set_x);
      g = gating_frame("after the APB reset in a row", 8);
      g.lead = 0;
      expect_gating(g, set_x);
      fork
        begin
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
        end
        begin
          wait_rows(f, 2);
          stage_and_commit(set_y);
          wait_rows(f, 6);
          wait_pix_cycle(vif.pix_cycle + 300);
          apb_reset_pulse(3);
          reg_write(ADDR_GAIN_G, 32'(set_z.gain_g));
          reg_check(ADDR_GAIN_G, 32'(set_z.gain_g));
          check_all_staging(set_z, "after the APB reset in a row");
          wait_frame_start(g);
          apb_wait(40);
          status_check(STATUS_LOADED, "after the APB reset in a row");
        end
      join

      // APB reset in the flush
      commit();
      f = gating_frame("takes the set written after the APB reset", 8);
      f.lead = 0;
      expect_gating(f, set_z);
      play_frame(f, MIN_BLANKING);
      set_y = defaults;
      set_y.alpha = rand_range(0, 15);
      set_y.wshift = rand_range(0, 7);
      f = gating_frame("APB reset in its flush", 8);
      f.lead = 0;
      expect_gating(f, set_z);
      g = gating_frame("after the APB reset in the flush", 8);
      g.lead = 0;
      expect_gating(g, set_y);
      fork
        begin
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
        end
        begin
          wait_frame_end(f);
          wait_pix_cycle(f.end_pin + 500);
          apb_reset_pulse(3);
          reg_write(ADDR_BLEND, blend_word(set_y));
          commit_until_taken("after the APB reset in the flush");
        end
      join
      status_wait(STATUS_LOADED, 2000.0, "after the commit that followed the APB reset");

      // pixel reset with no commit since the APB reset
      apb_reset_pulse(3);
      f = gating_frame("pixel reset after an APB reset", 10);
      f.lead = 0;
      expect_frame(f, set_y);
      play_until(f, 7, 100);
      pix_reset_then_frame(gating_frame("defaults after both resets", 8), defaults, "after both resets");
      status_check(STATUS_IDLE, "with no commit since the APB reset");

      // In test mode the domain leaves reset as the pin rises. The readout goes low inside the reset, so that
      // the first edge after the pin samples the frame mark low and a frame can start at the second.
      wait_output_done();
      vif.test_mode = 1'b1;
      f = gating_frame("pixel reset in a row in test mode", 8);
      f.lead = 0;
      expect_frame(f, defaults);
      play_until(f, 5, 600);
      pix_reset_assert();
      repeat (3)
        pix_step(1'b0, 1'b0, 1'b0, idle_word());
      #2 vif.pix_rst_n = 1'b1;
      g = gating_frame("after the pixel reset in test mode", 8);
      g.lead = 0;
      expect_gating(g, defaults);
      play_frame(g, MIN_BLANKING);
      wait_output_done();
      vif.test_mode = 1'b0;
      finish_run(10'd0);
    endtask

    task gating_case(string name);
      case (name)
        "gate_frame_start": test_gate_frame_start();
        "gate_enable_commit": test_gate_enable_commit();
        "gate_rows": test_gate_rows();
        "gate_resets": test_gate_resets();
        default: begin
          $display("BENCH FAIL: unknown test %s", name);
          $finish;
        end
      endcase
    endtask

    task run_gating();
      string tests[$];
      real cycles;
      int start;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "gate_frame_start";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      rng = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
      if (rng == 0)
        rng = 32'h1;
      monitor_clear();

      start = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ":") begin
          tests.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end

      cycles = 0;
      foreach (tests[index])
        cycles += (tests[index] == "gate_rows") ? 1.6e6 : 4.0e5;
      fork
        watchdog(cycles * pix_period);
      join_none

      cases_left = tests.size();
      foreach (tests[index]) begin
        if (index > 0)
          monitor_clear();
        start_up();
        gating_case(tests[index]);
      end
    endtask
  endclass

endpackage

module remosaic_gating_tb;
  import remosaic_gating_pkg::*;

  remosaic_tb_if bus ();
  remosaic_gating_bench bench;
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

  // scan_out and the reset pins pass through processes, so that a netlist settles them at once
  always @(scan_out)
    bus.scan_out <= scan_out;

  always @(posedge bus.pix_rst_n or negedge bus.pix_rst_n)
    pix_rst_pin = bus.pix_rst_n;

  always @(posedge bus.apb_rst_n or negedge bus.apb_rst_n)
    apb_rst_pin = bus.apb_rst_n;

  // clocks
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

  // checks of every cycle
  always @(negedge bus.pix_clk)
    if (bench != null)
      bench.pix_cycle_check();

  always @(negedge bus.apb_clk)
    if (bench != null)
      bench.apb_cycle_check();

  initial begin
    bench = new(bus);
    void'($value$plusargs("period_ns=%f", bench.pix_period));
    bench.run_gating();
  end

endmodule
