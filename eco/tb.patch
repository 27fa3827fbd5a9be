--- a/tb/salu_model.sv
+++ b/tb/salu_model.sv
@@ -209,6 +209,7 @@
         wide = {1'b0, stored} + {1'b0, a};
         return wide[64] ? '1 : wide[63:0];
       end
+      UPDATE_SUB_SAT: return (stored < a) ? '0 : stored - a;
       default: return stored;
     endcase
   endfunction
--- a/tb/salu_tb.sv
+++ b/tb/salu_tb.sv
@@ -153,6 +153,7 @@
   int seed;
   int error_count;
   longint watchdog_limit;
+  int sub_sat_checked;
   salu_reference model;
 
   // request link bookkeeping
@@ -2679,7 +2680,22 @@
       longint counted;
       int window;
       window = 4000;
-      for (int p = 0; p < 16; p++) load_program(p, stimulus::random_program(SLOTS - (p % 4) / 2, p % 2));
+      // half the programs take the saturating subtract in their first enabled slot, on either outcome
+      for (int p = 0; p < 16; p++) begin
+        program_word_t word;
+        slot_t slot;
+        int first;
+        word = stimulus::random_program(SLOTS - (p % 4) / 2, p % 2);
+        if (p % 2 == 0) begin
+          first = 0;
+          for (int k = SLOTS - 1; k >= 0; k--) if (stimulus::slot_of(word, k).enable) first = k;
+          slot = stimulus::slot_of(word, first);
+          if (p % 4 == 0) slot.true_op = UPDATE_SUB_SAT;
+          else slot.false_op = UPDATE_SUB_SAT;
+          word = stimulus::with_slot(word, first, slot);
+        end
+        load_program(p, word);
+      end
       start_traffic(TRAFFIC_DISTINCT, 100, 0, 16);
       wait_cycles(200);
       window_start = $realtime;
@@ -2698,6 +2714,161 @@
       check_counters();
     endtask
 
