//------------------------------------------------------------------------------
// eq_engine.sv
// Joint 2x2 MIMO equalizer and carrier recovery
//------------------------------------------------------------------------------

module eq_engine #(
  parameter int BPS_PHASES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [79:0] in_data,
  output logic        out_valid,
  output logic        out_type,
  output logic [47:0] out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int DISTANCE_WIDTH = eq_phase_pkg::distance_width(BPS_PHASES);
  localparam int SUM_WIDTH      = DISTANCE_WIDTH + 5;
  localparam int PAIRS          = (BPS_PHASES + 1) / 2;

  logic                                  reset;

  // Ingress
  logic [79:0]                           samples;
  logic                                  sample_valid;
  logic                                  tap_reset;
  logic [3:0]                            next_step_size;
  logic                                  freeze;
  logic [3:0]                            read_address;
  logic [31:0]                           read_data;
  logic                                  request_valid;
  logic [39:0]                           request;

  // Equalizer
  logic [287:0]                          coefficients;
  logic [155:0]                          coefficient_sums;
  logic [19:0]                           symbol_x;
  logic [19:0]                           symbol_y;
  logic                                  symbol_valid;
  logic [19:0]                           delayed_sample_x;
  logic [19:0]                           delayed_sample_y;
  logic [1:0]                            delayed_position;
  logic                                  delayed_sample_valid;

  // Phase search
  logic [BPS_PHASES*DISTANCE_WIDTH-1:0]  distances;
  logic [PAIRS-1:0]                      distance_valid;
  logic [BPS_PHASES*SUM_WIDTH-1:0]       sums;
  logic                                  center_valid;
  logic [1:0]                            quadrant;
  logic [6:0]                            phase_index;

  // Derotation and output
  logic [19:0]                           delayed_symbol_x;
  logic [19:0]                           delayed_symbol_y;
  logic                                  delayed_symbol_valid;
  logic                                  delayed_request_valid;
  logic [23:0]                           soft_x;
  logic [23:0]                           soft_y;
  logic                                  soft_valid;
  logic                                  reply_valid;
  logic [39:0]                           reply;
  logic [19:0]                           error_x;
  logic [19:0]                           error_y;

  eq_reset_sync reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  eq_ingress ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_type        (in_type),
    .in_data        (in_data),
    .samples        (samples),
    .sample_valid   (sample_valid),
    .tap_reset      (tap_reset),
    .next_step_size (next_step_size),
    .freeze         (freeze),
    .read_address   (read_address),
    .read_data      (read_data),
    .request_valid  (request_valid),
    .request        (request)
  );

  eq_fir_butterfly fir (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .incoming         (in_data),
    .samples          (samples),
    .sample_valid     (sample_valid),
    .coefficients     (coefficients),
    .coefficient_sums (coefficient_sums),
    .symbol_x         (symbol_x),
    .symbol_y         (symbol_y),
    .symbol_valid     (symbol_valid)
  );

  eq_sample_delay sample_delay (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .samples          (samples),
    .sample_valid     (sample_valid),
    .delayed_x        (delayed_sample_x),
    .delayed_y        (delayed_sample_y),
    .delayed_position (delayed_position),
    .delayed_valid    (delayed_sample_valid)
  );

  eq_tap_bank tap_bank (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .tap_reset        (tap_reset),
    .next_step_size   (next_step_size),
    .freeze           (freeze),
    .read_address     (read_address),
    .read_data        (read_data),
    .coefficients     (coefficients),
    .coefficient_sums (coefficient_sums),
    .error_x          (error_x),
    .error_y          (error_y),
    .sample_x         (delayed_sample_x),
    .sample_y         (delayed_sample_y),
    .sample_position  (delayed_position),
    .sample_valid     (delayed_sample_valid)
  );

  // Test phases in pairs of opposite angle, each pair with its own broadcast
  // register. The middle phase of an odd count stands alone.
  for (genvar b = 0; b < PAIRS; b++) begin : pair
    localparam int PARTNER = BPS_PHASES - 1 - b;

    logic [(PARTNER == b ? 1 : 2)-1:0][DISTANCE_WIDTH-1:0] pair_distances;

    eq_bps_rotator #(
      .PHASES (BPS_PHASES),
      .INDEX  (b)
    ) rotator (
      .clk            (clk),
      .reset          (reset),
      .symbol_valid   (symbol_valid),
      .symbol_x       (symbol_x),
      .symbol_y       (symbol_y),
      .distances      (pair_distances),
      .distance_valid (distance_valid[b])
    );

    assign distances[b * DISTANCE_WIDTH +: DISTANCE_WIDTH] = pair_distances[0];
    if (PARTNER != b) begin : partner
      assign distances[PARTNER * DISTANCE_WIDTH +: DISTANCE_WIDTH] = pair_distances[1];
    end
  end

  eq_bps_window #(
    .PHASES (BPS_PHASES)
  ) window (
    .clk            (clk),
    .reset          (reset),
    .distances      (distances),
    .distance_valid (distance_valid[0]),
    .sums           (sums),
    .center_valid   (center_valid)
  );

  eq_bps_select #(
    .PHASES (BPS_PHASES)
  ) select (
    .clk          (clk),
    .reset        (reset),
    .sums         (sums),
    .center_valid (center_valid),
    .quadrant     (quadrant),
    .index        (),
    .phase_index  (phase_index)
  );

  eq_symbol_delay symbol_delay (
    .clk                   (clk),
    .reset                 (reset),
    .symbol_x              (symbol_x),
    .symbol_y              (symbol_y),
    .symbol_valid          (symbol_valid),
    .request_valid         (request_valid),
    .request               (request),
    .delayed_x             (delayed_symbol_x),
    .delayed_y             (delayed_symbol_y),
    .delayed_symbol_valid  (delayed_symbol_valid),
    .delayed_request_valid (delayed_request_valid)
  );

  eq_derotator #(
    .PHASES (BPS_PHASES)
  ) derotator (
    .clk           (clk),
    .reset         (reset),
    .symbol_x      (delayed_symbol_x),
    .symbol_y      (delayed_symbol_y),
    .symbol_valid  (delayed_symbol_valid),
    .request_valid (delayed_request_valid),
    .quadrant      (quadrant),
    .phase_index   (phase_index),
    .soft_x        (soft_x),
    .soft_y        (soft_y),
    .soft_valid    (soft_valid),
    .reply_valid   (reply_valid),
    .reply         (reply),
    .error_x       (error_x),
    .error_y       (error_y)
  );

  eq_egress egress (
    .clk         (clk),
    .reset       (reset),
    .soft_x      (soft_x),
    .soft_y      (soft_y),
    .soft_valid  (soft_valid),
    .reply_valid (reply_valid),
    .reply       (reply),
    .out_valid   (out_valid),
    .out_type    (out_type),
    .out_data    (out_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
