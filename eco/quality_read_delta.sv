//------------------------------------------------------------------------------
// quality_read_delta.sv
// QUALITY_READ logic as added to the routed base
//------------------------------------------------------------------------------

// The ports are nets of release 1.2's routed netlist at B = 12, named after
// the register or pin that the ECO stage takes each from. A register of the
// base is read at its scan flop's QN, so those inputs are inverted (_n).
// Registers keep the names of the patched RTL, which the stage prefixes with
// their unit.
module eq_quality_delta (
  input  logic        clk,

  // Window unit
  input  logic        window_reset,
  input  logic        valid_delay_1_n,
  input  logic        valid_delay_15_n,

  // Select unit
  input  logic        select_reset,
  input  logic [35:0] group_value_n,
  input  logic [3:2]  choice,
  input  logic        best_valid_n,

  // Derotator input words
  input  logic        request_valid,
  input  logic [3:0]  opcode,
  input  logic [11:0] symbol_x_high,
  input  logic [5:0]  symbol_y_low,
  output logic [11:0] words_x_high,
  output logic [5:0]  words_y_low
);

  localparam int          SUM          = 12;
  localparam logic [3:0]  QUALITY_READ = 4'd7;

  logic [33:16]    valid_delay;
  logic [5:0]      center_count;
  logic [SUM-1:0]  choice_sum;
  logic [SUM-1:0]  best_sum;
  logic [SUM-1:0]  quality_sum;
  logic [5:0]      quality_count;
  logic            quality_read;
  logic            newest_valid;

  // Inverted apart from its cast, which would widen the operand first
  assign newest_valid = ~valid_delay_1_n;

  // Window: valid bits 16 to 33 and the count
  always_ff @(posedge clk) begin
    if (window_reset) begin
      valid_delay <= '0;
      center_count <= '0;
    end else begin
      valid_delay <= {valid_delay[32:16], ~valid_delay_15_n};
      center_count <= center_count + 6'(newest_valid) - 6'(valid_delay[33]);
    end
  end

  // Select: the winning group's minimum, then the quality on valid slots
  always_comb begin
    case (choice)
      2'd0:    choice_sum = ~group_value_n[11:0];
      2'd1:    choice_sum = ~group_value_n[23:12];
      2'd2:    choice_sum = ~group_value_n[35:24];
      default: choice_sum = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    best_sum <= choice_sum;
  end

  always_ff @(posedge clk) begin
    if (select_reset) begin
      quality_sum   <= '0;
      quality_count <= '0;
    end else if (!best_valid_n) begin
      quality_sum   <= best_sum;
      quality_count <= center_count;
    end
  end

  // Derotator: the reply's data bits of a quality read
  assign quality_read = request_valid & (opcode == QUALITY_READ);
  assign words_x_high = quality_read ? quality_sum : symbol_x_high;
  assign words_y_low  = quality_read ? quality_count : symbol_y_low;

endmodule
