//------------------------------------------------------------------------------
// eq_delay_line.sv
// Fixed delay in two SRAM banks interleaved by parity
//------------------------------------------------------------------------------

module eq_delay_line #(
  parameter int WIDTH = 21,
  parameter int DELAY = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Write to rd_out takes an even count of clocks, an odd delay adds a register
  localparam int SPAN   = DELAY - DELAY % 2;
  localparam int OFFSET = SPAN - 1;

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic             filled;
  logic             next_filled;
  logic [WIDTH-1:0] bank_data [2];
  logic [WIDTH-1:0] selected;

  // Pointer and fill counter
  assign next_filled = !reset && (filled || write_pointer == 7'(DELAY - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
    filled <= next_filled;
  end

  assign read_pointer = write_pointer - 7'(OFFSET);

  // An odd offset puts the read and the write of a clock in different banks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (read_pointer[0] != write_pointer[0]);
    end
  end

  // Banks
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       write_enable;
    logic [5:0] address;

    assign write_enable = write_pointer[0] == 1'(b);
    assign address      = write_enable ? write_pointer[6:1] : read_pointer[6:1];

    if (WIDTH == 21) begin : narrow
      eq_sram_64x21 memory (
        .clk          (clk),
        .chip_enable  (1'b1),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (bank_data[b])
      );
    end else if (WIDTH == 28) begin : wide
      eq_sram_64x28 memory (
        .clk          (clk),
        .chip_enable  (1'b1),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (bank_data[b])
      );
    end
  end

  // The pointer's parity names the bank read in the last clock
  assign selected = write_pointer[0] ? bank_data[1] : bank_data[0];

  // Output and fill gate
  if (DELAY % 2 == 0) begin : even
    assign read_data = filled ? selected : '0;
  end else begin : odd
    always_ff @(posedge clk) begin
      read_data <= next_filled ? selected : '0;
    end
  end

endmodule
