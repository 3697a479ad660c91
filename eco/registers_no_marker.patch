--- a/rtl/wse_registers.sv
+++ b/rtl/wse_registers.sv
@@ -44,6 +44,8 @@
 
   logic        irq_enable_framing;
   logic        status_framing;
+  logic        irq_enable_no_marker;
+  logic        status_no_marker;
   logic [31:0] tiles_in;
   logic [31:0] tiles_out;
   logic [31:0] framing_errors;
@@ -182,6 +184,21 @@
     end
   end
 
+  // Revision B bits
+  // These two sit on spare flops, which have no reset pin, so they take the
+  // synchronized core reset as data and clear at the first clk edge of a reset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_enable_no_marker <= 1'b0;
+      status_no_marker <= 1'b0;
+    end else begin
+      if (write_irq_enable) begin
+        irq_enable_no_marker <= held_wdata[1];
+      end
+      status_no_marker <= no_marker_event | (status_no_marker & ~(write_status & held_wdata[1]));
+    end
+  end
+
   // Read multiplexer
   logic [31:0] read_value;
 
@@ -194,10 +211,10 @@
       read_value[NUM_ENGINES-1:0] = engine_enable;
     end
     if (select_irq_enable) begin
-      read_value[0] = irq_enable_framing;
+      read_value[1:0] = {irq_enable_no_marker, irq_enable_framing};
     end
     if (select_status) begin
-      read_value[0] = status_framing;
+      read_value[1:0] = {status_no_marker, status_framing};
     end
     if (select_tiles_in) begin
       read_value = tiles_in;
@@ -247,7 +264,7 @@
     if (!rst_n) begin
       irq_request <= 1'b0;
     end else begin
-      irq_request <= status_framing & irq_enable_framing;
+      irq_request <= (status_framing & irq_enable_framing) | (status_no_marker & irq_enable_no_marker);
     end
   end
 
