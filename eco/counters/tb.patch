--- a/tb/mje_tb_pkg.sv
+++ b/tb/mje_tb_pkg.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h05C;
   localparam logic [11:0] REG_WB_REQUESTS = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4A4501;
+  localparam logic [31:0] ID_VALUE = 32'h4D4A4502;
   localparam int LATENCY = 11;
   // MJE_QUEUE_DEPTH of the specification, typed in because netlists carry no package
   localparam int QUEUE_DEPTH = 7;
--- a/tb/mje_tb.sv
+++ b/tb/mje_tb.sv
@@ -177,6 +177,33 @@
   int expect_corrected = 0;
   int expect_uncorrectable = 0;
 
+  // A counter holds the value last written to it plus the events since, and
+  // stops at all ones. The bench keeps the value written and its own count at
+  // that write, for each counter in address order.
+  localparam int COUNTERS = 9;
+  logic [31:0] counter_base[COUNTERS] = '{default: '0};
+  int counter_mark[COUNTERS] = '{default: 0};
+
+  // evictions as the cache model makes them, at the update's acceptance
+  int model_evictions = 0;
+
+  // Counter writes under traffic are judged against a window. Each event is
+  // logged in a cycle near the one in which the counter takes it: port events
+  // at the port, a page at its first beat, and events that no port shows at
+  // the update that causes them plus the usual delay through the bank and
+  // the spine. The window allows for about 12 cycles either way.
+  localparam int ECC_COUNT_DELAY = 18;
+  localparam int EVICTION_COUNT_DELAY = 20;
+  bit window_log = 1'b0;
+  int window_event_counter[$];
+  int window_event_cycle[$];
+  bit window_written[COUNTERS];
+  logic [31:0] window_value[COUNTERS];
+  int window_start[COUNTERS];
+  int window_end[COUNTERS];
+  int apb_start_cycle = 0;
+  int apb_end_cycle = 0;
+
   // cache model: four ways a set, pseudo-LRU, updates applied in acceptance order
   bit cache_valid[1024][4];
   int cache_id[1024][4];
@@ -283,6 +310,7 @@
 
   // traffic pools
   logic [31:0] page_pool[$];
+  logic [31:0] ecc_pool[$];
 
   // apb
   logic [31:0] inject_mask_lo = '0;
@@ -292,6 +320,61 @@
   bit background_done = 1'b0;
   bit background_stop = 1'b0;
 
