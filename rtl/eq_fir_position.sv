//------------------------------------------------------------------------------
// eq_fir_position.sv
// Products and first sum of one filter position
//------------------------------------------------------------------------------

module eq_fir_position (
  input  logic                clk,
  input  logic [1:0][23:0]    coefficients,
  input  logic [1:0][12:0]    coefficient_sums,
  input  logic [1:0][19:0]    inputs,
  input  logic [1:0][21:0]    input_sums,
  output logic signed [23:0]  sum_real,
  output logic signed [23:0]  sum_imag
);

  // Three products per complex product, each pre-add from a register. With
  // the coefficient c + jd and the input a + jb, a(c + d) - d(a + b) is the
  // real part and a(c + d) + c(b - a) the imaginary part.
  for (genvar i = 0; i < 2; i++) begin : source
    logic signed [11:0] coefficient_real;
    logic signed [11:0] coefficient_imag;
    logic signed [12:0] coefficient_sum;
    logic signed [9:0]  input_real;
    logic signed [10:0] input_sum;
    logic signed [10:0] input_difference;
    logic signed [22:0] shared;
    logic signed [22:0] real_part;
    logic signed [22:0] imag_part;

    assign coefficient_real = coefficients[i][11:0];
    assign coefficient_imag = coefficients[i][23:12];
    assign coefficient_sum  = coefficient_sums[i];
    assign input_real       = inputs[i][9:0];
    assign input_sum        = input_sums[i][10:0];
    assign input_difference = input_sums[i][21:11];

    always_ff @(posedge clk) begin
      shared    <= 23'(coefficient_sum) * 23'(input_real);
      real_part <= 23'(coefficient_imag) * 23'(input_sum);
      imag_part <= 23'(coefficient_real) * 23'(input_difference);
    end
  end

  always_ff @(posedge clk) begin
    sum_real <= 24'(source[0].shared) - 24'(source[0].real_part)
              + 24'(source[1].shared) - 24'(source[1].real_part);
    sum_imag <= 24'(source[0].shared) + 24'(source[0].imag_part)
              + 24'(source[1].shared) + 24'(source[1].imag_part);
  end

endmodule
