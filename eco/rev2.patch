Revision 2 of the top: ID register 0x52534302, TAP IDCODE 0x1A3C5001 (RTL and the benches' expected values)
diff -ruN a/rtl/top/rsc_ctrl_fab.sv b/rtl/top/rsc_ctrl_fab.sv
--- a/rtl/top/rsc_ctrl_fab.sv
+++ b/rtl/top/rsc_ctrl_fab.sv
@@ -34,7 +34,7 @@
   input  logic [8*32-1:0] snap_counters
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4302;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
diff -ruN a/rtl/top/rsc_tap.sv b/rtl/top/rsc_tap.sv
--- a/rtl/top/rsc_tap.sv
+++ b/rtl/top/rsc_tap.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] IR_BIST_RUN = 4'b0100;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0A3C_5001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1A3C_5001;
 
   tap_state_t state;
   tap_state_t state_next;
diff -ruN a/tb/mirid_rsc_tb.sv b/tb/mirid_rsc_tb.sv
--- a/tb/mirid_rsc_tb.sv
+++ b/tb/mirid_rsc_tb.sv
@@ -13,10 +13,10 @@
   localparam bit [11:0] REG_STATUS = 12'h014;
   localparam bit [11:0] REG_SNAPSHOT = 12'h018;
   localparam bit [11:0] REG_COUNTERS = 12'h020;
-  localparam bit [31:0] DESIGN_ID = 32'h5253_4301;
+  localparam bit [31:0] DESIGN_ID = 32'h5253_4302;
 
   // TAP
-  localparam bit [31:0] TAP_IDCODE = 32'h0A3C_5001;
+  localparam bit [31:0] TAP_IDCODE = 32'h1A3C_5001;
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST_RUN = 4'b0100;
   localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
diff -ruN a/tests/bist/bist_tb.sv b/tests/bist/bist_tb.sv
--- a/tests/bist/bist_tb.sv
+++ b/tests/bist/bist_tb.sv
@@ -9,7 +9,7 @@
   localparam real FAB_PERIOD = 2.0;
   localparam real TCK_PERIOD = 10.0;
 
-  localparam bit [31:0] IDCODE = 32'h0A3C_5001;
+  localparam bit [31:0] IDCODE = 32'h1A3C_5001;
   localparam bit [3:0] IR_BIST_RUN = 4'b0100;
   localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
 
