--- a/rtl/mje_regs.sv
+++ b/rtl/mje_regs.sv
@@ -34,7 +34,7 @@
   input  logic        count_wb_request
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4A_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4D4A_4502;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -83,6 +83,7 @@
   logic         write_inject_ctrl;
   logic         write_inject_mask_lo;
   logic         write_inject_mask_hi;
+  logic [8:0]   write_counter;
   logic [31:0]  read_value;
   logic         read_valid;
   logic         write_valid;
@@ -183,11 +184,23 @@
   assign write_inject_ctrl = execute && access_write && access_address == ADDR_INJECT_CTRL;
   assign write_inject_mask_lo = execute && access_write && access_address == ADDR_INJECT_MASK_LO;
   assign write_inject_mask_hi = execute && access_write && access_address == ADDR_INJECT_MASK_HI;
+  // a write to a counter's address loads the counter
+  assign write_counter[0] = execute && access_write && access_address == ADDR_UPDATES;
+  assign write_counter[1] = execute && access_write && access_address == ADDR_RESERVED;
+  assign write_counter[2] = execute && access_write && access_address == ADDR_LOOKUPS;
+  assign write_counter[3] = execute && access_write && access_address == ADDR_HITS;
+  assign write_counter[4] = execute && access_write && access_address == ADDR_EVICTIONS;
+  assign write_counter[5] = execute && access_write && access_address == ADDR_PAGES;
+  assign write_counter[6] = execute && access_write && access_address == ADDR_ECC_CORRECTED;
+  assign write_counter[7] = execute && access_write && access_address == ADDR_ECC_UNCORRECTABLE;
+  assign write_counter[8] = execute && access_write && access_address == ADDR_WB_REQUESTS;
 
   always_comb begin
     case (access_address)
       ADDR_CTRL, ADDR_THRESHOLD, ADDR_SEQ_START_LO, ADDR_SEQ_START_HI, ADDR_POISON_CLEAR,
-      ADDR_INJECT_CTRL, ADDR_INJECT_MASK_LO, ADDR_INJECT_MASK_HI: begin
+      ADDR_INJECT_CTRL, ADDR_INJECT_MASK_LO, ADDR_INJECT_MASK_HI, ADDR_UPDATES, ADDR_RESERVED,
+      ADDR_LOOKUPS, ADDR_HITS, ADDR_EVICTIONS, ADDR_PAGES, ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE,
+      ADDR_WB_REQUESTS: begin
         write_valid = 1'b1;
       end
       default: begin
@@ -323,6 +336,8 @@
     .count_ecc_corrected       (count_ecc_corrected),
     .count_ecc_uncorrectable   (count_ecc_uncorrectable),
     .count_wb_request          (count_wb_request),
+    .load                      (write_counter),
+    .load_value                (access_data),
     .counter_updates           (counter_updates),
     .counter_reserved          (counter_reserved),
     .counter_lookups           (counter_lookups),
--- a/rtl/mje_regs_counters.sv
+++ b/rtl/mje_regs_counters.sv
@@ -10,6 +10,8 @@
   input  logic [3:0]  count_ecc_corrected,
   input  logic [3:0]  count_ecc_uncorrectable,
   input  logic        count_wb_request,
+  input  logic [8:0]  load,
+  input  logic [31:0] load_value,
   output logic [31:0] counter_updates,
   output logic [31:0] counter_reserved,
   output logic [31:0] counter_lookups,
@@ -57,7 +59,17 @@
     end
   end
 
-  // wrapping counts
+  // The count stops at all ones, also when one cycle adds more than one. The
+  // next value is written in full, with no branch that holds the count, so
+  // that each counter stays a plain register with a synchronous reset.
+  function automatic logic [31:0] saturated(input logic [31:0] count, input logic [2:0] step);
+    logic [32:0] sum;
+    sum = {1'b0, count} + 33'(step);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  // Saturating counts. A write loads a counter; a step that arrives in the
+  // load cycle is dropped, which counts its event before the write.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       counter_updates <= 32'd0;
@@ -70,15 +82,15 @@
       counter_ecc_uncorrectable <= 32'd0;
       counter_wb_requests <= 32'd0;
     end else begin
-      counter_updates <= counter_updates + 32'(step_updates);
-      counter_reserved <= counter_reserved + 32'(step_reserved);
-      counter_lookups <= counter_lookups + 32'(step_lookup);
-      counter_hits <= counter_hits + 32'(step_hit);
-      counter_evictions <= counter_evictions + 32'(step_records);
-      counter_pages <= counter_pages + 32'(step_page);
-      counter_ecc_corrected <= counter_ecc_corrected + 32'(step_ecc_corrected);
-      counter_ecc_uncorrectable <= counter_ecc_uncorrectable + 32'(step_ecc_uncorrectable);
-      counter_wb_requests <= counter_wb_requests + 32'(step_wb_request);
+      counter_updates <= load[0] ? load_value : saturated(counter_updates, 3'(step_updates));
+      counter_reserved <= load[1] ? load_value : saturated(counter_reserved, 3'(step_reserved));
+      counter_lookups <= load[2] ? load_value : saturated(counter_lookups, 3'(step_lookup));
+      counter_hits <= load[3] ? load_value : saturated(counter_hits, 3'(step_hit));
+      counter_evictions <= load[4] ? load_value : saturated(counter_evictions, 3'(step_records));
+      counter_pages <= load[5] ? load_value : saturated(counter_pages, 3'(step_page));
+      counter_ecc_corrected <= load[6] ? load_value : saturated(counter_ecc_corrected, 3'(step_ecc_corrected));
+      counter_ecc_uncorrectable <= load[7] ? load_value : saturated(counter_ecc_uncorrectable, 3'(step_ecc_uncorrectable));
+      counter_wb_requests <= load[8] ? load_value : saturated(counter_wb_requests, 3'(step_wb_request));
     end
   end
 
