Low-power respin fse_lp: patch on release 1.2's sources

Applies to the copy of the frozen sources with eco/eco1.patch. Each SRAM
port's clock passes through a clock gate of its own in the SRAM wrapper, the
read register beside each macro gets a gate of its own, and the lane gates
close for the fit. The internal checks hold each gate to its open cycles.
Written by diff -ruN from release 1.2's copy to the respin's.
diff -ruN a/rtl/fse.sv b/rtl/fse.sv
--- a/rtl/fse.sv
+++ b/rtl/fse.sv
@@ -214,8 +214,9 @@
   logic [LANES*3*64-1:0]  fit_rd_data;
   logic [LANES*96-1:0]    lane_mag_or;
 
-  // The read registers must also clock while the fit reads the macros.
-  assign lane_gate_en = core_rst | lane_busy | fit_busy;
+  // The read registers have gates of their own, so the lanes stop for the
+  // fit once the last beat is written.
+  assign lane_gate_en = core_rst | lane_busy;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic [87:0]  tributary_x;
@@ -250,6 +251,7 @@
       .clk         (clk),
       .lane_clk    (lane_clk[l]),
       .rst         (core_rst),
+      .scan_en     (scan_en),
       .in_valid    (lane_valid[l]),
       .in_addr     (lane_addr[7*l+6:7*l]),
       .in_first    (lane_first[l]),
diff -ruN a/rtl/fse_accum.sv b/rtl/fse_accum.sv
--- a/rtl/fse_accum.sv
+++ b/rtl/fse_accum.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         lane_clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   input  logic         in_valid,
   input  logic [6:0]   in_addr,
@@ -182,14 +183,18 @@
 
   for (genvar s = 0; s < 3; s++) begin : g_stat
 
+    logic                 sram_rd_en;
     logic [63:0]          sram_rd_data;
     logic [63:0]          old_word;
     logic [63:0]          write_data;
     logic [2*SPLIT-1:0]   chunks;
 
+    assign sram_rd_en = m2_read | fit_rd_en[s];
+
     fse_sram u_sram (
       .clk     (clk),
-      .rd_en   (m2_read | fit_rd_en[s]),
+      .scan_en (scan_en),
+      .rd_en   (sram_rd_en),
       .rd_addr (rd_addr),
       .rd_data (sram_rd_data),
       .wr_en   (write_valid),
@@ -197,9 +202,24 @@
       .wr_data (write_data)
     );
 
-    // Read register beside the macro. A first-sweep write reads nothing and
-    // adds to zero.
-    always_ff @(posedge lane_clk) begin
+    // Read register beside the macro, on a gate of its own so that the lane
+    // gate can close for the fit. It loads one edge after each read of its
+    // port, and zero at a first-sweep write, which reads nothing.
+    logic read_done;
+    logic word_clk;
+
+    always_ff @(posedge clk) begin
+      read_done <= sram_rd_en;
+    end
+
+    fse_icg u_word_gate (
+      .clk  (clk),
+      .en   (read_done | m3_clear),
+      .se   (scan_en),
+      .gclk (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
       if (m3_clear) begin
         old_word <= '0;
       end else begin
diff -ruN a/rtl/fse_sram.sv b/rtl/fse_sram.sv
--- a/rtl/fse_sram.sv
+++ b/rtl/fse_sram.sv
@@ -4,6 +4,7 @@
 
 module fse_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -12,6 +13,25 @@
   input  logic [63:0] wr_data
 );
 
+  // Port clocks, one edge for each access. The gates take no reset term,
+  // because nothing behind them is reset and both enables are low in reset.
+  logic read_clk;
+  logic write_clk;
+
+  fse_icg u_read_gate (
+    .clk  (clk),
+    .en   (rd_en),
+    .se   (scan_en),
+    .gclk (read_clk)
+  );
+
+  fse_icg u_write_gate (
+    .clk  (clk),
+    .en   (wr_en),
+    .se   (scan_en),
+    .gclk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
     .rdata_out (rd_data),
     .raddr_in  (rd_addr),
@@ -20,8 +40,8 @@
     .wdata_in  (wr_data),
     .wen_in    (wr_en),
     .ren_in    (rd_en),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
 endmodule
diff -ruN a/tb/fse_checks.sv b/tb/fse_checks.sv
--- a/tb/fse_checks.sv
+++ b/tb/fse_checks.sv
@@ -82,6 +82,30 @@
                               l, fse_tb.mstate));
   end
 
