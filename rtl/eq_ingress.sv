//------------------------------------------------------------------------------
// eq_ingress.sv
// Input registers, configuration decode and readback capture
//------------------------------------------------------------------------------

module eq_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [79:0] in_data,

  // Sample beat
  output logic [79:0] samples,
  output logic        sample_valid,

  // Configuration
  output logic        tap_reset,
  output logic [3:0]  next_step_size,
  output logic        freeze,
  output logic [3:0]  read_address,
  input  logic [31:0] read_data,

  // Request into the symbol stream
  output logic        request_valid,
  output logic [39:0] request
);

  localparam logic [3:0] SET_STEP   = 4'd1;
  localparam logic [3:0] TAP_RESET  = 4'd2;
  localparam logic [3:0] FREEZE     = 4'd3;
  localparam logic [3:0] RUN        = 4'd4;
  localparam logic [3:0] TAP_READ   = 4'd5;
  localparam logic [3:0] PHASE_READ = 4'd6;

  logic        packet_valid;
  logic [3:0]  opcode;
  logic [3:0]  argument;
  logic        set_step;
  logic        freeze_write;
  logic        step_enable;
  logic        freeze_enable;
  logic        step_clk;
  logic        freeze_clk;
  logic [3:0]  step_size;
  logic        freeze_next;
  logic [31:0] capture_data;
  logic [3:0]  request_flags;
  logic [39:0] request_words [4];

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid & ~in_type;
      packet_valid <= in_valid & in_type;
    end
  end

  always_ff @(posedge clk) begin
    samples <= in_data;
  end

  // Packet decode
  assign opcode       = samples[3:0];
  assign argument     = samples[7:4];
  assign read_address = argument;

  assign set_step     = packet_valid & (opcode == SET_STEP);
  assign tap_reset    = packet_valid & (opcode == TAP_RESET);
  assign freeze_write = packet_valid & ((opcode == FREEZE) | (opcode == RUN));

  // Step size
  assign step_enable = set_step | reset;

  eq_clock_gate step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      step_size <= 4'd4;
    end else begin
      step_size <= argument;
    end
  end

  // Freeze bit
  assign freeze_enable = freeze_write | reset;

  eq_clock_gate freeze_gate (
    .clk         (clk),
    .enable      (freeze_enable),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (reset) begin
      freeze <= 1'b0;
    end else begin
      freeze <= opcode == FREEZE;
    end
  end

  // Values in force from the next cycle
  assign next_step_size = set_step ? argument : step_size;
  assign freeze_next    = freeze_write ? opcode == FREEZE : freeze;

  // Readback capture

  always_comb begin
    case (opcode)
      TAP_READ:   capture_data = read_data;
      PHASE_READ: capture_data = '0;
      default:    capture_data = {27'd0, freeze_next, next_step_size};
    endcase
  end

  // Request pipeline to the equalized symbol
  always_ff @(posedge clk) begin
    if (reset) begin
      request_flags <= '0;
    end else begin
      request_flags <= {request_flags[2:0], packet_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_words[0] <= {capture_data, argument, opcode};
    for (int stage = 1; stage < 4; stage++) begin
      request_words[stage] <= request_words[stage - 1];
    end
  end

  assign request_valid = request_flags[3];
  assign request       = request_words[3];

endmodule
