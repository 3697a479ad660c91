--- a/tb/wse_tb.sv
+++ b/tb/wse_tb.sv
@@ -92,7 +92,7 @@
 
   // run options
   string test_name = "workload";
-  string case_folder = "tests/cases";
+  string case_folder = "build/revb/cases";
   int unsigned seed = 1;
   real clk_period = 10.0;
   real pclk_phase = 3.3;
@@ -751,7 +751,7 @@
       ADDR_CYCLES_LAST, ADDR_CYCLES_MAX};
   logic [31:0] register_reset [REGISTERS] = '{ID_VALUE, ENABLE_ALL, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
       32'h0, 32'h0, 32'h0};
-  logic [31:0] register_writable [REGISTERS] = '{32'h0, ENABLE_ALL, 32'h1, 32'h0, 32'hFFFF_FFFF,
+  logic [31:0] register_writable [REGISTERS] = '{32'h0, ENABLE_ALL, 32'h3, 32'h0, 32'hFFFF_FFFF,
       32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h1FFF};
   string register_name [REGISTERS] = '{"ID", "ENGINE_ENABLE", "IRQ_ENABLE", "STATUS", "TILES_IN", "TILES_OUT",
       "FRAMING_ERRORS", "NO_MARKER_TILES", "ENGINE_BUSY", "CYCLES_LAST", "CYCLES_MAX"};
@@ -856,7 +856,7 @@
 
   // run: review
   task automatic run_review();
-    string names [4] = '{"r1_neighbors", "r2_tail", "r3_order", "basin"};
+    string names [5] = '{"r1_neighbors", "r2_tail", "r3_order", "basin", "revb_first_label"};
     bit ok;
     budget_cycles = 400000;
     foreach (names[i]) begin
@@ -931,7 +931,8 @@
     reg_expect(ADDR_TILES_OUT, tiles, "TILES_OUT after the framing case");
     reg_expect(ADDR_FRAMING_ERRORS, framed_errors, "FRAMING_ERRORS after the framing case");
     reg_expect(ADDR_NO_MARKER_TILES, framed_no_marker, "NO_MARKER_TILES after the framing case");
-    reg_expect(ADDR_STATUS, 1, "STATUS after the framing case");
+    reg_expect(ADDR_STATUS, {30'd0, framed_no_marker != 0, 1'b1}, "STATUS after the framing case");
+    if (framed_no_marker != 0) reg_write(ADDR_STATUS, 2);
     $display("framing: %0d tiles, %0d framing errors, %0d without a marker", tiles, framed_errors, framed_no_marker);
     repeat (8) @(posedge pclk);
     irq_low_required = 0;
@@ -966,8 +967,140 @@
     reg_expect(ADDR_TILES_IN, tiles + 3, "TILES_IN after the extra tiles");
     reg_expect(ADDR_TILES_OUT, tiles + 3, "TILES_OUT after the extra tiles");
     reg_expect(ADDR_NO_MARKER_TILES, framed_no_marker + 1, "NO_MARKER_TILES after the extra tiles");
+    reg_expect(ADDR_STATUS, 3, "STATUS after a long tile without a marker");
     reg_write(ADDR_STATUS, 1);
