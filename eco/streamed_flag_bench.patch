diff -ru a/model/tunny_model_pkg.sv b/model/tunny_model_pkg.sv
--- a/model/tunny_model_pkg.sv
+++ b/model/tunny_model_pkg.sv
@@ -277,6 +277,14 @@
     return words_of(aad_len) + words_of(pay_len) <= HELD_WORDS;
   endfunction
 
+  // completion bit 24, set for a streamed decrypt that was not rejected
+  function automatic bit streamed_flag(header_beats_t header, session_t session);
+    header_t h = decode_header(header);
+    if (h.fault || !session.valid)
+      return 1'b0;
+    return h.decrypt && !is_held(h.aad_len, h.pay_len);
+  endfunction
+
   function automatic void pack_section(input octets_t bytes, input bit [1:0] section, inout out_beats_t beats);
     for (int i = 0; i < bytes.size(); i += 8) begin
       out_beat_t beat = '0;
diff -ru a/tb/tunny_scoreboard.sv b/tb/tunny_scoreboard.sv
--- a/tb/tunny_scoreboard.sv
+++ b/tb/tunny_scoreboard.sv
@@ -59,6 +59,7 @@
       if (!found) begin
         tunny_expectation e = new();
         tunny_oracle::predict(r.header, session.states[i], r.beats, e.beats, e.status, e.length);
