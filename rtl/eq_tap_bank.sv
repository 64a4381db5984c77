//------------------------------------------------------------------------------
// eq_tap_bank.sv
// Equalizer taps with round-robin LMS update
//------------------------------------------------------------------------------

module eq_tap_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Configuration
  input  logic         tap_reset,
  input  logic [3:0]   next_step_size,
  input  logic         freeze,
  input  logic [3:0]   read_address,
  output logic [31:0]  read_data,

  // Filter coefficients and the sum of each one's parts
  output logic [287:0] coefficients,
  output logic [155:0] coefficient_sums,

  // Rotated-back error and the samples of its tap position
  input  logic [19:0]  error_x,
  input  logic [19:0]  error_y,
  input  logic [19:0]  sample_x,
  input  logic [19:0]  sample_y,
  input  logic [1:0]   sample_position,
  input  logic         sample_valid
);

  localparam logic [31:0] UNITY     = {16'sd0, 16'sd4096};
  localparam logic [12:0] UNITY_SUM = 13'd256;

  logic [1:0][19:0]      errors;
  wire  [1:0][19:0]      samples;
  logic [1:0]            valid_stages;
  logic [1:0][1:0]       position_stages;
  wire  [2:0][3:0][31:0] taps;
  logic [3:0][31:0]      selected;
  wire  [3:0][31:0]      updated;
  wire  [3:0][12:0]      updated_sums;
  wire  [2:0][3:0][12:0] sums;

  // Error carried west
  always_ff @(posedge clk) begin
    errors <= {error_y, error_x};
  end

  assign samples = {sample_y, sample_x};

  // Valid bit and position
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stages <= '0;
    end else begin
      valid_stages <= {valid_stages[0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    position_stages[0] <= sample_position;
    position_stages[1] <= position_stages[0];
  end

  // Taps of the position being updated
  always_comb begin
    case (position_stages[1])
      2'd0:    selected = taps[0];
      2'd1:    selected = taps[1];
      default: selected = taps[2];
    endcase
  end

  // LMS product and update of one filter
  for (genvar f = 0; f < 4; f++) begin : filter
    logic signed [9:0]  error_real;
    logic signed [9:0]  error_imag;
    logic signed [9:0]  sample_real;
    logic signed [9:0]  sample_imag;
    logic signed [18:0] real_real;
    logic signed [18:0] imag_imag;
    logic signed [18:0] imag_real;
    logic signed [18:0] real_imag;
    logic signed [12:0] delta_real;
    logic signed [12:0] delta_imag;
    logic signed [12:0] shifted_real;
    logic signed [12:0] shifted_imag;

    assign error_real  = errors[f / 2][9:0];
    assign error_imag  = errors[f / 2][19:10];
    assign sample_real = samples[f % 2][9:0];
    assign sample_imag = samples[f % 2][19:10];

    always_ff @(posedge clk) begin
      real_real <= 19'(error_real) * 19'(sample_real);
      imag_imag <= 19'(error_imag) * 19'(sample_imag);
      imag_real <= 19'(error_imag) * 19'(sample_real);
      real_imag <= 19'(error_real) * 19'(sample_imag);
    end

    // delta = g conj(u), shifted by s - 1 = step size + 7. The step size is
    // the one that will be in force in the next cycle, the cycle of the write.
    // Each product lies in [-2^18, 2^18), so delta needs only 13 bits.
    assign delta_real = 13'((21'(real_real) + 21'(imag_imag)) >>> 7);
    assign delta_imag = 13'((21'(imag_real) - 21'(real_imag)) >>> 7);

    always_ff @(posedge clk) begin
      shifted_real <= delta_real >>> next_step_size;
      shifted_imag <= delta_imag >>> next_step_size;
    end

    assign updated[f] = {step(selected[f][31:16], shifted_imag), step(selected[f][15:0], shifted_real)};

    // Coefficient sum of the updated tap, written with it
    assign updated_sums[f] = 13'(signed'(updated[f][31:20])) + 13'(signed'(updated[f][15:4]));
  end

  // Tap registers, one gated bank per position
  for (genvar k = 0; k < 3; k++) begin : position
    localparam logic [127:0] INITIAL     = k == 1 ? {UNITY, 64'd0, UNITY} : 128'd0;
    localparam logic [51:0]  INITIAL_SUM = k == 1 ? {UNITY_SUM, 26'd0, UNITY_SUM} : 52'd0;

    logic             write;
    logic             enable;
    logic             gated_clk;
    logic [3:0][31:0] value;
    logic [3:0][12:0] value_sums;

    assign write  = valid_stages[1] & ~freeze & (position_stages[1] == 2'(k));
    assign enable = write | tap_reset | reset;

    eq_clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset | tap_reset) begin
        value      <= INITIAL;
        value_sums <= INITIAL_SUM;
      end else begin
        value      <= updated;
        value_sums <= updated_sums;
      end
    end

    assign taps[k] = value;
    assign sums[k] = value_sums;
  end

  // Coefficients t = h >>> 4
  for (genvar f = 0; f < 4; f++) begin : coefficient_filter
    for (genvar k = 0; k < 3; k++) begin : coefficient_position
      assign coefficients[(f * 3 + k) * 24 +: 24]     = {taps[k][f][31:20], taps[k][f][15:4]};
      assign coefficient_sums[(f * 3 + k) * 13 +: 13] = sums[k][f];
    end
  end

  // Readback of one tap, position 3 reads zero
  always_comb begin
    case (read_address[3:2])
      2'd0:    read_data = taps[0][read_address[1:0]];
      2'd1:    read_data = taps[1][read_address[1:0]];
      2'd2:    read_data = taps[2][read_address[1:0]];
      default: read_data = '0;
    endcase
  end

  // Tap plus round_s(delta), clamped. The last bit of delta >>> (s - 1)
  // enters the adder as a carry, which completes the rounding.
  function automatic logic [15:0] step(logic signed [15:0] tap, logic signed [12:0] shifted);
    logic signed [16:0] sum;

    sum = 17'(tap) + 17'(shifted >>> 1) + 17'(shifted[0]);
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

endmodule
