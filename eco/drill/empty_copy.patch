diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index 8c3fb9f..ed57a3a 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -140,16 +140,21 @@ module stream_out (
 
   (* keep *) logic [LOAD_COPIES-1:0] valid_copy;
   (* keep *) logic [LOAD_COPIES-1:0] empty_copy;
+  (* keep *) logic                   tag_empty_copy;   // word select of the tag bits 23:16
 
-  assign next_word = fifo_empty ? status_word : entry_data[read_pointer];
+  assign next_word[255:24] = fifo_empty ? status_word[255:24] : entry_data[read_pointer][255:24];
+  assign next_word[23:16]  = tag_empty_copy ? status_word[23:16] : entry_data[read_pointer][23:16];
+  assign next_word[15:0]   = fifo_empty ? status_word[15:0] : entry_data[read_pointer][15:0];
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      valid_copy <= '0;
-      empty_copy <= '1;
+      valid_copy     <= '0;
+      empty_copy     <= '1;
+      tag_empty_copy <= 1'b1;
     end else begin
-      valid_copy <= {LOAD_COPIES{out_valid_next}};
-      empty_copy <= {LOAD_COPIES{empty_next}};
+      valid_copy     <= {LOAD_COPIES{out_valid_next}};
+      empty_copy     <= {LOAD_COPIES{empty_next}};
+      tag_empty_copy <= empty_next;
     end
   end
 
