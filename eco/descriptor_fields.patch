# -----------------------------------------------------------------------------
# descriptor_fields.patch : budget limits and empty descriptors
# -----------------------------------------------------------------------------

--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -43,7 +43,11 @@
   logic [1:0] bank_full;
   logic       expect_header;
   logic [5:0] write_index;
+  logic       beat_offered;
   logic       beat_taken;
+  logic       beat_empty;
+  logic       discard;
+  logic       discarding;
 
   logic [5:0] header_count  [2];
   logic [5:0] header_filler [2];
@@ -54,8 +58,26 @@
   logic [5:0]  write_addr;
   logic [63:0] write_data;
 
-  assign beat_ready = !bank_full[fill_bank];
-  assign beat_taken = beat_valid && beat_ready;
+  assign beat_ready   = !bank_full[fill_bank];
+  assign beat_offered = beat_valid && beat_ready;
+
+  // Empty descriptors
+
+  // A header with C = 0 is popped with every beat after it up to tlast, and
+  // none of them reaches the fill side, so no bank fills and nothing is
+  // dispatched for it. The fill side then still expects a header, so the
+  // beats after such a header are told apart by discarding alone.
+  assign beat_empty = (beat_data[13:8] == 6'd0);
+  assign discard    = discarding || (expect_header && beat_empty);
+  assign beat_taken = beat_offered && !discard;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discarding <= 1'b0;
+    end else if (beat_offered) begin
+      discarding <= discard && !beat_last;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -103,7 +125,7 @@
         header_count[b]  <= '0;
         header_filler[b] <= '0;
       end
-    end else if (beat_taken && expect_header) begin
+    end else if (beat_offered && expect_header) begin
       header_count[fill_bank]  <= beat_data[13:8];
       header_filler[fill_bank] <= beat_data[19:14];
     end
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -119,6 +119,7 @@
   logic [5:0]  block_index;
   logic [12:0] entry_k;
   logic [4:0]  entry_budget;
+  logic [4:0]  budget_limited;
   logic [6:0]  entry_words;
   logic        entry_first;
   logic        entry_last;
@@ -154,6 +155,20 @@
                  && (in_flight < SLOTS[9:0])
                  && (!entry_first || (context_used < CTX_ENTRIES[3:0]));
 
+  // Budget limits
+
+  // A budget field of 0 is taken as 1 and one of 17 to 31 as 16, so that no
+  // block runs more than MAX_ITER iterations and the count never wraps.
+  always_comb begin
+    if (entry_data[17:13] == 5'd0) begin
+      budget_limited = 5'd1;
+    end else if (entry_data[17:13] > MAX_ITER[4:0]) begin
+      budget_limited = MAX_ITER[4:0];
+    end else begin
+      budget_limited = entry_data[17:13];
+    end
+  end
+
   assign entry_read  = (dispatch_state == DISPATCH_IDLE) && desc_available;
   assign entry_index = block_index;
 
@@ -180,7 +195,7 @@
         DISPATCH_READ: begin
           if (entry_valid) begin
             entry_k        <= entry_data[12:0];
-            entry_budget   <= entry_data[17:13];
+            entry_budget   <= budget_limited;
             entry_words    <= 7'((entry_data[12:0] + 13'd63) >> 6);
             entry_first    <= (block_index == '0);
             entry_last     <= (block_index == desc_count - 1'b1);
