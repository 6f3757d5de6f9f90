diff --git a/rtl/lamegor_me.sv b/rtl/lamegor_me.sv
index f01fac3..82bc32e 100644
--- a/rtl/lamegor_me.sv
+++ b/rtl/lamegor_me.sv
@@ -66,7 +66,9 @@ module lamegor_me #(
   logic        acknowledge;
   logic [31:0] response_data;
 
-  lm_ahb_bridge u_bridge (
+  lm_ahb_bridge #(
+    .LANES (LANES)
+  ) u_bridge (
     .clk             (clk_fabric),
     .reset_n         (fabric_reset_n),
     .core_reset_n    (core_reset_n),
diff --git a/rtl/lm_ahb_bridge.sv b/rtl/lm_ahb_bridge.sv
index 2e20cf3..0e93034 100644
--- a/rtl/lm_ahb_bridge.sv
+++ b/rtl/lm_ahb_bridge.sv
@@ -1,4 +1,6 @@
-module lm_ahb_bridge (
+module lm_ahb_bridge #(
+  parameter int LANES = 8
+) (
   input  logic        clk,
   input  logic        reset_n,
   input  logic        core_reset_n,
@@ -51,12 +53,39 @@ module lm_ahb_bridge (
     .q       (core_ready)
   );
 
+  // address decode
+  // The registers decode the same map on the core side. An address that
+  // holds no register, or a write to a read-only one, is refused here so that
+  // it ends with ERROR without a crossing.
+  localparam int SLOTS = 2 * LANES;
+  localparam logic [5:0] REGION_CONTROL = 6'h00;
+  localparam logic [5:0] REGION_MAP     = 6'h04;
+  localparam logic [5:0] REGION_BASE    = 6'h06;
+  localparam logic [5:0] REGION_EVENTS  = 6'h08;
+  localparam logic [5:0] REGION_FILLS   = 6'h0A;
+
+  logic [5:0] address_region;
+  logic [3:0] address_index;
+  logic       address_slot;
+  logic       address_control;
+  logic       address_counter;
+  logic       address_writable;
+  logic       address_mapped;
+
+  assign address_region = haddr[11:6];
+  assign address_index = haddr[5:2];
+  assign address_slot = 32'(address_index) < SLOTS;
+  assign address_control = address_region == REGION_CONTROL && haddr[5:4] == 2'b00;
+  assign address_counter = address_slot && (address_region == REGION_EVENTS || address_region == REGION_FILLS);
+  assign address_writable = address_slot && (address_region == REGION_MAP || address_region == REGION_BASE);
+  assign address_mapped = address_control || address_counter || address_writable;
+
   // address phase
   logic transfer_seen;
   logic transfer_legal;
 
   assign transfer_seen = hsel && hready && htrans[1];
-  assign transfer_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
+  assign transfer_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && address_mapped && (address_writable || !hwrite);
 
   logic [11:2] phase_address;
   logic        phase_write;
