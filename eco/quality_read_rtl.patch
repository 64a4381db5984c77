diff -ru a/rtl/eq_bps_select.sv b/rtl/eq_bps_select.sv
--- a/rtl/eq_bps_select.sv
+++ b/rtl/eq_bps_select.sv
@@ -12,9 +12,12 @@
   input  logic                                         reset,
   input  logic [PHASES*(distance_width(PHASES)+5)-1:0] sums,
   input  logic                                         center_valid,
+  input  logic [5:0]                                   center_count,
   output logic [1:0]                                   quadrant,
   output logic [4:0]                                   index,
-  output logic [6:0]                                   phase_index
+  output logic [6:0]                                   phase_index,
+  output logic [distance_width(PHASES)+4:0]            quality_sum,
+  output logic [5:0]                                   quality_count
 );
 
   localparam int SUM        = distance_width(PHASES) + 5;
@@ -47,6 +50,8 @@
   logic [CANDIDATES-1:0]     group_wins;
   logic [4:0]                choice;
   logic [4:0]                best;
+  logic [SUM-1:0]            choice_sum;
+  logic [SUM-1:0]            best_sum;
   logic                      best_valid;
   logic signed [5:0]         step;
 
@@ -89,8 +94,18 @@
     end
   end
 
+  // The smallest sum is the winning group's minimum, the group being the
+  // chosen index over four
+  always_comb begin
+    choice_sum = '0;
+    for (int g = 0; g < GROUPS; g++) begin
+      choice_sum = choice_sum | (choice[4:2] == 3'(g) ? group_value[g*SUM +: SUM] : '0);
+    end
+  end
+
   always_ff @(posedge clk) begin
-    best <= choice;
+    best     <= choice;
+    best_sum <= choice_sum;
   end
 
   // Valid bits
@@ -123,4 +138,16 @@
 
   assign phase_index = 7'(PHASES) * 7'(quadrant) + 7'(index);
 
+  // Quality of the decision, taken with the index on valid slots: the
+  // smallest sum and the count of valid symbols in its window
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      quality_sum   <= '0;
+      quality_count <= '0;
+    end else if (best_valid) begin
+      quality_sum   <= best_sum;
+      quality_count <= center_count;
+    end
+  end
+
 endmodule
diff -ru a/rtl/eq_bps_window.sv b/rtl/eq_bps_window.sv
--- a/rtl/eq_bps_window.sv
+++ b/rtl/eq_bps_window.sv
@@ -13,7 +13,8 @@
   input  logic [PHASES*distance_width(PHASES)-1:0]     distances,
   input  logic                                         distance_valid,
   output logic [PHASES*(distance_width(PHASES)+5)-1:0] sums,
-  output logic                                         center_valid
+  output logic                                         center_valid,
+  output logic [5:0]                                   center_count
 );
 
   localparam int W     = distance_width(PHASES);
@@ -24,7 +25,8 @@
   logic [LINES*WORD-1:0] newest;
   logic [LINES*WORD-1:0] delayed;
   logic [PHASES*W-1:0]   oldest;
-  logic [15:0]           valid_delay;
+  logic [33:0]           valid_delay;
+  logic [5:0]            valid_count;
 
   // Distance lines, zero while they fill
   assign newest = (LINES * WORD)'(distances);
@@ -68,15 +70,29 @@
     assign sums[b*SUM +: SUM] = total;
   end
 
-  // Valid bit of the window centre, n+26
+  // Valid bits of the last 34 slots. Bit 15 is the window centre's, n+26
   always_ff @(posedge clk) begin
     if (reset) begin
       valid_delay <= '0;
     end else begin
-      valid_delay <= {valid_delay[14:0], distance_valid};
+      valid_delay <= {valid_delay[32:0], distance_valid};
     end
   end
 
   assign center_valid = valid_delay[15];
 
+  // Count of valid symbols in the window, 0 to 32, two clocks behind the
+  // sums, n+28: it counts the slots of valid_delay[33:2], the window whose
+  // sums were on the output two clocks before. Slots before the last reset
+  // count 0, as in the sums
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      valid_count <= '0;
+    end else begin
+      valid_count <= valid_count + 6'(valid_delay[1]) - 6'(valid_delay[33]);
+    end
+  end
+
+  assign center_count = valid_count;
+
 endmodule
