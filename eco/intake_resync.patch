# -----------------------------------------------------------------------------
# intake_resync.patch : descriptor-first resynchronization, intake in STATUS[0]
# -----------------------------------------------------------------------------

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -20,7 +20,7 @@
   input  logic        count_tb_crc_fail,
   input  logic        count_cb,
   input  logic [4:0]  count_iterations,
-  input  logic        count_dropped,
+  input  logic [1:0]  count_dropped,
 
   output logic        quiesce_request,
   input  logic        quiesce_ack,
@@ -300,7 +300,7 @@
   logic       count_tb_crc_fail_q;
   logic       count_cb_q;
   logic [4:0] count_iterations_q;
-  logic       count_dropped_q;
+  logic [1:0] count_dropped_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -308,7 +308,7 @@
       count_tb_crc_fail_q <= 1'b0;
       count_cb_q          <= 1'b0;
       count_iterations_q  <= '0;
-      count_dropped_q     <= 1'b0;
+      count_dropped_q     <= '0;
     end else begin
       count_tb_q          <= count_tb;
       count_tb_crc_fail_q <= count_tb_crc_fail;
@@ -336,9 +336,7 @@
         cb_count        <= cb_count + 1'b1;
         iteration_count <= iteration_count + 32'(count_iterations_q);
       end
-      if (count_dropped_q) begin
-        dropped_count <= dropped_count + 1'b1;
-      end
+      dropped_count <= dropped_count + 32'(count_dropped_q);
     end
   end
 
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -16,7 +16,10 @@
   output logic [5:0]  desc_count,
   output logic [5:0]  desc_filler,
   output logic        desc_bad,
+  output logic [7:0]  desc_tag,
   input  logic        desc_release,
+  input  logic        desc_discard,
+  input  logic        synced,
 
   input  logic        entry_read,
   input  logic [5:0]  entry_index,
@@ -24,7 +27,7 @@
   output logic [17:0] entry_data,
 
   output logic        store_empty,
-  output logic        desc_dropped,
+  output logic [1:0]  desc_dropped,
 
   input  logic        bist_en,
   input  logic        bist_men,
@@ -61,6 +64,7 @@
 
   logic [5:0] header_count  [2];
   logic [5:0] header_filler [2];
+  logic [7:0] header_tag    [2];
 
   logic        write_valid;
   logic        write_bank;
@@ -126,13 +130,38 @@
 
   // Drop count
 
-  assign drop_last = beat_taken && beat_last && (expect_header || bank_bad[fill_bank] || block_bad);
+  // Until the intake has matched the streams after a reset, a stored
+  // descriptor may still be discarded there, so a bad one is counted only
+  // when the scheduler drops it. An empty descriptor is then not counted.
+  logic       read_bank;
+  logic [1:0] count_pending;
+  logic       count_taken;
+  logic       count_released;
+
+  assign drop_last      = beat_taken && beat_last && (expect_header || bank_bad[fill_bank] || block_bad);
+  assign count_taken    = synced && (drop_last || (beat_offered && !discarding && empty_header));
+  assign count_released = desc_release && count_pending[read_bank];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_pending <= '0;
+    end else if (clear) begin
+      count_pending <= '0;
+    end else begin
+      if (desc_release || desc_discard) begin
+        count_pending[read_bank] <= 1'b0;
+      end
+      if (drop_last && !synced) begin
+        count_pending[fill_bank] <= 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      desc_dropped <= 1'b0;
+      desc_dropped <= '0;
     end else begin
-      desc_dropped <= drop_last || (beat_offered && !discarding && empty_header);
+      desc_dropped <= 2'(count_taken) + 2'(count_released);
     end
   end
 
@@ -181,10 +210,12 @@
       for (int b = 0; b < 2; b++) begin
         header_count[b]  <= '0;
         header_filler[b] <= '0;
+        header_tag[b]    <= '0;
       end
     end else if (beat_offered && expect_header) begin
       header_count[fill_bank]  <= beat_data[13:8];
       header_filler[fill_bank] <= beat_data[19:14];
+      header_tag[fill_bank]    <= beat_data[7:0];
     end
   end
 
@@ -194,7 +225,6 @@
 
   // A bank is marked full only when its last word has been written, so a
   // read of that word can never meet its write on the single port.
