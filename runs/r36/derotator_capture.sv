//==============================================================================
// derotator_capture.sv
// Workload bench writing the derotator's inputs each clock
//==============================================================================

module derotator_capture;

  timeunit      1ns;
  timeprecision 1ps;

  eq_engine_tb bench ();

  int file;

  initial file = $fopen("derotator_inputs.txt", "w");

  always @(posedge bench.dut.clk) begin
    $fwrite(file, "%b %b %b %b %h %h %h\n", bench.dut.derotator.reset, bench.dut.derotator.symbol_valid,
            bench.dut.derotator.request_valid, bench.dut.derotator.quadrant, bench.dut.derotator.phase_index,
            bench.dut.derotator.symbol_x, bench.dut.derotator.symbol_y);
  end

  final $fclose(file);

endmodule
