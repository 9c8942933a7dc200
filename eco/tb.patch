--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -18,6 +18,12 @@
     return value ? T1 : T0;
   endfunction
 
+  function automatic tri_t tri_not(tri_t a);
+    if (a == T0) return T1;
+    if (a == T1) return T0;
+    return TX;
+  endfunction
+
   // register map
   localparam logic [11:0] ADDR_CTRL        = 12'h000;
   localparam logic [11:0] ADDR_STATUS      = 12'h004;
@@ -291,6 +297,7 @@
   localparam int LEVEL_INJECT = 1;
   localparam int LEVEL_PARITY = 2;
   localparam int LEVEL_CORE_RESET = 3;
+  localparam int LEVEL_MARKS_OFF = 4;
 
   typedef struct {
     int   kind;
@@ -301,7 +308,7 @@
   } change_t;
 
   change_t changes[$];
-  tri_t    level_base[4];
+  tri_t    level_base[5];
   int      change_id;
 
   function automatic int add_change(int kind, real t_lo, real t_hi, tri_t value, bit race);
@@ -349,8 +356,8 @@
   // old changes fold into the base value, but core reset changes stay longer because a
   // request's error check looks back to the start of its data phase
   function automatic void prune_changes(real now);
-    bit kept [4];
-    kept = '{0, 0, 0, 0};
+    bit kept [5];
+    kept = '{0, 0, 0, 0, 0};
     for (int index = 0; index < changes.size(); index++) begin
       int  kind;
       real horizon;
@@ -449,6 +456,7 @@
   bit          fetch_from_probe;
   probe_t      probes[$];
   logic [1:0]  probe_results[$];
+  int          probe_edges[$];
   bit          follow_fill_done;
   int          fetches_taken;
   logic [9:0]  valid_lines[$];
@@ -518,6 +526,7 @@
 
   bit          rst_prev;
   real         core_reset_end_time;
