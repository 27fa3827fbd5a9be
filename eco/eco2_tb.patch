--- a/tb/salu_tb.sv
+++ b/tb/salu_tb.sv
@@ -246,6 +246,7 @@
   longint axi_r_edge;
   int axi_aw_count;
   int commands_done;
+  string cut_access;
 
   // reporting
   function automatic void fail(string message);
@@ -576,7 +577,14 @@
         if (found < 0 && !commands[c].granted && commands[c].aw_edge < e &&
             (commands[c].b_edge < 0 || commands[c].b_edge >= e)) found = c;
       end
-      if (found < 0) begin
+      // the predictor cannot place the grants after a slot taken for an access that was never
+      // handshaken, so it stops until the unit is idle
+      if (found < 0 && cut_access != "") begin
+        fail($sformatf("%s cut before its handshake: the control port took the grant slot at cycle %0d from tag %h",
+                       cut_access, e, waiting[pick].tag));
+        predict_reset(0);
+        return;
+      end else if (found < 0) begin
         fail($sformatf("no grant at cycle %0d while tag %h waited unblocked", e, waiting[pick].tag));
       end else begin
         commands[found].granted = 1;
@@ -1071,6 +1079,130 @@
       s_axi_rready = 1'b0;
     endtask
 
+    // An access that the port takes, after which the master is reset with the port before the
+    // next edge, so the readies meet valids at 0 there and no handshake takes place. The reset is
+    // held for 20 cycles, and neither response may be raised until 10 cycles after its release.
+    static task automatic cut_before_handshake(logic [15:0] address, logic [31:0] data, bit read);
+      int waited;
+      bit taken;
+      bit bvalid_seen;
+      bit rvalid_seen;
+      longint first_seen;
+      axi_wait_drive();
+      if (read) begin
+        s_axi_arvalid = 1'b1;
+        s_axi_araddr = address;
+        s_axi_rready = 1'b1;
+      end else begin
+        s_axi_awvalid = 1'b1;
+        s_axi_awaddr = address;
+        s_axi_wvalid = 1'b1;
+        s_axi_wdata = data;
+        s_axi_wstrb = 4'hf;
+        s_axi_bready = 1'b1;
+      end
+      waited = 0;
+      do begin
+        axi_wait_drive();
+        waited++;
+        taken = read ? s_axi_arready === 1'b1 : s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
+      end while (!taken && waited < 50);
+      if (!taken) fail($sformatf("%s not taken by the idle port", cut_access));
+
+      axi_reset_assert();
+      bvalid_seen = 0;
+      rvalid_seen = 0;
+      first_seen = -1;
+      for (int n = 0; n < 15; n++) begin
+        if (n == 10) begin
+          axi_wait_drive();
+          axi_reset_release();
+        end
+        axi_wait_sample();
+        if (first_seen < 0 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) first_seen = cycle;
+        bvalid_seen = bvalid_seen | (s_axi_bvalid === 1'b1);
+        rvalid_seen = rvalid_seen | (s_axi_rvalid === 1'b1);
+      end
+      if (first_seen >= 0) begin
+        fail($sformatf("%s cut before its handshake was answered: bvalid %b and rvalid %b, first at cycle %0d",
+                       cut_access, bvalid_seen, rvalid_seen, first_seen));
+      end
+    endtask
+
+    // requests with each program of entries at index, right after a cut access and again once the
+    // core is idle. Any traffic runs on well past the wait after which a control command takes a
+    // grant slot, so that the predictor sees such a slot.
+    static task automatic requests_after_cut(int index, int entries [$], output logic [TAG_BITS-1:0] early [$],
+                                             output logic [TAG_BITS-1:0] late [$]);
+      foreach (entries[i]) early.push_back(send_tagged(index, entries[i]));
+      wait_cycles(2 * CONTROL_WAIT_LIMIT);
+      drain();
+      wait_core_idle();
+      foreach (entries[i]) late.push_back(send_tagged(index, entries[i]));
+      drain();
+    endtask
+
+    static function automatic logic [TAG_BITS-1:0] send_tagged(int index, int entry);
+      request_t request;
+      request = make_request(index, entry, stimulus::random_operands());
+      send_queue.push_back(request);
+      return request.tag;
+    endfunction
+
+    // STATUS bit 0 is 1 while the core owns a command
+    static task automatic wait_core_idle();
+      logic [31:0] status;
+      int reads;
+      reads = 0;
+      do begin
+        control_read(ADDRESS_STATUS, status);
+        reads++;
+      end while (status[0] !== 1'b0 && reads < 400);
+      if (status[0] !== 1'b0) fail("core still busy with a command after 400 reads of STATUS");
+    endtask
+
+    // every array at index against the model, one read request per group
+    static function automatic void judge_arrays(string when, int index, logic [TAG_BITS-1:0] tags [$]);
+      int changed;
+      int first;
+      logic [63:0] seen;
+      changed = 0;
+      first = -1;
+      for (int a = 0; a < ARRAYS; a++) begin
+        logic [63:0] value;
+        if (!results.exists(tags[a / SLOTS])) continue;
+        value = results[tags[a / SLOTS]].value[DATA_BITS * (a % SLOTS) +: DATA_BITS];
+        if (value !== model.read_entry(a, index)) begin
+          changed++;
+          if (first < 0) begin
+            first = a;
+            seen = value;
+          end
+        end
+      end
+      if (changed == 1) begin
+        fail($sformatf("%s cut before its handshake: array %0d index %0d holds %h %s, expected %h", cut_access, first,
+                       index, seen, when, model.read_entry(first, index)));
+      end else if (changed > 1) begin
+        fail($sformatf("%s cut before its handshake: %0d arrays changed at index %0d %s, array %0d holds %h, expected %h",
+                       cut_access, changed, index, when, first, seen, model.read_entry(first, index)));
+      end
+    endfunction
+
+    // a read-only program against the model's copy
+    static function automatic void judge_program(string when, int entry, logic [TAG_BITS-1:0] tag);
+      result_t seen;
+      outcome_t expected;
+      if (!results.exists(tag)) return;
+      seen = results[tag];
+      expected = model.execute(seen.request.index, entry, seen.request.operands, 0);
+      if (seen.value !== expected.value || seen.commit !== expected.commit) begin
+        fail($sformatf("%s cut before its handshake: program %0d on index %0d returned %h commit %b %s, expected %h commit %b",
+                       cut_access, entry, seen.request.index, seen.value[DATA_BITS-1:0], seen.commit, when,
+                       expected.value[DATA_BITS-1:0], expected.commit));
+      end
+    endfunction
+
     // the master holds bready and rready low for hold_cycles control cycles. Each response must stay
     // unchanged until its ready, and a read raised beside the write must wait for the write's
     // response handshake.
@@ -2671,6 +2803,85 @@
         array_read(5, 7);
       end
       readback(0, 32);
+
+      // The port takes each access below, and the master is reset with the port before the
+      // handshake edge. Nothing may act or answer. The writes run once with the unit idle, where
+      // a command would be granted at once, and once at full load, where it would take a grant
+      // slot that no request or handshaken command explains.
+      note("control reset between taking an access and its handshake");
+      begin
+        int index;
+        int reads [$];
+        int program_entry;
+        program_word_t word;
+        logic [TAG_BITS-1:0] early [$];
+        logic [TAG_BITS-1:0] late [$];
+        index = 'h142;
+        program_entry = 8;
+        for (int g = 0; g < GROUPS; g++) reads.push_back(READ_ENTRY + g);
+        for (int i = 0; i < 3; i++) reserve(index + i);
+        fill(index, 3);
+
+        for (int load = 0; load < 2; load++) begin
+          string suffix;
+          suffix = (load == 0) ? "" : " at full load";
+
+          cut_access = {"write of 2 to ARRAY_CMD", suffix};
+          note(cut_access);
+          array_write(6, index, '0);
+          set_array_address(6, index);
+          control_write(ADDRESS_ARRAY_WDATA_LO, 32'ha552_0da1);
+          control_write(ADDRESS_ARRAY_WDATA_HI, 32'h1f5e_4fee);
+          if (load == 1) start_traffic(TRAFFIC_DISTINCT, 100, 0, 6);
+          cut_before_handshake(ADDRESS_ARRAY_CMD, COMMAND_WRITE, 0);
+          requests_after_cut(index, reads, early, late);
+          judge_arrays("10 cycles after the release", index, early);
+          judge_arrays("once the core is idle", index, late);
+
+          // the entry reads array 3 and commits, the staged program reads the last array and aborts
+          cut_access = {"write to PROG_WRITE", suffix};
+          note(cut_access);
+          word = '0;
+          word = stimulus::with_slot(word, 0, stimulus::make_slot(3, COND_TRUE, UPDATE_KEEP, UPDATE_KEEP, 3'd0, 3'd0, 1'b0, '0));
+          load_program(program_entry, stimulus::set_truth_table(word, 16'hffff));
+          word = '0;
+          word = stimulus::with_slot(word, 0, stimulus::make_slot(ARRAYS - 1, COND_TRUE, UPDATE_KEEP, UPDATE_KEEP, 3'd0, 3'd0,
+                                                                  1'b0, '0));
+          write_stage(stimulus::set_truth_table(word, 16'h0000));
+          control_write(ADDRESS_PROG_INDEX, 32'(program_entry));
+          if (load == 1) start_traffic(TRAFFIC_DISTINCT, 100, 0, 6);
+          cut_before_handshake(ADDRESS_PROG_WRITE, $urandom, 0);
+          requests_after_cut(index + 1, '{program_entry}, early, late);
+          judge_program("10 cycles after the release", program_entry, early[0]);
+          judge_program("once the core is idle", program_entry, late[0]);
+        end
+
+        cut_access = "read of ID";
+        note(cut_access);
+        start_traffic(TRAFFIC_DISTINCT, 100, 0, 6);
+        cut_before_handshake(ADDRESS_ID, 32'h0, 1);
+        wait_cycles(2 * CONTROL_WAIT_LIMIT);
+        drain();
+        expect_register(ADDRESS_ID, ID_VALUE);
+
+        cut_access = "write to ARRAY_WDATA_LO";
+        note(cut_access);
+        cut_before_handshake(ADDRESS_ARRAY_WDATA_LO, $urandom, 0);
+        expect_register(ADDRESS_ARRAY_WDATA_LO, 32'h0);
+
+        // at full load only, so that a clear that acted is reported by the predictor before the
+        // reads that follow reach the error limit
+        cut_access = "write to CLEAR at full load";
+        note(cut_access);
+        start_traffic(TRAFFIC_DISTINCT, 100, 0, 6);
+        cut_before_handshake(ADDRESS_CLEAR, $urandom, 0);
+        requests_after_cut(index + 2, reads, early, late);
+        judge_arrays("10 cycles after the release", index + 2, early);
+        judge_arrays("once the core is idle", index + 2, late);
+
+        cut_access = "";
+        for (int i = 0; i < 3; i++) reserved[index + i] = 0;
+      end
     endtask
 
     // workload: one request a cycle with indices distinct from every index in flight
@@ -2987,6 +3198,7 @@
     results_checked = 0;
     expected_lock_wait = 0;
     commands_done = 0;
+    cut_access = "";
     axi_aw_count = 0;
     distinct_next = 0;
     foreach (credit_stamp[i]) credit_stamp[i] = -1;