-    reg_expect(ADDR_STATUS, 0, "STATUS after the last clear");
+    reg_expect(ADDR_STATUS, 2, "STATUS after clearing FRAMING alone");
+
+    run_no_marker();
+  endtask
+
+  // STATUS.NO_MARKER: set by a tile without a marker, enabled by IRQ_ENABLE[1],
+  // cleared by writing 1, and kept across presetn but not rst_n.
+  task automatic run_no_marker();
+    bit complete;
+    logic [31:0] count;
+
+    // enables are separate
+    reg_write(ADDR_IRQ_ENABLE, 1);
+    repeat (8) @(posedge pclk);
+    if (irq !== 1'b0) fail("irq high with STATUS.NO_MARKER and only IRQ_ENABLE[0] set");
+    reg_write(ADDR_IRQ_ENABLE, 2);
+    expect_irq(1'b1, 5, "IRQ_ENABLE[1] set with STATUS.NO_MARKER");
+    reg_expect(ADDR_IRQ_ENABLE, 2, "IRQ_ENABLE[1] read back");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    reg_expect(ADDR_STATUS, 2, "STATUS.NO_MARKER after writing ones to other bits");
+    if (irq !== 1'b1) fail("irq fell after writing 0 to STATUS.NO_MARKER");
+    reg_write(ADDR_STATUS, 2);
+    expect_irq(1'b0, 5, "STATUS.NO_MARKER cleared");
+    reg_expect(ADDR_STATUS, 0, "STATUS after clearing NO_MARKER");
+
+    // a whole tile without a marker sets it, with no framing error
+    reg_read(ADDR_NO_MARKER_TILES, count);
+    expect_uniform_tile(8'h00, "whole tile without a marker");
+    send_uniform_tile(8'h00, IN_BEATS_PER_TILE, complete);
+    wait_output_drained();
+    expect_irq(1'b1, 8, "tile without a marker with IRQ_ENABLE[1] set");
+    reg_expect(ADDR_STATUS, 2, "STATUS after a whole tile without a marker");
+    reg_expect(ADDR_NO_MARKER_TILES, count + 1, "NO_MARKER_TILES after a whole tile without a marker");
+    reg_write(ADDR_STATUS, 2);
+    expect_irq(1'b0, 5, "STATUS.NO_MARKER cleared after a whole tile");
+
+    // a marked tile leaves it clear
+    expect_uniform_tile(8'h5E, "whole tile with a marker");
+    send_uniform_tile(8'h5E, IN_BEATS_PER_TILE, complete);
+    wait_output_drained();
+    reg_expect(ADDR_STATUS, 0, "STATUS after a marked tile");
+    if (irq !== 1'b0) fail("irq high after a marked tile");
+
+    no_marker_collisions();
+    no_marker_resets();
+  endtask
+
+  // Waits until the dispatcher is idle and ready for a new tile.
+  task automatic wait_input_ready();
+    int ready = 0;
+    wait_output_drained();
+    while (ready < 4) begin
+      @(posedge clk);
+      ready = (s_axis_tready === 1'b1) ? ready + 1 : 0;
+    end
+  endtask
+
+  // A one-beat tile without a marker is sent the given number of clk cycles
+  // after an APB write starts, and the register is read once both are done.
+  task automatic collision_trial(input logic [11:0] address, input logic [31:0] data, input int delay,
+                                 output logic [31:0] value);
+    apb_result_t result;
+    bit complete;
+    wait_input_ready();
+    expect_uniform_tile(8'h00, $sformatf("one-beat tile %0d cycles into a write", delay));
+    fork
+      apb_access(1'b1, address, data, 1'b0, result);
+      begin
+        @(posedge pclk);
+        repeat (delay) @(posedge clk);
+        send_uniform_tile(8'h00, 1, complete);
+      end
+    join
+    check_normal(result, $sformatf("write of %h to %h against a tile", data, address));
+    repeat (40) @(posedge clk);
+    reg_read(address, value);
+  endtask
+
+  // The crossing latency is fixed within a run, so each delay puts the event
+  // at a fixed cycle against the write. A write of 0 to NO_MARKER_TILES keeps
+  // an event of its own cycle or later, which is where a clear of
+  // STATUS.NO_MARKER must leave the bit set too. The sweep must cross over.
+  task automatic no_marker_collisions();
+    localparam int DELAYS = 24;
+    logic [31:0] count;
+    logic [31:0] status;
+    int kept = 0;
+    int changes = 0;
+    bit previous = 1'b0;
+    reg_write(ADDR_IRQ_ENABLE, 0);
+    for (int delay = 0; delay < DELAYS; delay++) begin
+      collision_trial(ADDR_NO_MARKER_TILES, 0, delay, count);
+      if (count > 1) fail($sformatf("NO_MARKER_TILES %0d after a write of 0 and one tile", count));
+      reg_read(ADDR_STATUS, status);
+      if (status[1] !== 1'b1) fail("STATUS.NO_MARKER not set before the clear");
+      collision_trial(ADDR_STATUS, 2, delay, status);
+      if (status[1] !== count[0])
+        fail($sformatf("tile %0d cycles into a clear: STATUS.NO_MARKER %b, but the counter kept %0d", delay,
+                       status[1], count));
+      if (delay > 0 && count[0] != previous) changes++;
+      previous = count[0];
+      kept += int'(count[0]);
+    end
+    if (changes != 1 || kept == 0 || kept == DELAYS)
+      fail($sformatf("the tile never met the write in the same cycle: %0d of %0d kept, %0d changes", kept, DELAYS,
+                     changes));
+    $display("no_marker: %0d of %0d delays leave the event after the write", kept, DELAYS);
+    reg_write(ADDR_STATUS, 3);
+    reg_expect(ADDR_STATUS, 0, "STATUS after the collisions");
+  endtask
+
+  // Each reset alone: presetn keeps both bits, rst_n clears them.
+  task automatic no_marker_resets();
+    bit complete;
+    reg_write(ADDR_IRQ_ENABLE, 2);
+    expect_uniform_tile(8'h00, "tile without a marker before the resets");
+    send_uniform_tile(8'h00, IN_BEATS_PER_TILE, complete);
+    wait_output_drained();
+    expect_irq(1'b1, 8, "STATUS.NO_MARKER before presetn");
+
+    random_phase();
+    pulse_apb_reset();
+    expect_irq(1'b1, 10, "irq back after presetn with STATUS.NO_MARKER set");
+    reg_expect(ADDR_STATUS, 2, "STATUS.NO_MARKER across presetn");
+    reg_expect(ADDR_IRQ_ENABLE, 2, "IRQ_ENABLE[1] across presetn");
+
+    random_phase();
+    pulse_core_reset(1'b0);
+    wait_core_served();
+    if (irq !== 1'b0) fail("irq high after rst_n with STATUS.NO_MARKER set before");
+    reg_expect(ADDR_STATUS, 0, "STATUS.NO_MARKER after rst_n");
+    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE[1] after rst_n");
   endtask
 
   // Writes a counter while events that increment it may happen, then reads it
@@ -1077,6 +1210,14 @@
     reg_expect(ADDR_STATUS, 0, "STATUS after writing 1");
     reg_expect(ADDR_FRAMING_ERRORS, 1, "FRAMING_ERRORS after a short tile");
     reg_expect(ADDR_NO_MARKER_TILES, 0, "NO_MARKER_TILES after a marked tile");
+    expect_uniform_tile(8'h00, "short tile of 1 beat without a marker");
+    send_uniform_tile(8'h00, 1, complete);
+    wait_output_drained();
+    reg_expect(ADDR_STATUS, 3, "STATUS after a short tile without a marker");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    reg_expect(ADDR_STATUS, 2, "STATUS after writing ones to every bit but NO_MARKER");
+    reg_write(ADDR_STATUS, 32'h2);
+    reg_expect(ADDR_STATUS, 0, "STATUS after writing 1 to NO_MARKER");
 
     // counters written while traffic increments them
     fork
@@ -1571,7 +1712,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "build/revb/cases";
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     if (random_state == 0) random_state = 1;
