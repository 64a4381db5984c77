//------------------------------------------------------------------------------
// eq_fir_butterfly.sv
// Butterfly of four complex three-tap T/2 filters
//------------------------------------------------------------------------------

module eq_fir_butterfly (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [79:0]  incoming,
  input  logic [79:0]  samples,
  input  logic         sample_valid,
  input  logic [287:0] coefficients,
  input  logic [155:0] coefficient_sums,
  output logic [19:0]  symbol_x,
  output logic [19:0]  symbol_y,
  output logic         symbol_valid
);

  logic [3:0][21:0]      sample_sums;
  logic [19:0]           history_x;
  logic [19:0]           history_y;
  logic [21:0]           history_sums_x;
  logic [21:0]           history_sums_y;
  logic                  history_enable;
  logic                  history_clk;
  logic [1:0][2:0][19:0] filter_inputs;
  logic [1:0][2:0][21:0] filter_sums;
  wire  [1:0][2:0][23:0] partial_real;
  wire  [1:0][2:0][23:0] partial_imag;
  wire  [1:0][19:0]      symbols;
  logic [3:0]            valid_stages;

  // Sum and difference of each sample. They are registered from the input
  // port beside the input register, so that no pre-adder shares a stage with
  // a multiplier.
  for (genvar s = 0; s < 4; s++) begin : sample_pre_add
    logic signed [9:0] incoming_real;
    logic signed [9:0] incoming_imag;

    assign incoming_real = incoming[s * 20 +: 10];
    assign incoming_imag = incoming[s * 20 + 10 +: 10];

    always_ff @(posedge clk) begin
      sample_sums[s] <= {11'(incoming_imag) - 11'(incoming_real), 11'(incoming_real) + 11'(incoming_imag)};
    end
  end

  // History of the newest sample and of its sum and difference
  assign history_enable = sample_valid | reset;

  eq_clock_gate history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      history_x      <= '0;
      history_y      <= '0;
      history_sums_x <= '0;
      history_sums_y <= '0;
    end else begin
      history_x      <= samples[39:20];
      history_y      <= samples[79:60];
      history_sums_x <= sample_sums[1];
      history_sums_y <= sample_sums[3];
    end
  end

  // Filter inputs by polarization and position
  assign filter_inputs[0] = {history_x, samples[19:0], samples[39:20]};
  assign filter_inputs[1] = {history_y, samples[59:40], samples[79:60]};
  assign filter_sums[0]   = {history_sums_x, sample_sums[0], sample_sums[1]};
  assign filter_sums[1]   = {history_sums_y, sample_sums[2], sample_sums[3]};

  // Products and first adder level
  for (genvar o = 0; o < 2; o++) begin : polarization
    for (genvar k = 0; k < 3; k++) begin : position
      logic signed [23:0] sum_real;
      logic signed [23:0] sum_imag;

      eq_fir_position tap (
        .clk              (clk),
        .coefficients     ({coefficients[((2 * o + 1) * 3 + k) * 24 +: 24],
                            coefficients[((2 * o) * 3 + k) * 24 +: 24]}),
        .coefficient_sums ({coefficient_sums[((2 * o + 1) * 3 + k) * 13 +: 13],
                            coefficient_sums[((2 * o) * 3 + k) * 13 +: 13]}),
        .inputs           ({filter_inputs[1][k], filter_inputs[0][k]}),
        .input_sums       ({filter_sums[1][k], filter_sums[0][k]}),
        .sum_real         (sum_real),
        .sum_imag         (sum_imag)
      );

      assign partial_real[o][k] = sum_real;
      assign partial_imag[o][k] = sum_imag;
    end
  end

  // Second adder level, rounding and saturation
  for (genvar o = 0; o < 2; o++) begin : accumulator
    logic signed [24:0] total_real;
    logic signed [24:0] total_imag;
    logic [19:0]        symbol;

    always_ff @(posedge clk) begin
      total_real <= 25'(signed'(partial_real[o][0])) + 25'(signed'(partial_real[o][1]))
                  + 25'(signed'(partial_real[o][2]));
      total_imag <= 25'(signed'(partial_imag[o][0])) + 25'(signed'(partial_imag[o][1]))
                  + 25'(signed'(partial_imag[o][2]));
    end

    always_ff @(posedge clk) begin
      symbol <= {round_saturate(total_imag), round_saturate(total_real)};
    end

    assign symbols[o] = symbol;
  end

  assign symbol_x = symbols[0];
  assign symbol_y = symbols[1];

  // Valid bit
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stages <= '0;
    end else begin
      valid_stages <= {valid_stages[2:0], sample_valid};
    end
  end

  assign symbol_valid = valid_stages[3];

  // round_8 then sat_10
  function automatic logic [9:0] round_saturate(logic signed [24:0] total);
    logic signed [16:0] rounded;

    rounded = 17'((total + 25'sd128) >>> 8);
    if (rounded > 17'sd511) begin
      return 10'sd511;
    end else if (rounded < -17'sd511) begin
      return -10'sd511;
    end
    return rounded[9:0];
  endfunction

endmodule