+  // counter model
+  function automatic int counter_index(input logic [11:0] address);
+    if (address < REG_UPDATES || address > REG_WB_REQUESTS || address[1:0] != 2'd0) begin
+      return -1;
+    end
+    return int'(address - REG_UPDATES) / 4;
+  endfunction
+
+  function automatic logic [11:0] counter_address(input int index);
+    return REG_UPDATES + 12'(4 * index);
+  endfunction
+
+  function automatic string counter_name(input int index);
+    string names[COUNTERS] = '{"UPDATES", "RESERVED", "LOOKUPS", "HITS", "EVICTIONS", "PAGES", "ECC_CORRECTED",
+                               "ECC_UNCORRECTABLE", "WB_REQUESTS"};
+    return names[index];
+  endfunction
+
+  function automatic int counter_tally(input int index);
+    case (index)
+      0: return count_updates;
+      1: return count_reserved;
+      2: return count_lookups;
+      3: return count_hits;
+      4: return count_records;
+      5: return count_pages;
+      6: return expect_corrected;
+      7: return expect_uncorrectable;
+      default: return count_wb;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] saturated_sum(input logic [31:0] value, input longint events);
+    longint sum;
+    sum = longint'({32'd0, value}) + events;
+    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
+  endfunction
+
+  // a counter from the bench's count of its events
+  function automatic logic [31:0] counter_expect(input int index, input int tally);
+    return saturated_sum(counter_base[index], longint'(tally - counter_mark[index]));
+  endfunction
+
+  task automatic load_counter_model(input int index, input logic [31:0] value);
+    counter_base[index] = value;
+    counter_mark[index] = counter_tally(index);
+  endtask
+
+  task automatic log_event(input int index, input int at);
+    if (window_log) begin
+      window_event_counter.push_back(index);
+      window_event_cycle.push_back(at);
+    end
+  endtask
+
   // reset and model clearing
   task automatic on_reset_fall();
     for (int slot = 0; slot < 32; slot++) begin
@@ -322,6 +405,14 @@
     count_wb = 0;
     expect_corrected = 0;
     expect_uncorrectable = 0;
+    model_evictions = 0;
+    for (int index = 0; index < COUNTERS; index++) begin
+      counter_base[index] = '0;
+      counter_mark[index] = 0;
+      window_written[index] = 1'b0;
+    end
+    window_event_counter.delete();
+    window_event_cycle.delete();
     flush_count = 0;
     padded_pages = 0;
     rst_rise_cycle = now;
@@ -410,9 +501,11 @@
     end
     if (corrected) begin
       expect_corrected++;
+      log_event(6, accepted_cycle[id] + ECC_COUNT_DELAY);
     end
     if (uncorrectable) begin
       expect_uncorrectable++;
+      log_event(7, accepted_cycle[id] + ECC_COUNT_DELAY);
     end
 
     // hit, free way or victim
@@ -433,6 +526,8 @@
     if (way < 0) begin
       way = plru[0] ? 2 + plru[2] : plru[1];
       accepted_evicted[cache_id[index][way]] = 1'b1;
+      model_evictions++;
+      log_event(4, accepted_cycle[id] + EVICTION_COUNT_DELAY);
       expect_evict[index].push_back(cache_id[index][way]);
     end
 
@@ -492,10 +587,12 @@
     accepted_lost.push_back(1'b0);
     mapping_id[{item.lpn, item.ppn}] = id;
     count_updates++;
+    log_event(0, now);
     total_accepted++;
     port_accepts[port]++;
     if (item.op >= 2) begin
       count_reserved++;
+      log_event(1, now);
     end else begin
       newest_id[item.lpn] = id;
       apply_to_cache(id);
@@ -535,8 +632,10 @@
     end
     if (rst_n) begin
       count_lookups++;
+      log_event(2, cycle);
       if (lk_rsp_hit) begin
         count_hits++;
+        log_event(3, cycle);
       end
     end
     if (slot_policy[slot] == REPLY_OPTIONAL && !lookup_armed) begin
@@ -796,6 +895,9 @@
         report_error($sformatf("jr_tlast %0b on beat %0d", jr_tlast, beat_index));
       end
       page_beats[beat_index] = jr_tdata;
+      if (beat_index == 0) begin
+        log_event(5, now);
+      end
       records_before = (beat_index * 128 >= 48 + 66) ? (beat_index * 128 - 48) / 66 : 0;
       records_after = ((beat_index + 1) * 128 - 48) / 66;
       if (records_after > RECORDS_PER_PAGE) begin
@@ -830,6 +932,7 @@
     end
     if (wb_valid && wb_ready_now) begin
       count_wb++;
+      log_event(8, now);
       wb_requests[wb_segment]++;
       wb_log_segment.push_back(wb_segment);
       wb_log_cycle.push_back(now);
@@ -870,6 +973,10 @@
       end
       2: item.lpn = page_pool[$urandom_range(page_pool.size() - 1)];
       3: item.lpn = set_group_page();
+      4: begin
+        item.lpn = ecc_pool[$urandom_range(ecc_pool.size() - 1)];
+        item.op = 2'($urandom_range(1));
+      end
       default: item.lpn = page_pool[$urandom_range(page_pool.size() - 1)];
     endcase
     return item;
@@ -996,6 +1103,7 @@
     waits = 0;
     aborted = 1'b0;
     @(posedge pclk);
+    apb_start_cycle = cycle;
     apb_psel <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite <= write;
@@ -1021,9 +1129,13 @@
         break;
       end
     end
+    apb_end_cycle = cycle;
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
     apb_busy = 1'b0;
+    if (write && !slave_error && !aborted && counter_index(address) >= 0) begin
+      load_counter_model(counter_index(address), write_data);
+    end
     if (write && !slave_error && !aborted) begin
       case (address)
         REG_SEQ_START_LO: sequence_lo_written = write_data;
@@ -1204,7 +1316,7 @@
       if (cycle - last_beat_cycle > 50 && beat_index == 0 && !jr_tvalid) begin
         apb_read(REG_EVICTIONS, evictions);
         apb_read(REG_PAGES, pages);
-        if (evictions == 32'(count_records) && pages == 32'(count_pages)) begin
+        if (evictions == counter_expect(4, count_records) && pages == counter_expect(5, count_pages)) begin
           break;
         end
       end
@@ -1233,11 +1345,15 @@
     threshold_max = value;
   endtask
 
+  // expected is the bench's count of the counter's events since rst_n
   task automatic read_counter(input logic [11:0] address, input int expected, input string name);
     logic [31:0] value;
+    logic [31:0] model;
+    model = counter_expect(counter_index(address), expected);
     apb_read(address, value);
-    if (value !== 32'(expected)) begin
-      report_error($sformatf("counter %s reads %0d, the bench counted %0d", name, value, expected));
+    if (value !== model) begin
+      report_error($sformatf("counter %s reads %08h, expected %08h (%0d events since the write of %08h)", name, value,
+                             model, expected - counter_mark[counter_index(address)], counter_base[counter_index(address)]));
     end
   endtask
 
@@ -3297,9 +3413,7 @@
     bit aborted;
     logic [11:0] unmapped[12] = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h400,
                                   12'h800, 12'hFFC, 12'h002, 12'h041};
-    logic [11:0] read_only[15] = '{REG_ID, REG_SEQ_NEXT_LO, REG_SEQ_NEXT_HI, REG_STATUS, REG_POISON, REG_UPDATES,
-                                   REG_RESERVED, REG_LOOKUPS, REG_HITS, REG_EVICTIONS, REG_PAGES,
-                                   REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_WB_REQUESTS, REG_ID};
+    logic [11:0] read_only[6] = '{REG_ID, REG_SEQ_NEXT_LO, REG_SEQ_NEXT_HI, REG_STATUS, REG_POISON, REG_ID};
 
     // read and write
     expect_register(REG_CTRL, 32'h1, "CTRL");
@@ -3356,6 +3470,14 @@
         report_error($sformatf("write of read-only %03h without pslverr", read_only[i]));
       end
     end
+
+    // a write loads a counter and completes without an error
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_access(1'b1, counter_address(index), 32'h5555_AAAA, value, slave_error, waits, aborted);
+      if (slave_error || aborted) begin
+        report_error($sformatf("write of counter %s: pslverr %0b aborted %0b", counter_name(index), slave_error, aborted));
+      end
+    end
     expect_register(REG_ID, ID_VALUE, "ID after write");
     expect_register(REG_SEQ_NEXT_LO, 32'hA5A5_5A5A, "SEQ_NEXT_LO after write");
     expect_register(REG_STATUS, 32'h3, "STATUS after write");
@@ -3377,6 +3499,454 @@
     final_check();
   endtask
 
+  // counters: loads, saturation at every step size, writes under traffic and resets
+  localparam int QUIET_SET = 250;
+  localparam int EVICT_SET = 251;
+  localparam int CORRECTED_SET = 252;
+  localparam int UNCORRECTABLE_SET = 253;
+  localparam int DELAY_SET = 254;
+  int evict_tag = 0;
+
+  // updates presented together to an idle engine are accepted in the cycles planned
+  task automatic check_acceptance(input int first_id, input int offsets[$], input string name);
+    if (accepted_cycle.size() != first_id + offsets.size()) begin
+      report_error($sformatf("%s: %0d updates accepted, expected %0d", name, accepted_cycle.size() - first_id, offsets.size()));
+      return;
+    end
+    foreach (offsets[i]) begin
+      if (accepted_cycle[first_id + i] - accepted_cycle[first_id] != offsets[i]) begin
+        report_error($sformatf("%s: update %0d accepted %0d cycles after the first, expected %0d", name, i,
+                               accepted_cycle[first_id + i] - accepted_cycle[first_id], offsets[i]));
+      end
+    end
+  endtask
+
+  task automatic counter_loads();
+    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
+    foreach (patterns[i]) begin
+      for (int index = 0; index < COUNTERS; index++) begin
+        apb_write(counter_address(index), patterns[i] ^ 32'(index));
+      end
+      check_counters();
+    end
+
+    // a distinct value in each, so that a write that reaches another counter shows
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_write(counter_address(index), 32'h9E37_79B9 * 32'(index + 1));
+      expect_register(counter_address(index), 32'h9E37_79B9 * 32'(index + 1), counter_name(index));
+    end
+    check_counters();
+
+    // firmware clears a counter by writing 0
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_write(counter_address(index), 32'd0);
+    end
+    check_counters();
+  endtask
+
+  // Sets with a lasting error in way 3 in every bank, one port for each bank.
+  // Updates that hit ways 0 to 2 leave way 3 as it is, so that every update
+  // read of the set counts.
+  task automatic plant_errors();
+    logic [63:0] masks[2] = '{64'h1 << 20, 64'h3 << 40};
+    int sets[2] = '{CORRECTED_SET, UNCORRECTABLE_SET};
+    for (int bank = 0; bank < 4; bank++) begin
+      push_update(bank % 2, page_in_set(bank, DELAY_SET, 0), 2'd0);
+      foreach (sets[kind]) begin
+        for (int tag = 0; tag < 3; tag++) begin
+          push_update(bank % 2, page_in_set(bank, sets[kind], tag), 2'd0);
+        end
+      end
+    end
+    wait_ports_empty();
+    wait_cycles(40);
+    foreach (sets[kind]) begin
+      for (int bank = 0; bank < 4; bank++) begin
+        arm_injection(bank, masks[kind], sets[kind]);
+        push_update(bank % 2, page_in_set(bank, sets[kind], 3), 2'd0);
+        wait_ports_empty();
+        wait_cycles(40);
+      end
+    end
+  endtask
+
+  // Updates of the error sets in as many banks as the step. Banks 0 and 1 take
+  // an update of another set three cycles ahead, whose write holds their read
+  // back by a cycle, so that they read together with banks 2 and 3 updated a
+  // cycle later.
+  task automatic ecc_group(input int set, input int step, input string name);
+    int first_id;
+    int offsets[$];
+    wait_cycles(1);
+    first_id = accepted_lpn.size();
+    if (step >= 3) begin
+      push_update(0, page_in_set(0, DELAY_SET, 0), 2'd0);
+      push_update(1, page_in_set(1, DELAY_SET, 0), 2'd0);
+      wait_cycles(3);
+      push_update(0, page_in_set(0, set, 0), 2'd0);
+      push_update(1, page_in_set(1, set, 0), 2'd0);
+      wait_cycles(1);
+      offsets = '{0, 0, 3, 3, 4};
+    end
+    push_update(0, page_in_set(2, set, 0), 2'd0);
+    if (step == 1) begin
+      offsets = '{0};
+    end else if (step == 2) begin
+      push_update(1, page_in_set(3, set, 0), 2'd0);
+      offsets = '{0, 0};
+    end else if (step == 4) begin
+      push_update(1, page_in_set(3, set, 0), 2'd0);
+      offsets.push_back(4);
+    end
+    wait_ports_empty();
+    check_acceptance(first_id, offsets, name);
+    wait_cycles(40);
+  endtask
+
+  // a new page in a full set, from the host port, or one on each port to two banks
+  task automatic eviction_group(input int step, input string name);
+    int first_id;
+    first_id = accepted_lpn.size();
+    push_update(0, page_in_set(2, EVICT_SET, 9000 + evict_tag), 2'd0);
+    if (step == 2) begin
+      push_update(1, page_in_set(3, EVICT_SET, 9000 + evict_tag), 2'd0);
+    end
+    evict_tag++;
+    wait_ports_empty();
+    check_acceptance(first_id, (step == 2) ? '{0, 0} : '{0}, name);
+    wait_cycles(50);
+  endtask
+
+  // close the open page if it holds records, and wait until it has streamed
+  task automatic flush_records();
+    int waited;
+    if (model_evictions == count_records) begin
+      return;
+    end
+    apb_write(REG_CTRL, 32'h3);
+    waited = 0;
+    while ((model_evictions != count_records || beat_index != 0 || cycle - last_beat_cycle < 50) && waited < 5000) begin
+      wait_cycles(10);
+      waited += 10;
+    end
+    if (model_evictions != count_records) begin
+      report_error($sformatf("flush: %0d records streamed, the cache model evicted %0d", count_records, model_evictions));
+    end
+  endtask
+
+  // one group of events of one counter, all in one cycle
+  task automatic counter_group(input int index, input int step, input string name);
+    int first_id;
+    int waited;
+    int requests;
+    first_id = accepted_lpn.size();
+    case (index)
+      0, 1: begin
+        push_update(0, page_in_set(0, QUIET_SET, 1), (index == 1) ? 2'd2 : 2'd0);
+        if (step == 2) begin
+          push_update(1, page_in_set(1, QUIET_SET, 1), (index == 1) ? 2'd3 : 2'd0);
+        end
+        wait_ports_empty();
+        check_acceptance(first_id, (step == 2) ? '{0, 0} : '{0}, name);
+        wait_cycles(20);
+      end
+      2, 3: begin
+        lookup_queue.push_back(page_in_set(0, QUIET_SET, (index == 3) ? 1 : 2));
+        wait_cycles(LATENCY + 20);
+      end
+      4: eviction_group(step, name);
+      5: begin
+        eviction_group(1, name);
+        flush_records();
+      end
+      6: ecc_group(CORRECTED_SET, step, name);
+      7: ecc_group(UNCORRECTABLE_SET, step, name);
+      default: begin
+        requests = count_wb;
+        eviction_group(1, name);
+        waited = 0;
+        while (count_wb == requests && waited < 500) begin
+          wait_cycles(1);
+          waited++;
+        end
+        wait_cycles(20);
+      end
+    endcase
+  endtask
+
+  // From two steps below all ones: all ones less one, then all ones, and there it stays
+  task automatic saturate_counter(input int index, input int step);
+    logic [31:0] start;
+    logic [31:0] expected[3] = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    int events_before;
+    int events;
+    string name;
+    start = 32'hFFFF_FFFE - 32'(step);
+    // the bench counts records and pages as they stream
+    if (index == 4 || index == 5) begin
+      flush_records();
+    end
+    apb_write(counter_address(index), start);
+    for (int group = 0; group < 3; group++) begin
+      name = $sformatf("%s from %08h, group %0d of %0d", counter_name(index), start, group + 1, step);
+      events_before = (index == 4) ? model_evictions : counter_tally(index);
+      counter_group(index, step, name);
+      events = ((index == 4) ? model_evictions : counter_tally(index)) - events_before;
+      if (events != step) begin
+        report_error($sformatf("%s: the bench made %0d events", name, events));
+      end
+      expect_register(counter_address(index), expected[group], name);
+    end
+  endtask
+
+  task automatic counter_saturation();
+    int steps[COUNTERS] = '{2, 2, 1, 1, 2, 1, 4, 4, 1};
+    port_pct = '{100, 100};
+    wb_ready_pct = 100;
+    jr_ready_pct = 100;
+    push_update(0, page_in_set(0, QUIET_SET, 1), 2'd0);
+    push_update(1, page_in_set(1, QUIET_SET, 1), 2'd0);
+    for (int tag = 0; tag < 4; tag++) begin
+      push_update(0, page_in_set(2, EVICT_SET, 8000 + tag), 2'd0);
+      push_update(1, page_in_set(3, EVICT_SET, 8000 + tag), 2'd0);
+    end
+    plant_errors();
+    for (int index = 0; index < COUNTERS; index++) begin
+      if (index == 8) begin
+        // every record then raises a request
+        apb_write(REG_THRESHOLD, 32'd1);
+      end
+      for (int step = 1; step <= steps[index]; step++) begin
+        saturate_counter(index, step);
+      end
+    end
+    apb_write(REG_THRESHOLD, 32'd4);
+    threshold_min = 1;
+    threshold_max = 64;
+    flush_journal();
+    check_counters();
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_write(counter_address(index), 32'd0);
+    end
+    check_counters();
+  endtask
+
+  // traffic for writes under load: the host port on the set group, which
+  // evicts, the gc port on the error sets, lookups and writeback requests
+  task automatic start_counter_traffic();
+    if (page_pool.size() == 0) begin
+      for (int index = 0; index < 300; index++) begin
+        page_pool.push_back(set_group_page());
+      end
+    end
+    if (ecc_pool.size() == 0) begin
+      for (int bank = 0; bank < 4; bank++) begin
+        for (int tag = 0; tag < 3; tag++) begin
+          ecc_pool.push_back(page_in_set(bank, CORRECTED_SET, tag));
+          ecc_pool.push_back(page_in_set(bank, UNCORRECTABLE_SET, tag));
+        end
+      end
+    end
+    port_auto = '{3, 4};
+    port_pct = '{60, 30};
+    lookup_auto = 1;
+    lookup_pct = 50;
+    jr_ready_pct = 100;
+    wb_ready_pct = 60;
+  endtask
+
+  // events of a counter logged in [from, to]
+  function automatic int events_between(input int index, input int from, input int to);
+    int count;
+    count = 0;
+    foreach (window_event_cycle[i]) begin
+      if (window_event_counter[i] == index && window_event_cycle[i] >= from && window_event_cycle[i] <= to) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic window_write(input int index, input logic [31:0] value);
+    apb_write(counter_address(index), value);
+    window_written[index] = 1'b1;
+    window_value[index] = value;
+    window_start[index] = apb_start_cycle;
+    window_end[index] = apb_end_cycle;
+  endtask
+
+  // A read under traffic holds the value written plus at least the events
+  // between the two accesses and at most those from the write's start to the
+  // read's end.
+  task automatic window_read(input int index);
+    logic [31:0] value;
+    logic [31:0] low;
+    logic [31:0] high;
+    apb_read(counter_address(index), value);
+    low = saturated_sum(window_value[index], events_between(index, window_end[index] + 1, apb_start_cycle - 1));
+    high = saturated_sum(window_value[index], events_between(index, window_start[index], apb_end_cycle));
+    if (value < low || value > high) begin
+      report_error($sformatf("%s written %08h in cycles %0d to %0d reads %08h in cycles %0d to %0d, expected %08h to %08h",
+                             counter_name(index), window_value[index], window_start[index], window_end[index], value,
+                             apb_start_cycle, apb_end_cycle, low, high));
+    end
+  endtask
+
+  // After the drain a counter holds the value written plus at least the events
+  // after the write's end and at most those from its start. The bench's model
+  // then takes the value read.
+  task automatic check_windows();
+    logic [31:0] value;
+    logic [31:0] low;
+    logic [31:0] high;
+    for (int index = 0; index < COUNTERS; index++) begin
+      if (window_written[index]) begin
+        apb_read(counter_address(index), value);
+        low = saturated_sum(window_value[index], events_between(index, window_end[index] + 1, cycle));
+        high = saturated_sum(window_value[index], events_between(index, window_start[index], cycle));
+        if (value < low || value > high) begin
+          report_error($sformatf("%s written %08h in cycles %0d to %0d reads %08h after the drain, expected %08h to %08h",
+                                 counter_name(index), window_value[index], window_start[index], window_end[index],
+                                 value, low, high));
+        end
+        note($sformatf("%s written %08h: %08h after the drain, window %08h to %08h", counter_name(index),
+                       window_value[index], value, low, high));
+        counter_base[index] = value;
+        counter_mark[index] = counter_tally(index);
+        window_written[index] = 1'b0;
+      end
+    end
+    window_event_counter.delete();
+    window_event_cycle.delete();
+    window_log = 1'b0;
+  endtask
+
+  // stop, flush and wait until the stream and the writeback port are quiet
+  task automatic drain_counter_traffic();
+    int waited;
+    stop_traffic();
+    apb_write(REG_CTRL, 32'h3);
+    drain_stream();
+    wb_ready_pct = 100;
+    waited = 0;
+    while (wb_valid && waited < 3000) begin
+      wait_cycles(10);
+      waited += 10;
+    end
+    wait_cycles(100);
+  endtask
+
+  task automatic counter_window();
+    logic [31:0] values[2][COUNTERS] = '{
+      '{32'h0000_0000, 32'h8000_0000, 32'h1234_5678, 32'h0000_0000, 32'hFFFF_FF00, 32'h0000_0007, 32'hFFFF_FFF0,
+        32'h0000_0100, 32'h0000_0000},
+      '{32'hFFFF_FFF0, 32'h0000_0000, 32'hFFFF_FF80, 32'h7FFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000,
+        32'hFFFF_FFFC, 32'hFFFF_FFF8}};
+    apb_write(REG_THRESHOLD, 32'd4);
+    start_counter_traffic();
+    wait_cycles(2000);
+    window_log = 1'b1;
+    for (int round = 0; round < 2; round++) begin
+      for (int index = 0; index < COUNTERS; index++) begin
+        wait_cycles($urandom_range(20, 120));
+        window_write(index, values[round][index]);
+      end
+      for (int index = 0; index < COUNTERS; index++) begin
+        wait_cycles($urandom_range(20, 120));
+        window_read(index);
+      end
+    end
+    drain_counter_traffic();
+    check_windows();
+    check_counters();
+  endtask
+
+  // presetn alone, then rst_n alone, each in mid-traffic, with an apb access
+  // and port accesses in the first cycle after the reset ends
+  task automatic counter_resets();
+    logic [31:0] value;
+    bit slave_error;
+    int waits;
+    bit aborted;
+    int rise_cycle;
+    int first_id;
+
+    // loaded while quiet, so that each window is exact
+    window_log = 1'b1;
+    for (int index = 0; index < COUNTERS; index++) begin
+      window_write(index, 32'h0100_0000 * 32'(index + 1));
+    end
+    start_counter_traffic();
+    wait_cycles(1500);
+    presetn = 1'b0;
+    wait_cycles(40);
+    port_auto = '{0, 0};
+    lookup_auto = 0;
+    wait_ports_empty();
+    wait_cycles(30);
+    @(negedge pclk);
+    #0.4;
+    presetn = 1'b1;
+    rise_cycle = cycle;
+    port_pct = '{100, 100};
+    first_id = accepted_lpn.size();
+    push_update(0, page_in_set(0, QUIET_SET, 1), 2'd0);
+    push_update(1, page_in_set(1, QUIET_SET, 1), 2'd0);
+    lookup_queue.push_back(page_in_set(0, QUIET_SET, 1));
+    apb_access(1'b1, REG_UPDATES, 32'h4000_0000, value, slave_error, waits, aborted);
+    if (slave_error || aborted) begin
+      report_error($sformatf("counter write in the first cycle after presetn rose: pslverr %0b aborted %0b", slave_error, aborted));
+    end else begin
+      window_written[0] = 1'b1;
+      window_value[0] = 32'h4000_0000;
+      window_start[0] = apb_start_cycle;
+      window_end[0] = apb_end_cycle;
+    end
+    note($sformatf("counter write in the first cycle after presetn rose: %0d wait cycles", waits));
+    check_acceptance(first_id, '{0, 0}, "updates in the first cycle after presetn rose");
+    if (accepted_cycle.size() > first_id && accepted_cycle[first_id] != rise_cycle + 1) begin
+      report_error($sformatf("updates presented in the first cycle after presetn rose accepted %0d cycles later",
+                             accepted_cycle[first_id] - rise_cycle - 1));
+    end
+    start_counter_traffic();
+    wait_cycles(1000);
+    drain_counter_traffic();
+    check_windows();
+    check_counters();
+
+    // rst_n clears the loaded counters; an access in the first cycle after it fails
+    for (int index = 0; index < COUNTERS; index++) begin
+      apb_write(counter_address(index), 32'hFFFF_0000 | 32'(index));
+    end
+    start_counter_traffic();
+    wait_cycles(800);
+    #0.3;
+    rst_n = 1'b0;
+    wait_cycles(20);
+    @(negedge pclk);
+    #0.5;
+    rst_n = 1'b1;
+    push_update(0, page_in_set(0, QUIET_SET, 1), 2'd0);
+    push_update(1, page_in_set(1, QUIET_SET, 1), 2'd0);
+    lookup_queue.push_back(page_in_set(0, QUIET_SET, 1));
+    apb_access(1'b1, REG_UPDATES, 32'h1234_5678, value, slave_error, waits, aborted);
+    if (!slave_error || waits != 1) begin
+      report_error($sformatf("counter write in the first cycle after rst_n rose: pslverr %0b after %0d cycles", slave_error, waits));
+    end
+    firmware_start(48'h0000_0000_0700, 16'd64);
+    start_counter_traffic();
+    wait_cycles(1000);
+  endtask
+
+  task automatic test_counters();
+    expect_register(REG_ID, 32'h4D4A_4502, "ID of release 1.1");
+    counter_loads();
+    counter_saturation();
+    counter_window();
+    counter_resets();
+    final_check();
+  endtask
+
   // watchdog
   initial begin
     wait (cycle >= WATCHDOG_CYCLES);
@@ -3426,6 +3996,7 @@
       "reset_clk": test_reset_clk();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
+      "counters": test_counters();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     $display("errors %0d, cycles %0d", error_count, cycle);
