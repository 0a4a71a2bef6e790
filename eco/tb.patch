--- a/tb/ttu_tb.sv
+++ b/tb/ttu_tb.sv
@@ -47,6 +47,8 @@
   localparam bit [1:0] OKAY   = 2'd0;
   localparam bit [1:0] SLVERR = 2'd2;
 
+  localparam bit [31:0] IDENTIFICATION = 32'h5454_0202;
+
   // --------------------------------------------------------------------------
   // Design under test
   // --------------------------------------------------------------------------
@@ -406,6 +408,30 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Scan outputs
+  // --------------------------------------------------------------------------
+  // Sampled at the rising edge, because test_mode changes at the falling one.
+  // Consecutive nonzero samples count as one error, so that a netlist whose
+  // outputs follow the chains still shows its other errors.
+  longint scan_out_checks = 0;
+  longint scan_out_misses = 0;
+  bit     scan_out_wrong  = 1'b0;
+
+  always @(posedge clk) begin
+    if (check_enable && test_mode === 1'b0) begin
+      scan_out_checks++;
+      if (scan_out !== 16'h0000) begin
+        if (!scan_out_wrong) fail($sformatf("scan_out %h with test_mode at 0", scan_out));
+        scan_out_misses++;
+      end
+      scan_out_wrong = (scan_out !== 16'h0000);
+    end
+    else begin
+      scan_out_wrong = 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Parser traffic
   // --------------------------------------------------------------------------
   typedef struct packed {
@@ -1980,7 +2006,7 @@
     command_t  c;
 
     errors_before = errors;
-    read_check(ADDRESS_ID, 32'h5454_0102);
+    read_check(ADDRESS_ID, IDENTIFICATION);
     read_check(ADDRESS_STATUS, 32'h0000_0021);
     read_check(ADDRESS_BIST_FAIL, 32'h0000_0000);
 
@@ -2000,7 +2026,7 @@
     write_expect(ADDRESS_LOOKUPS, 32'h0, SLVERR);
     write_expect(ADDRESS_HITS + 12'h10, 32'h0, SLVERR);
     write_expect(ADDRESS_CMD_CONTROL, 32'h0000_1000, SLVERR);
-    read_check(ADDRESS_ID, 32'h5454_0102);
+    read_check(ADDRESS_ID, IDENTIFICATION);
     read_check(ADDRESS_STATUS, 32'h0000_0021);
     key_register = 32'hA5A5_0001;
     report_case("slverr", errors_before);
@@ -2035,6 +2061,56 @@
     read_check(ADDRESS_DEFAULT_LO, 32'h0);
     report_case("access_order", errors_before);
 
+    // R26: an ID read after a CMD_KEY write, a STATUS read after an ID
+    // write, and an ID read presented behind a held read response. The write
+    // address register holds 0x020, then 0x000. The held DEFAULT_LO value
+    // has bits 9 and 8 opposite to the revision's, and must not change.
+    errors_before = errors;
+    reg_write(ADDRESS_CMD_KEY, 32'h8000_0020);
+    axi_read(ADDRESS_ID, data, read_response, 1'b1);
+    if (read_response !== OKAY || data !== IDENTIFICATION) fail($sformatf("ID read after a CMD_KEY write: %h, response %0d", data, read_response));
+    read_check(ADDRESS_CMD_KEY, 32'h8000_0020);
+    key_register = 32'h8000_0020;
+
+    write_expect(ADDRESS_ID, 32'hFFFF_FFFF, SLVERR);
+    axi_read(ADDRESS_STATUS, data, read_response, 1'b1);
+    if (read_response !== OKAY || data !== 32'h0000_0021) fail($sformatf("STATUS read after an ID write: %h, response %0d", data, read_response));
+    read_check(ADDRESS_ID, IDENTIFICATION);
+
+    set_default({7'h00, 32'h5A5A_A5A5});
+    held_read(ADDRESS_DEFAULT_LO);
+    s_axi_araddr  = ADDRESS_ID;
+    s_axi_arvalid = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      if (i == 5) s_axi_rready = 1'b1;
+      master_cycle();
+      if (seen_outputs[2] !== 1'b0) fail($sformatf("ID read taken with a read response held, ACLK cycle %0d", i));
+      if (seen_outputs[4] !== 1'b1 || seen_rdata !== 32'h5A5A_A5A5 || seen_rresp !== OKAY) begin
+        fail($sformatf("held DEFAULT_LO response changed to %b %h %0d with an ID read presented", seen_outputs[4], seen_rdata, seen_rresp));
+      end
+    end
+    begin
+      bit id_taken;
+      bit id_done;
+      id_taken = 1'b0;
+      id_done  = 1'b0;
+      for (int i = 0; i < AXI_TIMEOUT && !id_done; i++) begin
+        master_cycle();
+        if (id_taken && seen_outputs[4] === 1'b1) begin
+          id_done = 1'b1;
+          if (seen_rdata !== IDENTIFICATION || seen_rresp !== OKAY) fail($sformatf("ID read after a held response: %h, response %0d", seen_rdata, seen_rresp));
+        end
+        if (seen_outputs[2] === 1'b1) begin
+          id_taken      = 1'b1;
+          s_axi_arvalid = 1'b0;
+        end
+      end
+      if (!id_done) fail("no ID read after a held response");
+    end
+    s_axi_arvalid = 1'b0;
+    s_axi_rready  = 1'b0;
+    report_case("R26", errors_before);
+
     // Responses held: while BREADY holds a write response no new write is
     // taken and reads go on, and while RREADY holds a read response no new
     // read is taken and writes go on
@@ -2209,7 +2285,7 @@
     wait_cycles(4);
     axi_test_clock   = 1'b1;
     test_clock_check = 1'b1;
-    read_check(ADDRESS_ID, 32'h5454_0102);
+    read_check(ADDRESS_ID, IDENTIFICATION);
     entry = random_entry(TYPE_SINGLE);
     pool  = '{entry};
     insert(entry, random_action());
@@ -2226,7 +2302,7 @@
     clock_period_ns  = period_ns;
     axi_test_clock   = 1'b0;
     wait_cycles(8);
-    read_check(ADDRESS_ID, 32'h5454_0102);
+    read_check(ADDRESS_ID, IDENTIFICATION);
     report_case("test_mode_capture", errors_before);
 
     // Counters
@@ -2818,7 +2894,7 @@
     end
     axi_reset_pulse(1'b1);
     axi_read(ADDRESS_ID, data, response, 1'b1);
-    if (response !== OKAY || data !== 32'h5454_0102) fail($sformatf("first read after the port reset: %h, response %0d", data, response));
+    if (response !== OKAY || data !== IDENTIFICATION) fail($sformatf("first read after the port reset: %h, response %0d", data, response));
     if (first_response != 4) fail($sformatf("first read after the port reset answered at ACLK edge %0d, expected 4", first_response));
     first_read_edge = first_response;
     default_settle();
@@ -3013,6 +3089,8 @@
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
+    if (scan_out_checks == 0) fail("scan_out never checked with test_mode at 0");
+    $display("NOTE scan_out nonzero in %0d of %0d cycles checked with test_mode at 0", scan_out_misses, scan_out_checks);
     $display("FIGURE cycles %0d", cycle);
     finish_bench();
   end
