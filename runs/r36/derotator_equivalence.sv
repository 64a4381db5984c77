//==============================================================================
// derotator_equivalence.sv
// Two derotators side by side, outputs compared
//==============================================================================

module derotator_equivalence #(
  parameter int PHASES = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] symbol_x,
  input  logic [19:0] symbol_y,
  input  logic        symbol_valid,
  input  logic        request_valid,
  input  logic [1:0]  quadrant,
  input  logic [6:0]  phase_index,
  output logic        differ
);

  logic [23:0] soft_x [2];
  logic [23:0] soft_y [2];
  logic        soft_valid [2];
  logic        reply_valid [2];
  logic [39:0] reply [2];
  logic [19:0] error_x [2];
  logic [19:0] error_y [2];

  eq_derotator_reference #(
    .PHASES (PHASES)
  ) reference (
    .clk, .reset, .symbol_x, .symbol_y, .symbol_valid, .request_valid, .quadrant, .phase_index,
    .soft_x      (soft_x[0]),
    .soft_y      (soft_y[0]),
    .soft_valid  (soft_valid[0]),
    .reply_valid (reply_valid[0]),
    .reply       (reply[0]),
    .error_x     (error_x[0]),
    .error_y     (error_y[0])
  );

  eq_derotator #(
    .PHASES (PHASES)
  ) candidate (
    .clk, .reset, .symbol_x, .symbol_y, .symbol_valid, .request_valid, .quadrant, .phase_index,
    .soft_x      (soft_x[1]),
    .soft_y      (soft_y[1]),
    .soft_valid  (soft_valid[1]),
    .reply_valid (reply_valid[1]),
    .reply       (reply[1]),
    .error_x     (error_x[1]),
    .error_y     (error_y[1])
  );

  assign differ = {soft_x[0], soft_y[0], soft_valid[0], reply_valid[0], reply[0], error_x[0], error_y[0]} !=
                  {soft_x[1], soft_y[1], soft_valid[1], reply_valid[1], reply[1], error_x[1], error_y[1]};

endmodule
