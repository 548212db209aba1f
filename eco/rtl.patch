diff --git a/rtl/pair_selector.sv b/rtl/pair_selector.sv
index 7dfc7a5..05d4e0b 100644
--- a/rtl/pair_selector.sv
+++ b/rtl/pair_selector.sv
@@ -10,6 +10,7 @@ module pair_selector #(
   input  logic [12:0]                   d0_max,
   input  logic [31:0]                   mass2_min,
   input  logic [31:0]                   mass2_max,
+  input  logic [6:0]                    accept_veto,
   input  logic [11:0]                   timestamp,
 
   // fit sequence and events in flight
@@ -31,6 +32,7 @@ module pair_selector #(
 
   output logic                          dec_valid,
   output logic [127:0]                  dec_data,
+  output logic                          dec_vetoed,
   output logic                          release_valid,
   output logic                          release_half
 );
@@ -365,13 +367,19 @@ module pair_selector #(
   logic [127:0] word;
   logic [11:0]  latency_full;
   logic [9:0]   latency;
+  logic [6:0]   word_flags;
+  logic         veto;
 
   assign latency_full = timestamp + 12'd1 - event_times[12*result_half +: 12];
   assign latency = (latency_full[11:10] != 2'd0) ? 10'h3ff : latency_full[9:0];
 
+  // accept veto on the error flags
+  assign word_flags = event_fields[128*result_half + 113 +: 7];
+  assign veto = |(word_flags & accept_veto);
+
   always_comb begin
     word = event_fields[128*result_half +: 128];
-    word[8] = best_valid;
+    word[8] = best_valid && !veto;
     word[32:28] = pass_count;
     word[112:103] = latency;
     word[120] = latency > 10'd192;
@@ -394,6 +402,10 @@ module pair_selector #(
     if (decide)
       dec_data <= word;
 
+  always_ff @(posedge clk)
+    if (decide)
+      dec_vetoed <= best_valid && veto;
+
   assign release_valid = dec_valid;
   assign release_half = result_half;
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 28f0acc..5cec1b9 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -6,7 +6,7 @@ module register_file #(
   input  logic         scan_en,
 
   input  logic         register_write,
-  input  logic [3:0]   register_index,
+  input  logic [4:0]   register_index,
   input  logic [31:0]  register_data,
   input  logic [3:0]   register_strobe,
   output logic         register_mapped,
@@ -19,6 +19,7 @@ module register_file #(
   input  logic         fit_busy,
   input  logic         dec_valid,
   input  logic [127:0] dec_data,
+  input  logic         dec_vetoed,
 
   output logic [18:0]  cone_r2,
   output logic [24:0]  chi2_max,
@@ -26,37 +27,41 @@ module register_file #(
   output logic [31:0]  mass2_min,
   output logic [31:0]  mass2_max,
   output logic [22:0]  quality,
-  output logic [12:0]  seed_et_min
+  output logic [12:0]  seed_et_min,
+  output logic [6:0]   accept_veto
 );
 
   localparam int ENGINES = SEED_SLOTS / 2;
 