diff -ru a/rtl/eq_derotator.sv b/rtl/eq_derotator.sv
--- a/rtl/eq_derotator.sv
+++ b/rtl/eq_derotator.sv
@@ -16,6 +16,8 @@
   input  logic        request_valid,
   input  logic [1:0]  quadrant,
   input  logic [6:0]  phase_index,
+  input  logic [11:0] quality_sum,
+  input  logic [5:0]  quality_count,
 
   // Soft symbols or reply
   output logic [23:0] soft_x,
@@ -30,6 +32,7 @@
 );
 
   localparam logic [3:0] PHASE_READ     = 4'd6;
+  localparam logic [3:0] QUALITY_READ   = 4'd7;
   localparam int         ROTATION_BITS  = $clog2(4 * PHASES);
   localparam int         CONSTANT_WIDTH = eq_phase_pkg::constant_width(PHASES);
 
@@ -41,6 +44,7 @@
   logic [2:0]                  valid_stages;
   logic [2:0]                  request_stages;
   logic                        phase_read;
+  logic                        quality_read;
   logic [39:0]                 reply_stages [2];
   logic [8:0]                  round_real;
   logic [8:0]                  round_imag;
@@ -58,9 +62,14 @@
     assign rotation_table[p] = {CONSTANT_WIDTH'(TURNED[p / PHASES * 20 + 10 +: 10]), CONSTANT_WIDTH'(TURNED[p / PHASES * 20 +: 10])};
   end
 
+  // A quality read takes the sum into its data bits 19:8 and the count into
+  // 25:20, as they stand in the cycle in which phase takes the phase index
+  assign quality_read = request_valid & (symbol_x[3:0] == QUALITY_READ);
+
   // Stage n+30: symbol and its constant
   always_ff @(posedge clk) begin
-    words              <= {symbol_y, symbol_x};
+    words[0]           <= quality_read ? {quality_sum, symbol_x[7:0]} : symbol_x;
+    words[1]           <= quality_read ? {symbol_y[19:6], quality_count} : symbol_y;
     rotation_stages[0] <= rotation_table[phase_index[ROTATION_BITS-1:0]];
     phase              <= phase_index;
     quadrant_stages[0] <= quadrant;
diff -ru a/rtl/eq_engine.sv b/rtl/eq_engine.sv
--- a/rtl/eq_engine.sv
+++ b/rtl/eq_engine.sv
@@ -52,6 +52,9 @@
   logic [PAIRS-1:0]                      distance_valid;
   logic [BPS_PHASES*SUM_WIDTH-1:0]       sums;
   logic                                  center_valid;
+  logic [5:0]                            center_count;
+  logic [SUM_WIDTH-1:0]                  quality_sum;
+  logic [5:0]                            quality_count;
   logic [1:0]                            quadrant;
   logic [6:0]                            phase_index;
 
@@ -171,19 +174,23 @@
     .distances      (distances),
     .distance_valid (distance_valid[0]),
     .sums           (sums),
-    .center_valid   (center_valid)
+    .center_valid   (center_valid),
+    .center_count   (center_count)
   );
 
   eq_bps_select #(
     .PHASES (BPS_PHASES)
   ) select (
-    .clk          (clk),
-    .reset        (reset),
-    .sums         (sums),
-    .center_valid (center_valid),
-    .quadrant     (quadrant),
-    .index        (),
-    .phase_index  (phase_index)
+    .clk           (clk),
+    .reset         (reset),
+    .sums          (sums),
+    .center_valid  (center_valid),
+    .center_count  (center_count),
+    .quadrant      (quadrant),
+    .index         (),
+    .phase_index   (phase_index),
+    .quality_sum   (quality_sum),
+    .quality_count (quality_count)
   );
 
   eq_symbol_delay symbol_delay (
@@ -211,6 +218,8 @@
     .request_valid (delayed_request_valid),
     .quadrant      (quadrant),
     .phase_index   (phase_index),
+    .quality_sum   (12'(quality_sum)),
+    .quality_count (quality_count),
     .soft_x        (soft_x),
     .soft_y        (soft_y),
     .soft_valid    (soft_valid),
