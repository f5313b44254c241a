diff --git a/model/torun_model.py b/model/torun_model.py
index e43c275..6342ce5 100644
--- a/model/torun_model.py
+++ b/model/torun_model.py
@@ -359,6 +359,10 @@ class Block:
     def _status(self, code, cause_type, log_n, tag=0):
         self.outbound.append((True, status_word(code, cause_type, log_n, tag)))
 
+    # A status of a JOB packet whose header was good carries the packet's TAG.
+    def _job_status_tag(self):
+        return self.packet_tag if self.packet_type == TYPE_JOB else 0
+
     def _clear_data(self):
         for packet_type in DATA_TYPES:
             self.loaded[packet_type] = False
@@ -414,7 +418,7 @@ class Block:
             if packet_type in DATA_TYPES:
                 self._data_done(packet_type)
             else:
-                self._status(STATUS_BAD_LENGTH, packet_type, fields["log_n"])
+                self._status(STATUS_BAD_LENGTH, packet_type, fields["log_n"], self._job_status_tag())
             self.state = EXPECT_HEADER
             return
 
@@ -423,7 +427,7 @@ class Block:
     def _body(self, tlast, word):
         packet_type = self.packet_type
         if word & MARK_BITS:
-            self._status(STATUS_BAD_WORD, packet_type, self.packet_log_n)
+            self._status(STATUS_BAD_WORD, packet_type, self.packet_log_n, self._job_status_tag())
             self._end_packet(tlast)
             return
 
@@ -432,7 +436,7 @@ class Block:
 
         if packet_type == TYPE_JOB:
             if not tlast:
-                self._status(STATUS_BAD_LENGTH, packet_type, self.packet_log_n)
+                self._status(STATUS_BAD_LENGTH, packet_type, self.packet_log_n, self.packet_tag)
                 self.state = DISCARD
                 return
             self.armed = True
@@ -762,10 +766,10 @@ def self_test():
               + packet(header_word(TYPE_JOB, log_n, tag=0x7E) | 1 << 8, [z])
               + packet(header_word(TYPE_JOB, log_n, tag=0x7E), [z | 1 << 254])
               + data_packet(TYPE_DATA_A, values_a))
-    check("tag: every other status has 0 in bits 23:16",
+    check("tag: a failed JOB packet with a good header carries its TAG, every other status 0",
           describe_outbound(run_stream(others))
-          == ["STATUS BAD_LENGTH cause 1 log_n 6", "STATUS BAD_HEADER cause 1 log_n 5", "STATUS BAD_HEADER cause 1 log_n 6",
-              "STATUS BAD_HEADER cause 1 log_n 6", "STATUS BAD_WORD cause 1 log_n 6", "STATUS NO_JOB cause 2 log_n 0"])
+          == ["STATUS BAD_LENGTH cause 1 log_n 6 tag 7e", "STATUS BAD_HEADER cause 1 log_n 5", "STATUS BAD_HEADER cause 1 log_n 6",
+              "STATUS BAD_HEADER cause 1 log_n 6", "STATUS BAD_WORD cause 1 log_n 6 tag 7e", "STATUS NO_JOB cause 2 log_n 0"])
 
     # Every bit of 23:16 alone on every other inbound type, with a job armed, then a refusal
     # because the table headers left the tables invalid.
diff --git a/rtl/stream_in.sv b/rtl/stream_in.sv
index 75337e0..f849401 100644
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -490,11 +490,12 @@ module stream_in
     end
   end
 
-  // A REFUSED word carries the refused job's TAG. The port stays closed from the refusal until
-  // the word has entered the output register, so no new JOB header can change the tag before.
+  // A status of a JOB packet whose header was good (BAD_LENGTH, BAD_WORD, REFUSED) carries that
+  // job's TAG, which was taken at the header. The port stays closed from the status until the word
+  // has entered the output register, so no new JOB header can change the tag before.
   logic [7:0] status_tag;
 
-  assign status_tag  = (status_code == STATUS_REFUSED) ? job_tag : 8'd0;
+  assign status_tag  = (status_cause == TYPE_JOB && status_code != STATUS_BAD_HEADER) ? job_tag : 8'd0;
   assign status_word = {1'b1, 231'd0, status_tag, status_cause, status_code, status_log_n, TYPE_STATUS};
 
   // READY
diff --git a/tb/torun_ntt_tb.sv b/tb/torun_ntt_tb.sv
index 2e2c571..8797167 100644
--- a/tb/torun_ntt_tb.sv
+++ b/tb/torun_ntt_tb.sv
@@ -402,7 +402,7 @@ module torun_ntt_tb;
       if (is_data(packet_type)) begin
         parser_data_done(packet_type - DATA_A);
       end else begin
-        parser_status(STATUS_BAD_LENGTH, packet_type, log_n);
+        parser_status(STATUS_BAD_LENGTH, packet_type, log_n, packet_type == JOB ? parse_tag : 0);
       end
       parse_state = PARSE_HEADER;
       return;
@@ -413,8 +413,9 @@ module torun_ntt_tb;
   function automatic void parser_body(logic [255:0] word, logic last);
     int index;
     int limit;
