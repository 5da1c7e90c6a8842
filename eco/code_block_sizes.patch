# -----------------------------------------------------------------------------
# code_block_sizes.patch : dropped descriptors and their LLR blocks
# -----------------------------------------------------------------------------

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -20,6 +20,7 @@
   input  logic        count_tb_crc_fail,
   input  logic        count_cb,
   input  logic [4:0]  count_iterations,
+  input  logic        count_dropped,
 
   output logic        quiesce_request,
   input  logic        quiesce_ack,
@@ -45,6 +46,7 @@
   localparam logic [11:0] ADDR_TB_CRC_FAIL = 12'h01C;
   localparam logic [11:0] ADDR_ITER_COUNT  = 12'h020;
   localparam logic [11:0] ADDR_SCRATCH     = 12'h024;
+  localparam logic [11:0] ADDR_DESC_DROPPED = 12'h02C;
 
   localparam logic [31:0] ID_VALUE         = 32'h7DEC_0001;
 
@@ -180,6 +182,7 @@
   logic [31:0]   cb_count;
   logic [31:0]   tb_crc_fail_count;
   logic [31:0]   iteration_count;
+  logic [31:0]   dropped_count;
 
   always_ff @(posedge clk) begin
     if (access_state == ACCESS_IDLE) begin
@@ -205,6 +208,7 @@
       ADDR_CB_COUNT:    read_value = cb_count;
       ADDR_TB_CRC_FAIL: read_value = tb_crc_fail_count;
       ADDR_ITER_COUNT:  read_value = iteration_count;
+      ADDR_DESC_DROPPED: read_value = dropped_count;
       ADDR_SCRATCH: begin
         read_value       = scratch;
         address_writable = 1'b1;
@@ -296,6 +300,7 @@
   logic       count_tb_crc_fail_q;
   logic       count_cb_q;
   logic [4:0] count_iterations_q;
+  logic       count_dropped_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -303,11 +308,13 @@
       count_tb_crc_fail_q <= 1'b0;
       count_cb_q          <= 1'b0;
       count_iterations_q  <= '0;
+      count_dropped_q     <= 1'b0;
     end else begin
       count_tb_q          <= count_tb;
       count_tb_crc_fail_q <= count_tb_crc_fail;
       count_cb_q          <= count_cb;
       count_iterations_q  <= count_iterations;
+      count_dropped_q     <= count_dropped;
     end
   end
 
@@ -317,6 +324,7 @@
       cb_count          <= '0;
       tb_crc_fail_count <= '0;
       iteration_count   <= '0;
+      dropped_count     <= '0;
     end else begin
       if (count_tb_q) begin
         tb_count <= tb_count + 1'b1;
@@ -328,6 +336,9 @@
         cb_count        <= cb_count + 1'b1;
         iteration_count <= iteration_count + 32'(count_iterations_q);
       end
+      if (count_dropped_q) begin
+        dropped_count <= dropped_count + 1'b1;
+      end
     end
   end
 
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -15,6 +15,7 @@
   output logic        desc_available,
   output logic [5:0]  desc_count,
   output logic [5:0]  desc_filler,
+  output logic        desc_bad,
   input  logic        desc_release,
 
   input  logic        entry_read,
@@ -23,6 +24,7 @@
   output logic [17:0] entry_data,
 
   output logic        store_empty,
+  output logic        desc_dropped,
 
   input  logic        bist_en,
   input  logic        bist_men,
@@ -46,8 +48,16 @@
   logic       beat_offered;
   logic       beat_taken;
   logic       beat_empty;
+  logic       beat_stray;
+  logic       empty_header;
   logic       discard;
   logic       discarding;
+  logic       size_bad;
+  logic       filler_bad;
+  logic       length_bad;
+  logic       block_bad;
+  logic       drop_last;
+  logic [1:0] bank_bad;
 
   logic [5:0] header_count  [2];
   logic [5:0] header_filler [2];
@@ -67,15 +77,62 @@
   // none of them reaches the fill side, so no bank fills and nothing is
   // dispatched for it. The fill side then still expects a header, so the
   // beats after such a header are told apart by discarding alone.
