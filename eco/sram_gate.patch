diff -Nru a/rtl/goshawk_mfb.v b/rtl/goshawk_mfb.v
--- a/rtl/goshawk_mfb.v
+++ b/rtl/goshawk_mfb.v
@@ -82,67 +82,74 @@
     // All four take one write-data word; the arbitration never writes two different
     // words in one cycle.
     goshawk_sram_64x256 u_hist_a0 (
-        .clk   (clk),
-        .ce    (hist_ce[0]),
-        .we    (hist_we[0]),
-        .addr  (hist_addr[5:0]),
-        .wdata (hist_wdata),
-        .rdata (hist_rdata_a0)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (hist_ce[0]),
+        .we      (hist_we[0]),
+        .addr    (hist_addr[5:0]),
+        .wdata   (hist_wdata),
+        .rdata   (hist_rdata_a0)
     );
 
     goshawk_sram_64x256 u_hist_a1 (
-        .clk   (clk),
-        .ce    (hist_ce[1]),
-        .we    (hist_we[1]),
-        .addr  (hist_addr[11:6]),
-        .wdata (hist_wdata),
-        .rdata (hist_rdata_a1)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (hist_ce[1]),
+        .we      (hist_we[1]),
+        .addr    (hist_addr[11:6]),
+        .wdata   (hist_wdata),
+        .rdata   (hist_rdata_a1)
     );
 
     goshawk_sram_64x256 u_hist_b0 (
-        .clk   (clk),
-        .ce    (hist_ce[2]),
-        .we    (hist_we[2]),
-        .addr  (hist_addr[17:12]),
-        .wdata (hist_wdata),
-        .rdata (hist_rdata_b0)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (hist_ce[2]),
+        .we      (hist_we[2]),
+        .addr    (hist_addr[17:12]),
+        .wdata   (hist_wdata),
+        .rdata   (hist_rdata_b0)
     );
 
     goshawk_sram_64x256 u_hist_b1 (
-        .clk   (clk),
-        .ce    (hist_ce[3]),
-        .we    (hist_we[3]),
-        .addr  (hist_addr[23:18]),
-        .wdata (hist_wdata),
-        .rdata (hist_rdata_b1)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (hist_ce[3]),
+        .we      (hist_we[3]),
+        .addr    (hist_addr[23:18]),
+        .wdata   (hist_wdata),
+        .rdata   (hist_rdata_b1)
     );
 
     // Tap and accumulator macros
     goshawk_sram_256x256 u_taps (
-        .clk   (clk),
-        .ce    (taps_ce),
-        .we    (taps_we),
-        .addr  (taps_addr),
-        .wdata (taps_wdata),
-        .rdata (taps_rdata)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (taps_ce),
+        .we      (taps_we),
+        .addr    (taps_addr),
+        .wdata   (taps_wdata),
+        .rdata   (taps_rdata)
     );
 
     goshawk_sram_256x256 u_acc_lo (
-        .clk   (clk),
-        .ce    (acc_lo_ce),
-        .we    (acc_lo_we),
-        .addr  (acc_lo_addr),
-        .wdata (acc_lo_wdata),
-        .rdata (acc_lo_rdata)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (acc_lo_ce),
+        .we      (acc_lo_we),
+        .addr    (acc_lo_addr),
+        .wdata   (acc_lo_wdata),
+        .rdata   (acc_lo_rdata)
     );
 
     goshawk_sram_256x128 u_acc_hi (
-        .clk   (clk),
-        .ce    (acc_hi_ce),
-        .we    (acc_hi_we),
-        .addr  (acc_hi_addr),
-        .wdata (acc_hi_wdata),
-        .rdata (acc_hi_rdata)
+        .clk     (clk),
+        .scan_en (scan_en),
+        .ce      (acc_hi_ce),
+        .we      (acc_hi_we),
+        .addr    (acc_hi_addr),
+        .wdata   (acc_hi_wdata),
+        .rdata   (acc_hi_rdata)
     );
 
     // Input stage
diff -Nru a/rtl/goshawk_sram_256x128.v b/rtl/goshawk_sram_256x128.v
--- a/rtl/goshawk_sram_256x128.v
+++ b/rtl/goshawk_sram_256x128.v
@@ -1,6 +1,11 @@
-// Single-port SRAM, 256x128
+// Single-port SRAM, 256x128, with its clock gated by its own enable
+// The macro acts only on a clock edge with ce high, so it sees the edges
+// where ce is high and no other. The gate's test enable is scan_en, as in
+// every clock gate of the block: in scan shift the macro is clocked on every
+// edge, as it is without the gate.
 module goshawk_sram_256x128 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [7:0]   addr,
@@ -8,8 +13,17 @@
     output wire [127:0] rdata
 );
 
+    wire macro_clk;
+
+    goshawk_clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (ce),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
diff -Nru a/rtl/goshawk_sram_256x256.v b/rtl/goshawk_sram_256x256.v
--- a/rtl/goshawk_sram_256x256.v
+++ b/rtl/goshawk_sram_256x256.v
@@ -1,6 +1,11 @@
-// Single-port SRAM, 256x256
+// Single-port SRAM, 256x256, with its clock gated by its own enable
+// The macro acts only on a clock edge with ce high, so it sees the edges
+// where ce is high and no other. The gate's test enable is scan_en, as in
+// every clock gate of the block: in scan shift the macro is clocked on every
+// edge, as it is without the gate.
 module goshawk_sram_256x256 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [7:0]   addr,
@@ -8,8 +13,17 @@
     output wire [255:0] rdata
 );
 
+    wire macro_clk;
+
+    goshawk_clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (ce),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     fakeram7_256x256 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
diff -Nru a/rtl/goshawk_sram_64x256.v b/rtl/goshawk_sram_64x256.v
--- a/rtl/goshawk_sram_64x256.v
+++ b/rtl/goshawk_sram_64x256.v
@@ -1,6 +1,11 @@
-// Single-port SRAM, 64x256
+// Single-port SRAM, 64x256, with its clock gated by its own enable
+// The macro acts only on a clock edge with ce high, so it sees the edges
+// where ce is high and no other. The gate's test enable is scan_en, as in
+// every clock gate of the block: in scan shift the macro is clocked on every
+// edge, as it is without the gate.
 module goshawk_sram_64x256 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [5:0]   addr,
@@ -8,8 +13,17 @@
     output wire [255:0] rdata
 );
 
+    wire macro_clk;
+
+    goshawk_clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (ce),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
