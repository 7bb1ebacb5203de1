--- a/tb/nms_tb.sv
+++ b/tb/nms_tb.sv
@@ -30,7 +30,7 @@
   localparam bit [15:0] RESET_THRESH = 16'h0000;
   localparam bit [7:0] RESET_DECAY = 8'h20;
   localparam bit [9:0] RESET_LIMIT = 10'h100;
-  localparam bit [31:0] ID_WORD = 32'h4E4D_0000 | NUM_TILES;
+  localparam bit [31:0] ID_WORD = 32'h4E4D_0100 | NUM_TILES;   // metal revision 1
 
   // PORTS
   logic clk;
@@ -217,6 +217,83 @@
     fail($sformatf("LIST_STATUS read %08x, expected one of:%s", word, allowed));
   endfunction
 
+  // OVERFLOW SEEN
+  // Every state of STATUS[3] that the reads so far allow, each as the
+  // history entry that LIST_STATUS last took and the bit (entry x 2 + bit).
+  // Between two reads LIST_STATUS may take any later entry that has ended,
+  // and must have moved to or past every entry that is due. A taken word
+  // with bit 31 set sets the bit, a skipped one does not.
+  bit overflow_states[int];
+
+  function automatic void overflow_start(int entry);
+    overflow_states.delete();
+    overflow_states[entry * 2] = 1;
+  endfunction
+
+  // States after the words taken before `at`, with the bit before a read
+  function automatic void overflow_reach(real at, ref bit reach[int]);
+    int due;
+    int entry;
+    bit seen;
+    bit low;
+    bit high;
+
+    due = -1;
+    foreach (history_due[i])
+      if (history_due[i] <= at)
+        due = i;
+    foreach (overflow_states[key]) begin
+      entry = key / 2;
+      seen = key[0];
+      high = seen;
+      for (int taken = entry; taken < history_word.size(); taken++) begin
+        if (taken > entry && history_order[taken] >= at)
+          continue;
+        low = seen | (taken > entry && history_word[taken][31]);
+        if (taken >= due) begin
+          reach[taken * 2 + low] = 1;
+          if (high && !low)
+            reach[taken * 2 + 1] = 1;
+        end
+        if (taken > entry)
+          high |= history_word[taken][31];
+      end
+    end
+  endfunction
+
+  // A STATUS read returns the bit and clears it
+  function automatic void overflow_status_check(bit value, real done_time);
+    bit reach[int];
+    bit next[int];
+
+    if (overflow_states.size() == 0 || presetn_window(done_time))
+      return;
+    overflow_reach(done_time, reach);
+    foreach (reach[key])
+      if (key[0] == value)
+        next[key - key[0]] = 1;
+    if (next.size() == 0) begin
+      fail($sformatf("STATUS overflow seen read %b, expected %b", value, !value));
+      foreach (reach[key])
+        next[key - key[0]] = 1;
+    end
+    overflow_states = next;
+  endfunction
+
+  // A LIST_STATUS read narrows the states to the entries that hold its word
+  function automatic void overflow_follow(bit [31:0] word, real done_time);
+    bit reach[int];
+    bit next[int];
+
+    if (overflow_states.size() == 0 || presetn_window(done_time))
+      return;
+    overflow_reach(done_time, reach);
+    foreach (reach[key])
+      if (history_word[key / 2] == word)
+        next[key] = 1;
+    overflow_states = next.size() != 0 ? next : reach;
+  endfunction
+
   // STREAM STATE
   nms_job send_queue[$];
   nms_job current;
@@ -592,6 +669,7 @@
   int presetn_busy_segment;
   int presetn_configured_segment;
   real last_write_time;
+  real pclk_edge_time;
   bit poll_on;
 
   function automatic bit [31:0] reg_mask(int index);
@@ -627,8 +705,9 @@
         if (transfer.rdata !== reg_model[index] && !(presetn_window(transfer.done_time) && transfer.rdata === saved_model[index]))
           fail($sformatf("register %03x read %08x, expected %08x", transfer.addr, transfer.rdata, reg_model[index]));
       3: begin
-        if (transfer.rdata[31:3] != 0)
+        if (transfer.rdata[31:4] != 0)
           fail($sformatf("STATUS read %08x, unused bits set", transfer.rdata));