+    // a status of a JOB packet whose header was good carries its TAG
     if (word[255] || word[254]) begin
-      parser_status(STATUS_BAD_WORD, parse_type, parse_log_n);
+      parser_status(STATUS_BAD_WORD, parse_type, parse_log_n, parse_type == JOB ? parse_tag : 0);
       parser_end_packet(last);
       return;
     end
@@ -423,7 +424,7 @@ module torun_ntt_tb;
 
     if (parse_type == JOB) begin
       if (!last) begin
-        parser_status(STATUS_BAD_LENGTH, parse_type, parse_log_n);
+        parser_status(STATUS_BAD_LENGTH, parse_type, parse_log_n, parse_tag);
         parse_state = PARSE_DISCARD;
         return;
       end
diff --git a/tests/cases/make_cases.py b/tests/cases/make_cases.py
index b90e0d7..6039356 100755
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -569,11 +569,11 @@ def case_tags():
     case.data(model.TYPE_DATA_C, case.values(64))
     case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6, 0xA5)
 
-    # JOB headers with a TAG whose packets fail, each status with 0 in bits 23:16
+    # JOB packets with a TAG that fail: a good header's status carries the TAG, a malformed one's 0
     z = model.vanishing_inverse(6)
     job_header = header(model.TYPE_JOB, 6, 0x7E << 16)
     case.word(True, job_header)
-    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6)
+    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6, 0x7E)
     case.packet(header(model.TYPE_JOB, 5, 0x7E << 16), [z])
     case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 5)
     case.packet(job_header | 1 << 24, [z])
@@ -581,9 +581,9 @@ def case_tags():
     case.packet(job_header | 1 << 15, [z])
     case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 6)
     case.packet(job_header, [z | 1 << 254])
-    case.expect_status(model.STATUS_BAD_WORD, model.TYPE_JOB, 6)
+    case.expect_status(model.STATUS_BAD_WORD, model.TYPE_JOB, 6, 0x7E)
     case.packet(job_header, [z, z])
-    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6)
+    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6, 0x7E)
     case.data(model.TYPE_DATA_A, case.values(4))
     case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)
 
diff --git a/tests/cases/tags.out.hex b/tests/cases/tags.out.hex
index 33cecee..9754712 100644
--- a/tests/cases/tags.out.hex
+++ b/tests/cases/tags.out.hex
@@ -195,12 +195,12 @@
 007f9ce07b74f0523e48b81eb1fee487f6e38575f6c68e9f6c24251f4cb01de9d
 10eb640c14e83b1f57bfa4d75154cc500528c5a477a126ef5de967aa3e94199c1
 18000000000000000000000000000000000000000000000000000000000a51569
-18000000000000000000000000000000000000000000000000000000000001269
+180000000000000000000000000000000000000000000000000000000007e1269
 18000000000000000000000000000000000000000000000000000000000001159
 18000000000000000000000000000000000000000000000000000000000001169
 18000000000000000000000000000000000000000000000000000000000001169
-18000000000000000000000000000000000000000000000000000000000001369
-18000000000000000000000000000000000000000000000000000000000001269
+180000000000000000000000000000000000000000000000000000000007e1369
+180000000000000000000000000000000000000000000000000000000007e1269
 18000000000000000000000000000000000000000000000000000000000002409
 080000000000000000000000000000000000000000000000000000000005a0068
 00c2859e4dbc1b37704bcca0cf7863470561ba2f70e0bb563e19c9ee26b5bdee0
diff --git a/tests/units/stream_in_tb.sv b/tests/units/stream_in_tb.sv
index 50dbb4b..668d041 100644
--- a/tests/units/stream_in_tb.sv
+++ b/tests/units/stream_in_tb.sv
@@ -439,6 +439,17 @@ module stream_in_tb;
     expect_status(STATUS_BAD_HEADER, TYPE_JOB, "job header with a tag and bit 24");
     check(job_tag == 8'h69, "tag after malformed job headers");
 
+    // a good JOB header's failed packet carries its tag
+    send_word(header(TYPE_JOB, 4'd6) | (256'h7e << 16), 1'b1);
+    expect_status(STATUS_BAD_LENGTH, TYPE_JOB, "tagged job header alone", 8'h7e);
+    send_word(header(TYPE_JOB, 4'd6) | (256'he7 << 16), 1'b0);
+    send_word(Z_WORD | (256'd1 << 254), 1'b1);
+    expect_status(STATUS_BAD_WORD, TYPE_JOB, "tagged job with a marked Z word", 8'he7);
+    send_word(header(TYPE_JOB, 4'd6) | (256'h18 << 16), 1'b0);
+    send_word(Z_WORD, 1'b0);
+    send_word(Z_WORD, 1'b1);
+    expect_status(STATUS_BAD_LENGTH, TYPE_JOB, "tagged job of three words", 8'h18);
+
     // each bit of 23:16 is reserved in every other inbound header
     for (int kind = int'(TYPE_DATA_A); kind <= int'(TYPE_COSET); kind++) begin
       for (int bit_index = 16; bit_index < 24; bit_index++) begin
