//==============================================================================
// derotator_replay.sv
// Derotator netlist driven by the captured workload inputs
//==============================================================================

module derotator_replay;

  timeunit      1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        reset;
  logic        symbol_valid;
  logic        request_valid;
  logic [1:0]  quadrant;
  logic [6:0]  phase_index;
  logic [19:0] symbol_x;
  logic [19:0] symbol_y;
  logic [23:0] soft_x;
  logic [23:0] soft_y;
  logic        soft_valid;
  logic        reply_valid;
  logic [39:0] reply;
  logic [19:0] error_x;
  logic [19:0] error_y;
  int          file;
  int          fields;
  string       trace;

  eq_derotator dut (.*);

  always #0.4715 clk = !clk;

  // Inputs change 100 ps after each rising edge, one line a clock
  initial begin
    if (!$value$plusargs("trace=%s", trace)) begin
      $display("error: no +trace=FILE given");
      $finish;
    end
    file = $fopen("derotator_inputs.txt", "r");
    $dumpfile(trace);
    $dumpvars(0, dut);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%b %b %b %b %h %h %h\n", reset, symbol_valid, request_valid, quadrant, phase_index,
                       symbol_x, symbol_y);
      @(posedge clk);
      #0.1;
    end
    $finish;
  end

endmodule
