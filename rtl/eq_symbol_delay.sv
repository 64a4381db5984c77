//------------------------------------------------------------------------------
// eq_symbol_delay.sv
// Equalized symbols and requests waiting for their phase
//------------------------------------------------------------------------------

module eq_symbol_delay (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] symbol_x,
  input  logic [19:0] symbol_y,
  input  logic        symbol_valid,
  input  logic        request_valid,
  input  logic [39:0] request,
  output logic [19:0] delayed_x,
  output logic [19:0] delayed_y,
  output logic        delayed_symbol_valid,
  output logic        delayed_request_valid
);

  localparam int DELAY = 24;

  logic [20:0] write_x;
  logic [20:0] write_y;
  logic [20:0] read_x;
  logic [20:0] read_y;

  // A request takes the place of the symbol
  assign write_x = {symbol_valid, request_valid ? request[19:0] : symbol_x};
  assign write_y = {request_valid, request_valid ? request[39:20] : symbol_y};

  eq_delay_line #(
    .WIDTH (21),
    .DELAY (DELAY)
  ) line_x (
    .clk        (clk),
    .reset      (reset),
    .write_data (write_x),
    .read_data  (read_x)
  );

  eq_delay_line #(
    .WIDTH (21),
    .DELAY (DELAY)
  ) line_y (
    .clk        (clk),
    .reset      (reset),
    .write_data (write_y),
    .read_data  (read_y)
  );

  assign delayed_x             = read_x[19:0];
  assign delayed_y             = read_y[19:0];
  assign delayed_symbol_valid  = read_x[20];
  assign delayed_request_valid = read_y[20];

endmodule
