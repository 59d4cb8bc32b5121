--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -59,6 +59,7 @@
   logic [15:0] lookup_error_count;
   logic [15:0] format_count;
   logic [15:0] discard_count;
+  logic [4:0] clear_now;
 
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
@@ -68,11 +69,11 @@
       format_count <= '0;
       discard_count <= '0;
     end else begin
-      no_credit_count <= saturating_add(no_credit_count, 4'(count_no_credit));
-      orphan_count <= saturating_add(orphan_count, 4'(count_orphan));
-      lookup_error_count <= saturating_add(lookup_error_count, 4'(count_lookup_error));
-      format_count <= saturating_add(format_count, count_format);
-      discard_count <= saturating_add(discard_count, 4'(count_discard));
+      no_credit_count <= saturating_add(clear_now[0] ? '0 : no_credit_count, 4'(count_no_credit));
+      orphan_count <= saturating_add(clear_now[1] ? '0 : orphan_count, 4'(count_orphan));
+      lookup_error_count <= saturating_add(clear_now[2] ? '0 : lookup_error_count, 4'(count_lookup_error));
+      format_count <= saturating_add(clear_now[3] ? '0 : format_count, count_format);
+      discard_count <= saturating_add(clear_now[4] ? '0 : discard_count, 4'(count_discard));
     end
   end
 
@@ -102,6 +103,36 @@
   assign axi_bvalid = response_valid & rst_axi_n;
   assign axi_bresp = 2'b00;
 
+  // counter clears, whatever the data and strobes
+  logic [4:0] clear_request;
+
+  always_ff @(posedge clk_axi) begin
+    if (!rst_axi_n) begin
+      clear_request <= '0;
+    end else begin
+      clear_request[0] <= write_fire && axi_awaddr == REG_CNT_NO_CREDIT;
+      clear_request[1] <= write_fire && axi_awaddr == REG_CNT_ORPHAN_DATA;
+      clear_request[2] <= write_fire && axi_awaddr == REG_CNT_LOOKUP_ERROR;
+      clear_request[3] <= write_fire && axi_awaddr == REG_CNT_FORMAT_ERROR;
+      clear_request[4] <= write_fire && axi_awaddr == REG_CNT_DISCARD;
+    end
+  end
+
+  // take a clear in the first core cycle of its AXI cycle
+  // A request stays up for the two core cycles of one AXI cycle, and writes are at least three AXI
+  // cycles apart, so one flag marks the second core cycle for every counter.
+  logic clear_taken;
+
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      clear_taken <= 1'b0;
+    end else begin
+      clear_taken <= |clear_request;
+    end
+  end
+
+  assign clear_now = clear_taken ? '0 : clear_request;
+
   // configuration registers
   logic write_ctrl;
   logic write_req_limit;
