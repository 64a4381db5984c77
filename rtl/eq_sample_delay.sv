//------------------------------------------------------------------------------
// eq_sample_delay.sv
// Input samples delayed to meet their error
//------------------------------------------------------------------------------

module eq_sample_delay (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [79:0] samples,
  input  logic        sample_valid,
  output logic [19:0] delayed_x,
  output logic [19:0] delayed_y,
  output logic [1:0]  delayed_position,
  output logic        delayed_valid
);

  // The line's own output register and the selection register make 34
  localparam int DELAY = 33;

  wire  [3:0][20:0] words;
  logic             valid;
  logic [19:0]      newest_x;
  logic [19:0]      centre_x;
  logic [19:0]      newest_y;
  logic [19:0]      centre_y;
  logic [19:0]      held_x;
  logic [19:0]      held_y;
  logic             held_enable;
  logic             held_clk;
  logic [1:0]       position;

  // Lines of s0 and s1 per polarization, the valid bit beside X s0
  for (genvar line = 0; line < 4; line++) begin : sample_line
    logic [20:0] write_data;

    if (line == 0) begin : marked
      assign write_data = {sample_valid, samples[19:0]};
    end else begin : unmarked
      assign write_data = {1'b0, samples[line * 20 +: 20]};
    end

    eq_delay_line #(
      .WIDTH (21),
      .DELAY (DELAY)
    ) delay (
      .clk        (clk),
      .reset      (reset),
      .write_data (write_data),
      .read_data  (words[line])
    );
  end

  assign valid    = words[0][20];
  assign centre_x = words[0][19:0];
  assign newest_x = words[1][19:0];
  assign centre_y = words[2][19:0];
  assign newest_y = words[3][19:0];

  // Older T/2 sample, s1 of the last valid slot
  assign held_enable = valid | reset;

  eq_clock_gate held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      held_x <= '0;
      held_y <= '0;
    end else begin
      held_x <= newest_x;
      held_y <= newest_y;
    end
  end

  // Round-robin tap position
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 2'd0;
    end else if (valid) begin
      position <= position == 2'd2 ? 2'd0 : position + 2'd1;
    end
  end

  // Samples of the position
  always_ff @(posedge clk) begin
    case (position)
      2'd0: begin
        delayed_x <= newest_x;
        delayed_y <= newest_y;
      end
      2'd1: begin
        delayed_x <= centre_x;
        delayed_y <= centre_y;
      end
      default: begin
        delayed_x <= held_x;
        delayed_y <= held_y;
      end
    endcase
    delayed_position <= position;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= valid;
    end
  end

endmodule
