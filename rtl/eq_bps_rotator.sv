//------------------------------------------------------------------------------
// eq_bps_rotator.sv
// One test phase: rotation, slicing and quantized distance
//------------------------------------------------------------------------------

module eq_bps_rotator
  import eq_phase_pkg::*;
#(
  parameter int PHASES = 16,
  parameter int INDEX  = 0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              symbol_valid,
  input  logic [19:0]                       symbol_x,
  input  logic [19:0]                       symbol_y,
  output logic [distance_width(PHASES)-1:0] distance,
  output logic                              distance_valid
);

  // Digit masks of the non-adjacent form, with a bit set for each +1 or -1
  function automatic int signed_digits(int value, bit minus);
    int rest;
    int mask;
    bit negative;

    rest     = value < 0 ? -value : value;
    negative = value < 0;
    mask     = 0;

    for (int k = 0; k < 11; k++) begin
      if (rest % 4 == 1) begin
        mask = minus == negative ? mask | 1 << k : mask;
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        mask = minus != negative ? mask | 1 << k : mask;
        rest = rest + 1;
      end
      rest = rest / 2;
    end

    return mask;
  endfunction

  // Product of an offset-binary value (value + 512) with a constant. A term of
  // digit +1 adds the offset value and a term of digit -1 adds its complement,
  // so no term is sign-extended. The offsets are removed by one constant in the
  // rounding sum.
  function automatic logic [18:0] scaled(logic [9:0] offset_value, int plus, int minus);
    logic [9:0]  complement;
    logic [18:0] total;

    complement = ~offset_value;
    total      = '0;

    for (int k = 0; k < 10; k++) begin
      if (plus[k]) begin
        total = total + (19'(offset_value) << k);
      end
      if (minus[k]) begin
        total = total + (19'(complement) << k);
      end
    end

    return total;
  endfunction

  // Offset added by scaled, 512 for each +1 digit and 511 for each -1 digit
  function automatic int offset(int plus, int minus);
    return 512 * plus + 511 * minus;
  endfunction

  localparam int W            = distance_width(PHASES);
  localparam int COSINE       = int'(test_cosine(PHASES, INDEX));
  localparam int SINE         = int'(test_sine(PHASES, INDEX));
  localparam int COSINE_PLUS  = signed_digits(COSINE, 1'b0);
  localparam int COSINE_MINUS = signed_digits(COSINE, 1'b1);
  localparam int SINE_PLUS    = signed_digits(SINE, 1'b0);
  localparam int SINE_MINUS   = signed_digits(SINE, 1'b1);

  // Rounding constant less the offsets, modulo 2^19
  localparam logic [18:0] IN_PHASE_CONSTANT   = 19'(128 - offset(COSINE_PLUS, COSINE_MINUS) - offset(SINE_PLUS, SINE_MINUS));
  localparam logic [18:0] QUADRATURE_CONSTANT = 19'(128 - offset(COSINE_PLUS, COSINE_MINUS) - offset(SINE_MINUS, SINE_PLUS));

  // Magnitude of the 64-QAM slicer error, clamped to 32
  function automatic logic [5:0] error_magnitude(logic signed [10:0] value);
    if (value < -11'sd256 || value > 11'sd255) begin
      return 6'd32;
    end else if (value[5]) begin
      return {1'b0, value[4:0]};
    end else begin
      return 6'd32 - 6'(value[4:0]);
    end
  endfunction

  logic         input_valid;
  logic         product_valid;
  logic         error_valid;
  logic         square_valid;
  logic [10:0]  squares [4];
  logic [12:0]  total;
  logic [W-1:0] quantized;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid    <= 1'b0;
      product_valid  <= 1'b0;
      error_valid    <= 1'b0;
      square_valid   <= 1'b0;
      distance_valid <= 1'b0;
    end else begin
      input_valid    <= symbol_valid;
      product_valid  <= input_valid;
      error_valid    <= product_valid;
      square_valid   <= error_valid;
      distance_valid <= square_valid;
    end
  end

  // Rotation by -theta and slicer error of each polarization
  for (genvar p = 0; p < 2; p++) begin : polarization
    logic [9:0]  in_phase;
    logic [9:0]  quadrature;
    logic [18:0] in_phase_cosine;
    logic [18:0] quadrature_sine;
    logic [18:0] quadrature_cosine;
    logic [18:0] in_phase_minus_sine;
    logic [10:0] rotated_in_phase;
    logic [10:0] rotated_quadrature;
    logic [5:0]  error_in_phase;
    logic [5:0]  error_quadrature;

    // Broadcast register in offset binary, n+6
    // Every rotator keeps its own copy, so that the symbol fans out to the
    // rotators over one full clock. Flat synthesis would otherwise merge the
    // equal registers of all rotators into one.
    (* keep *)
    always_ff @(posedge clk) begin
      in_phase   <= (p == 0 ? symbol_x[9:0]   : symbol_y[9:0])   ^ 10'h200;
      quadrature <= (p == 0 ? symbol_x[19:10] : symbol_y[19:10]) ^ 10'h200;
    end

    // Products, n+7
    always_ff @(posedge clk) begin
      in_phase_cosine     <= scaled(in_phase, COSINE_PLUS, COSINE_MINUS);
      quadrature_sine     <= scaled(quadrature, SINE_PLUS, SINE_MINUS);
      quadrature_cosine   <= scaled(quadrature, COSINE_PLUS, COSINE_MINUS);
      in_phase_minus_sine <= scaled(in_phase, SINE_MINUS, SINE_PLUS);
    end

    // Sums rounded by 8 bits and sliced, n+8
    assign rotated_in_phase   = 11'((in_phase_cosine + quadrature_sine + IN_PHASE_CONSTANT) >> 8);
    assign rotated_quadrature = 11'((quadrature_cosine + in_phase_minus_sine + QUADRATURE_CONSTANT) >> 8);

    always_ff @(posedge clk) begin
      error_in_phase   <= error_magnitude(rotated_in_phase);
      error_quadrature <= error_magnitude(rotated_quadrature);
    end

    // Squares, n+9
    always_ff @(posedge clk) begin
      squares[2 * p]     <= 11'(error_in_phase) * 11'(error_in_phase);
      squares[2 * p + 1] <= 11'(error_quadrature) * 11'(error_quadrature);
    end
  end

  // Joint distance quantized to W bits, saturating at 512
  assign total = 13'(squares[0]) + 13'(squares[1]) + 13'(squares[2]) + 13'(squares[3]);

  assign quantized = total >= 13'd512 ? {W{1'b1}} : total[8:9-W];

  // Distance, n+10
  always_ff @(posedge clk) begin
    if (reset || !square_valid) begin
      distance <= '0;
    end else begin
      distance <= quantized;
    end
  end

endmodule