+  // The lanes pass edges 0 to 8 of the window's last beat, which carry it to
+  // its write (specification, section 2.3), and then stay closed until
+  // dly_valid ends the fit. fit_edges counts from the pins' capture (edge 0).
+  localparam int LAST_WRITE_EDGE = 8;
+
+  int fit_edges     = 0;
+  int fit_lane_shut = 0;
+
+  always @(posedge fse_tb.clk) begin
+    if (fse_tb.rst_n === 1'b1 && fse_tb.mstate == fse_tb.M_FIT)
+      fit_edges <= fit_edges + 1;
+    else
+      fit_edges <= 0;
+    if (fse_tb.rst_n === 1'b1 && fse_tb.mstate == fse_tb.M_FIT && fit_edges > LAST_WRITE_EDGE)
+      fit_lane_shut++;
+  end
+
+  for (genvar l = 0; l < LANES; l++) begin : g_lane_fit
+    always @(posedge fse_tb.dut.g_lane[l].u_icg.gclk)
+      if (fse_tb.rst_n === 1'b1 && fse_tb.mstate == fse_tb.M_FIT && fit_edges > LAST_WRITE_EDGE)
+        fse_tb.fail($sformatf("lane %0d clock edge at edge %0d of the last beat, after its write",
+                              l, fit_edges));
+  end
+
   always @(posedge fse_tb.dut.fit_clk)
     if (fit_idle())
       fse_tb.fail($sformatf("fit clock edge outside a fit (model state %0d)", fse_tb.mstate));
@@ -117,23 +141,101 @@
       fse_tb.fail("fit result clock edge outside the cycle of dly_valid");
 
   // ==========================================================================
-  // SRAM clock pins
+  // SRAM port clocks and read registers
   // ==========================================================================
-  // Both pins follow clk in phase, so a write lands at the rising edge that
-  // ends the cycle in which it is presented.
-  int sram_edges = 0;
+  // Each port takes one rising edge at the end of every cycle in which its
+  // enable is high and none in any other, reset included. The read register
+  // beside the macro takes one at the end of the cycle after each read of its
+  // port and at a first-sweep clear, and none in any other. Each cycle is
+  // judged from its falling edge to the next, which holds the rising edge
+  // that ends it, with the enables sampled at the first falling edge.
+  int sram_edges  = 0;
+  int sram_cycles = 0;
+  int word_edges  = 0;
+  bit reset_seen;
+
+  // Judged once the synchronized core reset has held for RESET_EDGES edges,
+  // which clear the port enables through the fit's registered unit resets
+  localparam int RESET_EDGES = 3;
+
+  int core_reset_edges = 0;
+
+  always @(posedge fse_tb.clk)
+    if (fse_tb.dut.core_rst === 1'b1 && core_reset_edges < RESET_EDGES)
+      core_reset_edges <= core_reset_edges + 1;
+
+  assign reset_seen = core_reset_edges >= RESET_EDGES;
+
+  function automatic bit known_enable(logic value, string what);
+    if (value === 1'b0 || value === 1'b1)
+      return 1'b1;
+    if (reset_seen)
+      fse_tb.fail($sformatf("%s unknown", what));
+    return 1'b0;
+  endfunction
 
   for (genvar l = 0; l < LANES; l++) begin : g_sram_lane
     for (genvar s = 0; s < 3; s++) begin : g_sram_stat
-      always @(fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.wclk) begin
+      int  write_count = 0;
+      int  read_count  = 0;
+      int  word_count  = 0;
+      bit  write_judged = 1'b0;
+      bit  read_judged  = 1'b0;
+      bit  word_judged  = 1'b0;
+      bit  write_expect = 1'b0;
+      bit  read_expect  = 1'b0;
+      bit  read_before  = 1'b0;
+      bit  word_expect  = 1'b0;
+      string name = $sformatf("SRAM of lane %0d, statistic %0d", l, s);
+
+      always @(posedge fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.wclk) begin
+        write_count++;
         sram_edges++;
-        if (fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.wclk !== fse_tb.clk)
-          fse_tb.fail($sformatf("SRAM of lane %0d, statistic %0d: write clock out of phase with clk", l, s));
+        if (fse_tb.clk !== 1'b1)
+          fse_tb.fail($sformatf("%s: write clock rises while clk is low", name));
       end
 
-      always @(fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.rclk)
-        if (fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.rclk !== fse_tb.clk)
-          fse_tb.fail($sformatf("SRAM of lane %0d, statistic %0d: read clock out of phase with clk", l, s));
+      always @(posedge fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.rclk) begin
+        read_count++;
+        sram_edges++;
+        if (fse_tb.clk !== 1'b1)
+          fse_tb.fail($sformatf("%s: read clock rises while clk is low", name));
+      end
+
+      always @(posedge fse_tb.dut.g_lane[l].u_accum.g_stat[s].word_clk)
+        word_count++;
+
+      always @(negedge fse_tb.clk) begin
+        logic write_enable;
+        logic read_enable;
+        logic clear;
+        if (write_judged && write_count != int'(write_expect))
+          fse_tb.fail($sformatf("%s: %0d write clock edges in a cycle with the write enable at %0d",
+                                name, write_count, write_expect));
+        if (read_judged && read_count != int'(read_expect))
+          fse_tb.fail($sformatf("%s: %0d read clock edges in a cycle with the read enable at %0d",
+                                name, read_count, read_expect));
+        if (word_judged && word_count != int'(word_expect))
+          fse_tb.fail($sformatf("%s: %0d read register edges in a cycle that %s", name, word_count,
+                                word_expect ? "follows a read or clears" : "follows no read and no clear"));
+        if (write_judged || read_judged)
+          sram_cycles++;
+        if (word_judged)
+          word_edges += word_count;
+        write_count = 0;
+        read_count  = 0;
+        word_count  = 0;
+        write_enable = fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.wen_in;
+        read_enable  = fse_tb.dut.g_lane[l].u_accum.g_stat[s].u_sram.u_macro.ren_in;
+        clear        = fse_tb.dut.g_lane[l].u_accum.m3_clear;
+        write_judged = known_enable(write_enable, {name, ": write enable"});
+        write_expect = write_enable === 1'b1;
+        word_judged  = read_judged && known_enable(clear, {name, ": first-sweep clear"});
+        word_expect  = read_before || clear === 1'b1;
+        read_judged  = known_enable(read_enable, {name, ": read enable"});
+        read_expect  = read_enable === 1'b1;
+        read_before  = read_expect;
+      end
     end
   end
 
@@ -154,8 +256,8 @@
     else fse_tb.fail("APB read-data register not 0 after a cycle of its reset");
 
   final
-    $display("internal checks: %0d clk edges with the lanes quiet, %0d with the slots quiet, %0d with no access, %0d SRAM clock edges, %0d APB reset cycles",
-             lane_checked, slot_checked, regs_checked, sram_edges, apb_resets);
+    $display("internal checks: %0d clk edges with the lanes quiet, %0d with the slots quiet, %0d with no access, %0d fit edges with the lanes shut, %0d SRAM clock edges in %0d port cycles, %0d read register edges, %0d APB reset cycles",
+             lane_checked, slot_checked, regs_checked, fit_lane_shut, sram_edges, sram_cycles, word_edges, apb_resets);
 
 endmodule
 
