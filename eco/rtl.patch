--- a/rtl/rex_sram_128x64.sv
+++ b/rtl/rex_sram_128x64.sv
@@ -21,12 +21,21 @@
   logic re;
   logic [6:0] raddr;
 
+  // register the select beside the SRAM
+  // The register has no reset: it follows the controller's select, which the core reset clears, a
+  // cycle later, when the BIST enables are already off.
+  logic select_q;
+
+  always_ff @(posedge clk) begin
+    select_q <= bist_select;
+  end
+
   // select the BIST or the functional ports
-  assign we = bist_select ? bist_we : func_we;
-  assign waddr = bist_select ? bist_waddr : func_waddr;
-  assign wdata = bist_select ? bist_wdata : func_wdata;
-  assign re = bist_select ? bist_re : func_re;
-  assign raddr = bist_select ? bist_raddr : func_raddr;
+  assign we = select_q ? bist_we : func_we;
+  assign waddr = select_q ? bist_waddr : func_waddr;
+  assign wdata = select_q ? bist_wdata : func_wdata;
+  assign re = select_q ? bist_re : func_re;
+  assign raddr = select_q ? bist_raddr : func_raddr;
 
   fakeregfile_128x64 u_macro (
     .rdata_out(rdata),
--- a/rtl/rex_sram_256x128.sv
+++ b/rtl/rex_sram_256x128.sv
@@ -18,11 +18,20 @@
   logic [7:0] addr;
   logic [127:0] wdata;
 
+  // register the select beside the SRAM
+  // The register has no reset: it follows the controller's select, which the core reset clears, a
+  // cycle later, when the BIST enables are already off.
+  logic select_q;
+
+  always_ff @(posedge clk) begin
+    select_q <= bist_select;
+  end
+
   // select the BIST or the functional port
-  assign ce = bist_select ? bist_ce : func_ce;
-  assign we = bist_select ? bist_we : func_we;
-  assign addr = bist_select ? bist_addr : func_addr;
-  assign wdata = bist_select ? bist_wdata : func_wdata;
+  assign ce = select_q ? bist_ce : func_ce;
+  assign we = select_q ? bist_we : func_we;
+  assign addr = select_q ? bist_addr : func_addr;
+  assign wdata = select_q ? bist_wdata : func_wdata;
 
   fakeram_256x128 u_macro (
     .rd_out (rdata),
--- a/rtl/rex_sram_256x64.sv
+++ b/rtl/rex_sram_256x64.sv
@@ -18,11 +18,20 @@
   logic [7:0] addr;
   logic [63:0] wdata;
 
+  // register the select beside the SRAM
+  // The register has no reset: it follows the controller's select, which the core reset clears, a
+  // cycle later, when the BIST enables are already off.
+  logic select_q;
+
+  always_ff @(posedge clk) begin
+    select_q <= bist_select;
+  end
+
   // select the BIST or the functional port
-  assign ce = bist_select ? bist_ce : func_ce;
-  assign we = bist_select ? bist_we : func_we;
-  assign addr = bist_select ? bist_addr : func_addr;
-  assign wdata = bist_select ? bist_wdata : func_wdata;
+  assign ce = select_q ? bist_ce : func_ce;
+  assign we = select_q ? bist_we : func_we;
+  assign addr = select_q ? bist_addr : func_addr;
+  assign wdata = select_q ? bist_wdata : func_wdata;
 
   fakeram_256x64 u_macro (
     .rd_out (rdata),