+        e.streamed = tunny_oracle::streamed(r.header, session.states[i]);
         e.states.push_back(i);
         r.options.push_back(e);
         r.alive.push_back(1'b1);
@@ -180,7 +181,9 @@
     bit [15:0] id;
     bit [7:0] status;
     bit [31:0] length;
+    bit streamed;
     int alive_states[$];
+    int flag_wrong;
     if (!cpl_valid)
       return;
     if (completion_queue.size() == 0)
@@ -195,12 +198,23 @@
     id = cpl_data[15:0];
     status = cpl_data[23:16];
     length = cpl_data[63:32];
-    if (id != r.id || cpl_data[31:24] != 8'h00)
+    streamed = cpl_data[24];
+    if (id != r.id)
       bench_fail($sformatf("%s: completion %h carries the wrong id", request_text(r), cpl_data));
+    if (cpl_data[31:25] != 7'h00)
+      bench_fail($sformatf("%s: completion %h sets bits 31:25, which must be zero", request_text(r), cpl_data));
+    flag_wrong = -1;
     foreach (r.options[k])
-      if (r.alive[k] && r.options[k].status == status && r.options[k].length == length)
-        foreach (r.options[k].states[i])
-          alive_states.push_back(r.options[k].states[i]);
+      if (r.alive[k] && r.options[k].status == status && r.options[k].length == length) begin
+        if (r.options[k].streamed != streamed)
+          flag_wrong = r.options[k].streamed;
+        else
+          foreach (r.options[k].states[i])
+            alive_states.push_back(r.options[k].states[i]);
+      end
+    if (alive_states.size() == 0 && flag_wrong >= 0)
+      bench_fail($sformatf("%s: completion %h has bit 24 (streamed decrypt) %b, expected %0d", request_text(r),
+                           cpl_data, streamed, flag_wrong));
     if (alive_states.size() == 0) begin
       foreach (r.options[k])
         $display("  expected status %0d length %0d (state %0d, beats %s)", r.options[k].status,
@@ -210,6 +224,9 @@
     if (!r.fields.fault)
       apply_order_rule(r, alive_states);
     r.completed = 1'b1;
+    r.streamed_seen = streamed;
+    if (streamed)
+      streamed_count++;
     void'(completion_queue.pop_front());
     outstanding--;
     completed_count++;
diff -ru a/tb/tunny_tb.sv b/tb/tunny_tb.sv
--- a/tb/tunny_tb.sv
+++ b/tb/tunny_tb.sv
@@ -439,8 +439,9 @@
     quiet_partners();
     cycles(100);
     check_counters();
-    $display("requests %0d completed, %0d ERR, %0d BADMSG, %0d INVSESS, %0d stray acks, peak outstanding %0d",
-             completed_count, error_count, badmsg_count, invsess_count, stray_count, scoreboard.peak_outstanding);
+    $display("requests %0d completed, %0d ERR, %0d BADMSG, %0d INVSESS, %0d stray acks, %0d streamed, peak outstanding %0d",
+             completed_count, error_count, badmsg_count, invsess_count, stray_count, streamed_count,
+             scoreboard.peak_outstanding);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -667,6 +668,7 @@
     drain();
 
     failed_run();
+    streamed_flag_cases();
 
     set_partners(60, 70, 20, 10, 10, 8);
     for (int n = 0; n < 6; n++) begin
@@ -703,6 +705,119 @@
     end
   endtask
 
+  // completion bit 24 for each kind of request
+
+  task automatic flag_case(tunny_request r, string row, bit [7:0] status_expected, bit flag_expected,
+                           inout tunny_request cases[$], inout bit flags[$], input int length_expected = -1);
+    out_beats_t beats;
+    bit [7:0] status;
+    bit [31:0] length;
+    bit flag;
+    tunny_oracle::predict(r.header, sessions[r.session].now(), r.beats, beats, status, length);
+    flag = tunny_oracle::streamed(r.header, sessions[r.session].now());
+    r.label = {r.label, ", ", row};
+    if (status != status_expected || flag != flag_expected)
+      bench_fail($sformatf("%s: the model gives status %0d and bit 24 %b, not %0d and %b", r.label, status, flag,
+                           status_expected, flag_expected));
+    if (length_expected >= 0 && length != 32'(length_expected))
+      bench_fail($sformatf("%s: the model writes %0d bytes, not %0d", r.label, length, length_expected));
+    cases.push_back(r);
+    flags.push_back(flag_expected);
+    send(r);
+  endtask
+
+  // section code 11 at one beat, which cuts the request there
+  function automatic void spoil_beat(tunny_request r, int index);
+    in_beat_t beat = r.beats[index];
+    beat.user = 2'b11;
+    r.beats[index] = beat;
+  endfunction
+
+  function automatic int first_tag_beat(tunny_request r);
+    foreach (r.beats[i])
+      if (r.beats[i].keep != 0 && r.beats[i].user == SECTION_TAG)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic streamed_flag_cases();
+    tunny_request cases[$];
+    bit flags[$];
+    tunny_request r;
+    in_beat_t beat;
+    int invalid = 30;
+    int flagged = 0;
+    set_partners(80, 80, 10, 5, 5, 8);
+
+    // encrypts
+    flag_case(gen.make_request(pool[0], 1'b0, 13, 100), "encrypt", STATUS_OK, 1'b0, cases, flags);
+    flag_case(gen.make_request(pool[1], 1'b0, 13, 8179, 0), "encrypt of streamed size", STATUS_OK, 1'b0, cases,
+              flags);
+
+    // held decrypts, 1024 words
+    flag_case(gen.make_request(pool[2], 1'b1, 13, 8171), "held decrypt, passes", STATUS_OK, 1'b0, cases, flags);
+    flag_case(gen.make_request(pool[0], 1'b1, 13, 8171, 1, 1'b1), "held decrypt, fails", STATUS_BADMSG, 1'b0,
+              cases, flags);
+    flag_case(gen.make_request(pool[1], 1'b1, 20, 300, 1, 1'b0, FAULT_CODE), "held decrypt, cut", STATUS_ERR, 1'b0,
+              cases, flags);
+
+    // streamed decrypts, 1025 words and more
+    flag_case(gen.make_request(pool[1], 1'b1, 13, 8179), "streamed decrypt, passes", STATUS_OK, 1'b1, cases, flags);
+    flag_case(gen.make_request(pool[2], 1'b1, 0, 8193, 1, 1'b1), "streamed decrypt, fails", STATUS_BADMSG, 1'b1,
+              cases, flags);
+    r = gen.make_request(pool[0], 1'b1, 13, 8179, 0);
+    spoil_beat(r, r.beats.size() / 2);
+    flag_case(r, "streamed decrypt, cut in the payload", STATUS_ERR, 1'b1, cases, flags);
+    r = gen.make_request(pool[1], 1'b1, 40, 9000);
+    spoil_beat(r, first_tag_beat(r));
+    flag_case(r, "streamed decrypt, cut at the tag", STATUS_ERR, 1'b1, cases, flags);
+    r = gen.make_request(pool[2], 1'b1, 13, 8179, 0);
+    spoil_beat(r, 0);
+    flag_case(r, "streamed decrypt, cut in the first beat", STATUS_ERR, 1'b1, cases, flags, 0);
+    r = gen.make_request(pool[0], 1'b1, 0, 8200, 0);
+    beat = r.beats[0];
+    beat.keep = '0;
+    beat.last = 1'b1;
+    r.beats = {beat};
+    flag_case(r, "streamed decrypt, in_tlast on an empty first beat", STATUS_ERR, 1'b1, cases, flags, 0);
+
+    // rejected requests
+    flag_case(gen.make_request(pool[1], 1'b1, 13, 8179, 1, 1'b0, FAULT_TAG_OFFSET),
+              "streamed decrypt, header fault", STATUS_ERR, 1'b0, cases, flags);
+    flag_case(gen.make_request(pool[2], 1'b1, 8, 40, 1, 1'b0, FAULT_THREE_BEATS), "held decrypt, header fault",
+              STATUS_ERR, 1'b0, cases, flags);
+    flag_case(gen.make_request(invalid, 1'b1, 13, 8179), "streamed decrypt, INVSESS", STATUS_INVSESS, 1'b0, cases,
+              flags);
+    flag_case(gen.make_request(invalid, 1'b1, 8, 40), "held decrypt, INVSESS", STATUS_INVSESS, 1'b0, cases, flags);
+    flag_case(gen.make_request(invalid, 1'b0, 8, 8200), "encrypt, INVSESS", STATUS_INVSESS, 1'b0, cases, flags);
+    flag_case(gen.make_request(invalid, 1'b1, 0, 8200, 1, 1'b0, FAULT_TAG_OFFSET),
+              "streamed decrypt, header fault and INVSESS", STATUS_ERR, 1'b0, cases, flags);
+
+    // decrypts without AAD or payload
+    flag_case(gen.make_request(pool[0], 1'b1, 0, 0), "decrypt without AAD or payload, passes", STATUS_OK, 1'b0,
+              cases, flags);
+    flag_case(gen.make_request(pool[1], 1'b1, 0, 0, 0, 1'b1), "decrypt without AAD or payload, fails",
+              STATUS_BADMSG, 1'b0, cases, flags);
+
+    // the longest AAD, whose word count takes 14 bits from 65529 bytes
+    flag_case(gen.make_request(pool[2], 1'b1, 65535, 8), "streamed decrypt with 65535 bytes of AAD, passes", STATUS_OK,
+              1'b1, cases, flags);
+    flag_case(gen.make_request(pool[0], 1'b1, 65529, 100, 1, 1'b1), "streamed decrypt with 65529 bytes of AAD, fails",
+              STATUS_BADMSG, 1'b1, cases, flags);
+    flag_case(gen.make_request(pool[1], 1'b1, 65528, 0, 1, 1'b1), "streamed decrypt with 65528 bytes of AAD, fails",
+              STATUS_BADMSG, 1'b1, cases, flags);
+    drain();
+
+    foreach (cases[i]) begin
+      $display("bit 24 %0d: %s", cases[i].streamed_seen, cases[i].label);
+      if (cases[i].streamed_seen != int'(flags[i]))
+        bench_fail($sformatf("%s: completion bit 24 %0d, expected %b", cases[i].label, cases[i].streamed_seen,
+                             flags[i]));
+      flagged += int'(flags[i]);
+    end
+    $display("streamed flag: %0d cases, %0d with bit 24 set", cases.size(), flagged);
+  endtask
+
   // reloads, destroys and requests to the session meanwhile
 
   int seen_old = 0;
diff -ru a/tb/tunny_tb_pkg.sv b/tb/tunny_tb_pkg.sv
--- a/tb/tunny_tb_pkg.sv
+++ b/tb/tunny_tb_pkg.sv
@@ -54,6 +54,7 @@
     out_beats_t beats;
     bit [7:0] status;
     bit [31:0] length;
+    bit streamed;
     int states[$];
   endclass
 
@@ -73,6 +74,7 @@
     bit acked;
     bit ack_withheld;
     bit completed;
+    int streamed_seen = -1;
     int final_state = -1;
     longint in_last_at = -1;
     longint out_last_at = -1;
@@ -142,6 +144,7 @@
   int badmsg_count = 0;
   int invsess_count = 0;
   int stray_count = 0;
+  int streamed_count = 0;
   bit core_in_reset = 1'b1;
 
   // partner behaviour, set by the test program
@@ -457,6 +460,10 @@
                                  output out_beats_t beats, output bit [7:0] status, output bit [31:0] length);
       model_request(header, session, payload, beats, status, length);
     endfunction
+
+    static function bit streamed(input header_beats_t header, input session_t session);
+      return streamed_flag(header, session);
+    endfunction
   endclass
 
   class tunny_apb_command;
