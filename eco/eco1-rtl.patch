diff -ruN a/rtl/pse.sv b/rtl/pse.sv
--- a/rtl/pse.sv
+++ b/rtl/pse.sv
@@ -107,6 +107,7 @@
   logic [15:0]            lambda_pending;
   logic [15:0]            lambda_active;
   logic [5:0]             error_set;
+  logic                   cost_saturate;
   logic [1:0]             phase;
   logic                   idle;
   logic [COUNT_WIDTH-1:0] records_taken;
@@ -158,6 +159,7 @@
     .errors          (),
     .lambda_active   (lambda_active),
     .error_set       (error_set),
+    .saturate        (cost_saturate),
     .phase           (phase),
     .idle            (idle),
     .records_taken   (records_taken),
@@ -418,7 +420,8 @@
     .dec_valid         (dec_valid),
     .dec_ready         (dec_ready),
     .dec_data          (dec_data),
-    .decision_sent     (decision_sent)
+    .decision_sent     (decision_sent),
+    .saturate          (cost_saturate)
   );
 
   // -------------------------------------------------------------------
diff -ruN a/rtl/pse_apb.sv b/rtl/pse_apb.sv
--- a/rtl/pse_apb.sv
+++ b/rtl/pse_apb.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_DEPENDENT_GAP_MIN = 12'h03C;
   localparam logic [11:0] ADDR_CYCLES            = 12'h040;
 
-  localparam logic [31:0] ID_VALUE               = {16'h5053, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE               = {16'h5053, 8'h02, 8'(LANES)};
 
   // -------------------------------------------------------------------
   // Local reset and synchronizers
diff -ruN a/rtl/pse_cost.sv b/rtl/pse_cost.sv
--- a/rtl/pse_cost.sv
+++ b/rtl/pse_cost.sv
@@ -47,7 +47,10 @@
   output logic                  dec_valid,
   input  logic                  dec_ready,
   output logic [63:0]           dec_data,
-  output logic                  decision_sent
+  output logic                  decision_sent,
+
+  // A value clipped at 2^40 - 1 in this cycle, for the SATURATED bit
+  output logic                  saturate
 );
 
   localparam logic [39:0] COST_MAX    = {40{1'b1}};
@@ -400,6 +403,21 @@
     end
   end
 
+  // -------------------------------------------------------------------
+  // Clipped values
+  // -------------------------------------------------------------------
+
+  // High in the cycle at whose end a clipped value is stored: a branch's
+  // own cost as it enters the bank's cost, a split sum as a winner joins
+  // it, or a total as it enters the comparison.
+  logic [LANES-1:0] formed_clipped;
+
+  for (genvar l = 0; l < LANES; l++) begin : g_clip
+    assign formed_clipped[l] = formed_valid[l] & (|formed_sum[l][44:40]);
+  end
+
+  assign saturate = (|formed_clipped) | (sum_add & parent_sum[40]) | (total_valid & total_raw[40]);
+
   assign busy          = (|close_valid) | (|rate_valid) | (|product_valid) | (|formed_valid) | sum_add;
   assign decision_sent = dec_valid & dec_ready;
   assign queue_room    = (queue_count < 3'(QUEUE_DEPTH));
diff -ruN a/rtl/pse_counters.sv b/rtl/pse_counters.sv
--- a/rtl/pse_counters.sv
+++ b/rtl/pse_counters.sv
@@ -22,6 +22,7 @@
   input  logic [15:0]                  lambda_active,
   output logic [5:0]                   errors,
   input  logic [5:0]                   error_set,
+  input  logic                         saturate,
   input  logic [1:0]                   phase,
   input  logic                         idle,
 
@@ -132,10 +133,12 @@
   logic       write_lambda;
   logic       clear_counters;
   logic [5:0] clear_errors;
+  logic       clear_saturated;
 
   assign write_lambda   = execute && command_write && command_addr == ADDR_LAMBDA;
   assign clear_counters = execute && command_write && command_addr == ADDR_COUNTER_CLEAR;
   assign clear_errors   = (execute && command_write && command_addr == ADDR_ERROR_CLEAR) ? command_wdata[5:0] : '0;
+  assign clear_saturated = execute && command_write && command_addr == ADDR_ERROR_CLEAR && command_wdata[6];
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -154,6 +157,17 @@
     end
   end
 
+  // Sticky SATURATED bit: a clip wins over a clear in the same cycle
+  logic saturated;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= (saturated & ~clear_saturated) | saturate;
+    end
+  end
+
   // -------------------------------------------------------------------
   // Event register
   // -------------------------------------------------------------------
@@ -295,7 +309,7 @@
     case (command_addr)
       ADDR_LAMBDA:            read_value = 32'(lambda_pending);
       ADDR_LAMBDA_ACTIVE:     read_value = 32'(lambda_active);
-      ADDR_STATUS:            read_value = {15'd0, idle, 6'd0, phase, 2'd0, errors};
+      ADDR_STATUS:            read_value = {15'd0, idle, 6'd0, phase, 1'b0, saturated, errors};
       ADDR_RECORDS:           read_value = records_count;
       ADDR_DROPPED:           read_value = dropped_count;
       ADDR_SYMBOLS:           read_value = symbols_count;