+    // sub_sat: the saturating subtract on both outcomes in every array, at its edges and down to
+    // zero; the returned values are checked here as well as against the model
+    static task automatic test_sub_sat();
+      string labels [9] = '{"S = A", "S = A - 1", "S = A + 1", "S = 0", "A = 0", "A = 2^64 - 1",
+                            "S = 2^64 - 1", "S - A drawn", "S - A inverted"};
+      int index;
+      index = 0;
+      for (int g = 0; g < GROUPS; g++) begin
+        for (int outcome = 0; outcome < 2; outcome++) begin
+          program_word_t word;
+          logic [63:0] difference [SLOTS];
+          int slots;
+          string outcome_name;
+          outcome_name = (outcome == 0) ? "true" : "false";
+
+          // the other outcome sets B, the immediate, so that a swapped outcome shows
+          word = '0;
+          slots = 0;
+          for (int k = 0; k < SLOTS && SLOTS * g + k < ARRAYS; k++) begin
+            word = stimulus::with_slot(word, k, stimulus::make_slot(SLOTS * g + k, (outcome == 0) ? COND_TRUE : COND_FALSE,
+                                       (outcome == 0) ? UPDATE_SUB_SAT : UPDATE_SET_B,
+                                       (outcome == 0) ? UPDATE_SET_B : UPDATE_SUB_SAT, 3'(k), 3'(SELECT_IMMEDIATE), 1'b1,
+                                       {$urandom, $urandom}));
+            slots++;
+          end
+          load_program(10, stimulus::set_truth_table(word, 16'hffff));
+
+          // one stored value set by the fill program, then one subtract on the same index
+          foreach (difference[k]) difference[k] = {$urandom, $urandom};
+          foreach (labels[c]) begin
+            operands_t stored;
+            operands_t subtrahend;
+            request_t setter;
+            request_t request;
+            for (int k = 0; k < OPERANDS; k++) begin
+              logic [63:0] s;
+              logic [63:0] a;
+              a = {$urandom, $urandom};
+              s = {$urandom, $urandom};
+              case (c)
+                0: s = a;
+                1: begin
+                  if (a == '0) a = 64'h1;
+                  s = a - 64'h1;
+                end
+                2: begin
+                  if (a == '1) a = '1 - 64'h1;
+                  s = a + 64'h1;
+                end
+                3: begin
+                  if (a == '0) a = 64'h1;
+                  s = '0;
+                end
+                4: a = '0;
+                5: a = '1;
+                6: s = '1;
+                7: begin
+                  a = a & ~difference[k];
+                  s = a + difference[k];
+                end
+                default: begin
+                  a = a & difference[k];
+                  s = a + ~difference[k];
+                end
+              endcase
+              stored[DATA_BITS*k +: DATA_BITS] = s;
+              subtrahend[DATA_BITS*k +: DATA_BITS] = a;
+            end
+            setter = make_request(index, FILL_ENTRY + g, stored);
+            request = make_request(index, 10, subtrahend);
+            send_queue.push_back(setter);
+            send_queue.push_back(request);
+            drain();
+            check_sub_sat(request.tag, labels[c], g, slots, outcome_name, stored, subtrahend);
+            index = (index + 1) % ENTRIES;
+          end
+
+          // repeated subtracts of A that reach zero, exactly in one slot and from A - 1 in another,
+          // and then stay there
+          begin
+            operands_t stored;
+            operands_t subtrahend;
+            request_t setter;
+            request_t requests [$];
+            for (int k = 0; k < OPERANDS; k++) begin
+              logic [63:0] a;
+              logic [63:0] rest;
+              a = ({$urandom, $urandom} >> 4) + 64'h1;
+              case (k)
+                0: rest = '0;
+                1: rest = a - 64'h1;
+                default: rest = {$urandom, $urandom} % a;
+              endcase
+              stored[DATA_BITS*k +: DATA_BITS] = a * 64'(k + 2) + rest;
+              subtrahend[DATA_BITS*k +: DATA_BITS] = a;
+            end
+            setter = make_request(index, FILL_ENTRY + g, stored);
+            send_queue.push_back(setter);
+            for (int n = 0; n < 8; n++) begin
+              requests.push_back(make_request(index, 10, subtrahend));
+              send_queue.push_back(requests[n]);
+            end
+            drain();
+            foreach (requests[n]) begin
+              check_sub_sat(requests[n].tag, $sformatf("decrement %0d", n + 1), g, slots, outcome_name, stored,
+                            subtrahend);
+              for (int k = 0; k < OPERANDS; k++) begin
+                logic [63:0] s;
+                logic [63:0] a;
+                s = stored[DATA_BITS*k +: DATA_BITS];
+                a = subtrahend[DATA_BITS*k +: DATA_BITS];
+                stored[DATA_BITS*k +: DATA_BITS] = (s < a) ? 64'h0 : s - a;
+              end
+            end
+            for (int k = 0; k < slots; k++) begin
+              if (stored[DATA_BITS*k +: DATA_BITS] !== '0) begin
+                fail($sformatf("sub_sat decrements of array %0d did not reach zero", SLOTS * g + k));
+              end
+            end
+            index = (index + 1) % ENTRIES;
+          end
+        end
+      end
+
+      // the count is kept outside the task, since Verilator loses a local that a loop with waits changes
+      note($sformatf("sub_sat: %0d returned values checked", sub_sat_checked));
+      if (sub_sat_checked != 2 * ($size(labels) + 8) * ARRAYS) begin
+        fail($sformatf("sub_sat checked %0d returned values, not %0d", sub_sat_checked, 2 * ($size(labels) + 8) * ARRAYS));
+      end
+    endtask
+
+    static function automatic void check_sub_sat(logic [TAG_BITS-1:0] tag, string label, int group, int slots,
+                                                string outcome_name, operands_t stored, operands_t subtrahend);
+      if (!results.exists(tag)) begin
+        fail($sformatf("sub_sat %s: no result for tag %h", label, tag));
+        return;
+      end
+      if (results[tag].commit !== 1'b1) fail($sformatf("sub_sat %s: commit %b", label, results[tag].commit));
+      for (int k = 0; k < slots; k++) begin
+        logic [63:0] s;
+        logic [63:0] a;
+        logic [63:0] want;
+        logic [63:0] got;
+        s = stored[DATA_BITS*k +: DATA_BITS];
+        a = subtrahend[DATA_BITS*k +: DATA_BITS];
+        want = (s < a) ? 64'h0 : s - a;
+        got = results[tag].value[DATA_BITS*k +: DATA_BITS];
+        if (got !== want) begin
+          fail($sformatf("sub_sat %s, array %0d, %s outcome: S %h A %h returned %h, expected %h", label, SLOTS * group + k,
+                         outcome_name, s, a, got, want));
+        end
+        sub_sat_checked++;
+      end
+    endfunction
+
     // latency: read latency and the write's landing, bounded from the ports for every bank
     static task automatic test_latency();
       int read_worst;
@@ -2794,6 +2965,7 @@
     test_mode = 1'b0;
     scan_in = '0;
     error_count = 0;
+    sub_sat_checked = 0;
     core_monitor = 0;
     core_quiet = 0;
     axi_monitor = 0;
@@ -2846,6 +3018,7 @@
       "axi_reset": sequences::test_axi_reset();
       "workload": sequences::test_workload();
       "latency": sequences::test_latency();
+      "sub_sat": sequences::test_sub_sat();
       "four_state": sequences::test_four_state();
       default: fail($sformatf("no test named %s", test_name));
     endcase
