// activity window, bound into the testbench
module idle_power_window;
  longint start_ns;
  longint end_ns;
  string file;

  initial begin
    if ($value$plusargs("window_start_ns=%d", start_ns) && $value$plusargs("window_end_ns=%d", end_ns)
        && $value$plusargs("window_file=%s", file)) begin
      #(start_ns * 1.0ns);
      $dumpfile(file);
      $dumpvars(0, remosaic_tb.dut);
      #((end_ns - start_ns) * 1.0ns);
      $display("WINDOW %0d %0d %s", start_ns, end_ns, file);
      $finish;
    end
  end
endmodule

bind remosaic_tb idle_power_window window();
