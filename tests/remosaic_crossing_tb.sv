`timescale 1ns/1ps

package remosaic_crossing_pkg;
  import remosaic_model_pkg::*;
  import remosaic_tb_pkg::*;

  // clock plan, read by the clock process of the top module
  longint pixel_period_ps = 10000;
  longint apb_offset_ps = 500;

  localparam bit [9:0] LINE_EVENT = 10'd1 << FLAG_LINE_OUTSIDE;
  localparam bit [9:0] VALID_EVENT = 10'd1 << FLAG_VALID_OUTSIDE;
  localparam bit [9:0] FRAME_EVENT = 10'd1 << FLAG_SHORT_FRAME;

  // APB rising edges after a pixel rising edge, in hundredths of the pixel period. Offsets of 0 and 50 are left
  // out, because there the APB edges meet pixel edges and the order of two flip-flops on one time step decides.
  localparam int OFFSET_SHARES[5] = '{5, 30, 45, 70, 95};

  // Each reset inside a commit handshake is followed by a whole checked frame, so these cases take four of the
  // offsets to stay within the run time.
  localparam int RESET_SHARES[4] = '{5, 30, 70, 95};

  // edges of a configuration handshake, in ps
  typedef struct {
    longint setup;
    longint accepted;
    longint sampled;
    longint arrived;
    longint start;
    longint taken;
    longint ack_sampled;
    longint loaded;
    longint released;
    longint release_sampled;
    longint dropped;
    longint drop_sampled;
    longint idle;
  } commit_t;

  // edges of a FLAGS transfer, in ps
  typedef struct {
    longint event_edge;
    longint request;
    longint sampled;
    longint acknowledge;
    longint seen;
    longint dropped;
    longint released;
    longint closed;
  } transfer_t;

  class remosaic_crossing_bench extends remosaic_bench;
    longint period_ps;
    longint half_ps;
    longint apb_ps;
    longint offset_ps;
    longint apb_base_ps;
    int offset_list[$];
    int reset_offset_list[$];
    model_cfg_t loaded_set;

    longint read_setups[$];
    bit [31:0] read_values[$];

    int checked = 0;
    int checked_expected = 0;

    longint offset_low[string];
    longint offset_high[string];
    longint run_low[string];
    longint run_high[string];
    string figure_order[$];

    function new(virtual remosaic_tb_if bus);
      super.new(bus);
    endfunction

    // time, in ps. The time is copied to a variable first, because Verilator drops the fraction of $realtime in
    // a product.
    function longint now_ps();
      real now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    task wait_until(longint t, string what);
      if (t <= now_ps())
        fail($sformatf("%s: %0d ps is already past", what, t));
      else
        #((t - now_ps()) / 1000.0);
    endtask

    task wait_past(longint t);
      if (t > now_ps())
        #((t - now_ps()) / 1000.0);
    endtask

    function longint next_pix_edge(longint t);
      if (t < half_ps)
        return half_ps;
      return half_ps + ((t - half_ps) / period_ps + 1) * period_ps;
    endfunction

    function longint next_pix_fall(longint t);
      return (t / period_ps + 1) * period_ps;
    endfunction

    function longint next_apb_edge(longint t);
      if (t < apb_base_ps)
        return apb_base_ps;
      return apb_base_ps + ((t - apb_base_ps) / apb_ps + 1) * apb_ps;
    endfunction

    // class 0 where the next APB edge follows within one pixel period, class 1 where it follows in the second
    function int edge_class(longint t);
      return (next_apb_edge(t) - t > period_ps) ? 1 : 0;
    endfunction

    function bit near_edge(longint t);
      longint pix_phase;
      longint apb_phase;
      pix_phase = t % period_ps;
      apb_phase = ((t - apb_base_ps) % period_ps + period_ps) % period_ps;
      return pix_phase < 300 || period_ps - pix_phase < 300 || (pix_phase > half_ps - 300 && pix_phase < half_ps + 300)
             || apb_phase < 300 || period_ps - apb_phase < 300;
    endfunction

    // A time inside (low, high) near its middle and at least 300 ps from every edge of both clocks where the
    // interval allows, so that a reset pin never moves on a clock edge.
    function longint clear_of_edges(longint low, longint high);
      longint t;
      t = (low + high) / 2;
      for (int step = 1; step <= 8 && near_edge(t); step++)
        if (!near_edge((low + high) / 2 + step * 250) && (low + high) / 2 + step * 250 < high - 300)
          t = (low + high) / 2 + step * 250;
        else if (!near_edge((low + high) / 2 - step * 250) && (low + high) / 2 - step * 250 > low + 300)
          t = (low + high) / 2 - step * 250;
      return t;
    endfunction

    // each domain leaves reset at the second rising edge after its pin rises
    function longint pix_leave(longint rise);
      return next_pix_edge(next_pix_edge(rise));
    endfunction

    function longint apb_leave(longint rise);
      return next_apb_edge(next_apb_edge(rise));
    endfunction

    // A pin edge near the first rising edge after t: 2 ns after the falling edge before it, 0.3 ns before it or
    // 0.3 ns after it.
    function longint pin_time(longint t, bit apb, int position);
      longint edge_ps;
      edge_ps = apb ? next_apb_edge(t) : next_pix_edge(t);
      case (position % 3)
        0: return edge_ps - (apb ? period_ps : half_ps) + 2000;
        1: return edge_ps - 300;
        default: return edge_ps + 300;
      endcase
    endfunction

    // The configuration handshake as the specification's Configuration crossing gives it: each synchronizer takes
    // two edges of its clock, the APB side moves one edge after its synchronized input, and the pixel side takes
    // the set at the edge after a frame start's s1 sample while its synchronized request is high.
    function commit_t commit_plan(longint setup);
      commit_t c;
      c.setup = setup;
      c.accepted = setup + apb_ps;
      c.sampled = next_pix_edge(c.accepted);
      c.arrived = c.sampled + period_ps;
      return c;
    endfunction

    function commit_t commit_closing(commit_t c, longint start);
      c.start = start;
      c.taken = start + period_ps;
      c.ack_sampled = next_apb_edge(c.taken);
      c.loaded = c.ack_sampled + apb_ps;
      c.released = c.ack_sampled + 2 * apb_ps;
      c.release_sampled = next_pix_edge(c.released);
      c.dropped = c.release_sampled + 2 * period_ps;
      c.drop_sampled = next_apb_edge(c.dropped);
      c.idle = c.drop_sampled + 2 * apb_ps;
      return c;
    endfunction

    // The FLAGS transfer of an event sampled at the pins at edge s of an idle crossing: the event reaches the
    // pending set at s + 2 and raises the request at s + 3, and FLAGS and the acknowledge load two APB edges after
    // the APB side's first sample of the request.
    function transfer_t transfer_from(longint s);
      transfer_t t;
      t.event_edge = s;
      t.request = s + 3 * period_ps;
      t.sampled = next_apb_edge(t.request);
      t.acknowledge = t.sampled + 2 * apb_ps;
      t.seen = next_pix_edge(t.acknowledge);
      t.dropped = t.seen + 2 * period_ps;
      t.released = next_apb_edge(t.dropped) + 2 * apb_ps;
      t.closed = next_pix_edge(t.released) + period_ps;
      return t;
    endfunction

    // clock offsets
    task use_offset(int share);
      offset_ps = period_ps * share / 100;
      apb_offset_ps = offset_ps;
      repeat (3)
        @(posedge vif.apb_clk);
      apb_base_ps = now_ps();
      if ((apb_base_ps - half_ps - offset_ps) % apb_ps != 0)
        fail($sformatf("APB edge at %0d ps is not %0d ps after a pixel edge", apb_base_ps, offset_ps));
      $display("offset %0.3f ns: APB rising edges %0.3f ns after pixel rising edges, periods %0.3f and %0.3f ns",
               offset_ps / 1000.0, offset_ps / 1000.0, period_ps / 1000.0, apb_ps / 1000.0);
    endtask

    // stimulus alignment
    task pix_align(longint sample, string what);
      @(negedge vif.pix_clk);
      if (now_ps() + period_ps + half_ps > sample) begin
        fail($sformatf("%s: pixel sample edge %0d ps is too close", what, sample));
        return;
      end
      while (now_ps() + period_ps + half_ps < sample)
        pix_step(1'b0, 1'b0, 1'b0, idle_word());
      if (now_ps() + period_ps + half_ps != sample)
        fail($sformatf("%s: pixel sample edge %0d ps is off the clock", what, sample));
    endtask

    task apb_align(longint setup, string what);
      wait_until(setup - apb_ps - half_ps, what);
    endtask

    task empty_frame();
      pix_step(1'b1, 1'b0, 1'b0, idle_word());
      pix_step(1'b1, 1'b0, 1'b0, idle_word());
      pix_step(1'b0, 1'b0, 1'b0, idle_word());
    endtask

    // back-to-back reads from a setup edge on, until the masked value is reached or the limit
    task poll_reads(bit [11:0] addr, longint first_setup, bit [31:0] mask, bit [31:0] until_value, int limit,
                    string what);
      bit [31:0] data;
      bit error;
      read_setups.delete();
      read_values.delete();
      apb_align(first_setup, what);
      do begin
        apb_transfer(1'b0, addr, 32'd0, data, error, 1'b1);
        if (error)
          fail($sformatf("%s: read of 0x%03h with pslverr", what, addr));
        if (now_ps() != first_setup + read_values.size() * 3 * apb_ps + 3 * period_ps)
          fail($sformatf("%s: read %0d off its setup edge", what, read_values.size()));
        read_setups.push_back(first_setup + read_values.size() * 3 * apb_ps);
        read_values.push_back(data);
      end while ((data & mask) != until_value && read_values.size() < limit);
      @(negedge vif.apb_clk);
      apb_close();
    endtask

    // Each read against the edge at which its field changes: a read sees a register that changed at or before
    // its setup edge. Returns the setup edge of the first read with the new value, or -1.
    function longint reads_check(bit [31:0] mask, bit [31:0] old_value, bit [31:0] new_value, longint change,
                                 string what);
      longint seen;
      seen = -1;
      foreach (read_setups[i]) begin
        bit [31:0] expected;
        expected = (read_setups[i] >= change) ? new_value : old_value;
        if ((read_values[i] & mask) != expected)
          fail($sformatf("%s: read %0d with setup %0d ps after the change's edge gives 0x%0h, expected 0x%0h", what,
                         i, read_setups[i] - change, read_values[i] & mask, expected));
        if (seen < 0 && (read_values[i] & mask) == new_value)
          seen = read_setups[i];
      end
      return seen;
    endfunction

    // resets at set times
    task pix_reset_window(longint fall, longint rise, string what);
      wait_until(fall, what);
      vif.pix_rst_n = 1'b0;
      wait_until(rise, what);
      vif.pix_rst_n = 1'b1;
    endtask

    task apb_reset_window(longint fall, longint rise, string what);
      wait_until(fall, what);
      vif.apb_rst_n = 1'b0;
      wait_until(rise, what);
      vif.apb_rst_n = 1'b1;
    endtask

    // A conditional of two string literals is a bit vector, which pads the shorter one with leading spaces.
    function string choose(bit condition, string when_true, string when_false);
      return condition ? when_true : when_false;
    endfunction

    // configuration
    // a random set whose frame differs from the old set's and from the defaults'
    function model_cfg_t other_cfg(frame_rec f, model_cfg_t old_set);
      model_cfg_t c;
      int default_pixels[];
      model_frame(neighbors, model_default_cfg(), f.rows, f.pixels, default_pixels, recovery);
      for (int tries = 0; tries < 8; tries++) begin
        c = random_cfg();
        expect_either(f, old_set, c);
        if (f.expect_a != f.expect_b && f.expect_a != default_pixels && f.expect_b != default_pixels)
          return c;
      end
      fail($sformatf("%s: no set found whose frame differs from the old set's and the defaults'", f.name));
      return c;
    endfunction

    // a set committed and taken at an empty frame, with its short-frame event cleared
    task load_set(model_cfg_t c, string when);
      stage_and_commit(c);
      blank(8);
      empty_frame();
      status_wait(STATUS_LOADED, 2000.0, when);
      blank(80);
      apb_wait(20);
      flags_check(FRAME_EVENT, when);
      flags_clear(FRAME_EVENT);
      loaded_set = c;
    endtask

    // FLAGS after every transfer has closed, then cleared
    task settle_check(bit [9:0] expected, string when);
      blank(80);
      apb_wait(20);
      flags_check(expected, when);
      if (expected != 10'd0)
        flags_clear(expected);
    endtask

    // FLAGS holding at most the short-frame event of an empty frame, then cleared
    task settle_frame_event(string when);
      bit [31:0] data;
      blank(80);
      apb_wait(20);
      reg_read(ADDR_FLAGS, data);
      if ((data & ~32'(FRAME_EVENT)) != 0)
        fail($sformatf("FLAGS 0x%03h %s, expected at most the short-frame event", data, when));
      if (data != 0)
        flags_clear(data[9:0]);
    endtask

    // figures
    function void latency(string name, longint value);
      if (!run_low.exists(name)) begin
        figure_order.push_back(name);
        run_low[name] = value;
        run_high[name] = value;
      end
      if (!offset_low.exists(name)) begin
        offset_low[name] = value;
        offset_high[name] = value;
      end
      if (value < offset_low[name])
        offset_low[name] = value;
      if (value > offset_high[name])
        offset_high[name] = value;
      if (value < run_low[name])
        run_low[name] = value;
      if (value > run_high[name])
        run_high[name] = value;
    endfunction

    function void offset_figures();
      foreach (figure_order[i]) begin
        string name;
        name = figure_order[i];
        if (!offset_low.exists(name))
          continue;
        $display("LATENCY %s_min_ps_at_%0d %0d", name, offset_ps, offset_low[name]);
        $display("LATENCY %s_max_ps_at_%0d %0d", name, offset_ps, offset_high[name]);
      end
      offset_low.delete();
      offset_high.delete();
    endfunction

    function void run_figures();
      foreach (figure_order[i]) begin
        string name;
        name = figure_order[i];
        $display("LATENCY %s_min_ps %0d", name, run_low[name]);
        $display("LATENCY %s_max_ps %0d", name, run_high[name]);
        $display("latency %s: %0.3f to %0.3f ns, %0.3f to %0.3f pixel cycles, %0.3f to %0.3f APB cycles", name,
                 run_low[name] / 1000.0, run_high[name] / 1000.0, real'(run_low[name]) / period_ps,
                 real'(run_high[name]) / period_ps, real'(run_low[name]) / apb_ps, real'(run_high[name]) / apb_ps);
      end
      figure_order.delete();
      run_low.delete();
      run_high.delete();
    endfunction

    function void count_start(int expected);
      checked = 0;
      checked_expected = expected;
    endfunction

    function void count_check(string name, string what);
      if (checked != checked_expected)
        fail($sformatf("%s: %0d %s checked, expected %0d", name, checked, what, checked_expected));
      else
        $display("%s: %0d %s checked", name, checked, what);
    endfunction

    // Commit beside a frame start. The request reaches the pixel domain one cycle before the frame start's s1
    // sample (lag -1), at it (0) or one cycle after it (1). The frame must use one whole set, the new one exactly
    // when the request was there at the s1 sample, and the next frame the new set. STATUS is read back to back
    // from the commit on and each read is checked against the handshake's edges.
    task commit_start_trial(int lag, output longint commit_to_start, output bit took_new);
      model_cfg_t next_set;
      frame_rec f;
      frame_rec g;
      commit_t c;
      commit_t late;
      longint setup;
      longint start;
      longint seen;
      bit [31:0] data;
      bit error;
      bit taken;
      string name;

      name = $sformatf("commit whose request reaches the pixel domain %s the frame start's s1 sample, offset %0d ps",
                       choose(lag < 0, "one cycle before", choose(lag == 0, "at", "one cycle after")), offset_ps);
      f = scene_frame(name, 8);
      g = scene_frame({name, ", next frame"}, 8);
      next_set = other_cfg(f, loaded_set);
      expect_frame(g, next_set);
      write_config(next_set);

      setup = next_apb_edge(now_ps() + 2 * apb_ps);
      c = commit_plan(setup);
      start = c.arrived - lag * period_ps;
      c = commit_closing(c, start);
      taken = start >= c.arrived;
      commit_to_start = start - setup;

      fork
        begin
          pix_align(start, name);
          play_frame(f, MIN_BLANKING);
          play_frame(g, MIN_BLANKING);
        end
        begin
          apb_align(setup, name);
          apb_transfer(1'b1, ADDR_COMMIT, 32'd1, data, error, 1'b1);
          if (error)
            fail($sformatf("%s: commit refused", name));
          if (taken) begin
            poll_reads(ADDR_STATUS, setup + 3 * apb_ps, 32'h3, 32'h2, 40, name);
            if ((read_values[0] & 32'h1) != 0)
              latency("commit_to_pending", read_setups[0] - setup);
            seen = reads_check(32'h1, 32'h1, 32'h0, c.idle, {name, ", pending"});
            void'(reads_check(32'h2, 32'h2, 32'h2, c.setup, {name, ", loaded"}));
            if (seen < 0)
              fail($sformatf("%s: commit still pending after %0d reads", name, read_values.size()));
          end else begin
            poll_reads(ADDR_STATUS, setup + 3 * apb_ps, 32'h3, 32'h0, 12, name);
            if ((read_values[0] & 32'h1) != 0)
              latency("commit_to_pending", read_setups[0] - setup);
            void'(reads_check(32'h3, 32'h3, 32'h3, c.setup, {name, ", before the next frame"}));
            wait_frame_start(g);
            late = commit_closing(c, longint'(g.start_time * 1000.0) + half_ps);
            poll_reads(ADDR_STATUS, next_apb_edge(now_ps() + 3 * period_ps), 32'h3, 32'h2, 40, name);
            seen = reads_check(32'h1, 32'h1, 32'h0, late.idle, {name, ", pending at the next frame"});
            void'(reads_check(32'h2, 32'h2, 32'h2, c.setup, {name, ", loaded at the next frame"}));
            if (seen < 0)
              fail($sformatf("%s: commit still pending after the next frame start", name));
          end
        end
      join
      wait_output_done();

      if (longint'(f.start_time * 1000.0) + half_ps != start)
        fail($sformatf("%s: frame start sampled %0d ps off plan", name,
                       longint'(f.start_time * 1000.0) + half_ps - start));
      $display("%s: the frame took the %s set, the %s set expected", name, choose(f.match_b, "new", "old"),
               choose(taken, "new", "old"));
      if (taken && !f.match_b)
        fail($sformatf("%s: the frame did not take the new set, whose request was there at the s1 sample", name));
      if (!taken && !f.match_a)
        fail($sformatf("%s: the frame did not keep the old set, although the request came after the s1 sample",
                       name));
      took_new = f.match_b && !f.match_a;
      loaded_set = next_set;
      checked++;
    endtask

    task test_commit_start();
      int lags[3];
      longint distance[3];
      bit taken[3];
      longint earliest;

      lags = '{-1, 0, 1};
      count_start(offset_list.size() * 3);
      use_offset(offset_list[0]);
      loaded_set = random_cfg();
      commit_and_load(loaded_set, "set before the first trial", "after the first commit");
      foreach (offset_list[o]) begin
        use_offset(offset_list[o]);
        foreach (lags[i])
          commit_start_trial(lags[i], distance[i], taken[i]);

        // the earliest frame start that takes a commit, from its setup edge
        earliest = -1;
        foreach (lags[i])
          if (taken[i] && (earliest < 0 || distance[i] < earliest))
            earliest = distance[i];
        foreach (lags[i])
          if (!taken[i] && distance[i] >= earliest)
            fail("a frame start after the earliest taken one kept the old set");
        if (earliest >= 0 && taken[1] && !taken[2])
          latency("commit_to_sample", earliest);
        else
          fail("no boundary between the frame starts that took the commit and those that did not");
        offset_figures();
      end
      run_figures();
      count_check("commit_start", "commits beside a frame start");
      finish_run(10'd0);
    endtask

    // Latencies read at the pins at every phase: a frame start taking the reload after a pixel reset, to loaded
    // and to the end of pending in STATUS, and a line mark to FLAGS. Reads follow back to back from the frame
    // start or the event, starting one, two or three APB edges after it, so that the three polls together read at
    // every APB edge. Each read is checked against the edges of the handshake.
    task reload_probe(int edge_kind, int residue, output longint to_loaded, output longint to_idle);
      longint fall;
      longint rise;
      longint leave;
      longint start;
      longint loaded_seen;
      longint idle_seen;
      commit_t c;
      string name;

      name = $sformatf("reload at a frame start of class %0d, reads from APB edge %0d", edge_kind, residue);
      fall = next_pix_fall(now_ps() + 2 * period_ps) + 2000;
      rise = fall + 8 * period_ps;
      leave = pix_leave(rise);
      start = leave + 2 * period_ps;
      if (edge_class(start + period_ps) != edge_kind)
        start += period_ps;
      c = commit_closing(c, start);
      fork
        pix_reset_window(fall, rise, name);
        begin
          pix_align(start, name);
          empty_frame();
        end
        begin
          poll_reads(ADDR_STATUS, next_apb_edge(start) + residue * apb_ps, 32'h3, 32'h2, 30, name);
          loaded_seen = reads_check(32'h2, 32'h0, 32'h2, c.loaded, {name, ", loaded"});
          idle_seen = reads_check(32'h1, 32'h1, 32'h0, c.idle, {name, ", pending"});
        end
      join
      if (loaded_seen < 0 || idle_seen < 0)
        fail($sformatf("%s: loaded or the end of pending not seen", name));
      to_loaded = loaded_seen - start;
      to_idle = idle_seen - start;
    endtask

    task flag_probe(int edge_kind, int residue, output longint to_flags);
      longint s;
      longint seen;
      bit [31:0] data;
      transfer_t t;
      string name;

      name = $sformatf("line mark with its request at an edge of class %0d, reads from APB edge %0d", edge_kind,
                       residue);
      blank(40);
      s = next_pix_edge(now_ps() + 4 * period_ps);
      if (edge_class(s + 3 * period_ps) != edge_kind)
        s += period_ps;
      t = transfer_from(s);
      fork
        begin
          pix_align(s, name);
          pix_step(1'b0, 1'b1, 1'b0, idle_word());
          pix_step(1'b0, 1'b0, 1'b0, idle_word());
        end
        begin
          poll_reads(ADDR_FLAGS, next_apb_edge(s) + residue * apb_ps, 32'(LINE_EVENT), 32'(LINE_EVENT), 30, name);
          seen = reads_check(32'(LINE_EVENT), 32'h0, 32'(LINE_EVENT), t.acknowledge, name);
        end
      join
      if (seen < 0)
        fail($sformatf("%s: the line mark did not reach FLAGS", name));
      to_flags = seen - s;
      // the short-frame event of the reload probe may stand beside the line mark
      reg_write(ADDR_FLAGS, 32'(LINE_EVENT));
      reg_read(ADDR_FLAGS, data);
      if ((data & 32'(LINE_EVENT)) != 0)
        fail($sformatf("%s: FLAGS 0x%03h after the clear", name, data));
      wait_past(t.closed + 4 * period_ps);
    endtask

    // the three polls of a kind of edge together read at every APB edge, so their earliest read is exact
    task test_latencies();
      longint to_loaded[3];
      longint to_idle[3];
      longint to_flags[3];

      count_start(offset_list.size() * 2 * 3 * 2);
      use_offset(offset_list[0]);
      load_set(random_cfg(), "after the first commit");
      foreach (offset_list[o]) begin
        use_offset(offset_list[o]);
        for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
          for (int residue = 0; residue < 3; residue++) begin
            reload_probe(edge_kind, residue, to_loaded[residue], to_idle[residue]);
            checked++;
            flag_probe(edge_kind, residue, to_flags[residue]);
            checked++;
          end
          latency("start_to_loaded", to_loaded.min()[0]);
          latency("start_to_idle", to_idle.min()[0]);
          latency("event_to_flags", to_flags.min()[0]);
        end
        offset_figures();
      end
      settle_frame_event("after the latency probes");
      run_figures();
      count_check("latencies", "probes");
      finish_run(10'd0);
    endtask

    // First cycle after a pixel reset: a readout beat at the edge at which the domain leaves reset is ignored and
    // one at the next edge is taken. A frame whose start is sampled at that next edge is not accepted, because
    // rdo_frame has not been sampled low since the reset. One whose start is sampled an edge later is accepted and
    // takes the reload, whose request was up before the domain left reset.
    task pix_first_beats(bit line_first, int position);
      longint fall;
      longint rise;
      longint leave;
      string name;

      name = $sformatf("%s at the edge leaving pixel reset, %s at the next",
                       choose(line_first, "line mark", "valid beat"), choose(line_first, "valid beat", "line mark"));
      fall = next_pix_fall(now_ps() + 2 * period_ps) + 2000;
      rise = pin_time(fall + 4 * period_ps, 1'b0, position);
      leave = pix_leave(rise);
      fork
        pix_reset_window(fall, rise, name);
        begin
          pix_align(leave, name);
          pix_step(1'b0, line_first, !line_first, idle_word());
          pix_step(1'b0, !line_first, line_first, idle_word());
          pix_step(1'b0, 1'b0, 1'b0, idle_word());
        end
      join
      settle_check(line_first ? VALID_EVENT : LINE_EVENT, name);
      $display("%s: checked, pin rising %0d ps before the leaving edge", name, leave - rise);
      checked++;
    endtask

    task pix_first_frame(int lead, int position);
      longint fall;
      longint rise;
      longint leave;
      frame_rec f;
      frame_rec g;
      string name;

      name = $sformatf("frame start at the %s edge after the edge leaving pixel reset", choose(lead == 1, "first",
                       "second"));
      f = scene_frame(name, lead == 1 ? 2 : 8);
      if (lead == 1)
        f.accept = 1'b0;
      else
        expect_frame(f, loaded_set);
      fall = next_pix_fall(now_ps() + 2 * period_ps) + 2000;
      rise = pin_time(fall + 8 * period_ps, 1'b0, position);
      leave = pix_leave(rise);
      fork
        pix_reset_window(fall, rise, name);
        begin
          pix_align(leave + lead * period_ps, name);
          play_frame(f, MIN_BLANKING);
        end
      join
      if (longint'(f.start_time * 1000.0) + half_ps != leave + lead * period_ps)
        fail($sformatf("%s: frame start off plan", name));

      // the frame that is not accepted leaves the reload pending
      if (lead == 1) begin
        status_check(STATUS_PENDING, {name, ", after the frame"});
        g = scene_frame({name, ", next frame"}, 8);
        run_frame(g, loaded_set);
      end
      wait_output_done();
      status_wait(STATUS_LOADED, 2000.0, {name, ", after the reload"});
      settle_check(10'd0, name);
      $display("%s: checked, pin rising %0d ps before the leaving edge", name, leave - rise);
      checked++;
    endtask

    // First cycle after an APB reset. The domain leaves reset at its second rising edge after the pin rises, and a
    // setup phase at the next edge is taken. STATUS reads pending there, because the APB side leaves reset in
    // RELEASE until its synchronizer has seen the acknowledge low, and the loaded flag needs its own synchronizer.
    // A setup phase at the leaving edge itself is not taken: pready stays low and the write has no effect.
    task apb_first_access(int kind, int position);
      longint fall;
      longint rise;
      longint leave;
      longint setup;
      bit [31:0] value;
      bit [31:0] data;
      bit error;
      string name;

      value = 32'(rand_range(1, 4095));
      fall = next_apb_edge(now_ps() + apb_ps) + 2000;
      rise = pin_time(fall + 3 * apb_ps, 1'b1, position);
      leave = apb_leave(rise);
      setup = leave + apb_ps;
      case (kind)
        0: name = "read of GAIN_R";
        1: name = "write of GAIN_R";
        2: name = "read of STATUS";
        3: begin
          name = "read of STATUS, one cycle later";
          setup += apb_ps;
        end
        4: begin
          name = "read of STATUS, two cycles later";
          setup += 2 * apb_ps;
        end
        5: name = "write of STATUS";
        6: name = "commit";
        7: name = "read of FLAGS";
        default: begin
          name = "write of GAIN_R at the leaving edge";
          setup = leave;
        end
      endcase
      name = {name, " in the first cycle after an APB reset"};

      fork
        apb_reset_window(fall, rise, name);
        begin
          apb_align(setup, name);
          case (kind)
            0: reg_check(ADDR_GAIN_R, 32'h100);
            1: reg_write(ADDR_GAIN_R, value);
            2, 3, 4: begin
              status_read(data);
              if (now_ps() != setup + 5 * period_ps)
                fail($sformatf("%s: read off its setup edge", name));
              if (data[1:0] != (kind == 2 ? STATUS_PENDING : kind == 3 ? STATUS_BOTH : STATUS_LOADED))
                fail($sformatf("%s: STATUS %02b", name, data[1:0]));
              else if (kind == 4)
                latency("apb_leave_to_idle", setup - leave);
            end
            5: reg_write(ADDR_STATUS, value, 1'b1);
            6: commit(1'b1);
            7: reg_check(ADDR_FLAGS, 32'h0);
            default: begin
              apb_open_access(1'b1, ADDR_GAIN_R, value);
              repeat (3) begin
                @(negedge vif.apb_clk);
                if (vif.apb_pready !== 1'b0)
                  fail($sformatf("%s: pready %b", name, vif.apb_pready));
              end
              apb_close();
            end
          endcase
        end
      join

      // the access's effect
      case (kind)
        1: reg_check(ADDR_GAIN_R, value);
        5, 6: begin
          apb_wait(6);
          status_check(STATUS_LOADED, {name, ", STATUS afterwards"});
          check_all_staging(model_default_cfg(), name);
        end
        8: reg_check(ADDR_GAIN_R, 32'h100);
        default: ;
      endcase
      $display("%s: checked, pin rising %0d ps before the leaving edge", name, leave - rise);
      checked++;
    endtask

    task test_first_cycle();
      count_start(offset_list.size() * (4 + 9));
      foreach (offset_list[o]) begin
        use_offset(offset_list[o]);
        load_set(random_cfg(), "before the pixel resets");
        pix_first_beats(1'b1, o);
        pix_first_beats(1'b0, o + 1);
        pix_first_frame(1, o + 2);
        pix_first_frame(2, o);
        for (int kind = 0; kind < 9; kind++)
          apb_first_access(kind, o + kind);
        offset_figures();
      end
      run_figures();
      count_check("first_cycle", "accesses after a reset");
      finish_run(10'd0);
    endtask

    // Resets inside a FLAGS transfer, at a point inside each step of the four-phase handshake. A line mark opens
    // the transfer. A pixel reset keeps its event when the APB side sampled the request before the reset, and a
    // valid beat in the first cycle after the reset always arrives. An APB reset keeps the event when it comes
    // before the pixel side sampled the acknowledge, and a valid beat during the reset arrives after it.
    task flags_reset_trial(bit apb_domain, int place);
      longint bounds[9];
      longint s;
      longint reset_at;
      longint rise;
      longint leave;
      int width;
      transfer_t t;
      bit [9:0] expected;
      string name;

      s = next_pix_edge(now_ps() + 4 * period_ps);
      t = transfer_from(s);
      bounds = '{t.event_edge, t.request, t.sampled, t.acknowledge, t.seen, t.dropped, t.released, t.closed,
                 t.closed + 2 * period_ps};
      reset_at = clear_of_edges(bounds[place], bounds[place + 1]);
      name = $sformatf("%s reset %0d ps after the line mark's sample (FLAGS transfer step %0d)",
                       choose(apb_domain, "APB", "pixel"), reset_at - s, place);
      expected = VALID_EVENT;
      if (apb_domain) begin
        if (reset_at < t.seen)
          expected |= LINE_EVENT;
      end else if (reset_at > t.sampled)
        expected |= LINE_EVENT;

      width = (place % 2 == 1) ? 4 : 1;
      rise = reset_at + width * period_ps;
      leave = pix_leave(rise);
      fork
        begin
          pix_align(s, name);
          pix_step(1'b0, 1'b1, 1'b0, idle_word());
          pix_step(1'b0, 1'b0, 1'b0, idle_word());
          if (apb_domain) begin
            while (vif.apb_rst_n !== 1'b0)
              @(negedge vif.pix_clk);
            pix_step(1'b0, 1'b0, 1'b1, idle_word());
            pix_step(1'b0, 1'b0, 1'b0, idle_word());
          end else begin
            pix_align(leave + period_ps, name);
            pix_step(1'b0, 1'b0, 1'b1, idle_word());
            pix_step(1'b0, 1'b0, 1'b0, idle_word());
          end
        end
        begin
          if (apb_domain) begin
            wait_until(reset_at, name);
            vif.apb_rst_n = 1'b0;
            apb_wait(3);
            apb_reset_release();
          end else
            pix_reset_window(reset_at, rise, name);
        end
      join
      $display("%s: FLAGS 0x%03h expected", name, expected);
      settle_check(expected, name);

      // a later event still crosses
      pix_step(1'b0, 1'b1, 1'b0, idle_word());
      settle_check(LINE_EVENT, {name, ", a later line mark"});
      checked++;
    endtask

    task test_flags_resets();
      count_start(offset_list.size() * 2 * 8);
      foreach (offset_list[o]) begin
        use_offset(offset_list[o]);
        for (int place = 0; place < 8; place++) begin
          flags_reset_trial(1'b0, place);
          flags_reset_trial(1'b1, place);
        end
      end
      count_check("flags_resets", "resets inside a FLAGS transfer");
      finish_run(10'd0);
    endtask

    // the commit's write, whose response an APB reset may cut off
    task commit_access(output bit completed, output bit error);
      @(negedge vif.apb_clk);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b1;
      vif.apb_paddr = ADDR_COMMIT;
      vif.apb_pwdata = 32'd1;
      @(negedge vif.apb_clk);
      vif.apb_penable = 1'b1;
      @(negedge vif.apb_clk);
      completed = vif.apb_pready;
      error = vif.apb_pslverr;
      @(negedge vif.apb_clk);
      apb_close();
    endtask

    // Resets inside the configuration handshake, at a point inside each of its steps. The commit's request
    // reaches the pixel domain one cycle before an empty frame starts, which takes the set. A pixel reset clears
    // the shadow set, and the next frame takes the last committed set, with the commit pending until then. An APB
    // reset drops the request and resets the staging set. The pixel side keeps a set that it copied and copies the
    // new set only where the request was still in its synchronizer at the frame start, and a commit in the first
    // cycle after the reset is refused. A frame after the handshake is checked against the set expected.
    task config_reset_trial(bit apb_domain, int place);
      longint bounds[11];
      longint setup;
      longint reset_at;
      longint rise;
      model_cfg_t next_set;
      commit_t c;
      frame_rec f;
      bit expect_new;
      bit completed;
      bit error;
      int width;
      string name;

      f = scene_frame("checked frame", 8);
      next_set = other_cfg(f, loaded_set);
      write_config(next_set);
      setup = next_apb_edge(now_ps() + 2 * apb_ps);
      c = commit_plan(setup);
      c = commit_closing(c, c.arrived + period_ps);
      bounds = '{c.accepted, c.sampled, c.arrived, c.start, c.taken, c.ack_sampled, c.released, c.release_sampled,
                 c.dropped, c.drop_sampled, c.idle};
      reset_at = clear_of_edges(bounds[place], bounds[place + 1]);
      expect_new = !apb_domain || reset_at > c.arrived;
      name = $sformatf("%s reset %0d ps after the commit's setup (handshake step %0d)",
                       choose(apb_domain, "APB", "pixel"), reset_at - setup, place);
      f.name = {name, ", checked frame"};
      width = (place % 2 == 1) ? 4 : 1;
      rise = reset_at + width * period_ps;

      fork
        begin
          pix_align(c.start, name);
          empty_frame();
        end
        begin
          apb_align(setup, name);
          commit_access(completed, error);
          if (!completed && reset_at > setup + 2 * apb_ps)
            fail($sformatf("%s: no pready for the commit", name));
          if (completed && error)
            fail($sformatf("%s: commit refused", name));
        end
        begin
          if (apb_domain) begin
            wait_until(reset_at, name);
            vif.apb_rst_n = 1'b0;
            apb_wait(3);
            apb_reset_release();
            commit(1'b1);
          end else
            pix_reset_window(reset_at, rise, name);
        end
      join

      // STATUS before the checked frame
      if (apb_domain) begin
        check_all_staging(model_default_cfg(), {name, ", staging"});
        status_wait(STATUS_LOADED, 2000.0, {name, ", before the checked frame"});
      end else
        status_wait(STATUS_PENDING, 2000.0, {name, ", before the checked frame"});
      settle_frame_event(name);
      status_check(apb_domain ? STATUS_LOADED : STATUS_PENDING, {name, ", just before the checked frame"});

      play_frame(f, MIN_BLANKING);
      wait_output_done();
      status_wait(STATUS_LOADED, 2000.0, {name, ", after the checked frame"});
      $display("%s: checked frame took the %s set, %s expected", name, choose(f.match_b, "new", "old"),
               choose(expect_new, "new", "old"));
      if (expect_new ? !f.match_b : !f.match_a)
        fail($sformatf("%s: the checked frame did not take the %s set", name, choose(expect_new, "new", "old")));
      if (expect_new)
        loaded_set = next_set;
      checked++;
    endtask

    task test_config_reset(bit apb_domain);
      count_start(reset_offset_list.size() * 10);
      use_offset(reset_offset_list[0]);
      load_set(random_cfg(), "after the first commit");
      foreach (reset_offset_list[o]) begin
        use_offset(reset_offset_list[o]);
        for (int place = 0; place < 10; place++)
          config_reset_trial(apb_domain, place);
      end
      count_check(choose(apb_domain, "config_apb_reset", "config_pix_reset"), "resets inside a commit handshake");
      finish_run(10'd0);
    endtask

    task crossing_case(string name);
      case (name)
        "commit_start": test_commit_start();
        "latencies": test_latencies();
        "first_cycle": test_first_cycle();
        "flags_resets": test_flags_resets();
        "config_pix_reset": test_config_reset(1'b0);
        "config_apb_reset": test_config_reset(1'b1);
        default: begin
          $display("BENCH FAIL: unknown test %s", name);
          $finish;
        end
      endcase
    endtask

    task run_crossing();
      string tests[$];
      int start;
      int share;
      real cycles;

      period_ps = pixel_period_ps;
      half_ps = period_ps / 2;
      apb_ps = 2 * period_ps;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "commit_start";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      rng = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
      if (rng == 0)
        rng = 32'h1;
      if ($value$plusargs("offset=%d", share)) begin
        offset_list.push_back(share);
        reset_offset_list.push_back(share);
      end else begin
        foreach (OFFSET_SHARES[i])
          offset_list.push_back(OFFSET_SHARES[i]);
        foreach (RESET_SHARES[i])
          reset_offset_list.push_back(RESET_SHARES[i]);
      end
      $display("pixel period %0.3f ns, APB period %0.3f ns", period_ps / 1000.0, apb_ps / 1000.0);
      monitor_clear();

      start = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ":") begin
          tests.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end

      cycles = 0;
      foreach (tests[index])
        case (tests[index])
          "config_pix_reset", "config_apb_reset": cycles += 1.5e5 * reset_offset_list.size();
          "commit_start": cycles += 6.0e4 * offset_list.size();
          default: cycles += 3.0e4 * offset_list.size();
        endcase
      fork
        watchdog(cycles * pix_period);
      join_none

      cases_left = tests.size();
      foreach (tests[index]) begin
        if (index > 0)
          monitor_clear();
        start_up();
        crossing_case(tests[index]);
      end
    endtask
  endclass

endpackage

module remosaic_crossing_tb;
  import remosaic_crossing_pkg::*;

  remosaic_tb_if bus ();
  remosaic_crossing_bench bench;
  real pix_period = 10.0;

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

  // Both clocks run from one time line in whole ps, the APB clock at twice the pixel period and rising
  // apb_offset_ps after a pixel rising edge. A new offset takes effect at the next APB rising edge, after a low
  // phase of at least one pixel period.
  initial begin
    longint now;
    longint pixel_toggle;
    longint apb_toggle;
    longint next;
    longint phase;
    bit apb_rising;

    void'($value$plusargs("period_ns=%f", pix_period));
    pixel_period_ps = longint'(pix_period * 1000.0);
    now = 0;
    pixel_toggle = pixel_period_ps / 2;
    apb_toggle = pixel_period_ps / 2 + apb_offset_ps;
    apb_rising = 1'b1;
    forever begin
      next = (pixel_toggle < apb_toggle) ? pixel_toggle : apb_toggle;
      #((next - now) / 1000.0);
      now = next;
      if (now == pixel_toggle) begin
        if (!bus.pix_clock_stop || bus.pix_clk)
          bus.pix_clk = ~bus.pix_clk;
        if (now % pixel_period_ps == pixel_period_ps / 2)
          pixel_toggle = now + pixel_period_ps - pixel_period_ps / 2;
        else
          pixel_toggle = now + pixel_period_ps / 2;
      end
      if (now == apb_toggle) begin
        if (apb_rising) begin
          if (!bus.apb_clock_stop)
            bus.apb_clk = 1'b1;
          apb_toggle = now + pixel_period_ps;
        end else begin
          bus.apb_clk = 1'b0;
          phase = pixel_period_ps / 2 + apb_offset_ps;
          apb_toggle = now + pixel_period_ps;
          apb_toggle += ((phase - apb_toggle) % (2 * pixel_period_ps) + 2 * pixel_period_ps) % (2 * pixel_period_ps);
        end
        apb_rising = !apb_rising;
      end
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

    // the clock process sets the period in ps at time 0
    #1;
    bench.run_crossing();
  end

endmodule
