//------------------------------------------------------------------------------
// eq_bps_rotator_reference.sv
// Release 1.1's one-phase rotator, reference of the pair test
//------------------------------------------------------------------------------

module eq_bps_rotator_reference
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

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // Lowest digit of a mask, 19 for none
  function automatic int lowest_digit(int mask);
    int found;

    found = 19;
    for (int k = 10; k >= 0; k--) begin
      if (mask[k]) begin
        found = k;
      end
    end

    return found;
  endfunction

  // Highest bit that a product can set
  function automatic int highest_bit(int mask);
    longint largest;

    largest = 0;
    for (int k = 0; k < 11; k++) begin
      if (mask[k]) begin
        largest = largest + (longint'(1023) << k);
      end
    end

    return largest == 0 ? 0 : smaller($clog2(largest + 1) - 1, 18);
  endfunction

  function automatic int trailing_zeros(logic [18:0] value);
    int found;

    found = 19;
    for (int k = 18; k >= 0; k--) begin
      if (value[k]) begin
        found = k;
      end
    end

    return found;
  endfunction

  // Lowest product bit that reaches the rounded sum. Below the other
  // product's lowest digit and the constant's lowest set bit, a bit passes
  // to the sum alone and carries nothing.
  function automatic int live_bit(int mask, int other, logic [18:0] constant);
    return larger(lowest_digit(mask), smaller(smaller(lowest_digit(other), trailing_zeros(constant)), 8));
  endfunction

  // Lowest register bit of a product. Below its second digit a product is
  // the input's low bits, plain or inverted, which the shared copy holds.
  function automatic int register_bit(int mask, int other, logic [18:0] constant);
    int first;
    int second;
    int low;

    first  = lowest_digit(mask);
    second = smaller(lowest_digit(mask & ~(1 << first)), first + 10);
    low    = larger(live_bit(mask, other, constant), second);

    return smaller(low, highest_bit(mask));
  endfunction

  // Input bits that a product takes from the copy, first and one past the last
  function automatic int copy_first(int mask, int other, logic [18:0] constant);
    if (register_bit(mask, other, constant) > live_bit(mask, other, constant)) begin
      return live_bit(mask, other, constant) - lowest_digit(mask);
    end
    return 10;
  endfunction

  function automatic int copy_end(int mask, int other, logic [18:0] constant);
    if (register_bit(mask, other, constant) > live_bit(mask, other, constant)) begin
      return register_bit(mask, other, constant) - lowest_digit(mask);
    end
    return 0;
  endfunction

  // Product from its register bits and the copy of its input's low bits
  function automatic logic [18:0] rebuilt(logic [18:0] upper, logic [9:0] copy, int plus, int minus, int low);
    logic [18:0] value;
    int          first;

    first = lowest_digit(plus | minus);
    value = upper << low;
    for (int k = 0; k < 19; k++) begin
      if (k >= first && k < low && k - first < 10) begin
        value[k] = copy[k - first] ^ minus[first];
      end
    end

    return value;
  endfunction

  // Register bits of the products and of the copies of the inputs' low bits
  localparam int COSINE_DIGITS           = COSINE_PLUS | COSINE_MINUS;
  localparam int SINE_DIGITS             = SINE_PLUS | SINE_MINUS;
  localparam int COSINE_HIGH             = highest_bit(COSINE_DIGITS);
  localparam int SINE_HIGH               = highest_bit(SINE_DIGITS);
  localparam int IN_PHASE_COSINE_LOW     = register_bit(COSINE_DIGITS, SINE_DIGITS, IN_PHASE_CONSTANT);
  localparam int QUADRATURE_SINE_LOW     = register_bit(SINE_DIGITS, COSINE_DIGITS, IN_PHASE_CONSTANT);
  localparam int QUADRATURE_COSINE_LOW   = register_bit(COSINE_DIGITS, SINE_DIGITS, QUADRATURE_CONSTANT);
  localparam int IN_PHASE_MINUS_SINE_LOW = register_bit(SINE_DIGITS, COSINE_DIGITS, QUADRATURE_CONSTANT);
  localparam int IN_PHASE_COPY_FIRST     = smaller(copy_first(COSINE_DIGITS, SINE_DIGITS, IN_PHASE_CONSTANT),
                                                   copy_first(SINE_DIGITS, COSINE_DIGITS, QUADRATURE_CONSTANT));
  localparam int IN_PHASE_COPY_END       = larger(copy_end(COSINE_DIGITS, SINE_DIGITS, IN_PHASE_CONSTANT),
                                                  copy_end(SINE_DIGITS, COSINE_DIGITS, QUADRATURE_CONSTANT));
  localparam int QUADRATURE_COPY_FIRST   = smaller(copy_first(SINE_DIGITS, COSINE_DIGITS, IN_PHASE_CONSTANT),
                                                   copy_first(COSINE_DIGITS, SINE_DIGITS, QUADRATURE_CONSTANT));
  localparam int QUADRATURE_COPY_END     = larger(copy_end(SINE_DIGITS, COSINE_DIGITS, IN_PHASE_CONSTANT),
                                                  copy_end(COSINE_DIGITS, SINE_DIGITS, QUADRATURE_CONSTANT));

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
    logic [9:0]                                         in_phase;
    logic [9:0]                                         quadrature;
    logic [IN_PHASE_COPY_END-1:IN_PHASE_COPY_FIRST]     in_phase_low;
    logic [QUADRATURE_COPY_END-1:QUADRATURE_COPY_FIRST] quadrature_low;
    logic [COSINE_HIGH:IN_PHASE_COSINE_LOW]             in_phase_cosine;
    logic [SINE_HIGH:QUADRATURE_SINE_LOW]               quadrature_sine;
    logic [COSINE_HIGH:QUADRATURE_COSINE_LOW]           quadrature_cosine;
    logic [SINE_HIGH:IN_PHASE_MINUS_SINE_LOW]           in_phase_minus_sine;
    logic [9:0]                                         in_phase_copy;
    logic [9:0]                                         quadrature_copy;
    logic [10:0]                                        rotated_in_phase;
    logic [10:0]                                        rotated_quadrature;
    logic [5:0]                                         error_in_phase;
    logic [5:0]                                         error_quadrature;

    // Broadcast register in offset binary, n+6
    // Every rotator keeps its own copy, so that the symbol fans out to the
    // rotators over one full clock. Flat synthesis would otherwise merge the
    // equal registers of all rotators into one.
    (* keep *)
    always_ff @(posedge clk) begin
      in_phase   <= (p == 0 ? symbol_x[9:0]   : symbol_y[9:0])   ^ 10'h200;
      quadrature <= (p == 0 ? symbol_x[19:10] : symbol_y[19:10]) ^ 10'h200;
    end

    // Products and low input bits, n+7
    // A product keeps only the bits that reach its rounded sum and that the
    // copy does not hold, so that no register is constant or equal to another.
    always_ff @(posedge clk) begin
      in_phase_low        <= in_phase[IN_PHASE_COPY_END-1:IN_PHASE_COPY_FIRST];
      quadrature_low      <= quadrature[QUADRATURE_COPY_END-1:QUADRATURE_COPY_FIRST];
      in_phase_cosine     <= (COSINE_HIGH - IN_PHASE_COSINE_LOW + 1)'(scaled(in_phase, COSINE_PLUS, COSINE_MINUS) >> IN_PHASE_COSINE_LOW);
      quadrature_sine     <= (SINE_HIGH - QUADRATURE_SINE_LOW + 1)'(scaled(quadrature, SINE_PLUS, SINE_MINUS) >> QUADRATURE_SINE_LOW);
      quadrature_cosine   <= (COSINE_HIGH - QUADRATURE_COSINE_LOW + 1)'(scaled(quadrature, COSINE_PLUS, COSINE_MINUS) >> QUADRATURE_COSINE_LOW);
      in_phase_minus_sine <= (SINE_HIGH - IN_PHASE_MINUS_SINE_LOW + 1)'(scaled(in_phase, SINE_MINUS, SINE_PLUS) >> IN_PHASE_MINUS_SINE_LOW);
    end

    // Sums rounded by 8 bits and sliced, n+8
    assign in_phase_copy   = 10'(in_phase_low) << IN_PHASE_COPY_FIRST;
    assign quadrature_copy = 10'(quadrature_low) << QUADRATURE_COPY_FIRST;

    assign rotated_in_phase   = 11'((rebuilt(19'(in_phase_cosine), in_phase_copy, COSINE_PLUS, COSINE_MINUS, IN_PHASE_COSINE_LOW)
                                   + rebuilt(19'(quadrature_sine), quadrature_copy, SINE_PLUS, SINE_MINUS, QUADRATURE_SINE_LOW)
                                   + IN_PHASE_CONSTANT) >> 8);
    assign rotated_quadrature = 11'((rebuilt(19'(quadrature_cosine), quadrature_copy, COSINE_PLUS, COSINE_MINUS, QUADRATURE_COSINE_LOW)
                                   + rebuilt(19'(in_phase_minus_sine), in_phase_copy, SINE_MINUS, SINE_PLUS, IN_PHASE_MINUS_SINE_LOW)
                                   + QUADRATURE_CONSTANT) >> 8);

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