+        overflow_status_check(transfer.rdata[3], transfer.done_time);
         // The synchronizer shows a level from two to four pclk cycles before
         busy = segment_expect(0, transfer.done_time - 4.5 * PCLK_NS, transfer.done_time - 0.5 * PCLK_NS, 0);
         configured = segment_expect(1, transfer.done_time - 4.5 * PCLK_NS, transfer.done_time - 0.5 * PCLK_NS, UNKNOWN);
@@ -641,6 +720,7 @@
         if (transfer.rdata[30:26] != 0)
           fail($sformatf("LIST_STATUS read %08x, unused bits set", transfer.rdata));
         list_status_check(transfer.rdata, transfer.done_time);
+        overflow_follow(transfer.rdata, transfer.done_time);
       end
       5:
         if (transfer.rdata !== ID_WORD)
@@ -715,6 +795,7 @@
       #(PCLK_NS * 0.4);
       apb_sample();
       @(posedge pclk);
+      pclk_edge_time = $realtime;
       apb_edge();
     end
   endtask
@@ -795,6 +876,7 @@
     history_kind.insert(position, APB_CLEARED);
     history_floor = position;
     history_last = position - 1;
+    overflow_start(position);
 
     presetn_busy_segment = segment_add(0, presetn_fall_time, FOREVER_NS, UNKNOWN);
     presetn_configured_segment = segment_add(1, presetn_fall_time, FOREVER_NS, UNKNOWN);
@@ -1256,6 +1338,175 @@
     check_status(job);
   endtask
 
