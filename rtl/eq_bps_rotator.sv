//------------------------------------------------------------------------------
// eq_bps_rotator.sv
// Two opposite test phases: rotation, slicing and distance
//------------------------------------------------------------------------------

module eq_bps_rotator
  import eq_phase_pkg::*;
#(
  parameter int PHASES = 16,
  parameter int INDEX  = 0
) (
  input  logic                                                               clk,
  input  logic                                                               reset,
  input  logic                                                               symbol_valid,
  input  logic [19:0]                                                        symbol_x,
  input  logic [19:0]                                                        symbol_y,
  output logic [(2 * INDEX + 1 == PHASES ? 1 : 2)-1:0][distance_width(PHASES)-1:0] distances,
  output logic                                                               distance_valid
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

  // Phases INDEX and PHASES - 1 - INDEX share the cosine and the sine's
  // magnitude. Member 0 holds the negative sine, member 1 the positive one.
  // The middle phase of an odd count has a sine of 0 and stands alone.
  localparam int W            = distance_width(PHASES);
  localparam int MEMBERS      = 2 * INDEX + 1 == PHASES ? 1 : 2;
  localparam int COSINE       = int'(test_cosine(PHASES, INDEX));
  localparam int SINE         = -int'(test_sine(PHASES, INDEX));
  localparam int COSINE_PLUS  = signed_digits(COSINE, 1'b0);
  localparam int COSINE_MINUS = signed_digits(COSINE, 1'b1);
  localparam int SINE_PLUS    = signed_digits(SINE, 1'b0);
  localparam int SINE_MINUS   = signed_digits(SINE, 1'b1);

  // Rounding constants less the offsets, modulo 2^19, for a sum that adds
  // the sine product and for one that subtracts it
  localparam logic [18:0] ADDING_CONSTANT      = 19'(128 - offset(COSINE_PLUS, COSINE_MINUS) - offset(SINE_PLUS, SINE_MINUS));
  localparam logic [18:0] SUBTRACTING_CONSTANT = 19'(128 - offset(COSINE_PLUS, COSINE_MINUS) + offset(SINE_PLUS, SINE_MINUS));
  localparam logic [18:0] BOTH_CONSTANTS       = ADDING_CONSTANT | SUBTRACTING_CONSTANT;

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
  // A sine product is subtracted by one member, and the borrow out of its low
  // bits reaches the rounded sum, so it keeps every bit from its lowest digit.
  // A constant with bit 0 set gives it no dead bits.
  localparam int COSINE_DIGITS         = COSINE_PLUS | COSINE_MINUS;
  localparam int SINE_DIGITS           = SINE_PLUS | SINE_MINUS;
  localparam int COSINE_HIGH           = highest_bit(COSINE_DIGITS);
  localparam int SINE_HIGH             = highest_bit(SINE_DIGITS);
  localparam int COSINE_LOW            = register_bit(COSINE_DIGITS, SINE_DIGITS, BOTH_CONSTANTS);
  localparam int SINE_LOW              = register_bit(SINE_DIGITS, COSINE_DIGITS, 19'd1);
  localparam int COPY_FIRST            = smaller(copy_first(COSINE_DIGITS, SINE_DIGITS, BOTH_CONSTANTS),
                                                 copy_first(SINE_DIGITS, COSINE_DIGITS, 19'd1));
  localparam int COPY_END              = larger(copy_end(COSINE_DIGITS, SINE_DIGITS, BOTH_CONSTANTS),
                                                copy_end(SINE_DIGITS, COSINE_DIGITS, 19'd1));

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


  logic input_valid;
  logic product_valid;
  logic error_valid;
  logic square_valid;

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

  // Shared products of each polarization
  for (genvar p = 0; p < 2; p++) begin : shared
    logic [9:0]                          in_phase;
    logic [9:0]                          quadrature;
    logic [COPY_END-1:COPY_FIRST]        in_phase_low;
    logic [COPY_END-1:COPY_FIRST]        quadrature_low;
    logic [COSINE_HIGH:COSINE_LOW]       in_phase_cosine;
    logic [COSINE_HIGH:COSINE_LOW]       quadrature_cosine;
    logic [9:0]                          in_phase_copy;
    logic [9:0]                          quadrature_copy;
    logic [18:0]                         in_phase_cosine_value;
    logic [18:0]                         quadrature_cosine_value;
    logic [18:0]                         in_phase_sine_value;
    logic [18:0]                         quadrature_sine_value;

    // Broadcast register in offset binary, n+6
    // Every pair keeps its own copy, so that the symbol fans out to the
    // rotators over one full clock. Flat synthesis would otherwise merge the
    // equal registers of all pairs into one.
    (* keep *)
    always_ff @(posedge clk) begin
      in_phase   <= (p == 0 ? symbol_x[9:0]   : symbol_y[9:0])   ^ 10'h200;
      quadrature <= (p == 0 ? symbol_x[19:10] : symbol_y[19:10]) ^ 10'h200;
    end

    // Products and low input bits, n+7
    // A product keeps only the bits that reach a rounded sum and that the
    // copy does not hold, so that no register is constant or equal to another.
    always_ff @(posedge clk) begin
      in_phase_low      <= in_phase[COPY_END-1:COPY_FIRST];
      quadrature_low    <= quadrature[COPY_END-1:COPY_FIRST];
      in_phase_cosine   <= (COSINE_HIGH - COSINE_LOW + 1)'(scaled(in_phase, COSINE_PLUS, COSINE_MINUS) >> COSINE_LOW);
      quadrature_cosine <= (COSINE_HIGH - COSINE_LOW + 1)'(scaled(quadrature, COSINE_PLUS, COSINE_MINUS) >> COSINE_LOW);
    end

    assign in_phase_copy   = 10'(in_phase_low) << COPY_FIRST;
    assign quadrature_copy = 10'(quadrature_low) << COPY_FIRST;

    assign in_phase_cosine_value   = rebuilt(19'(in_phase_cosine), in_phase_copy, COSINE_PLUS, COSINE_MINUS, COSINE_LOW);
    assign quadrature_cosine_value = rebuilt(19'(quadrature_cosine), quadrature_copy, COSINE_PLUS, COSINE_MINUS, COSINE_LOW);

    if (SINE != 0) begin : sine
      logic [SINE_HIGH:SINE_LOW] in_phase_sine;
      logic [SINE_HIGH:SINE_LOW] quadrature_sine;

      always_ff @(posedge clk) begin
        in_phase_sine   <= (SINE_HIGH - SINE_LOW + 1)'(scaled(in_phase, SINE_PLUS, SINE_MINUS) >> SINE_LOW);
        quadrature_sine <= (SINE_HIGH - SINE_LOW + 1)'(scaled(quadrature, SINE_PLUS, SINE_MINUS) >> SINE_LOW);
      end

      assign in_phase_sine_value   = rebuilt(19'(in_phase_sine), in_phase_copy, SINE_PLUS, SINE_MINUS, SINE_LOW);
      assign quadrature_sine_value = rebuilt(19'(quadrature_sine), quadrature_copy, SINE_PLUS, SINE_MINUS, SINE_LOW);
    end else begin : no_sine
      assign in_phase_sine_value   = '0;
      assign quadrature_sine_value = '0;
    end
  end

  // Rotation by -theta, slicing and distance of each phase
  for (genvar m = 0; m < MEMBERS; m++) begin : member
    logic [9:0]   limited [2];
    logic [10:0]  total;
    logic [W-1:0] quantized;
    logic [W-1:0] distance;

    for (genvar p = 0; p < 2; p++) begin : polarization
      logic [10:0] rotated_in_phase;
      logic [10:0] rotated_quadrature;
      logic [5:0]  error_in_phase;
      logic [5:0]  error_quadrature;

      // Sums rounded by 8 bits and sliced, n+8
      if (m == 0) begin : negative_sine
        assign rotated_in_phase   = 11'((shared[p].in_phase_cosine_value
                                       - shared[p].quadrature_sine_value + SUBTRACTING_CONSTANT) >> 8);
        assign rotated_quadrature = 11'((shared[p].quadrature_cosine_value
                                       + shared[p].in_phase_sine_value + ADDING_CONSTANT) >> 8);
      end else begin : positive_sine
        assign rotated_in_phase   = 11'((shared[p].in_phase_cosine_value
                                       + shared[p].quadrature_sine_value + ADDING_CONSTANT) >> 8);
        assign rotated_quadrature = 11'((shared[p].quadrature_cosine_value
                                       - shared[p].in_phase_sine_value + SUBTRACTING_CONSTANT) >> 8);
      end

      always_ff @(posedge clk) begin
        error_in_phase   <= error_magnitude(rotated_in_phase);
        error_quadrature <= error_magnitude(rotated_quadrature);
      end

      // Squared distance of the polarization, n+9
      // A polarization at 512 or more saturates the joint distance alone, so
      // its sum is held to 512 and needs ten bits.
      logic [11:0] square_sum;

      assign square_sum = 12'(11'(error_in_phase) * 11'(error_in_phase))
                        + 12'(11'(error_quadrature) * 11'(error_quadrature));

      always_ff @(posedge clk) begin
        limited[p] <= square_sum >= 12'd512 ? 10'd512 : 10'(square_sum);
      end
    end

    // Joint distance quantized to W bits, saturating at 512
    assign total = 11'(limited[0]) + 11'(limited[1]);

    assign quantized = total >= 11'd512 ? {W{1'b1}} : total[8:9-W];

    // Distance, n+10
    always_ff @(posedge clk) begin
      if (reset || !square_valid) begin
        distance <= '0;
      end else begin
        distance <= quantized;
      end
    end

    assign distances[m] = distance;
  end

endmodule
