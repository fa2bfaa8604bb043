// Top that runs the testbench and records activity between two clk cycles.
module teq_power_window;

  teq_tb bench ();

  longint dump_cycle = 0;
  longint stop_cycle = 0;
  string  saif = "activity.saif";

  // SAIF time in Verilator counts from zero whenever dumping starts, so a
  // window is taken as the difference of two runs that start dumping at the
  // same cycle and stop at the window's two ends.
  initial begin
    void'($value$plusargs("saif=%s", saif));
    if (!$value$plusargs("dump_cycle=%d", dump_cycle) || !$value$plusargs("stop_cycle=%d", stop_cycle)) begin
      $display("POWER_WINDOW needs +dump_cycle and +stop_cycle");
      $finish;
    end
    wait (bench.cycle >= dump_cycle);
    @(negedge bench.clk);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    wait (bench.cycle >= stop_cycle);
    @(negedge bench.clk);
    $display("POWER_WINDOW stop at clk cycle %0d, %0t", bench.cycle, $time);
    $finish;
  end

endmodule
