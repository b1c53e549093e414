diff -ruN a/rtl/bagan_host_registers.sv b/rtl/bagan_host_registers.sv
--- a/rtl/bagan_host_registers.sv
+++ b/rtl/bagan_host_registers.sv
@@ -27,9 +27,10 @@
   localparam logic [2:0] INDEX_EVENTS = 3'd4;
   localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd5;
 
-  logic [4:0] events;
-  logic [4:0] irq_enable;
-  logic [4:0] events_cleared;
+  logic [5:0] events;
+  logic [5:0] irq_enable;
+  logic [5:0] events_cleared;
+  logic       mode_error;
 
   // Mode, ignoring the reserved value
   always_ff @(posedge fab_clk) begin
@@ -53,23 +54,34 @@
 
   assign cfg_send = register_write && (register_index == INDEX_MODE || register_index == INDEX_ORIGIN);
 
+  // Flag a mode write of the reserved value
+  assign mode_error = register_write && register_index == INDEX_MODE && register_wdata[1:0] == 2'd3;
+
   // Events, write one to clear; a new event wins
-  assign events_cleared = (register_write && register_index == INDEX_EVENTS) ? register_wdata[4:0] : 5'd0;
+  assign events_cleared = (register_write && register_index == INDEX_EVENTS) ? register_wdata[5:0] : 6'd0;
 
   always_ff @(posedge fab_clk) begin
     if (!fab_reset_n) begin
-      events <= 5'd0;
+      events <= 6'd0;
     end else begin
-      events <= (events & ~events_cleared) | event_set;
+      events <= (events & ~events_cleared) | {mode_error, event_set};
+    end
+  end
+
+  // Check that the mode error is never set and cleared at one edge
+  // Both are register writes on the one host port, so no edge takes the two.
+  always_ff @(posedge fab_clk) begin
+    if (fab_reset_n) begin
+      assert (!(mode_error && events_cleared[5]));
     end
   end
 
   // Interrupt enables
   always_ff @(posedge fab_clk) begin
     if (!fab_reset_n) begin
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end else if (register_write && register_index == INDEX_IRQ_ENABLE) begin
-      irq_enable <= register_wdata[4:0];
+      irq_enable <= register_wdata[5:0];
     end
   end
 
@@ -84,7 +96,7 @@
 
   // Writes ignore the unassigned bits.
   logic unused_wdata_bits;
-  assign unused_wdata_bits = ^{register_wdata[31:11], register_wdata[7:5]};
+  assign unused_wdata_bits = ^{register_wdata[31:11], register_wdata[7:6]};
 
   // Read data
   always_comb begin
@@ -93,8 +105,8 @@
       INDEX_MODE: register_rdata = {30'd0, mode};
       INDEX_ORIGIN: register_rdata = {21'd0, origin_y, 5'd0, origin_x};
       INDEX_STATUS: register_rdata = {30'd0, cfg_busy, core_ready};
-      INDEX_EVENTS: register_rdata = {27'd0, events};
-      INDEX_IRQ_ENABLE: register_rdata = {27'd0, irq_enable};
+      INDEX_EVENTS: register_rdata = {26'd0, events};
+      INDEX_IRQ_ENABLE: register_rdata = {26'd0, irq_enable};
       default: register_rdata = 32'd0;
     endcase
   end
