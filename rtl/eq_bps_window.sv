//------------------------------------------------------------------------------
// eq_bps_window.sv
// Distance delay lines and 32-symbol running sums
//------------------------------------------------------------------------------

module eq_bps_window
  import eq_phase_pkg::*;
#(
  parameter int PHASES = 16
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [PHASES*distance_width(PHASES)-1:0]     distances,
  input  logic                                         distance_valid,
  output logic [PHASES*(distance_width(PHASES)+5)-1:0] sums,
  output logic                                         center_valid
);

  localparam int W     = distance_width(PHASES);
  localparam int SUM   = W + 5;
  localparam int LINES = 3;
  localparam int WORD  = 28;

  logic [LINES*WORD-1:0] newest;
  logic [LINES*WORD-1:0] delayed;
  logic [PHASES*W-1:0]   oldest;
  logic [15:0]           valid_delay;

  // Distance lines, zero while they fill
  assign newest = (LINES * WORD)'(distances);

  for (genvar l = 0; l < LINES; l++) begin : line
    eq_delay_line #(
      .WIDTH (WORD),
      .DELAY (31)
    ) distance_line (
      .clk        (clk),
      .reset      (reset),
      .write_data (newest[l*WORD +: WORD]),
      .read_data  (delayed[l*WORD +: WORD])
    );
  end

  // Distances of 32 slots earlier
  // The lines stop one clock early and this register adds the last, so that
  // no SRAM read path reaches the sums. It is cleared with the sums, because
  // in the clock after a reset it would still hold a word from before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= '0;
    end else begin
      oldest <= delayed[PHASES*W-1:0];
    end
  end

  // Running sums, n+11
  for (genvar b = 0; b < PHASES; b++) begin : phase
    logic [SUM-1:0] total;

    always_ff @(posedge clk) begin
      if (reset) begin
        total <= '0;
      end else begin
        total <= total + SUM'(newest[b*W +: W]) - SUM'(oldest[b*W +: W]);
      end
    end

    assign sums[b*SUM +: SUM] = total;
  end

  // Valid bit of the window centre, n+26
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[14:0], distance_valid};
    end
  end

  assign center_valid = valid_delay[15];

endmodule
