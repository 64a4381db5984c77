//==============================================================================
// power_trace_top.sv
// Workload bench with the engine's activity traced
//==============================================================================

module power_trace_top;

  timeunit      1ns;
  timeprecision 1ps;

  eq_engine_tb bench ();

  // The bench holds scan_en and scan_in low itself. The whole run is traced,
  // since the bench prints no window figure
  initial begin : trace
    string path;

    if (!$value$plusargs("trace=%s", path)) begin
      $display("error: no +trace=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
