`timescale 1ns/1ps

package remosaic_handshake_pkg;
  import remosaic_model_pkg::*;
  import remosaic_tb_pkg::*;

  localparam bit [9:0] LINE_EVENT = 10'd1 << FLAG_LINE_OUTSIDE;
  localparam bit [9:0] VALID_EVENT = 10'd1 << FLAG_VALID_OUTSIDE;
  localparam bit [9:0] FRAME_EVENT = 10'd1 << FLAG_SHORT_FRAME;

  // where a reset falls against a transfer
  typedef enum {
    AT_CYCLE,
    BEFORE_SAMPLING,
    AFTER_SAMPLING,
    AFTER_ACKNOWLEDGE,
    SHORT_AFTER_SAMPLING,
    BEFORE_SEEN,
    AFTER_SEEN,
    UNSEEN_ACKNOWLEDGE
  } place_t;

  // edges of one FLAGS transfer, in ps
  typedef struct {
    longint request;
    longint sampled;
    longint acknowledge;
    longint seen;
    longint dropped;
    longint released;
    longint closed;
  } transfer_t;

  class remosaic_handshake_bench extends remosaic_bench;
    int checked = 0;
    int checked_expected = 0;
    int hits[string];
    bit [9:0] flag_reads[$];
    bit stimulus_done;

    longint pix_edge_ps;
    longint pix_period_ps;
    longint apb_edge_ps;
    longint apb_period_ps;

    function new(virtual remosaic_tb_if bus);
      super.new(bus);
    endfunction

    // cases checked
    function void count_start(int expected);
      checked = 0;
      checked_expected = expected;
      hits.delete();
    endfunction

    function void count_check(string name, string what);
      if (checked != checked_expected)
        fail($sformatf("%s: %0d %s checked, expected %0d", name, checked, what, checked_expected));
      else
        $display("%s: %0d %s checked", name, checked, what);
    endfunction

    function void hit(string name);
      if (hits.exists(name))
        hits[name]++;
      else
        hits[name] = 1;
    endfunction

    function void hit_check(string name, string label);
      if (!hits.exists(label))
        fail($sformatf("%s: no case reached %s", name, label));
      else
        $display("%s: %0d cases in %s", name, hits[label], label);
    endfunction

    // Clock edges. The time is copied to a variable first, because Verilator drops the fraction of $realtime
    // in a product.
    function longint now_ps();
      real now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    task measure_clocks();
      longint first;
      @(posedge vif.pix_clk);
      first = now_ps();
      @(posedge vif.pix_clk);
      pix_edge_ps = now_ps();
      pix_period_ps = pix_edge_ps - first;
      @(posedge vif.apb_clk);
      first = now_ps();
      @(posedge vif.apb_clk);
      apb_edge_ps = now_ps();
      apb_period_ps = apb_edge_ps - first;
    endtask

    function longint next_pix_edge(longint t);
      return pix_edge_ps + ((t - pix_edge_ps) / pix_period_ps + 1) * pix_period_ps;
    endfunction

    function longint next_apb_edge(longint t);
      return apb_edge_ps + ((t - apb_edge_ps) / apb_period_ps + 1) * apb_period_ps;
    endfunction

    function bit near_edge(longint t);
      longint pix_offset;
      longint apb_offset;
      pix_offset = (t - pix_edge_ps) % pix_period_ps;
      apb_offset = (t - apb_edge_ps) % apb_period_ps;
      return pix_offset < 500 || pix_period_ps - pix_offset < 500 || apb_offset < 500 || apb_period_ps - apb_offset < 500;
    endfunction

    // Edges of a transfer whose request rises at the given pixel edge, as the RTL makes them: each synchronizer
    // takes two edges of its clock, the acknowledge and FLAGS load one APB edge after the synchronized request,
    // and the request falls one pixel edge after the synchronized acknowledge. An event sampled at the pins at
    // edge s of an idle crossing reaches the pending set at s + 2 and raises the request at s + 3.
    function transfer_t transfer_from(longint request);
      transfer_t t;
      t.request = request;
      t.sampled = next_apb_edge(request);
      t.acknowledge = t.sampled + 2 * apb_period_ps;
      t.seen = next_pix_edge(t.acknowledge);
      t.dropped = t.seen + 2 * pix_period_ps;
      t.released = next_apb_edge(t.dropped) + 2 * apb_period_ps;
      t.closed = next_pix_edge(t.released) + pix_period_ps;
      return t;
    endfunction

    // the sample edge of the next step's pins
    task align(output longint first);
      @(negedge vif.pix_clk);
      if ((now_ps() - pix_edge_ps) % pix_period_ps != pix_period_ps / 2)
        fail("pixel clock off its measured period");
      first = next_pix_edge(now_ps()) + pix_period_ps;
    endtask

    // line mark or valid beat outside a frame, each an event of its own
    task stray_step(bit line, bit valid);
      pix_step(1'b0, line, valid, idle_word());
    endtask

    // every transfer closed, then FLAGS read, cleared and read again
    task settle_check(bit [9:0] expected, string when);
      blank(80);
      apb_wait(20);
      flags_check(expected, when);
      if (expected != 10'd0)
        flags_clear(expected);
      blank(80);
      apb_wait(20);
      flags_check(10'd0, {when, ", after the clear"});
    endtask

    // a later event still crosses
    task crossing_check(string when);
      stray_step(1'b1, 1'b0);
      settle_check(LINE_EVENT, when);
    endtask

    // back-to-back FLAGS reads until every wanted flag is set
    task poll_flags(bit [9:0] wanted);
      bit [31:0] data;
      bit error;
      flag_reads.delete();
      do begin
        apb_transfer(1'b0, ADDR_FLAGS, 32'd0, data, error, 1'b1);
        if (error)
          fail("FLAGS read with pslverr");
        flag_reads.push_back(data[9:0]);
      end while ((data[9:0] & wanted) != wanted && flag_reads.size() < 100);
      @(negedge vif.apb_clk);
      apb_close();
      if (data[9:0] != wanted)
        fail($sformatf("FLAGS 0x%03h after %0d reads, expected 0x%03h", data[9:0], flag_reads.size(), wanted));
    endtask

    function int first_read(bit [9:0] flag);
      foreach (flag_reads[i])
        if ((flag_reads[i] & flag) != 0)
          return i;
      return -1;
    endfunction

    function string reads_text();
      string text;
      text = "";
      foreach (flag_reads[i])
        text = {text, $sformatf(" %03h", flag_reads[i])};
      return text;
    endfunction

    // review finding B-1: pixel reset inside a transfer
    //
    // A line mark at s opens a transfer, and an empty frame ends at s + 2, so that its short-frame event waits
    // in the pending set for the next transfer. The reset clears the pending set and the request. The held set
    // keeps its value, so a transfer whose request the APB side sampled before the reset still sets FLAGS,
    // and one that it did not sample is lost with the rest of the pixel state. A valid beat in the first cycle
    // after the reset gives an event that the hold-off must not lose to an acknowledge from before the reset.
    //
    // The hold-off matters only when the pixel side first samples that acknowledge at the third edge after its
    // domain leaves reset. A pin pulse of 1 ns just after the APB side sampled the request does that when the
    // next pixel edge follows the sample by 2 ns to 2 * Tapb - 3 * Tpix, less 0.15 ns, and no more than a pixel
    // period less 0.5 ns (2 to 3.5 ns at 12.121 ns, 2 to 9.49 ns at 9.99 ns). The trial waits for such a phase.
    task pix_reset_trial(place_t place, int offset, int width);
      longint first;
      longint reset_at;
      longint leave;
      longint nudge;
      longint latest;
      transfer_t line_transfer;
      transfer_t frame_transfer;
      bit [9:0] expected;
      string phase;
      string pulse;
      int tries;

      blank(MIN_BLANKING);
      align(first);
      line_transfer = transfer_from(first + 3 * pix_period_ps);
      tries = 0;
      latest = 2 * apb_period_ps - 3 * pix_period_ps - 150;
      if (latest > pix_period_ps - 500)
        latest = pix_period_ps - 500;
      while (place == SHORT_AFTER_SAMPLING && tries < 80 &&
             (next_pix_edge(line_transfer.sampled) - line_transfer.sampled < 2000 ||
              next_pix_edge(line_transfer.sampled) - line_transfer.sampled > latest)) begin
        align(first);
        line_transfer = transfer_from(first + 3 * pix_period_ps);
        tries++;
      end
      frame_transfer = transfer_from(line_transfer.closed + pix_period_ps);
      case (place)
        BEFORE_SAMPLING: reset_at = line_transfer.sampled - 1000;
        AFTER_SAMPLING: reset_at = line_transfer.sampled + 1000;
        AFTER_ACKNOWLEDGE: reset_at = line_transfer.acknowledge + 1000;
        SHORT_AFTER_SAMPLING: reset_at = line_transfer.sampled + 500;
        default: reset_at = first - pix_period_ps / 2 + offset * pix_period_ps + 2000;
      endcase
      nudge = (place == BEFORE_SAMPLING) ? -250 : 250;
      while (place != AT_CYCLE && place != SHORT_AFTER_SAMPLING && near_edge(reset_at))
        reset_at += nudge;

      expected = VALID_EVENT;
      if (reset_at > line_transfer.sampled)
        expected |= LINE_EVENT;
      if (reset_at > frame_transfer.sampled)
        expected |= FRAME_EVENT;

      if (reset_at < line_transfer.request)
        phase = "before the request";
      else if (reset_at < line_transfer.acknowledge)
        phase = "request rising";
      else if (reset_at < line_transfer.dropped)
        phase = "acknowledge high";
      else if (reset_at < line_transfer.released)
        phase = "request falling";
      else if (reset_at < line_transfer.closed)
        phase = "acknowledge falling";
      else
        phase = "after the transfer";
      pulse = (place == SHORT_AFTER_SAMPLING) ? "1 ns" : $sformatf("%0d cycles", width + 1);
      if (place == SHORT_AFTER_SAMPLING && tries < 80)
        hit("a pulse of 1 ns that needs the hold-off");
      hit($sformatf("%s with a reset of %s", phase, pulse));

      // The reset falls after the first step is driven, so the valid beat after the reset always follows the
      // last stimulus step.
      stimulus_done = 1'b0;
      fork
        begin
          stray_step(1'b1, 1'b0);
          pix_step(1'b1, 1'b0, 1'b0, idle_word());
          stray_step(1'b0, 1'b0);
          stimulus_done = 1'b1;
        end
        begin
          #((reset_at - now_ps()) / 1000.0);
          vif.pix_rst_n = 1'b0;
          if (place == SHORT_AFTER_SAMPLING) begin
            #1;
          end else begin
            repeat (width + 1)
              @(negedge vif.pix_clk);
            #2;
          end
          vif.pix_rst_n = 1'b1;
          leave = next_pix_edge(now_ps()) + pix_period_ps;
          #((leave - 1000 - now_ps()) / 1000.0);
          if (!stimulus_done)
            fail("valid beat after the pixel reset overlaps the stimulus");
          stray_step(1'b0, 1'b1);
          stray_step(1'b0, 1'b0);
        end
      join

      $display("flags_pix_reset: reset of %s %0.3f ns after the line mark's sample (%s), FLAGS 0x%03h expected",
               pulse, (reset_at - first) / 1000.0, phase, expected);
      settle_check(expected, $sformatf("after a pixel reset of %s %0.3f ns after the line mark's sample (%s)",
                                       pulse, (reset_at - first) / 1000.0, phase));
      crossing_check("after a pixel reset, a later line mark");
      checked++;
    endtask

    task test_flags_pix_reset();
      place_t places[3];
      int widths[2];
      string phases[4];

      places = '{BEFORE_SAMPLING, AFTER_SAMPLING, AFTER_ACKNOWLEDGE};
      widths = '{0, 3};
      phases = '{"request rising", "acknowledge high", "request falling", "acknowledge falling"};
      count_start(2 * (31 + 3) + 2);
      measure_clocks();
      foreach (widths[w]) begin
        for (int offset = 0; offset <= 30; offset++)
          pix_reset_trial(AT_CYCLE, offset, widths[w]);
        foreach (places[p])
          pix_reset_trial(places[p], 0, widths[w]);
      end
      repeat (2)
        pix_reset_trial(SHORT_AFTER_SAMPLING, 0, 0);
      foreach (widths[w])
        foreach (phases[p])
          hit_check("flags_pix_reset", $sformatf("%s with a reset of %0d cycles", phases[p], widths[w] + 1));
      hit_check("flags_pix_reset", "a pulse of 1 ns that needs the hold-off");
      count_check("flags_pix_reset", "pixel resets");
      finish_run(10'd0);
    endtask

    // review finding B-2: events beside the cycle that opens a transfer
    //
    // The first event of an idle crossing reaches the pending set one cycle before the cycle that opens its
    // transfer. An event in that cycle joins it. An event in the opening cycle goes to the pending set, while
    // the held set takes the events before it, so it crosses with the next transfer, as does any later one.
    // Transfers are at least six APB cycles apart and the reads three, so two transfers never show in one read.
    task opening_trial(int lag);
      int line_cycle;
      int valid_cycle;
      int line_read;
      int valid_read;
      string when;

      line_cycle = (lag < 0) ? -lag : 0;
      valid_cycle = (lag < 0) ? 0 : lag;
      when = $sformatf("a valid beat %0d cycles after a line mark", lag);
      blank(120);
      fork
        poll_flags(LINE_EVENT | VALID_EVENT);
        for (int c = 0; c <= line_cycle + valid_cycle + 1; c++)
          stray_step(c == line_cycle, c == valid_cycle);
      join

      line_read = first_read(LINE_EVENT);
      valid_read = first_read(VALID_EVENT);
      $display("flags_opening: %s, FLAGS reads%s", when, reads_text());
      if (lag == 0 && line_read != valid_read)
        fail($sformatf("%s: the events crossed in two transfers (reads%s)", when, reads_text()));
      if (lag > 0 && line_read >= valid_read)
        fail($sformatf("%s: the valid beat crossed with the line mark's transfer (reads%s)", when, reads_text()));
      if (lag < 0 && valid_read >= line_read)
        fail($sformatf("%s: the line mark crossed with the valid beat's transfer (reads%s)", when, reads_text()));
      settle_check(LINE_EVENT | VALID_EVENT, when);
      checked++;
    endtask

    // The second transfer opens in the cycle after the pixel side sees the first one's acknowledge low. A line
    // mark opens the first transfer, a valid beat two cycles later waits for the second, and an empty frame
    // places its short-frame event beside the cycle that opens the second.
    task second_opening_trial(int lag);
      longint first;
      transfer_t line_transfer;
      int end_cycle;
      int valid_read;
      int frame_read;
      string when;

      blank(MIN_BLANKING);
      align(first);
      line_transfer = transfer_from(first + 3 * pix_period_ps);
      end_cycle = int'((line_transfer.closed - pix_period_ps - first) / pix_period_ps) + lag;
      when = $sformatf("a frame event %0d cycles after the cycle that opens the second transfer", lag);
      fork
        poll_flags(LINE_EVENT | VALID_EVENT | FRAME_EVENT);
        for (int c = 0; c <= end_cycle; c++)
          pix_step(c == end_cycle - 1, c == 0, c == 2, idle_word());
      join

      valid_read = first_read(VALID_EVENT);
      frame_read = first_read(FRAME_EVENT);
      $display("flags_opening: %s, FLAGS reads%s", when, reads_text());
      if (first_read(LINE_EVENT) >= valid_read)
        fail($sformatf("%s: the valid beat crossed with the line mark's transfer (reads%s)", when, reads_text()));
      if (lag < 0 && frame_read != valid_read)
        fail($sformatf("%s: the frame event missed the second transfer (reads%s)", when, reads_text()));
      if (lag >= 0 && frame_read <= valid_read)
        fail($sformatf("%s: the frame event crossed with the second transfer (reads%s)", when, reads_text()));
      settle_check(LINE_EVENT | VALID_EVENT | FRAME_EVENT, when);
      checked++;
    endtask

    task test_flags_opening();
      int lags[6];
      int second_lags[5];

      lags = '{-2, -1, 0, 1, 2, 3};
      second_lags = '{-2, -1, 0, 1, 2};
      count_start(11);
      measure_clocks();
      foreach (lags[i])
        opening_trial(lags[i]);
      foreach (second_lags[i])
        second_opening_trial(second_lags[i]);
      count_check("flags_opening", "event placements");
      finish_run(10'd0);
    endtask

    // review finding B-7: APB reset alone inside a transfer
    //
    // The reset clears FLAGS and the APB side of the handshake, but the pixel side holds its request until it
    // samples the acknowledge. A reset before that sample leaves the request up, and the APB side takes the
    // transfer again once it leaves reset, so the line mark's event is set in FLAGS after the reset, also when
    // the acknowledge had set it just before. A reset after that sample clears the event for good. A valid beat
    // during the reset is kept for a transfer after it.
    task apb_reset_trial(place_t place, int offset);
      longint first;
      longint reset_at;
      transfer_t line_transfer;
      bit [9:0] expected;
      string outcome;
      int tries;

      blank(120);
      align(first);
      line_transfer = transfer_from(first + 3 * pix_period_ps);
      tries = 0;
      while (place == UNSEEN_ACKNOWLEDGE && line_transfer.seen - line_transfer.acknowledge < 3000 && tries < 20) begin
        align(first);
        line_transfer = transfer_from(first + 3 * pix_period_ps);
        tries++;
      end
      case (place)
        UNSEEN_ACKNOWLEDGE: reset_at = (line_transfer.acknowledge + line_transfer.seen) / 2;
        BEFORE_SEEN: reset_at = line_transfer.seen - 1000;
        AFTER_SEEN: reset_at = line_transfer.seen + 1000;
        default: reset_at = first - pix_period_ps / 2 + offset * pix_period_ps + 2000;
      endcase
      while (place != AT_CYCLE && near_edge(reset_at))
        reset_at += (place == AFTER_SEEN) ? 250 : -250;

      expected = VALID_EVENT;
      if (reset_at < line_transfer.seen)
        expected |= LINE_EVENT;
      if (reset_at < line_transfer.acknowledge)
        outcome = "before the acknowledge";
      else if (reset_at < line_transfer.seen)
        outcome = "after the acknowledge, before the pixel side sampled it";
      else
        outcome = "after the pixel side sampled the acknowledge";
      hit(outcome);

      fork
        begin
          stray_step(1'b1, 1'b0);
          stray_step(1'b0, 1'b0);
          while (vif.apb_rst_n)
            @(negedge vif.pix_clk);
          stray_step(1'b0, 1'b1);
          stray_step(1'b0, 1'b0);
        end
        begin
          #((reset_at - now_ps()) / 1000.0);
          vif.apb_rst_n = 1'b0;
          apb_wait(3);
          apb_reset_release();
        end
      join

      $display("flags_apb_reset: reset %0.3f ns after the line mark's sample (%s), FLAGS 0x%03h expected",
               (reset_at - first) / 1000.0, outcome, expected);
      settle_check(expected, $sformatf("after an APB reset %0.3f ns after the line mark's sample (%s)",
                                       (reset_at - first) / 1000.0, outcome));
      crossing_check("after an APB reset, a later line mark");
      checked++;
    endtask

    task test_flags_apb_reset();
      place_t places[3];
      string outcomes[3];

      places = '{UNSEEN_ACKNOWLEDGE, BEFORE_SEEN, AFTER_SEEN};
      outcomes = '{"before the acknowledge", "after the acknowledge, before the pixel side sampled it",
                   "after the pixel side sampled the acknowledge"};
      count_start(25 + 2 * 3);
      measure_clocks();
      for (int offset = 0; offset < 25; offset++)
        apb_reset_trial(AT_CYCLE, offset);
      repeat (2)
        foreach (places[p])
          apb_reset_trial(places[p], 0);
      foreach (outcomes[i])
        hit_check("flags_apb_reset", outcomes[i]);
      count_check("flags_apb_reset", "APB resets");
      finish_run(10'd0);
    endtask

    task handshake_case(string name);
      case (name)
        "flags_pix_reset": test_flags_pix_reset();
        "flags_opening": test_flags_opening();
        "flags_apb_reset": test_flags_apb_reset();
        default: begin
          $display("BENCH FAIL: unknown test %s", name);
          $finish;
        end
      endcase
    endtask

    task run_handshake();
      string tests[$];
      int start;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "flags_opening";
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

      fork
        watchdog(tests.size() * 4.0e5 * pix_period);
      join_none

      cases_left = tests.size();
      foreach (tests[index]) begin
        if (index > 0)
          monitor_clear();
        start_up();
        handshake_case(tests[index]);
      end
    endtask
  endclass

endpackage

module remosaic_handshake_tb;
  import remosaic_handshake_pkg::*;

  remosaic_tb_if bus ();
  remosaic_handshake_bench bench;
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
    bench.run_handshake();
  end

endmodule
