diff -ruN a/rtl/rosehip.sv b/rtl/rosehip.sv
--- a/rtl/rosehip.sv
+++ b/rtl/rosehip.sv
@@ -204,13 +204,12 @@
     .hready        (hready),
     .hreadyout     (hreadyout),
     .hrdata        (hrdata),
+    .hresp         (hresp),
     .status        (status),
     .tile_enable   (tile_enable),
     .geometry      (geometry)
   );
 
-  assign hresp = 1'b0;
-
   rosehip_config_copy u_config_copy (
     .clk           (clk),
     .reset_n       (reset_n),
diff -ruN a/rtl/rosehip_register_file.sv b/rtl/rosehip_register_file.sv
--- a/rtl/rosehip_register_file.sv
+++ b/rtl/rosehip_register_file.sv
@@ -14,6 +14,7 @@
   input  logic        hready,
   output logic        hreadyout,
   output logic [31:0] hrdata,
+  output logic        hresp,
 
   // Registers
   input  logic [4:0]  status,
@@ -73,8 +74,26 @@
     end
   end
 
-  // Hold the data phase until the logic leaves reset
-  assign hreadyout = ~(phase_active & ~hreset_n);
+  // Answer ERROR to an unmapped word or a write to a read-only register
+  // The first cycle holds the phase registers, because hready is low, so the
+  // error term stays high in the second. The second-cycle register has no
+  // reset: it loads zero on every edge of the reset.
+  logic bad_access;
+  logic error_response;
+  logic response_second;
+
+  assign bad_access = ~|phase_select
+                    | (phase_write & (phase_select[SELECT_IDENTITY] | phase_select[SELECT_STATUS]));
+  assign error_response = phase_active & hreset_n & bad_access;
+
+  always_ff @(posedge hclk) begin
+    response_second <= error_response & ~response_second;
+  end
+
+  assign hresp = error_response | response_second;
+
+  // Hold the data phase until the logic leaves reset, and for the first ERROR cycle
+  assign hreadyout = (~(phase_active & ~hreset_n) & ~error_response) | response_second;
 
   // Write in the data phase
   logic write_strobe;
