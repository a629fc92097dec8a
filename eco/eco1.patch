diff --git a/rtl/fse.sv b/rtl/fse.sv
index 437a93b..e92f824 100644
--- a/rtl/fse.sv
+++ b/rtl/fse.sv
@@ -298,6 +298,7 @@ module fse #(
     .LANES (LANES)
   ) u_fit (
     .clk        (fit_clk),
+    .clk_free   (clk),
     .rst        (core_rst),
     .start      (fit_start),
     .mag_or     (mag_or),
diff --git a/rtl/fse_fit.sv b/rtl/fse_fit.sv
index 3360711..eb007ad 100644
--- a/rtl/fse_fit.sv
+++ b/rtl/fse_fit.sv
@@ -7,6 +7,7 @@ module fse_fit #(
   parameter int READ_LATENCY = 2
 ) (
   input  logic                  clk,
+  input  logic                  clk_free,
   input  logic                  rst,
   input  logic                  start,
   input  logic [3*32-1:0]       mag_or,
@@ -479,9 +480,11 @@ module fse_fit #(
   logic signed [39:0] sum_wu;
   logic signed [47:0] sum_wpu;
   logic [32:0]        sum_rough;
+  logic               few_terms;
 
   fse_rsum u_rsum (
     .clk        (clk),
+    .clk_free   (clk_free),
     .rst        (unit_rst[UNIT_SUMS]),
     .in_valid   (polar_valid),
     .in_stat    (polar_tag[9:8]),
@@ -495,7 +498,8 @@ module fse_fit #(
     .sum_wpp    (sum_wpp),
     .sum_wu     (sum_wu),
     .sum_wpu    (sum_wpu),
-    .sum_rough  (sum_rough)
+    .sum_rough  (sum_rough),
+    .few_terms  (few_terms)
   );
 
   // --------------------------------------------------------------------------
@@ -520,6 +524,7 @@ module fse_fit #(
     .sum_rough    (sum_rough),
     .floor_s0     (floor_s0),
     .limit        (limit),
+    .few_terms    (few_terms),
     .result_valid (solve_valid),
     .result_stat  (solve_stat),
     .skew         (solve_skew),
diff --git a/rtl/fse_rsum.sv b/rtl/fse_rsum.sv
index 4e359e1..d2e4bbf 100644
--- a/rtl/fse_rsum.sv
+++ b/rtl/fse_rsum.sv
@@ -4,6 +4,7 @@
 
 module fse_rsum (
   input  logic               clk,
+  input  logic               clk_free,
   input  logic               rst,
   input  logic               in_valid,
   input  logic [1:0]         in_stat,
@@ -17,7 +18,8 @@ module fse_rsum (
   output logic [35:0]        sum_wpp,
   output logic signed [39:0] sum_wu,
   output logic signed [47:0] sum_wpu,
-  output logic [32:0]        sum_rough
+  output logic [32:0]        sum_rough,
+  output logic               few_terms
 );
 
   localparam int ROWS  = 24;
@@ -642,6 +644,46 @@ module fse_rsum (
     f_change_low     <= {1'b0, e_step_low[6:0]} - {1'b0, previous_low};
   end
 
+  // Terms of R, counted on the free-running clock with explicit holds, so
+  // that the count matches the spare flops that carry it in the layout. The
+  // count is cleared and advanced one stage after the one that marks a term,
+  // both from registered flags of valid pairs, and its result is held from
+  // the last pair of a statistic until the solver has formed INCOHERENT,
+  // about 70 cycles later.
+  logic       count_clear;
+  logic       count_add;
+  logic       stat_last;
+  logic [3:0] term_count;
+  logic       term_over;
+  logic [3:0] count_next;
+  logic       over_next;
+  logic       terms_enough;
+
+  assign count_clear = f_valid && f_first;
+  assign count_add   = f_rough_used;
+  assign stat_last   = f_valid && f_last;
+
+  always_comb begin
+    if (count_clear) begin
+      count_next = 4'd0;
+      over_next  = 1'b0;
+    end else if (count_add) begin
+      count_next = term_count + 4'd1;
+      over_next  = term_over || (term_count == 4'd15);
+    end else begin
+      count_next = term_count;
+      over_next  = term_over;
+    end
+  end
+
+  always_ff @(posedge clk_free) begin
+    term_count   <= count_next;
+    term_over    <= over_next;
+    terms_enough <= stat_last ? over_next : terms_enough;
+  end
+
+  assign few_terms = !terms_enough;
+
   // A negative change d enters the product as w * ~d + w, so it needs no
   // negation. The flipped change is held in two copies, each for half of the
   // rows.
diff --git a/rtl/fse_solve.sv b/rtl/fse_solve.sv
index df673fc..76939fa 100644
--- a/rtl/fse_solve.sv
+++ b/rtl/fse_solve.sv
@@ -15,6 +15,7 @@ module fse_solve (
   input  logic [32:0]        sum_rough,
   input  logic [20:0]        floor_s0,
   input  logic [13:0]        limit,
+  input  logic               few_terms,
   output logic               result_valid,
   output logic [1:0]         result_stat,
   output logic signed [15:0] skew,
@@ -927,6 +928,13 @@ module fse_solve (
     rounded    <= {value_high + 8'(value_low[8]), value_low[7:0]};
   end
 
+  // A statistic that would give a slope (S0 at or above the floor and D not
+  // zero) is incoherent too when R received too few terms, unless the test
+  // is off (LIMIT of 8192 or more). A weak statistic keeps NOSLOPE alone.
+  logic rough_failed;
+
+  assign rough_failed = rough_above || (few_terms && !below_floor && !d_zero && !limit_held[13]);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       result_valid <= 1'b0;
@@ -938,9 +946,9 @@ module fse_solve (
       result_valid <= at[FINISH];
       if (at[FINISH]) begin
         result_stat <= stat;
-        noslope     <= below_floor || d_zero || rough_above;
-        incoherent  <= rough_above;
-        if (below_floor || d_zero || rough_above) begin
+        noslope     <= below_floor || d_zero || rough_failed;
+        incoherent  <= rough_failed;
+        if (below_floor || d_zero || rough_failed) begin
           skew <= 16'sd0;
         end else if (overflow) begin
           skew <= negative ? -16'sd32768 : 16'sd32767;