-  localparam logic [3:0] INDEX_ID = 4'd0;
-  localparam logic [3:0] INDEX_CONFIG = 4'd1;
-  localparam logic [3:0] INDEX_CONE_R2 = 4'd2;
-  localparam logic [3:0] INDEX_CHI2_MAX = 4'd3;
-  localparam logic [3:0] INDEX_D0_MAX = 4'd4;
-  localparam logic [3:0] INDEX_MASS2_MIN = 4'd5;
-  localparam logic [3:0] INDEX_MASS2_MAX = 4'd6;
-  localparam logic [3:0] INDEX_QUALITY = 4'd7;
-  localparam logic [3:0] INDEX_SEED_ET_MIN = 4'd8;
-  localparam logic [3:0] INDEX_EVENTS = 4'd9;
-  localparam logic [3:0] INDEX_ACCEPTS = 4'd10;
-  localparam logic [3:0] INDEX_ERRORS = 4'd11;
-  localparam logic [3:0] INDEX_LATE = 4'd12;
-  localparam logic [3:0] INDEX_LATENCY_MAX = 4'd13;
-  localparam logic [3:0] INDEX_STATUS = 4'd14;
+  localparam logic [4:0] INDEX_ID = 5'd0;
+  localparam logic [4:0] INDEX_CONFIG = 5'd1;
+  localparam logic [4:0] INDEX_CONE_R2 = 5'd2;
+  localparam logic [4:0] INDEX_CHI2_MAX = 5'd3;
+  localparam logic [4:0] INDEX_D0_MAX = 5'd4;
+  localparam logic [4:0] INDEX_MASS2_MIN = 5'd5;
+  localparam logic [4:0] INDEX_MASS2_MAX = 5'd6;
+  localparam logic [4:0] INDEX_QUALITY = 5'd7;
+  localparam logic [4:0] INDEX_SEED_ET_MIN = 5'd8;
+  localparam logic [4:0] INDEX_EVENTS = 5'd9;
+  localparam logic [4:0] INDEX_ACCEPTS = 5'd10;
+  localparam logic [4:0] INDEX_ERRORS = 5'd11;
+  localparam logic [4:0] INDEX_LATE = 5'd12;
+  localparam logic [4:0] INDEX_LATENCY_MAX = 5'd13;
+  localparam logic [4:0] INDEX_STATUS = 5'd14;
+  localparam logic [4:0] INDEX_ACCEPT_VETO = 5'd15;
+  localparam logic [4:0] INDEX_VETOES = 5'd16;
 
   localparam logic [31:0] IDENTIFIER = 32'h47464456;
 
-  assign register_mapped = register_index != 4'd15;
+  assign register_mapped = register_index <= 5'd16;
   assign register_writable = (register_index >= INDEX_CONE_R2 && register_index <= INDEX_SEED_ET_MIN)
-                          || register_index == INDEX_LATENCY_MAX;
+                          || register_index == INDEX_LATENCY_MAX
+                          || register_index == INDEX_ACCEPT_VETO;
 
-  logic [15:0] write_select;
+  logic [16:0] write_select;
 
-  for (genvar index = 0; index < 16; index++) begin : g_select
-    assign write_select[index] = register_write && register_index == 4'(index);
+  for (genvar index = 0; index < 17; index++) begin : g_select
+    assign write_select[index] = register_write && register_index == 5'(index);
   end
 
   function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
@@ -193,12 +198,31 @@ module register_file #(
     else
       seed_et_min <= seed_et_min_merged[12:0];
 