-  assign beat_empty = (beat_data[13:8] == 6'd0);
-  assign discard    = discarding || (expect_header && beat_empty);
-  assign beat_taken = beat_offered && !discard;
+  assign beat_empty   = (beat_data[13:8] == 6'd0);
+  assign empty_header = expect_header && beat_data[63] && beat_empty;
+  assign discard      = discarding || empty_header || beat_stray;
+  assign beat_taken   = beat_offered && !discard;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       discarding <= 1'b0;
     end else if (beat_offered) begin
-      discarding <= discard && !beat_last;
+      discarding <= (discarding || empty_header) && !beat_last;
+    end
+  end
+
+  // Stray beats
+
+  // A beat without the header flag where a header is due is popped alone,
+  // so that a descriptor whose tlast came early loses only itself.
+  assign beat_stray = expect_header && !beat_data[63];
+
+  // Descriptor checks
+
+  // A code block outside the sizes of the standard, a filler that leaves no
+  // bit of block 0, a header flag on a block beat, or a block count that
+  // does not match the beats up to tlast marks the bank bad. The scheduler
+  // then drops the descriptor with its LLR blocks instead of dispatching it.
+  assign size_bad   = (beat_data[12:0] < 13'd40) || (beat_data[12:0] > 13'd6144);
+  assign filler_bad = (write_index == 6'd0)
+                      && ((13'(header_filler[fill_bank]) + ((header_count[fill_bank] == 6'd1) ? 13'd0 : 13'd24))
+                          >= beat_data[12:0]);
+  assign length_bad = (write_index >= header_count[fill_bank])
+                      || (beat_last && ((write_index + 1'b1) != header_count[fill_bank]));
+  assign block_bad  = beat_data[63] || size_bad || filler_bad || length_bad;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_bad <= '0;
+    end else if (clear) begin
+      bank_bad <= '0;
+    end else if (beat_taken) begin
+      if (expect_header) begin
+        bank_bad[fill_bank] <= beat_last;
+      end else if (block_bad) begin
+        bank_bad[fill_bank] <= 1'b1;
+      end
+    end
+  end
+
+  // Drop count
+
+  assign drop_last = beat_taken && beat_last && (expect_header || bank_bad[fill_bank] || block_bad);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      desc_dropped <= 1'b0;
+    end else begin
+      desc_dropped <= drop_last || (beat_offered && !discarding && empty_header);
     end
   end
 
@@ -160,6 +217,7 @@
   assign desc_available = bank_full[read_bank];
   assign desc_count     = header_count[read_bank];
   assign desc_filler    = header_filler[read_bank];
+  assign desc_bad       = bank_bad[read_bank];
 
   assign store_empty = (bank_full == 2'b00) && expect_header && !write_valid && !write_last;
 
--- a/rtl/llr_crossbar.sv
+++ b/rtl/llr_crossbar.sv
@@ -14,6 +14,7 @@
 
   input  logic        route_start,
   input  logic [1:0]  route_target,
+  input  logic        route_drop,
   output logic        route_busy,
 
   output logic [3:0]  llr_valid,
@@ -23,6 +24,7 @@
 
   logic       route_active;
   logic [1:0] active_target;
+  logic       active_drop;
   logic       beat_taken;
 
   assign beat_ready = route_active;
@@ -35,13 +37,16 @@
     if (!rst_n) begin
       route_active  <= 1'b0;
       active_target <= '0;
+      active_drop   <= 1'b0;
     end else if (clear) begin
       route_active  <= 1'b0;
       active_target <= '0;
+      active_drop   <= 1'b0;
     end else begin
       if (route_start) begin
         route_active  <= 1'b1;
         active_target <= route_target;
+        active_drop   <= route_drop;
       end else if (beat_taken && beat_last) begin
         route_active  <= 1'b0;
       end
@@ -51,17 +56,17 @@
   // Beat registers
 
   // The data register is shared by the four sub-decoders; only the valid
-  // bit is steered.
+  // bit is steered, and a dropped block's beats reach none of them.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       llr_valid <= '0;
       llr_last  <= 1'b0;
     end else begin
       llr_valid <= '0;
-      if (beat_taken) begin
+      if (beat_taken && !active_drop) begin
         llr_valid[active_target] <= 1'b1;
       end
-      llr_last <= beat_taken && beat_last;
+      llr_last <= beat_taken && beat_last && !active_drop;
     end
   end
 
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -12,6 +12,7 @@
   input  logic              desc_available,
   input  logic [5:0]        desc_count,
   input  logic [5:0]        desc_filler,
+  input  logic              desc_bad,
   output logic              desc_release,
   output logic              entry_read,
   output logic [5:0]        entry_index,
@@ -21,6 +22,7 @@
   input  logic              route_busy,
   output logic              route_start,
   output logic [1:0]        route_target,
+  output logic              route_drop,
 
   output logic              alloc_valid,
   output logic [6:0]        alloc_words,
@@ -111,7 +113,8 @@
   typedef enum logic [1:0] {
     DISPATCH_IDLE,
     DISPATCH_READ,
-    DISPATCH_ISSUE
+    DISPATCH_ISSUE,
+    DISPATCH_DROP
   } dispatch_state_t;
 
   dispatch_state_t dispatch_state;
@@ -128,6 +131,7 @@
   logic            target_found;
   logic [1:0]      target;
   logic            issue;
+  logic            drop;
 
   // Sub-decoder choice
 
@@ -169,6 +173,10 @@
     end
   end
 
+  // A bad descriptor's blocks go one by one to the crossbar's drop route,
+  // which takes and discards their LLR beats up to each tlast.
+  assign drop = (dispatch_state == DISPATCH_DROP) && !route_busy;
+
   assign entry_read  = (dispatch_state == DISPATCH_IDLE) && desc_available;
   assign entry_index = block_index;
 
@@ -199,12 +207,12 @@
             entry_words    <= 7'((entry_data[12:0] + 13'd63) >> 6);
             entry_first    <= (block_index == '0);
             entry_last     <= (block_index == desc_count - 1'b1);
-            dispatch_state <= DISPATCH_ISSUE;
+            dispatch_state <= desc_bad ? DISPATCH_DROP : DISPATCH_ISSUE;
           end
         end
 
-        DISPATCH_ISSUE: begin
-          if (issue) begin
+        DISPATCH_ISSUE, DISPATCH_DROP: begin
+          if (issue || drop) begin
             dispatch_state <= DISPATCH_IDLE;
             if (entry_last) begin
               block_index <= '0;
@@ -213,17 +221,14 @@
             end
           end
         end
-
-        default: begin
-          dispatch_state <= DISPATCH_IDLE;
-        end
       endcase
     end
   end
 
-  assign desc_release = issue && entry_last;
-  assign route_start  = issue;
+  assign desc_release = (issue || drop) && entry_last;
+  assign route_start  = issue || drop;
   assign route_target = target;
+  assign route_drop   = drop;
   assign alloc_valid  = issue;
   assign alloc_words  = entry_words;
 
@@ -507,6 +512,6 @@
   assign head_iter   = block_iter[head_slot];
   assign head_crc_ok = block_crc_ok[head_slot];
 
-  assign scheduler_idle = !desc_available && (in_flight == '0);
+  assign scheduler_idle = !desc_available && (in_flight == '0) && !route_busy;
 
 endmodule
--- a/rtl/tdec_pool.sv
+++ b/rtl/tdec_pool.sv
@@ -102,7 +102,9 @@
   logic        desc_available;
   logic [5:0]  desc_count;
   logic [5:0]  desc_filler;
+  logic        desc_bad;
   logic        desc_release;
+  logic        desc_dropped;
   logic        entry_read;
   logic [5:0]  entry_index;
   logic        entry_valid;
@@ -129,12 +131,14 @@
     .desc_available (desc_available),
     .desc_count     (desc_count),
     .desc_filler    (desc_filler),
+    .desc_bad       (desc_bad),
     .desc_release   (desc_release),
     .entry_read     (entry_read),
     .entry_index    (entry_index),
     .entry_valid    (entry_valid),
     .entry_data     (entry_data),
     .store_empty    (store_empty),
+    .desc_dropped   (desc_dropped),
     .bist_en        (bist_en),
     .bist_men       (desc_bist_men),
     .bist_wen       (desc_bist_wen),
@@ -181,6 +185,7 @@
   logic             route_busy;
   logic             route_start;
   logic [1:0]       route_target;
+  logic             route_drop;
 
   logic             alloc_valid;
   logic [6:0]       alloc_words;
@@ -216,6 +221,7 @@
     .desc_available   (desc_available),
     .desc_count       (desc_count),
     .desc_filler      (desc_filler),
+    .desc_bad         (desc_bad),
     .desc_release     (desc_release),
     .entry_read       (entry_read),
     .entry_index      (entry_index),
@@ -224,6 +230,7 @@
     .route_busy       (route_busy),
     .route_start      (route_start),
     .route_target     (route_target),
+    .route_drop       (route_drop),
     .alloc_valid      (alloc_valid),
     .alloc_words      (alloc_words),
     .alloc_start      (alloc_start),
@@ -275,6 +282,7 @@
     .beat_ready   (intake_llr_ready),
     .route_start  (route_start),
     .route_target (route_target),
+    .route_drop   (route_drop),
     .route_busy   (route_busy),
     .llr_valid    (llr_valid),
     .llr_data     (llr_data),
@@ -629,6 +637,7 @@
     .count_tb_crc_fail (count_tb_crc_fail),
     .count_cb          (count_cb),
     .count_iterations  (count_iterations),
+    .count_dropped     (desc_dropped),
     .quiesce_request   (quiesce_request),
     .quiesce_ack       (quiesce_ack),
     .intake_idle       (intake_idle),
