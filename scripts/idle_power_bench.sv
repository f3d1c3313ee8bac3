// Dumps the activity of one window of a bench run, for idle_power
module idle_power_bench;

  `BENCH bench ();

  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  string dump_file = "";

  initial begin
    void'($value$plusargs("window_start_ns=%f", window_start_ns));
    void'($value$plusargs("window_end_ns=%f", window_end_ns));
    void'($value$plusargs("dump_file=%s", dump_file));
    if (dump_file != "") begin
      #(window_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(window_end_ns - window_start_ns);
      $dumpflush;
      $display("POWER window %0.1f to %0.1f ns dumped to %s", window_start_ns, window_end_ns, dump_file);
      $finish;
    end
  end

endmodule