+  int          core_release_edge;
 
   // what the ports did at each edge, kept while a test asks for it
   typedef struct {
@@ -572,6 +581,10 @@
     return level_over(LEVEL_INJECT, core_time(edge_index), core_time(edge_index));
   endfunction
 
+  function automatic tri_t marks_off_at(int edge_index);
+    return level_over(LEVEL_MARKS_OFF, core_time(edge_index), core_time(edge_index));
+  endfunction
+
   function automatic void forget_line_words(logic [9:0] line);
     for (int bank = 0; bank < 4; bank++) sram_known[bank][line] = '0;
   endfunction
@@ -634,8 +647,11 @@
     logic [1:0] chunk;
     logic [9:0] line;
     tri_t       enable;
+    tri_t       shown;
     item = fetches[which];
     enable = enable_at(item.accepted + 2);
+    // marks_off hides the marks and leaves the parity check as it is
+    shown = tri_and(enable, tri_not(marks_off_at(item.accepted + 2)));
     for (int part = 0; part < 2; part++) begin
       tri_t parity;
       chunk = item.addr[5:4] + part[1:0];
@@ -643,7 +659,7 @@
       item.word[part] = sram_word[chunk][line];
       item.known[part] = sram_known[chunk][line];
       parity = &item.known[part] ? tri_of(parity_good(item.word[part])) : TX;
-      item.valid[part] = tri_and(tri_and(line_state[line], enable), parity);
+      item.valid[part] = tri_and(tri_and(line_state[line], shown), parity);
       // sticky parity error
       if (line_state[line] != T0 && parity != T1) begin
         tri_t raised;
@@ -793,6 +809,7 @@
 
   function automatic void core_reset_ends(int edge_index);
     core_reset_end_time = core_time(edge_index);
+    core_release_edge = edge_index;
     void'(add_change(LEVEL_CORE_RESET, core_time(edge_index - 1), core_time(edge_index + 1) + 4.0 * hperiod_ns, T0, 0));
   endfunction
 
@@ -842,7 +859,10 @@
       check_marks(edge_index, due_fetch);
       check_watch(due_fetch);
       if (due_fetch.at_fill_done) at_fill_done_checks++;
-      if (due_fetch.probe) probe_results.push_back(mark_chunk_valid);
+      if (due_fetch.probe) begin
+        probe_results.push_back(mark_chunk_valid);
+        probe_edges.push_back(due_fetch.accepted);
+      end
     end
     change_ok = mark_valid === 1'b1 || reset_low || !rst_prev;
     if (marks_seen && !change_ok) begin
@@ -1175,6 +1195,7 @@
 
   logic        ctrl_enable;
   logic        ctrl_inject;
+  logic        ctrl_marks_off;
   bit          ctrl_known;
   logic [11:0] dbg_sel;
   logic [11:0] dbg_sel_other;
@@ -1192,6 +1213,7 @@
   int          dp_request;
   int          dp_debug_id;
   int          dp_change_ids[$];
+  int          dp_marks_off_id;
   int          dp_sweep;
   int          dp_enable_sweep;
   int          enable_sweep;
@@ -1203,6 +1225,9 @@
   bit          hrst_prev;
   int          fabric_release_edge;
   real         fabric_release_time;
+  real         fabric_reset_time;
+  real         ctrl_write_start;
+  real         ctrl_write_end;
   real         last_request_end;
   logic [31:0] held_hrdata;
   bit          hrdata_seen;
@@ -1227,6 +1252,12 @@
     ctrl_inject = value;
   endfunction
 
+  function automatic void set_marks_off(logic value, real t_lo, real t_hi, output int id);
+    id = 0;
+    if (value != ctrl_marks_off || !ctrl_known) id = add_change(LEVEL_MARKS_OFF, t_lo, t_hi, tri_of(value), 0);
+    ctrl_marks_off = value;
+  endfunction
+
   function automatic int find_debug(int id);
     for (int index = 0; index < debug_reqs.size(); index++)
       if (debug_reqs[index].id == id) return index;
@@ -1244,7 +1275,7 @@
     t1 = fabric_time(edge_index) - hperiod_ns;
     t2 = fabric_time(edge_index + 1);
     case (address)
-      ADDR_CTRL: value = {29'b0, ctrl_inject, 1'b0, ctrl_enable};
+      ADDR_CTRL: value = {28'b0, ctrl_marks_off, ctrl_inject, 1'b0, ctrl_enable};
       ADDR_STATUS: begin
         bit_value = level_over(LEVEL_CORE_RESET, t1, t2);
         value[0] = bit_value == T1;
@@ -1287,6 +1318,7 @@
     dp_sweep = 0;
     dp_enable_sweep = 0;
     dp_debug_id = 0;
+    dp_marks_off_id = 0;
     if (dp_addr == ADDR_CTRL) begin
       dp_request = REQ_INVALIDATE;
       set_enable(data[0], t_start, NEVER, id);
@@ -1294,6 +1326,7 @@
       dp_enable_sweep = enable_sweep;
       set_inject(data[2], t_start, NEVER, id);
       if (id != 0) dp_change_ids.push_back(id);
+      set_marks_off(data[3], t_start, NEVER, dp_marks_off_id);
       dp_sweep = add_sweep(t_start, NEVER);
     end else if (dp_addr == ADDR_STATUS) begin
       dp_request = REQ_CLEAR;
@@ -1328,6 +1361,9 @@
     case (dp_request)
       REQ_INVALIDATE: begin
         foreach (dp_change_ids[item]) close_change(dp_change_ids[item], now + 6.0 * period_ns, 0);
+        close_change(dp_marks_off_id, now + 5.0 * period_ns, 0);
+        ctrl_write_start = fabric_time(dp_start);
+        ctrl_write_end = now;
         close_sweep(dp_enable_sweep, now + 6.0 * period_ns);
         close_sweep(dp_sweep, outcome == 0 ? now : now + 10.0 * period_ns);
       end
@@ -1368,10 +1404,15 @@
     real now;
     now = fabric_time(edge_index);
     if (dp_kind == DP_REQUEST || dp_kind == DP_REQUEST_ERROR2) end_request(edge_index, 2);
+    // a CTRL write cut here may already have set marks_off
+    if (hrst_prev && dp_kind == DP_WRITE_WAIT && dp_addr == ADDR_CTRL)
+      close_change(dp_marks_off_id, now + 5.0 * period_ns, 0);
     dp_kind = DP_NONE;
     if (hrst_prev) begin
+      fabric_reset_time = now;
       set_enable(1'b1, now, now + 6.0 * period_ns, id);
       set_inject(1'b0, now, now + 6.0 * period_ns, id);
+      set_marks_off(1'b0, now, now + 5.0 * period_ns, id);
       ctrl_known = 1;
     end
     dbg_sel = '0;
@@ -1409,6 +1450,9 @@
     if (dp_addr == ADDR_CTRL) begin
       set_enable(hwdata_phase[0], fabric_time(dp_start), now + 6.0 * period_ns, id);
       set_inject(hwdata_phase[2], fabric_time(dp_start), now + 6.0 * period_ns, id);
+      close_change(dp_marks_off_id, now + 5.0 * period_ns, 0);
+      ctrl_write_start = fabric_time(dp_start);
+      ctrl_write_end = now;
     end
   endfunction
 
@@ -1460,6 +1504,9 @@
           start_request(edge_index, hwdata);
         end else if (dp_addr == ADDR_CTRL || dp_addr == ADDR_STATUS) begin
           dp_kind = DP_WRITE_WAIT;
+          // the register can take the data at this edge, ahead of the end of the data phase
+          dp_marks_off_id = 0;
+          if (dp_addr == ADDR_CTRL) set_marks_off(hwdata[3], fabric_time(dp_start), NEVER, dp_marks_off_id);
         end else begin
           dp_kind = DP_WRITE_PLAIN;
         end
@@ -1993,6 +2040,93 @@
     if (dp_kind != DP_REQUEST) fail("the request's data phase did not start");
   endtask
 
+  // request streams across a change of marks_off
+
+  task automatic probe_stream(logic [9:0] lines[$], int count);
+    probe_results.delete();
+    probe_edges.delete();
+    for (int item = 0; item < count; item++)
+      probes.push_back('{line: lines[item % lines.size()], next_line: lines[(item + 1) % lines.size()],
+                         addr: rand64() & 48'hFFFF_FFFF_FFFF});
+  endtask
+
+  task automatic probe_stream_end();
+    while (probes.size() > 0) @(core_step);
+    core_cycles(FETCH_LATENCY + 2);
+  endtask
+
+  // a request whose edge 2 comes before the change shows the old chunks and one after the five-cycle
+  // window the new ones, and inside the window either, but never the old ones again once the new were seen
+  function automatic void check_crossing(string where, real t_start, real t_end, logic [1:0] old_chunks,
+                                         logic [1:0] new_chunks);
+    int  counts [3];
+    bit  changed;
+    real settled;
+    real first_new;
+    counts = '{0, 0, 0};
+    changed = 0;
+    settled = t_end + 5.0 * period_ns;
+    first_new = NEVER;
+    foreach (probe_results[item]) begin
+      real        moment;
+      logic [1:0] seen;
+      moment = core_time(probe_edges[item] + 2);
+      seen = probe_results[item];
+      check_count++;
+      if (moment < t_start) begin
+        counts[0]++;
+        if (seen !== old_chunks)
+          fail($sformatf("%s: request of edge %0d shows chunks %b before the change, expected %b", where,
+                         probe_edges[item], seen, old_chunks));
+      end else if (moment > settled) begin
+        counts[2]++;
+        if (seen !== new_chunks)
+          fail($sformatf("%s: request of edge %0d shows chunks %b after the window, expected %b", where,
+                         probe_edges[item], seen, new_chunks));
+      end else begin
+        counts[1]++;
+        if (seen !== old_chunks && seen !== new_chunks)
+          fail($sformatf("%s: request of edge %0d shows chunks %b inside the window", where, probe_edges[item], seen));
+        else if (changed && seen === old_chunks && old_chunks !== new_chunks)
+          fail($sformatf("%s: request of edge %0d went back to chunks %b", where, probe_edges[item], seen));
+        if (seen === new_chunks && old_chunks !== new_chunks && !changed) begin
+          first_new = moment;
+          changed = 1;
+        end
+      end
+    end
+    check_count++;
+    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
+      fail($sformatf("%s: %0d requests before the change, %0d inside its window and %0d after", where, counts[0],
+                     counts[1], counts[2]));
+    $display("%s: %0d requests before, %0d inside the window, %0d after", where, counts[0], counts[1], counts[2]);
+    if (first_new < NEVER) $display("%s: first new value at an edge 2 %0.2f ns after the change ended", where, first_new - t_end);
+  endfunction
+
+  task automatic ctrl_write_across(logic [9:0] lines[$], logic [31:0] value, logic [1:0] old_chunks,
+                                   logic [1:0] new_chunks);
+    probe_stream(lines, 64);
+    core_cycles(12);
+    reg_write(ADDR_CTRL, value);
+    probe_stream_end();
+    check_crossing($sformatf("CTRL write of %h", value), ctrl_write_start, ctrl_write_end, old_chunks, new_chunks);
+  endtask
+
+  task automatic fabric_reset_across(logic [9:0] lines[$], int length, logic [1:0] old_chunks,
+                                     logic [1:0] new_chunks);
+    probe_stream(lines, 64);
+    core_cycles(12);
+    fabric_reset(length);
+    probe_stream_end();
+    check_crossing($sformatf("%0d-cycle fabric reset", length), fabric_reset_time, fabric_reset_time, old_chunks,
+                   new_chunks);
+  endtask
+
+  task automatic fill_some(logic [9:0] lines[$], int indexes[$], int first, int count);
+    for (int item = first; item < first + count; item++) fill_one(lines[item], indexes[item]);
+    wait_fills_idle();
+  endtask
+
   // tests
 
   // saturated fills, a fill-free fetch stream, then mixed traffic
@@ -2388,6 +2522,35 @@
     test_mode = 1'b0;
     background_stop = 1;
     while (!background_done) @(fabric_step);
+
+    // a core reset alone with marks_off set, and a request and a first beat taken at edge r + 1
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    fork
+      core_reset(4);
+      begin
+        logic [1:0] result;
+        core_cycles(2);
+        fill_one(lines[1], indexes[2]);
+        probe_fetch(lines[0], lines[1], 48'h0, result);
+        expect_value("chunks of the request after a core reset", result, 2'b00);
+        check_count++;
+        if (probe_edges[probe_edges.size() - 1] != core_release_edge + 1)
+          fail($sformatf("request offered in a core reset taken at edge %0d, edge r is %0d",
+                         probe_edges[probe_edges.size() - 1], core_release_edge));
+      end
+    join
+    wait_fills_idle();
+    fill_some(lines, indexes, 2, 2);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL after a core reset", data, 32'h9);
+    expect_chunks(lines[1], lines[2], 6'd0, 2'b00);
+    expect_chunks(lines[2], lines[3], 6'd48, 2'b00);
+    ctrl_write_across('{lines[1], lines[2], lines[3]}, 32'h1, 2'b00, 2'b11);
+    expect_chunks(lines[1], lines[2], 6'd0, 2'b11);
+    expect_chunks(lines[0], lines[0], 6'd0, 2'b00);
   endtask
 
   // a fabric reset that begins when the data phase has reached the given kind
@@ -2566,6 +2729,31 @@
     core_cycles(2);
     fabric_cycles(8);
     status_bit(0, 1'b0);
+
+    // a fabric reset alone with marks_off set: the core sees 0 within five cycles and no line is lost
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    fabric_reset_across('{lines[0], lines[1], lines[2], lines[3]}, 2, 2'b00, 2'b11);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL after a fabric reset with marks_off set", data, 32'h1);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    expect_chunks(lines[4], lines[5], 6'd0, 2'b00);
+    fabric_reset_then(3, 0, ADDR_CTRL, 0, resp, data);
+    expect_value("response of the CTRL read at the first edge after a fabric reset", resp, 0);
+    expect_value("CTRL read at the first edge after a fabric reset", data, 32'h1);
+    settle();
+    expect_chunks(lines[4], lines[5], 6'd48, 2'b11);
+
+    // marks_off written at the first edge after a fabric reset
+    fabric_reset_then(1, 1, ADDR_CTRL, 32'h9, resp, data);
+    expect_value("response of the CTRL write at the first edge after a fabric reset", resp, 0);
+    settle();
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL written at the first edge after a fabric reset", data, 32'h9);
+    expect_chunks(lines[6], lines[7], 6'd16, 2'b00);
+    ctrl_write_across('{lines[5], lines[6], lines[7]}, 32'h1, 2'b00, 2'b11);
     fetch_mode = FETCH_OFF;
     other_ready_percent = 100;
   endtask
@@ -2680,6 +2868,15 @@
     // writable fields only
     reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
     reg_read(ADDR_CTRL, data);
+    expect_value("CTRL", data, 32'hD);
+    reg_write(ADDR_CTRL, 32'h1);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL", data, 32'h1);
+    reg_write(ADDR_CTRL, 32'h9);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL", data, 32'h9);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFF5);
+    reg_read(ADDR_CTRL, data);
     expect_value("CTRL", data, 32'h5);
     reg_write(ADDR_CTRL, 32'h1);
     reg_read(ADDR_CTRL, data);
@@ -2724,6 +2921,13 @@
       bus_transfer(1, ADDR_STATUS, 32'h4, resp, data, 3'(size));
       expect_value($sformatf("response of a write of size %0d", size), resp, 1);
     end
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2) continue;
+      bus_transfer(1, ADDR_CTRL, 32'h9, resp, data, 3'(size));
+      expect_value($sformatf("response of a write of marks_off of size %0d", size), resp, 1);
+    end
+    bus_transfer(1, 12'h003, 32'h9, resp, data);
+    expect_value("response of a misaligned write of marks_off", resp, 1);
     reg_read(ADDR_CTRL, data);
     expect_value("CTRL after error responses", data, 32'h1);
     reg_read(ADDR_DBG_SEL, data);
@@ -2771,10 +2975,283 @@
     fabric_cycles(20);
     reg_read(ADDR_STATUS, data);
     expect_value("STATUS when idle", data, 32'h0);
+
+    // marks_off returns to 0 with a fabric reset
+    reg_write(ADDR_CTRL, 32'h9);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL before a fabric reset", data, 32'h9);
+    fabric_reset_then(2, 0, ADDR_CTRL, 0, resp, data);
+    expect_value("CTRL after a fabric reset", data, 32'h1);
+    settle();
     fetch_mode = FETCH_OFF;
     other_ready_percent = 100;
   endtask
 
+  // marks_off set and cleared in the middle of a request stream
+  task automatic marks_off_stream(logic [9:0] lines[$]);
+    logic [9:0]  stream[$];
+    logic [31:0] data;
+    stream = '{lines[0], lines[1], lines[2], lines[3]};
+    ctrl_write_across(stream, 32'h9, 2'b11, 2'b00);
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL with marks_off set", data, 32'h9);
+    ctrl_write_across(stream, 32'h1, 2'b00, 2'b11);
+    stream = '{lines[5], lines[4]};
+    ctrl_write_across(stream, 32'h9, 2'b11, 2'b00);
+    ctrl_write_across(stream, 32'h1, 2'b00, 2'b11);
+  endtask
+
+  // fills while marks_off is set are kept, and show their marks once it is cleared without a refill
+  task automatic marks_off_fills(logic [9:0] lines[$], int indexes[$]);
+    int pulses;
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    pulses = done_pulses;
+    for (int item = 0; item < 6; item++) fill_one(lines[item], indexes[item + 12]);
+    wait_fills_idle();
+    expect_value("fill_done pulses with marks_off set", done_pulses - pulses, 6);
+    for (int item = 0; item < 6; item++) expect_chunks(lines[item], lines[item + 1], 6'(item * 11), 2'b00);
+    debug_expect(lines[2], 2'd1, case_word(indexes[14], 1));
+
+    // a fill in flight as marks_off is cleared
+    beat_script.push_back(beat_of('{line: lines[6], index: indexes[18]}, 0));
+    core_cycles(3);
+    pulses = done_pulses;
+    reg_write(ADDR_CTRL, 32'h1);
+    beat_script.push_back(beat_of('{line: lines[6], index: indexes[18]}, 1));
+    wait_fills_idle();
+    settle();
+    expect_value("fill_done pulses of the fill across the clear", done_pulses - pulses, 1);
+    pulses = done_pulses;
+    for (int item = 0; item < 6; item++) expect_chunks(lines[item], lines[item + 1], 6'(item * 11), 2'b11);
+    expect_chunks(lines[6], lines[7], 6'd16, 2'b11);
+    expect_value("fill_done pulses after marks_off was cleared", done_pulses - pulses, 0);
+
+    // a fill in flight as marks_off is set
+    beat_script.push_back(beat_of('{line: lines[7], index: indexes[19]}, 0));
+    core_cycles(2);
+    reg_write(ADDR_CTRL, 32'h9);
+    beat_script.push_back(beat_of('{line: lines[7], index: indexes[19]}, 1));
+    wait_fills_idle();
+    settle();
+    expect_chunks(lines[7], lines[8], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[7], lines[8], 6'd0, 2'b11);
+
+    // toggles against streaming fills
+    random_lines = lines;
+    fill_mode = FILL_RANDOM;
+    fill_percent = 80;
+    for (int round = 0; round < 8; round++) begin
+      core_cycles(rand_below(20));
+      reg_write(ADDR_CTRL, 32'h9);
+      core_cycles(rand_below(30));
+      reg_write(ADDR_CTRL, 32'h1);
+    end
+    fill_mode = FILL_OFF;
+    wait_fills_idle();
+    settle();
+    fill_lines_now(lines, indexes);
+  endtask
+
+  // one request a cycle and one beat a cycle with marks_off set, at the usual rates and latencies
+  task automatic marks_off_rates(logic [9:0] lines[$], int indexes[$]);
+    int saved_fetch;
+    int saved_fill;
+    int pulses;
+    int taken;
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    saved_fetch = max_fetch_latency;
+    saved_fill = max_fill_latency;
+    max_fetch_latency = 0;
+    max_fill_latency = 0;
+    pulses = done_pulses;
+    for (int item = 0; item < 16; item++) fill_jobs.push_back('{line: lines[item], index: indexes[(item + 5) % 24]});
+    follow_fill_done = 1;
+    fill_half = 0;
+    fill_mode = FILL_STREAM;
+    while (fill_jobs.size() > 0) @(core_step);
+    fill_mode = FILL_OFF;
+    follow_fill_done = 0;
+    wait_fills_idle();
+    expect_value("fill_done pulses of streamed fills with marks_off set", done_pulses - pulses, 16);
+
+    stream_lines = lines[0:15];
+    stream_line = 0;
+    stream_offset = 0;
+    stream_high_mode = 0;
+    stream_high = high_bits(0);
+    fetch_mode = FETCH_STREAM;
+    taken = 0;
+    repeat (256) begin
+      @(core_step);
+      if (took_fetch) taken++;
+    end
+    fetch_mode = FETCH_RANDOM;
+    expect_value("requests taken in 256 cycles with marks_off set", taken, 256);
+    expect_value("fetch latency with marks_off set", max_fetch_latency, FETCH_LATENCY);
+    expect_value("fill latency with marks_off set", max_fill_latency, FILL_LATENCY);
+    if (saved_fetch > max_fetch_latency) max_fetch_latency = saved_fetch;
+    if (saved_fill > max_fill_latency) max_fill_latency = saved_fill;
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[3], lines[4], 6'd40, 2'b11);
+  endtask
+
+  // enable and marks_off changed in one write, and in separate writes in both orders
+  task automatic marks_off_enable(logic [9:0] lines[$], int indexes[$]);
+    logic [31:0] data;
+    int          pulses;
+    int          shown;
+
+    // one write
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h8);
+    settle();
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL with enable 0 and marks_off 1", data, 32'h8);
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    pulses = done_pulses;
+    fill_one(lines[8], indexes[8]);
+    wait_fills_idle();
+    expect_value("fill_done pulses of a fill while disabled with marks_off set", done_pulses - pulses, 1);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[1], lines[2], 6'd0, 2'b00);
+    expect_chunks(lines[8], lines[8], 6'd0, 2'b00);
+    fill_some(lines, indexes, 0, 8);
+    expect_chunks(lines[1], lines[2], 6'd0, 2'b11);
+
+    // marks_off first, then enable off and on, then marks_off off
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h8);
+    settle();
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    fill_some(lines, indexes, 3, 1);
+    expect_chunks(lines[3], lines[3], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    expect_chunks(lines[3], lines[3], 6'd0, 2'b11);
+
+    // enable off first, then marks_off on and off, then enable on
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h0);
+    settle();
+    reg_write(ADDR_CTRL, 32'h8);
+    settle();
+    expect_chunks(lines[4], lines[5], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h0);
+    settle();
+    expect_chunks(lines[4], lines[5], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[4], lines[5], 6'd0, 2'b00);
+
+    // enable off, marks_off on, enable on, marks_off off
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h0);
+    settle();
+    reg_write(ADDR_CTRL, 32'h8);
+    settle();
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    fill_some(lines, indexes, 6, 1);
+    expect_chunks(lines[6], lines[6], 6'd0, 2'b00);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[5], lines[6], 6'd48, 2'b10);
+    expect_chunks(lines[6], lines[6], 6'd0, 2'b11);
+
+    // both from 1 to 0 in one write: marks_off can reach the core first, so up to two requests
+    // between may show the stored marks, and none when enable is written 0 first
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    probe_stream('{lines[0], lines[1], lines[2], lines[3]}, 64);
+    core_cycles(12);
+    reg_write(ADDR_CTRL, 32'h0);
+    probe_stream_end();
+    shown = 0;
+    foreach (probe_results[item]) if (probe_results[item] !== 2'b00) shown++;
+    $display("enable and marks_off from 1 to 0 in one write: %0d requests showed marks", shown);
+    check_count++;
+    if (shown > 2) fail($sformatf("%0d requests showed marks between marks_off and enable falling in one write", shown));
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    reg_write(ADDR_CTRL, 32'h8);
+    settle();
+    ctrl_write_across('{lines[0], lines[1], lines[2], lines[3]}, 32'h0, 2'b00, 2'b00);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+
+    // back to back, with no time to settle in between
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h8);
+    reg_write(ADDR_CTRL, 32'h9);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[2], lines[3], 6'd0, 2'b00);
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[2], lines[3], 6'd0, 2'b11);
+  endtask
+
+  // invalidate-all while marks_off is set
+  task automatic marks_off_invalidate(logic [9:0] lines[$], int indexes[$]);
+    logic [31:0] data;
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    reg_write(ADDR_CTRL, 32'hB);
+    settle();
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL after invalidate-all with marks_off set", data, 32'h9);
+    fill_some(lines, indexes, 2, 1);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    expect_chunks(lines[1], lines[2], 6'd48, 2'b10);
+    expect_chunks(lines[2], lines[3], 6'd0, 2'b11);
+
+    // between the two beats of a fill
+    fill_some(lines, indexes, 0, 10);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    beat_script.push_back(beat_of('{line: lines[8], index: indexes[9]}, 0));
+    core_cycles(2);
+    reg_write(ADDR_CTRL, 32'hB);
+    beat_script.push_back(beat_of('{line: lines[8], index: indexes[9]}, 1));
+    wait_fills_idle();
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[8], lines[8], 6'd0, 2'b00);
+    expect_chunks(lines[9], lines[9], 6'd0, 2'b00);
+
+    // in the write that clears marks_off
+    fill_some(lines, indexes, 0, 8);
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    reg_write(ADDR_CTRL, 32'h3);
+    settle();
+    reg_read(ADDR_CTRL, data);
+    expect_value("CTRL after invalidate-all that cleared marks_off", data, 32'h1);
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b00);
+    fill_some(lines, indexes, 0, 8);
+    expect_chunks(lines[0], lines[1], 6'd0, 2'b11);
+  endtask
+
   // enable and invalidate-all against fills in flight
   task automatic test_enable();
     logic [9:0]  lines[$];
@@ -2877,6 +3354,13 @@
     settle();
     fill_lines_now(lines, indexes);
     expect_chunks(lines[11], lines[12], 6'd49, 2'b11);
+
+    // marks_off against requests, fills, enable and invalidate-all
+    marks_off_stream(lines);
+    marks_off_fills(lines, indexes);
+    marks_off_rates(lines, indexes);
+    marks_off_enable(lines, indexes);
+    marks_off_invalidate(lines, indexes);
     fetch_mode = FETCH_OFF;
   endtask
 
@@ -2971,6 +3455,40 @@
     core_cycles(4);
     fabric_cycles(6);
     status_bit(2, 1'b0);
+
+    // parity inject with marks_off set: no chunk valid, and the sticky error is still raised
+    fill_lines_now(lines, indexes);
+    reg_write(ADDR_CTRL, 32'hD);
+    settle();
+    fill_one(10'h2A7, 95);
+    wait_fills_idle();
+    reg_write(ADDR_CTRL, 32'h9);
+    settle();
+    expect_chunks(lines[1], lines[2], 6'd0, 2'b00);
+    fabric_cycles(6);
+    status_bit(2, 1'b0);
+    expect_chunks(10'h2A7, 10'h2A7, 6'd0, 2'b00);
+    fabric_cycles(6);
+    status_bit(2, 1'b1);
+    debug_expect(10'h2A7, 2'd1, case_word(95, 1) ^ 64'h8000_0000_0000_0000);
+    reg_write(ADDR_STATUS, 32'h4);
+    status_bit(2, 1'b0);
+    expect_chunks(lines[0], 10'h2A7, 6'd49, 2'b00);
+    fabric_cycles(6);
+    status_bit(2, 1'b1);
+    reg_write(ADDR_STATUS, 32'h4);
+    status_bit(2, 1'b0);
+    fabric_cycles(10);
+    status_bit(2, 1'b0);
+
+    // once cleared, the good chunk shows and the bad one raises the error again
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    expect_chunks(lines[0], 10'h2A7, 6'd49, 2'b01);
+    fabric_cycles(6);
+    status_bit(2, 1'b1);
+    reg_write(ADDR_STATUS, 32'h4);
+    status_bit(2, 1'b0);
     fetch_mode = FETCH_OFF;
   endtask
 
@@ -3035,8 +3553,10 @@
     int          indexes[$];
     int          resp;
     int          cycles;
+    int          random_marks_off_writes;
     logic [31:0] data;
 
+    random_marks_off_writes = 0;
     pick_lines(20, 1 + 2 * rand_below(200), lines, indexes, rand_below(case_count), 1 + rand_below(7));
     fill_lines_now(lines, indexes);
     valid_lines = lines;
@@ -3076,6 +3596,26 @@
             bus_transfer(rand64() & 1, rand64(), rand64(), resp, data, 3'd2, rand64() & 1);
           end else if (choice < 88) begin
             bus_transfer(rand64() & 1, rand64(), rand64(), resp, data, 3'd2, 2'b10, 0);
+          end else if (choice < 92) begin
+            // marks_off set and cleared with enable at 1, across the fills and requests of the run
+            bus_transfer(1, ADDR_CTRL, 32'h9, resp, data);
+            random_marks_off_writes++;
+            fabric_cycles(rand_below(40));
+            bus_transfer(1, ADDR_CTRL, 32'h1, resp, data);
+          end else if (choice < 94) begin
+            // marks_off set in a write that also invalidates every line
+            bus_transfer(1, ADDR_CTRL, 32'hB, resp, data);
+            random_marks_off_writes++;
+            fabric_cycles(rand_below(30));
+            bus_transfer(1, ADDR_CTRL, 32'h1, resp, data);
+          end else if (choice < 95) begin
+            // marks_off set while enable is 0, then enable and marks_off in separate writes
+            bus_transfer(1, ADDR_CTRL, 32'h8, resp, data);
+            random_marks_off_writes++;
+            fabric_cycles(rand_below(20));
+            bus_transfer(1, ADDR_CTRL, 32'h9, resp, data);
+            fabric_cycles(rand_below(20));
+            bus_transfer(1, ADDR_CTRL, 32'h1, resp, data);
           end else begin
             fabric_cycles(rand_below(12));
           end
@@ -3103,6 +3643,8 @@
     fill_mode = FILL_OFF;
     fetch_mode = FETCH_OFF;
     wait_fills_idle();
+    $display("random: marks_off set %0d times", random_marks_off_writes);
+    if (random_marks_off_writes == 0) fail("random: marks_off was never set");
   endtask
 
   task automatic run_test();
@@ -3182,6 +3724,7 @@
     level_base[LEVEL_INJECT] = TX;
     level_base[LEVEL_PARITY] = TX;
     level_base[LEVEL_CORE_RESET] = TX;
+    level_base[LEVEL_MARKS_OFF] = TX;
     change_id = 0;
     sweep_id = 0;
     pending_valid = 0;
@@ -3191,12 +3734,17 @@
     edge_log_on = 0;
     fabric_log_on = 0;
     core_reset_end_time = -NEVER;
+    core_release_edge = -FAR;
     hrst_prev = 1;
     fabric_release_edge = -FAR;
     fabric_release_time = -NEVER;
+    fabric_reset_time = -NEVER;
+    ctrl_write_start = -NEVER;
+    ctrl_write_end = -NEVER;
     last_request_end = -NEVER;
     ctrl_enable = 1'b0;
     ctrl_inject = 1'b0;
+    ctrl_marks_off = 1'b0;
     ctrl_known = 0;
     dbg_sel = '0;
     dbg_sel_other = '0;
@@ -3269,6 +3817,7 @@
     dp_debug_id = 0;
     dp_sweep = 0;
     dp_enable_sweep = 0;
+    dp_marks_off_id = 0;
     enable_sweep = 0;
     dp_read_value = '0;
     dp_read_mask = '0;
