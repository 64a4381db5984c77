//------------------------------------------------------------------------------
// eq_reset_sync.sv
// Two-flop synchronizer of the external reset
//------------------------------------------------------------------------------

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    reset       <= first_stage;
  end

endmodule