+  // OVERFLOW RUN
+  // The vector file, then the overflow seen bit of STATUS
+  task automatic test_overflow();
+    nms_list list;
+    nms_list quick;
+    nms_job job;
+    bit [31:0] data;
+    int unsigned lengths[$];
+
+    load("list_overflow");
+    list = null;
+    foreach (lists[i])
+      if (lists[i].overflow && list == null)
+        list = lists[i];
+    watchdog_ns = 3000000.0;
+    foreach (lists[i])
+      watchdog_ns += list_cycles(lists[i]) * clk_ns * 2.0;
+    if (list != null)
+      watchdog_ns += list_cycles(list) * clk_ns * 20.0;
+    start_up();
+    poll_on = 1;
+    run_lists_checked();
+    if (list == null) begin
+      fail("list_overflow has no list with overflow");
+      return;
+    end
+    poll_on = 0;
+    apb_idle();
+    reg_read(ADDR_STATUS, data);
+
+    // Set by the word, read once
+    configure(list.thresh, list.decay, list.limit);
+    settle();
+    job = send(list, 0);
+    wait_end(job);
+    check_status(job);
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b1)
+      fail("overflow seen clear after a word with overflow");
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail("overflow seen still set after a read of STATUS");
+
+    // Held across lists without overflow
+    job = send(list, 0);
+    wait_end(job);
+    check_status(job);
+    for (int i = 0; i < 2; i++) begin
+      job = send(single_box(list.limit, list.thresh), 0);
+      wait_end(job);
+      check_status(job);
+    end
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b1)
+      fail("overflow seen not held across two lists without overflow");
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail("overflow seen still set after a read of STATUS");
+
+    // Set in the access phase of a read
+    // For a given phase of the list end to pclk the capture comes a fixed
+    // number of pclk edges later, so one of the two parities of back-to-back
+    // reads has an access phase on it. That number steps once inside a pclk
+    // cycle, so at least two of three phase windows a third of a cycle apart
+    // hold it for both of their runs.
+    quick = limited_list(list, 1);
+    configure(quick.thresh, quick.decay, quick.limit);
+    settle();
+    for (int step = 0; step < 6; step++)
+      overflow_landing(quick, 0.5 + (step / 2) * PCLK_NS / 3.0, step % 2);
+
+    // rst_n alone leaves the bit
+    lengths = '{9, 70};
+    foreach (lengths[i]) begin
+      job = send(quick, 0);
+      wait_end(job);
+      check_status(job);
+      rst_pulse(lengths[i], null);
+      waiting_for = "s_axis_tready after rst_n";
+      wait_ready();
+      repeat (10) @(posedge pclk);
+      reg_read(ADDR_STATUS, data);
+      if (data[3] !== 1'b1)
+        fail($sformatf("overflow seen cleared by rst_n of %0d cycles", lengths[i]));
+    end
+
+    // presetn clears it
+    // The word is left to settle first, so that the history holds nothing
+    // in flight that could set the bit again after the reset.
+    job = send(quick, 0);
+    wait_end(job);
+    check_status(job);
+    wait_time(cycle_time(job.end_cycle) + STALE_NS);
+    apb_idle();
+    presetn_assert();
+    repeat (4) @(posedge pclk);
+    @(negedge pclk);
+    presetn_release();
+    programmed_thresh = RESET_THRESH;
+    programmed_decay = RESET_DECAY;
+    programmed_limit = RESET_LIMIT;
+    reg_read(ADDR_STATUS, data);
+    if (data[3] !== 1'b0)
+      fail("overflow seen still set after presetn");
+  endtask
+
+  // One word with overflow lands under back-to-back STATUS reads. Its list
+  // ends `phase` ns into a pclk cycle, and the reads complete at every other
+  // pclk edge, starting `parity` edges after the first one that follows the
+  // end. Exactly one read may return the bit.
+  task automatic overflow_landing(nms_list list, real phase, int parity);
+    nms_job job;
+    real end_time;
+    real offset;
+    real first_read;
+    int unsigned last_cycle;
+    apb_transfer reads[$];
+    apb_transfer transfer;
+    int unsigned ones;
+
+    job = send(list, 1);
+    waiting_for = {"held tlast beat of ", list.name};
+    while (!(current == job && beat_index == list.beats.size() - 1))
+      @(posedge clk);
+
+    // Let the tlast beat go where the list ends in the phase window
+    forever begin
+      @(posedge clk);
+      #(clk_ns / 8.0);
+      last_cycle = cycle + 1;
+      end_time = cycle_time(last_cycle + RANK0 + list.count * ROUND);
+      offset = end_time - pclk_edge_time;
+      offset -= PCLK_NS * $rtoi(offset / PCLK_NS);
+      if (offset >= phase && offset < phase + clk_ns)
+        break;
+    end
+    job.hold_last = 0;
+    while (!job.last_done)
+      @(posedge clk);
+    if (job.last_cycle != last_cycle)
+      fail($sformatf("tlast beat of %s taken at cycle %0d, offered for %0d, so the phase sweep is off", list.name, job.last_cycle, last_cycle));
+
+    first_read = end_time + PCLK_NS - offset + (parity - 4) * PCLK_NS;
+    if (first_read - 1.8 * PCLK_NS < $realtime)
+      fail("no time to line up the STATUS reads");
+    wait_time(first_read - 1.8 * PCLK_NS);
+    for (int i = 0; i < 18; i++) begin
+      transfer = new();
+      transfer.write = 0;
+      transfer.addr = ADDR_STATUS;
+      reads.push_back(transfer);
+      apb_queue.push_back(transfer);
+      apb_issued++;
+    end
+    waiting_for = "STATUS reads over the overflow word";
+    wait (apb_completed == apb_issued);
+
+    ones = 0;
+    foreach (reads[i]) begin
+      ones += reads[i].rdata[3];
+      if (reads[i].done_time < first_read + 2 * i * PCLK_NS - 0.01 || reads[i].done_time > first_read + 2 * i * PCLK_NS + 0.01)
+        fail($sformatf("STATUS read %0d done at %0.3f ns, not back to back", i, reads[i].done_time));
+    end
+    if (ones != 1)
+      fail($sformatf("the overflow word of %s was reported by %0d reads", list.name, ones));
+    wait_end(job);
+    check_status(job);
+  endtask
+
   // CORE RESET RUN
   task automatic test_reset_core();
     nms_list list;
@@ -1681,7 +1932,7 @@
       "basic": test_file("list_basic");
       "full": test_file("list_full");
       "edge": test_file("list_edge");
-      "overflow": test_file("list_overflow");
+      "overflow": test_overflow();
       "limit": test_file("list_limit");
       "geometry": test_file("list_geometry");
       "apb": test_apb();