-  logic read_bank;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -207,7 +237,7 @@
       if (write_last) begin
         bank_full[write_bank] <= 1'b1;
       end
-      if (desc_release) begin
+      if (desc_release || desc_discard) begin
         bank_full[read_bank] <= 1'b0;
         read_bank            <= !read_bank;
       end
@@ -218,6 +248,7 @@
   assign desc_count     = header_count[read_bank];
   assign desc_filler    = header_filler[read_bank];
   assign desc_bad       = bank_bad[read_bank];
+  assign desc_tag       = header_tag[read_bank];
 
   assign store_empty = (bank_full == 2'b00) && expect_header && !write_valid && !write_last;
 
--- a/rtl/stream_intake.sv
+++ b/rtl/stream_intake.sv
@@ -26,6 +26,11 @@
   output logic        llr_last,
   input  logic        llr_ready,
 
+  input  logic        store_desc_available,
+  input  logic [7:0]  store_desc_tag,
+  output logic        store_desc_discard,
+  output logic        synced,
+
   input  logic        quiesce_request,
   output logic        quiesce_ack,
   input  logic        store_empty,
@@ -153,11 +158,15 @@
   // Resynchronization
   // -------------------------------------------------------------------------
 
-  // After a core reset each stream is dropped up to its first transport-block
-  // start: a descriptor header and an LLR beat with the start flag. The older
-  // of the two transport blocks is then discarded until both heads carry the
-  // same tag.
-  logic       synced;
+  // After a core reset the descriptor stream is dropped up to its first
+  // header and the LLR stream up to its first transport-block start. The
+  // descriptors then pass on to the store, which holds them undispatched, so
+  // that a source may send a whole descriptor before any of its LLR beats.
+  // The LLR head is compared with the oldest stored descriptor, and the
+  // older of the two transport blocks is discarded until both tags match.
+  logic       desc_aligned;
+  logic       desc_pass;
+  logic       llr_start;
   logic       heads_ready;
   logic [7:0] tag_distance;
   logic       tags_match;
@@ -166,17 +175,28 @@
   logic       desc_drop;
   logic       llr_drop;
 
-  assign heads_ready   = desc_head_valid && desc_head[HEADER_BIT]
-                         && llr_head_valid && llr_head[TB_START_BIT];
-  assign tag_distance  = desc_head[7:0] - llr_head[LLR_TAG_LSB +: 8];
+  assign desc_pass = desc_aligned || desc_head[HEADER_BIT];
+  assign desc_drop = desc_head_valid && !desc_pass;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      desc_aligned <= 1'b0;
+    end else if (desc_head_valid && desc_head[HEADER_BIT]) begin
+      desc_aligned <= 1'b1;
+    end
+  end
+
+  assign llr_start     = llr_head_valid && llr_head[TB_START_BIT];
+  assign heads_ready   = !synced && llr_start && store_desc_available;
+  assign tag_distance  = store_desc_tag - llr_head[LLR_TAG_LSB +: 8];
   assign tags_match    = (tag_distance == 8'd0);
   assign llr_is_older  = !tags_match && !tag_distance[7];
   assign desc_is_older = !tags_match && tag_distance[7];
 
-  assign desc_drop = !synced && desc_head_valid
-                     && (!desc_head[HEADER_BIT] || (heads_ready && desc_is_older));
-  assign llr_drop  = !synced && llr_head_valid
-                     && (!llr_head[TB_START_BIT] || (heads_ready && llr_is_older));
+  assign llr_drop = !synced && llr_head_valid
+                    && (!llr_head[TB_START_BIT] || (heads_ready && llr_is_older));
+
+  assign store_desc_discard = heads_ready && desc_is_older;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -190,7 +210,7 @@
   // Downstream
   // -------------------------------------------------------------------------
 
-  assign desc_valid = synced && desc_head_valid;
+  assign desc_valid = desc_head_valid && desc_pass;
   assign desc_data  = desc_head[63:0];
   assign desc_last  = desc_head[64];
 
--- a/rtl/tdec_pool.sv
+++ b/rtl/tdec_pool.sv
@@ -63,6 +63,10 @@
   logic        quiesce_ack;
   logic        intake_idle;
   logic        store_empty;
+  logic        intake_synced;
+  logic        store_desc_available;
+  logic [7:0]  store_desc_tag;
+  logic        store_desc_discard;
 
   logic        intake_desc_valid;
   logic [63:0] intake_desc_data;
@@ -75,28 +79,32 @@
   logic        intake_llr_ready;
 
   stream_intake u_stream_intake (
-    .clk             (clk),
-    .rst_n           (core_rst_n),
-    .desc_tdata      (desc_tdata),
-    .desc_tvalid     (desc_tvalid),
-    .desc_tlast      (desc_tlast),
-    .desc_tready     (desc_tready),
-    .llr_tdata       (llr_tdata),
-    .llr_tvalid      (llr_tvalid),
-    .llr_tlast       (llr_tlast),
-    .llr_tready      (llr_tready),
-    .desc_valid      (intake_desc_valid),
-    .desc_data       (intake_desc_data),
-    .desc_last       (intake_desc_last),
-    .desc_ready      (intake_desc_ready),
-    .llr_valid       (intake_llr_valid),
-    .llr_data        (intake_llr_data),
-    .llr_last        (intake_llr_last),
-    .llr_ready       (intake_llr_ready),
-    .quiesce_request (quiesce_request),
-    .quiesce_ack     (quiesce_ack),
-    .store_empty     (store_empty),
-    .intake_idle     (intake_idle)
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .desc_tdata           (desc_tdata),
+    .desc_tvalid          (desc_tvalid),
+    .desc_tlast           (desc_tlast),
+    .desc_tready          (desc_tready),
+    .llr_tdata            (llr_tdata),
+    .llr_tvalid           (llr_tvalid),
+    .llr_tlast            (llr_tlast),
+    .llr_tready           (llr_tready),
+    .desc_valid           (intake_desc_valid),
+    .desc_data            (intake_desc_data),
+    .desc_last            (intake_desc_last),
+    .desc_ready           (intake_desc_ready),
+    .llr_valid            (intake_llr_valid),
+    .llr_data             (intake_llr_data),
+    .llr_last             (intake_llr_last),
+    .llr_ready            (intake_llr_ready),
+    .store_desc_available (store_desc_available),
+    .store_desc_tag       (store_desc_tag),
+    .store_desc_discard   (store_desc_discard),
+    .synced               (intake_synced),
+    .quiesce_request      (quiesce_request),
+    .quiesce_ack          (quiesce_ack),
+    .store_empty          (store_empty),
+    .intake_idle          (intake_idle)
   );
 
   logic        desc_available;
@@ -104,7 +112,7 @@
   logic [5:0]  desc_filler;
   logic        desc_bad;
   logic        desc_release;
-  logic        desc_dropped;
+  logic [1:0]  desc_dropped;
   logic        entry_read;
   logic [5:0]  entry_index;
   logic        entry_valid;
@@ -128,11 +136,14 @@
     .beat_data      (intake_desc_data),
     .beat_last      (intake_desc_last),
     .beat_ready     (intake_desc_ready),
-    .desc_available (desc_available),
+    .desc_available (store_desc_available),
     .desc_count     (desc_count),
     .desc_filler    (desc_filler),
     .desc_bad       (desc_bad),
+    .desc_tag       (store_desc_tag),
     .desc_release   (desc_release),
+    .desc_discard   (store_desc_discard),
+    .synced         (intake_synced),
     .entry_read     (entry_read),
     .entry_index    (entry_index),
     .entry_valid    (entry_valid),
@@ -150,6 +161,10 @@
     .bank1_rdata    (desc1_rdata)
   );
 
+  // Nothing is dispatched until the intake has matched the two streams,
+  // since until then it may still discard the oldest stored descriptor.
+  assign desc_available = store_desc_available && intake_synced;
+
   // -------------------------------------------------------------------------
   // Dispatch
   // -------------------------------------------------------------------------
@@ -581,7 +596,7 @@
     if (!core_rst_n) begin
       pool_idle <= 1'b0;
     end else begin
-      pool_idle <= scheduler_idle && collector_idle && buffer_empty && reassembly_idle;
+      pool_idle <= intake_idle && scheduler_idle && collector_idle && buffer_empty && reassembly_idle;
     end
   end
 
