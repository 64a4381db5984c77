//------------------------------------------------------------------------------
// eq_fir_position.sv
// Products and first sum of one filter position
//------------------------------------------------------------------------------

module eq_fir_position (
  input  logic                clk,
  input  logic [1:0][23:0]    coefficients,
  input  logic [1:0][19:0]    inputs,
  output logic signed [23:0]  sum_real,
  output logic signed [23:0]  sum_imag
);

  for (genvar i = 0; i < 2; i++) begin : source
    logic signed [11:0] coefficient_real;
    logic signed [11:0] coefficient_imag;
    logic signed [9:0]  input_real;
    logic signed [9:0]  input_imag;
    logic signed [21:0] real_real;
    logic signed [21:0] imag_imag;
    logic signed [21:0] real_imag;
    logic signed [21:0] imag_real;

    assign coefficient_real = coefficients[i][11:0];
    assign coefficient_imag = coefficients[i][23:12];
    assign input_real       = inputs[i][9:0];
    assign input_imag       = inputs[i][19:10];

    always_ff @(posedge clk) begin
      real_real <= 22'(coefficient_real) * 22'(input_real);
      imag_imag <= 22'(coefficient_imag) * 22'(input_imag);
      real_imag <= 22'(coefficient_real) * 22'(input_imag);
      imag_real <= 22'(coefficient_imag) * 22'(input_real);
    end
  end

  always_ff @(posedge clk) begin
    sum_real <= 24'(source[0].real_real) - 24'(source[0].imag_imag)
              + 24'(source[1].real_real) - 24'(source[1].imag_imag);
    sum_imag <= 24'(source[0].real_imag) + 24'(source[0].imag_real)
              + 24'(source[1].real_imag) + 24'(source[1].imag_real);
  end

endmodule
