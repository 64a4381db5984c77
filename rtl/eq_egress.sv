//------------------------------------------------------------------------------
// eq_egress.sv
// Output registers with reply insertion
//------------------------------------------------------------------------------

module eq_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic [23:0] soft_x,
  input  logic [23:0] soft_y,
  input  logic        soft_valid,
  input  logic        reply_valid,
  input  logic [39:0] reply,
  output logic        out_valid,
  output logic        out_type,
  output logic [47:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_type  <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= soft_valid | reply_valid;
      out_type  <= reply_valid;
      if (soft_valid) begin
        out_data <= {soft_y, soft_x};
      end else if (reply_valid) begin
        out_data <= {8'd0, reply};
      end else begin
        out_data <= '0;
      end
    end
  end

endmodule
