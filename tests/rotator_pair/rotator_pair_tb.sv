//------------------------------------------------------------------------------
// rotator_pair_tb.sv
// Paired test-phase rotators against the one-phase reference
//------------------------------------------------------------------------------

module rotator_pair_tb
  import eq_phase_pkg::*;
#(
  parameter int PHASES = 12
);

  localparam int     W              = distance_width(PHASES);
  localparam int     PAIRS          = (PHASES + 1) / 2;
  localparam int     SWEEP          = 1 << 20;
  localparam longint MISMATCH_LIMIT = 20;

  // Beats from an input to the registers that show it
  localparam int ERROR_LAG    = 3;
  localparam int DISTANCE_LAG = 5;
  localparam int HISTORY      = 8;

  logic        clk = 1'b0;
  logic        reset;
  logic        symbol_valid;
  logic [19:0] symbol_x;
  logic [19:0] symbol_y;

  always #1 clk = ~clk;

  //----------------------------------------------------------------------------
  // Rotators
  //----------------------------------------------------------------------------

  // Observed values of each phase: distance, distance_valid, and the four
  // slicer errors with X in phase in the lowest bits
  localparam int ERRORS   = 4;
  localparam int OBSERVED = W + 1 + 6 * ERRORS;

  // Values compared each clock
  localparam int CHECKS = (ERRORS + 2) * PHASES;

  logic [PHASES-1:0][OBSERVED-1:0] reference_observed;
  logic [PHASES-1:0][OBSERVED-1:0] pair_observed;

  // Reference, one rotator a phase
  for (genvar b = 0; b < PHASES; b++) begin : reference
    eq_bps_rotator_reference #(
      .PHASES (PHASES),
      .INDEX  (b)
    ) rotator (
      .clk            (clk),
      .reset          (reset),
      .symbol_valid   (symbol_valid),
      .symbol_x       (symbol_x),
      .symbol_y       (symbol_y),
      .distance       (reference_observed[b][OBSERVED-1:6*ERRORS+1]),
      .distance_valid (reference_observed[b][6*ERRORS])
    );

    assign reference_observed[b][6*ERRORS-1:0] = {rotator.polarization[1].error_quadrature,
                                                  rotator.polarization[1].error_in_phase,
                                                  rotator.polarization[0].error_quadrature,
                                                  rotator.polarization[0].error_in_phase};
  end

  // Pairs of phases b and PHASES-1-b, the middle phase of an odd count alone
  for (genvar k = 0; k < PAIRS; k++) begin : pair
    localparam int MEMBERS = PHASES - 1 - k == k ? 1 : 2;

    logic [MEMBERS-1:0][W-1:0] distances;
    logic                      distance_valid;

    eq_bps_rotator #(
      .PHASES (PHASES),
      .INDEX  (k)
    ) rotator (
      .clk            (clk),
      .reset          (reset),
      .symbol_valid   (symbol_valid),
      .symbol_x       (symbol_x),
      .symbol_y       (symbol_y),
      .distances      (distances),
      .distance_valid (distance_valid)
    );

    for (genvar m = 0; m < MEMBERS; m++) begin : member
      localparam int PHASE = m == 0 ? k : PHASES - 1 - k;

      assign pair_observed[PHASE] = {distances[m],
                                     distance_valid,
                                     rotator.member[m].polarization[1].error_quadrature,
                                     rotator.member[m].polarization[1].error_in_phase,
                                     rotator.member[m].polarization[0].error_quadrature,
                                     rotator.member[m].polarization[0].error_in_phase};
    end
  end

  //----------------------------------------------------------------------------
  // Comparison
  //----------------------------------------------------------------------------

  longint cycles;
  longint comparisons;
  longint mismatches;
  bit     checking;

  // Inputs of the last edges, newest first
  logic [19:0] history_x [HISTORY];
  logic [19:0] history_y [HISTORY];

  always_ff @(posedge clk) begin
    history_x[0] <= symbol_x;
    history_y[0] <= symbol_y;
    for (int k = 1; k < HISTORY; k++) begin
      history_x[k] <= history_x[k - 1];
      history_y[k] <= history_y[k - 1];
    end
  end

  function automatic string symbol_text(logic [19:0] symbol);
    return $sformatf("%05h (I %0d, Q %0d)", symbol, $signed(symbol[9:0]), $signed(symbol[19:10]));
  endfunction

  function automatic void report(int phase, string name, int expected, int actual, int lag);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("MISMATCH  PHASES %0d  cycle %0d  phase %0d (pair %0d, member %0d)  %s  reference %0d  pair %0d  input X %s  Y %s",
               PHASES, cycles, phase, phase < PAIRS ? phase : PHASES - 1 - phase, phase < PAIRS ? 0 : 1,
               name, expected, actual, symbol_text(history_x[lag - 1]), symbol_text(history_y[lag - 1]));
    end
  endfunction

  localparam string ERROR_NAMES [ERRORS] = '{"X error_in_phase", "X error_quadrature",
                                            "Y error_in_phase", "Y error_quadrature"};

  // Each field of a phase that differs
  task automatic report_phase(int phase);
    logic [OBSERVED-1:0] expected;
    logic [OBSERVED-1:0] actual;

    expected = reference_observed[phase];
    actual   = pair_observed[phase];
    if (actual[OBSERVED-1:6*ERRORS+1] !== expected[OBSERVED-1:6*ERRORS+1]) begin
      report(phase, "distance", int'(expected[OBSERVED-1:6*ERRORS+1]), int'(actual[OBSERVED-1:6*ERRORS+1]),
             DISTANCE_LAG);
    end
    if (actual[6*ERRORS] !== expected[6*ERRORS]) begin
      report(phase, "distance_valid", int'(expected[6*ERRORS]), int'(actual[6*ERRORS]), DISTANCE_LAG);
    end
    for (int e = 0; e < ERRORS; e++) begin
      if (actual[6*e+:6] !== expected[6*e+:6]) begin
        report(phase, ERROR_NAMES[e], int'(expected[6*e+:6]), int'(actual[6*e+:6]), ERROR_LAG);
      end
    end
  endtask

  // Registers of the last edge, compared half a period after it. The loop
  // bound is a variable, so that the report is not unrolled into the
  // compare of every clock.
  int phase_count = PHASES;

  always @(negedge clk) begin
    cycles++;
    if (checking) begin
      comparisons += longint'(CHECKS);
      if (pair_observed !== reference_observed) begin
        for (int b = 0; b < phase_count; b++) begin
          report_phase(b);
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  // Galois LFSRs of x^32 + x^22 + x^2 + x + 1, one for each input and one
  // for the valid and reset pattern
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] lfsr_x       = 32'h1357_9bdf;
  logic [31:0] lfsr_y       = 32'h2468_ace0;
  logic [31:0] lfsr_control = 32'h0f1e_2d3c;

  function automatic logic [31:0] advance(logic [31:0] state);
    for (int k = 0; k < 20; k++) begin
      state = state[0] ? (state >> 1) ^ TAPS : state >> 1;
    end
    return state;
  endfunction

  longint valid_beats;
  longint invalid_beats;
  longint reset_beats;

  // One beat, driven half a period ahead of its edge
  task automatic beat(logic valid, logic [19:0] x, logic [19:0] y, logic reset_in);
    @(negedge clk);
    reset        = reset_in;
    symbol_valid = valid;
    symbol_x     = x;
    symbol_y     = y;

    valid_beats   += valid && !reset_in;
    invalid_beats += !valid && !reset_in;
    reset_beats   += reset_in;
  endtask

  // Random beats between the swept ones, about one in 16, so that the valid
  // bit toggles while every swept value is still seen as valid
  task automatic gap();
    lfsr_control = advance(lfsr_control);
    while (lfsr_control[3:0] == 4'd0) begin
      lfsr_x = advance(lfsr_x);
      lfsr_y = advance(lfsr_y);
      beat(1'b0, lfsr_x[19:0], lfsr_y[19:0], 1'b0);
      lfsr_control = advance(lfsr_control);
    end
  endtask

  task automatic reset_for(int beats);
    for (int k = 0; k < beats; k++) begin
      lfsr_x = advance(lfsr_x);
      lfsr_y = advance(lfsr_y);
      beat(lfsr_x[20], lfsr_x[19:0], lfsr_y[19:0], 1'b1);
    end
  endtask

  int random_beats;

  initial begin
    if (!$value$plusargs("random_beats=%d", random_beats)) begin
      random_beats = 1 << 16;
    end

    // Start
    reset_for(HISTORY);
    checking = 1'b1;

    // Every value of polarization X
    for (int value = 0; value < SWEEP; value++) begin
      gap();
      lfsr_y = advance(lfsr_y);
      beat(1'b1, 20'(value), lfsr_y[19:0], 1'b0);
    end
    reset_for(4);

    // Every value of polarization Y
    for (int value = 0; value < SWEEP; value++) begin
      gap();
      lfsr_x = advance(lfsr_x);
      beat(1'b1, lfsr_x[19:0], 20'(value), 1'b0);
    end
    reset_for(3);

    // Random beats, half of them valid, and resets of 1 to 4 clocks
    for (int k = 0; k < random_beats; k++) begin
      lfsr_x       = advance(lfsr_x);
      lfsr_y       = advance(lfsr_y);
      lfsr_control = advance(lfsr_control);
      if (lfsr_control[11:2] == 10'd0) begin
        reset_for(int'(lfsr_control[1:0]) + 1);
      end
      beat(lfsr_control[12], lfsr_x[19:0], lfsr_y[19:0], 1'b0);
    end

    // Drain
    for (int k = 0; k < HISTORY; k++) begin
      beat(1'b0, '0, '0, 1'b0);
    end

    $display("beats     %0d valid, %0d invalid, %0d in reset", valid_beats, invalid_beats, reset_beats);
    if (mismatches == 0 && comparisons > 0) begin
      $display("PASS  rotator_pair  PHASES %0d  cycles %0d  comparisons %0d  mismatches 0", PHASES, cycles, comparisons);
      $finish;
    end else begin
      $display("FAIL  rotator_pair  PHASES %0d  cycles %0d  comparisons %0d  mismatches %0d", PHASES, cycles,
               comparisons, mismatches);
      $fatal(1);
    end
  end

endmodule