+  logic        accept_veto_clk;
+  logic [31:0] accept_veto_merged;
+
+  assign accept_veto_merged = merge_bytes({25'd0, accept_veto}, register_data, register_strobe);
+
+  clock_gate u_accept_veto_gate (
+    .clk(clk),
+    .enable(write_select[INDEX_ACCEPT_VETO] | !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(accept_veto_clk)
+  );
+
+  always_ff @(posedge accept_veto_clk)
+    if (!rst_n)
+      accept_veto <= 7'd0;
+    else
+      accept_veto <= accept_veto_merged[6:0];
+
   // decision counters
   logic        counter_clk;
   logic [31:0] events;
   logic [31:0] accepts;
   logic [31:0] errors;
   logic [31:0] late;
+  logic [31:0] vetoes;
 
   clock_gate u_counter_gate (
     .clk(clk),
@@ -213,11 +237,13 @@ module register_file #(
       accepts <= 32'd0;
       errors <= 32'd0;
       late <= 32'd0;
+      vetoes <= 32'd0;
     end else begin
       events <= events + 32'd1;
       accepts <= accepts + {31'd0, dec_data[8]};
       errors <= errors + {31'd0, dec_data[119:113] != 7'd0};
       late <= late + {31'd0, dec_data[120]};
+      vetoes <= vetoes + {31'd0, dec_vetoed};
     end
 
   // a clear in the cycle of a decision keeps that decision's latency
@@ -258,6 +284,8 @@ module register_file #(
       INDEX_LATE: register_read_data = late;
       INDEX_LATENCY_MAX: register_read_data = {22'd0, latency_max};
       INDEX_STATUS: register_read_data = {26'd0, status};
+      INDEX_ACCEPT_VETO: register_read_data = {25'd0, accept_veto};
+      INDEX_VETOES: register_read_data = vetoes;
       default: register_read_data = 32'd0;
     endcase
 
diff --git a/rtl/table_loader.sv b/rtl/table_loader.sv
index 6079877..7536f17 100644
--- a/rtl/table_loader.sv
+++ b/rtl/table_loader.sv
@@ -14,7 +14,7 @@ module table_loader (
   output logic [31:0]  response_data,
 
   output logic         register_write,
-  output logic [3:0]   register_index,
+  output logic [4:0]   register_index,
   output logic [31:0]  register_data,
   output logic [3:0]   register_strobe,
   input  logic         register_mapped,
@@ -58,7 +58,7 @@ module table_loader (
   logic [1:0] lane;
 
   assign start = !cancel && !busy && (request_toggle != response_toggle);
-  assign register_region = request_address[15:6] == 10'd0;
+  assign register_region = request_address[15:6] == 10'd0 || request_address[15:2] == 14'h0010;
   assign lane_region = request_address[15:14] == 2'b01;
   assign broadcast_region = request_address[15:12] == 4'b1000;
   assign polar = request_address[11];
@@ -71,7 +71,7 @@ module table_loader (
 
   assign issue = start && (lane_region || broadcast_region) && !table_error && !stage_low_word;
 
-  assign register_index = request_address[5:2];
+  assign register_index = request_address[6:2];
   assign register_data = request_data;
   assign register_strobe = request_strobe;
   assign register_write = start && register_region && request_write && !register_error;
diff --git a/rtl/vertex_selector.sv b/rtl/vertex_selector.sv
index b44518f..59b2c21 100644
--- a/rtl/vertex_selector.sv
+++ b/rtl/vertex_selector.sv
@@ -101,6 +101,7 @@ module vertex_selector #(
   logic [31:0] mass2_max;
   logic [22:0] quality;
   logic [12:0] seed_et_min;
+  logic [6:0]  accept_veto;
 
   // lanes
   logic         lookup;
@@ -374,6 +375,8 @@ module vertex_selector #(
   end
 
   // pair selection, whose output registers drive the decision pins
+  logic dec_vetoed;
+
   pair_selector #(
     .SEED_SLOTS(SEED_SLOTS)
   ) u_pair_selector (
@@ -384,6 +387,7 @@ module vertex_selector #(
     .d0_max(d0_max),
     .mass2_min(mass2_min),
     .mass2_max(mass2_max),
+    .accept_veto(accept_veto),
     .timestamp(timestamp),
     .fit_active(fit_active),
     .fit_half(fit_half),
@@ -400,6 +404,7 @@ module vertex_selector #(
     .lead_d0_b(lead_d0_b),
     .dec_valid(dec_valid),
     .dec_data(dec_data),
+    .dec_vetoed(dec_vetoed),
     .release_valid(release_valid),
     .release_half(release_half)
   );
@@ -414,7 +419,7 @@ module vertex_selector #(
   logic        response_error;
   logic [31:0] response_data;
   logic        register_write;
-  logic [3:0]  register_index;
+  logic [4:0]  register_index;
   logic [31:0] register_data;
   logic [3:0]  register_strobe;
   logic        register_mapped;
@@ -473,13 +478,15 @@ module vertex_selector #(
     .fit_busy(fit_busy),
     .dec_valid(dec_valid),
     .dec_data(dec_data),
+    .dec_vetoed(dec_vetoed),
     .cone_r2(cone_r2),
     .chi2_max(chi2_max),
     .d0_max(d0_max),
     .mass2_min(mass2_min),
     .mass2_max(mass2_max),
     .quality(quality),
-    .seed_et_min(seed_et_min)
+    .seed_et_min(seed_et_min),
+    .accept_veto(accept_veto)
   );
 
   table_loader u_table_loader (
