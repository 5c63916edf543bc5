module mje_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mje_tb_pkg::*;

  typedef struct packed {
    logic [31:0] lpn;
    logic [31:0] ppn;
    logic [1:0] op;
  } update_t;

  // lookup reply policy
  localparam int REPLY_REQUIRED = 0;
  localparam int REPLY_OPTIONAL = 1;
  localparam int REPLY_IN_FLIGHT = 2;
  localparam int REPLY_FORBIDDEN = 3;

  // cycles after rst_n falls in which the pipelined reset tree may still let the engine run
  localparam int RESET_ENTRY_CYCLES = 8;

  localparam int WATCHDOG_CYCLES = 400000;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.176;
  string test_name = "workload";

  // dut ports
  logic hu_valid = 1'b0;
  logic hu_ready;
  logic [31:0] hu_lpn = '0;
  logic [31:0] hu_ppn = '0;
  logic [1:0] hu_op = '0;
  logic gu_valid = 1'b0;
  logic gu_ready;
  logic [31:0] gu_lpn = '0;
  logic [31:0] gu_ppn = '0;
  logic [1:0] gu_op = '0;
  logic lk_req_valid = 1'b0;
  logic [31:0] lk_req_lpn = '0;
  logic lk_rsp_valid;
  logic lk_rsp_hit;
  logic lk_rsp_trim;
  logic lk_rsp_error;
  logic [31:0] lk_rsp_ppn;
  logic jr_tvalid;
  logic jr_tready = 1'b0;
  logic [127:0] jr_tdata;
  logic jr_tlast;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [9:0] wb_segment;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  sargasso_mje dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hu_valid(hu_valid),
    .hu_ready(hu_ready),
    .hu_lpn(hu_lpn),
    .hu_ppn(hu_ppn),
    .hu_op(hu_op),
    .gu_valid(gu_valid),
    .gu_ready(gu_ready),
    .gu_lpn(gu_lpn),
    .gu_ppn(gu_ppn),
    .gu_op(gu_op),
    .lk_req_valid(lk_req_valid),
    .lk_req_lpn(lk_req_lpn),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_trim(lk_rsp_trim),
    .lk_rsp_error(lk_rsp_error),
    .lk_rsp_ppn(lk_rsp_ppn),
    .jr_tvalid(jr_tvalid),
    .jr_tready(jr_tready),
    .jr_tdata(jr_tdata),
    .jr_tlast(jr_tlast),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_segment(wb_segment),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    #0.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // pclk is offset so that its edges drift against clk
  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // error reporting
  int error_count = 0;
  int cycle = 0;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic note(input string message);
    $display("note cycle %0d: %s", cycle, message);
  endtask

  // scoreboard state
  logic [31:0] accepted_lpn[$];
  logic [31:0] accepted_ppn[$];
  logic [1:0] accepted_op[$];
  int accepted_cycle[$];
  int accepted_port[$];
  bit accepted_journaled[$];
  bit accepted_evicted[$];
  bit accepted_lost[$];
  int newest_id[logic [31:0]];
  int mapping_id[logic [63:0]];
  int last_journaled_id[logic [31:0]];
  int miss_claims[$];
  int unverifiable_claims = 0;
  int unsigned ppn_serial = 0;

  // counts since the last rst_n, compared with the counters
  int count_updates = 0;
  int count_reserved = 0;
  int count_lookups = 0;
  int count_hits = 0;
  int count_records = 0;
  int count_pages = 0;
  int count_wb = 0;
  int expect_corrected = 0;
  int expect_uncorrectable = 0;

  // cache model: four ways a set, pseudo-LRU, updates applied in acceptance order
  bit cache_valid[1024][4];
  int cache_id[1024][4];
  logic [2:0] cache_plru[1024];
  int cache_bad[1024][4];
  int inject_armed[4] = '{0, 0, 0, 0};
  int expect_evict[1024][$];
  int model_order_errors = 0;

  // a set that took updates of both ports close together may apply them in dispatch order
  localparam int REORDER_WINDOW = 1000;
  bit cache_uncertain[1024];
  int set_last_port[1024];
  int set_last_cycle[1024];
  int uncertain_sets = 0;
  int trace_set = -1;
  int total_accepted = 0;

  // update ports (0 host, 1 relocation)
  update_t port_queue[2][$];
  logic port_valid[2] = '{1'b0, 1'b0};
  update_t port_item[2];
  int port_auto[2] = '{0, 0};
  int port_pct[2] = '{100, 100};
  int port_accepts[2] = '{0, 0};
  int port_marked_id[2] = '{-1, -1};
  logic [31:0] recent_lpn[64];
  int recent_count = 0;

  // lookup port
  logic [31:0] lookup_queue[$];
  int lookup_auto = 0;
  int lookup_pct = 100;
  int lookup_bank = 0;
  logic lookup_valid = 1'b0;
  logic [31:0] lookup_lpn = '0;
  bit slot_valid[32] = '{default: 1'b0};
  logic [31:0] slot_lpn[32];
  int slot_expect[32];
  int slot_policy[32];
  int slot_cycle[32];
  bit slot_answered[32];
  bit lookup_armed = 1'b0;
  int first_answer_cycle = 0;
  int answer_delay = -1;
  bit error_allowed[1024];
  bit error_required[1024];
  bit latency_probe = 1'b0;
  int latency_fifo[$];
  int latency_min = 1000000;
  int latency_max = 0;
  bit reply_log_enable = 1'b0;
  logic [31:0] reply_log_lpn[$];
  bit reply_log_hit[$];
  bit reply_log_error[$];
  bit reply_log_trim[$];
  logic [31:0] reply_log_ppn[$];

  // reset tracking
  bit rst_previous = 1'b0;
  int rst_low_cycles = 0;
  bit judging = 1'b0;
  bit rst_previous_measured = 1'b0;
  int reset_entry_measured = -1;
  int rst_rise_cycle = 0;
  bit enable_issued = 1'b0;
  bit await_enable = 1'b1;

  // journal stream
  int jr_ready_pct = 100;
  logic jr_ready_now = 1'b0;
  logic [127:0] page_beats[256];
  int beat_index = 0;
  bit jr_hold = 1'b0;
  logic [127:0] jr_data_held;
  logic jr_last_held;
  logic [47:0] sequence_expect = '0;
  bit sequence_known = 1'b0;
  bit sequence_defer = 1'b0;
  bit sequence_deferred_valid = 1'b0;
  logic [47:0] sequence_deferred = '0;
  logic [31:0] sequence_lo_written = '0;
  int records_streamed = 0;
  int segment_records[1024];
  int flush_count = 0;
  int padded_pages = 0;
  int last_page_real_records = 0;
  int last_beat_cycle = 0;
  logic [127:0] last_page[256];
  bit record_log_enable = 1'b0;
  logic [65:0] record_log[$];

  // writeback requests
  int wb_ready_pct = 100;
  int wb_pulse_at = -1;
  logic wb_ready_now = 1'b0;
  bit wb_hold = 1'b0;
  logic [9:0] wb_segment_held;
  int wb_requests[1024];
  int wb_log_segment[$];
  int wb_log_cycle[$];
  int threshold_min = 65535;
  int threshold_max = 0;

  // traffic pools
  logic [31:0] page_pool[$];

  // apb
  logic [31:0] inject_mask_lo = '0;
  logic [31:0] inject_mask_hi = '0;
  bit apb_busy = 1'b0;
  bit apb_hold_through = 1'b0;
  bit background_done = 1'b0;
  bit background_stop = 1'b0;

  // reset and model clearing
  task automatic on_reset_fall();
    for (int slot = 0; slot < 32; slot++) begin
      if (slot_valid[slot]) begin
        slot_policy[slot] = REPLY_IN_FLIGHT;
      end
    end
    foreach (miss_claims[i]) begin
      if (!accepted_journaled[miss_claims[i]]) begin
        unverifiable_claims++;
      end
    end
    miss_claims.delete();
    beat_index = 0;
    enable_issued = 1'b0;
    await_enable = 1'b1;
  endtask

  task automatic on_reset_rise(input int now);
    newest_id.delete();
    clear_cache_model();
    count_updates = 0;
    count_reserved = 0;
    count_lookups = 0;
    count_hits = 0;
    count_records = 0;
    count_pages = 0;
    count_wb = 0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    flush_count = 0;
    padded_pages = 0;
    rst_rise_cycle = now;
    lookup_armed = 1'b0;
    answer_delay = -1;
    sequence_known = 1'b0;
    beat_index = 0;
    threshold_min = 65535;
    threshold_max = 65535;
    for (int index = 0; index < 1024; index++) begin
      segment_records[index] = 0;
      wb_requests[index] = 0;
      error_allowed[index] = 1'b0;
      error_required[index] = 1'b0;
    end
  endtask

  task automatic sample_reset(input int now);
    if (!rst_n) begin
      if (rst_previous) begin
        on_reset_fall();
        rst_low_cycles = 0;
      end
      rst_low_cycles++;
    end else begin
      if (!rst_previous) begin
        on_reset_rise(now);
      end
      rst_low_cycles = 0;
    end
    rst_previous = rst_n;
  endtask

  task automatic clear_cache_model();
    for (int index = 0; index < 1024; index++) begin
      cache_plru[index] = 3'd0;
      for (int way = 0; way < 4; way++) begin
        cache_valid[index][way] = 1'b0;
        cache_bad[index][way] = 0;
      end
    end
    for (int index = 0; index < 1024; index++) begin
      expect_evict[index].delete();
      cache_uncertain[index] = 1'b0;
      set_last_port[index] = -1;
      set_last_cycle[index] = 0;
    end
    uncertain_sets = 0;
    for (int bank = 0; bank < 4; bank++) begin
      inject_armed[bank] = 0;
    end
  endtask

  task automatic apply_to_cache(input int id);
    logic [31:0] hash;
    int index;
    int bank;
    int way;
    bit corrected;
    bit uncorrectable;
    logic [2:0] plru;
    hash = hash_page(accepted_lpn[id]);
    index = hash[9:0];
    bank = hash[1:0];
    if (set_last_port[index] >= 0 && set_last_port[index] != accepted_port[id]
        && accepted_cycle[id] - set_last_cycle[index] < REORDER_WINDOW && !cache_uncertain[index]) begin
      cache_uncertain[index] = 1'b1;
      uncertain_sets++;
    end
    set_last_port[index] = accepted_port[id];
    set_last_cycle[index] = accepted_cycle[id];

    // update read
    corrected = 1'b0;
    uncorrectable = 1'b0;
    for (int index_way = 0; index_way < 4; index_way++) begin
      if (cache_bad[index][index_way] >= 2) begin
        uncorrectable = 1'b1;
        if (cache_valid[index][index_way]) begin
          accepted_lost[cache_id[index][index_way]] = 1'b1;
        end
        cache_valid[index][index_way] = 1'b0;
      end else if (cache_bad[index][index_way] == 1) begin
        corrected = 1'b1;
      end
    end
    if (corrected) begin
      expect_corrected++;
    end
    if (uncorrectable) begin
      expect_uncorrectable++;
    end

    // hit, free way or victim
    way = -1;
    for (int index_way = 0; index_way < 4; index_way++) begin
      if (way < 0 && cache_valid[index][index_way] && accepted_lpn[cache_id[index][index_way]] == accepted_lpn[id]) begin
        way = index_way;
      end
    end
    if (way < 0) begin
      for (int index_way = 0; index_way < 4; index_way++) begin
        if (way < 0 && !cache_valid[index][index_way]) begin
          way = index_way;
        end
      end
    end
    plru = cache_plru[index];
    if (way < 0) begin
      way = plru[0] ? 2 + plru[2] : plru[1];
      accepted_evicted[cache_id[index][way]] = 1'b1;
      expect_evict[index].push_back(cache_id[index][way]);
    end

    // write
    cache_valid[index][way] = 1'b1;
    cache_id[index][way] = id;
    cache_bad[index][way] = inject_armed[bank];
    inject_armed[bank] = 0;
    if (way < 2) begin
      plru[0] = 1'b1;
      plru[1] = (way == 0);
    end else begin
      plru[0] = 1'b0;
      plru[2] = (way == 2);
    end
    cache_plru[index] = plru;
    if (index == trace_set) begin
      $display("trace cycle %0d: set %0d port %0d update lpn %08h ppn %08h op %0d accepted cycle %0d -> way %0d plru %03b valid %0b%0b%0b%0b",
               cycle, index, accepted_port[id], accepted_lpn[id], accepted_ppn[id], accepted_op[id], accepted_cycle[id], way, plru,
               cache_valid[index][3], cache_valid[index][2], cache_valid[index][1], cache_valid[index][0]);
    end
  endtask

  // cycles from the first cycle with rst_n low until the outputs are held at 0
  task automatic measure_reset_entry();
    bit quiet;
    quiet = !hu_ready && !gu_ready && !lk_rsp_valid && !jr_tvalid && !wb_valid;
    if (!rst_n && reset_entry_measured < 0 && quiet) begin
      reset_entry_measured = rst_low_cycles - 1;
    end
    if (!rst_n && !quiet) begin
      reset_entry_measured = -1;
    end
    if (rst_n && !rst_previous_measured && reset_entry_measured >= 0) begin
      note($sformatf("outputs held at 0 from %0d cycles after rst_n fell", reset_entry_measured));
    end
    rst_previous_measured = rst_n;
  endtask

  // update acceptance
  task automatic accept_update(input int port, input update_t item, input int now);
    int id;
    if (!rst_n && rst_low_cycles > RESET_ENTRY_CYCLES) begin
      report_error($sformatf("port %0d accepted an update with rst_n low for %0d cycles", port, rst_low_cycles));
    end
    if (rst_n && !enable_issued) begin
      report_error($sformatf("port %0d accepted an update before CTRL.enable was written", port));
    end
    id = accepted_lpn.size();
    accepted_lpn.push_back(item.lpn);
    accepted_ppn.push_back(item.ppn);
    accepted_op.push_back(item.op);
    accepted_cycle.push_back(now);
    accepted_port.push_back(port);
    accepted_journaled.push_back(1'b0);
    accepted_evicted.push_back(1'b0);
    accepted_lost.push_back(1'b0);
    mapping_id[{item.lpn, item.ppn}] = id;
    count_updates++;
    total_accepted++;
    port_accepts[port]++;
    if (item.op >= 2) begin
      count_reserved++;
    end else begin
      newest_id[item.lpn] = id;
      apply_to_cache(id);
      recent_lpn[recent_count % 64] = item.lpn;
      recent_count++;
    end
    if (port_marked_id[port] == -2) begin
      port_marked_id[port] = id;
    end
  endtask

  task automatic monitor_updates(input int now);
    if (port_valid[0] && hu_ready) begin
      accept_update(0, port_item[0], now);
      void'(port_queue[0].pop_front());
    end
    if (port_valid[1] && gu_ready) begin
      accept_update(1, port_item[1], now);
      void'(port_queue[1].pop_front());
    end
    if ((rst_low_cycles > RESET_ENTRY_CYCLES || (rst_n && await_enable)) && (hu_ready || gu_ready)) begin
      report_error($sformatf("hu_ready %0b gu_ready %0b while in reset or before enable", hu_ready, gu_ready));
    end
  endtask

  // lookup replies and requests
  task automatic check_reply(input int slot);
    int expect_id;
    int set_index;
    logic [31:0] lpn;
    lpn = slot_lpn[slot];
    expect_id = slot_expect[slot];
    set_index = hash_page(lpn) & 32'h3FF;
    if (slot_policy[slot] == REPLY_FORBIDDEN) begin
      report_error($sformatf("reply to the lookup of %08h presented in cycle %0d with rst_n low", lpn, slot_cycle[slot]));
      return;
    end
    if (rst_n) begin
      count_lookups++;
      if (lk_rsp_hit) begin
        count_hits++;
      end
    end
    if (slot_policy[slot] == REPLY_OPTIONAL && !lookup_armed) begin
      lookup_armed = 1'b1;
      first_answer_cycle = slot_cycle[slot];
      answer_delay = slot_cycle[slot] - rst_rise_cycle;
      note($sformatf("first answered lookup was presented %0d cycles after rst_n rose", answer_delay));
    end
    if (reply_log_enable) begin
      reply_log_lpn.push_back(lpn);
      reply_log_hit.push_back(lk_rsp_hit);
      reply_log_error.push_back(lk_rsp_error);
      reply_log_trim.push_back(lk_rsp_trim);
      reply_log_ppn.push_back(lk_rsp_ppn);
    end
    if (lk_rsp_error && !error_allowed[set_index]) begin
      report_error($sformatf("lookup %08h (bank %0d set %0d) presented in cycle %0d replied error", lpn,
                             set_index % 4, set_index / 4, slot_cycle[slot]));
    end
    if (!lk_rsp_error && error_required[set_index]) begin
      report_error($sformatf("lookup %08h of poisoned bank %0d set %0d presented in cycle %0d replied without error",
                             lpn, set_index % 4, set_index / 4, slot_cycle[slot]));
    end
    if (lk_rsp_hit) begin
      if (expect_id < 0) begin
        report_error($sformatf("lookup %08h presented in cycle %0d hit ppn %08h but the page has no accepted update",
                               lpn, slot_cycle[slot], lk_rsp_ppn));
      end else if (lk_rsp_ppn !== accepted_ppn[expect_id] || lk_rsp_trim !== (accepted_op[expect_id] == 2'd1)) begin
        report_error($sformatf("lookup %08h presented in cycle %0d hit ppn %08h trim %0b, newest is ppn %08h op %0d accepted in cycle %0d",
                               lpn, slot_cycle[slot], lk_rsp_ppn, lk_rsp_trim, accepted_ppn[expect_id],
                               accepted_op[expect_id], accepted_cycle[expect_id]));
      end
    end else begin
      if (lk_rsp_trim !== 1'b0) begin
        report_error($sformatf("lookup %08h presented in cycle %0d missed with lk_rsp_trim 1", lpn, slot_cycle[slot]));
      end
      if (expect_id >= 0 && !lk_rsp_error && slot_policy[slot] == REPLY_IN_FLIGHT) begin
        unverifiable_claims++;
      end else if (expect_id >= 0 && !lk_rsp_error) begin
        miss_claims.push_back(expect_id);
        if (!accepted_evicted[expect_id] && !accepted_lost[expect_id] && !cache_uncertain[set_index]) begin
          report_error($sformatf("lookup %08h presented in cycle %0d missed, but its newest mapping (ppn %08h, cycle %0d) is still cached in the model",
                                 lpn, slot_cycle[slot], accepted_ppn[expect_id], accepted_cycle[expect_id]));
        end
      end
    end
  endtask

  task automatic monitor_lookups(input int now);
    int slot;
    int latency;
    slot = (now - LATENCY) & 31;
    if (lk_rsp_valid) begin
      if (latency_probe) begin
        if (latency_fifo.size() == 0) begin
          report_error("reply with no lookup waiting");
        end else begin
          latency = now - latency_fifo.pop_front();
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
      if (now < LATENCY || !slot_valid[slot] || slot_cycle[slot] != now - LATENCY) begin
        report_error("lookup reply without a lookup presented 11 cycles before");
      end else begin
        slot_answered[slot] = 1'b1;
        check_reply(slot);
      end
    end
    if (now >= LATENCY && slot_valid[slot] && slot_cycle[slot] == now - LATENCY) begin
      if (!slot_answered[slot]) begin
        if (slot_policy[slot] == REPLY_REQUIRED) begin
          report_error($sformatf("no reply 11 cycles after the lookup of %08h in cycle %0d", slot_lpn[slot], slot_cycle[slot]));
        end else if (slot_policy[slot] == REPLY_OPTIONAL && lookup_armed && slot_cycle[slot] > first_answer_cycle) begin
          report_error($sformatf("no reply to the lookup of cycle %0d although an earlier lookup was answered", slot_cycle[slot]));
        end
      end
      slot_valid[slot] = 1'b0;
    end

    if (lookup_valid) begin
      slot = now & 31;
      slot_valid[slot] = 1'b1;
      slot_lpn[slot] = lookup_lpn;
      slot_cycle[slot] = now;
      slot_answered[slot] = 1'b0;
      slot_expect[slot] = newest_id.exists(lookup_lpn) ? newest_id[lookup_lpn] : -1;
      if (!rst_n) begin
        slot_policy[slot] = REPLY_FORBIDDEN;
      end else if (!lookup_armed) begin
        slot_policy[slot] = REPLY_OPTIONAL;
      end else begin
        slot_policy[slot] = REPLY_REQUIRED;
      end
      if (latency_probe) begin
        latency_fifo.push_back(now);
      end
    end
  endtask

  // journal page checks
  task automatic check_eviction_order(input int id, input int index);
    int set_index;
    int expected;
    set_index = hash_page(accepted_lpn[id]) & 32'h3FF;
    if (cache_uncertain[set_index]) begin
      return;
    end
    if (expect_evict[set_index].size() == 0) begin
      model_order_errors++;
      report_error($sformatf("record %0d (lpn %08h ppn %08h, bank %0d set %0d) journaled, the model evicted nothing more from that set",
                             index, accepted_lpn[id], accepted_ppn[id], set_index % 4, set_index / 4));
      return;
    end
    expected = expect_evict[set_index].pop_front();
    if (expected != id) begin
      model_order_errors++;
      report_error($sformatf("record %0d of bank %0d set %0d is lpn %08h ppn %08h (accepted cycle %0d), the model evicted lpn %08h ppn %08h (accepted cycle %0d) next",
                             index, set_index % 4, set_index / 4, accepted_lpn[id], accepted_ppn[id], accepted_cycle[id],
                             accepted_lpn[expected], accepted_ppn[expected], accepted_cycle[expected]));
      expect_evict[set_index].push_front(expected);
      foreach (expect_evict[set_index][position]) begin
        if (expect_evict[set_index][position] == id) begin
          expect_evict[set_index].delete(position);
          break;
        end
      end
    end
  endtask

  task automatic check_record(input logic [65:0] record, input int index, inout bit padding, inout int real_records);
    logic [1:0] op;
    logic [31:0] ppn;
    logic [31:0] lpn;
    int id;
    op = record[65:64];
    ppn = record[63:32];
    lpn = record[31:0];
    if (op == 2'd3) begin
      if (ppn != 0 || lpn != 0) begin
        report_error($sformatf("padding record %0d has ppn %08h lpn %08h", index, ppn, lpn));
      end
      padding = 1'b1;
      return;
    end
    if (padding) begin
      report_error($sformatf("record %0d follows padding", index));
    end
    if (op == 2'd2) begin
      report_error($sformatf("record %0d has reserved op 2 (lpn %08h)", index, lpn));
      return;
    end
    if (record_log_enable) begin
      record_log.push_back(record);
    end
    if (!mapping_id.exists({lpn, ppn})) begin
      report_error($sformatf("record %0d (lpn %08h ppn %08h op %0d) is no accepted mapping", index, lpn, ppn, op));
      return;
    end
    id = mapping_id[{lpn, ppn}];
    if ((hash_page(lpn) & 32'h3FF) == trace_set) begin
      $display("trace cycle %0d: set %0d record %0d lpn %08h ppn %08h op %0d", cycle, trace_set, index, lpn, ppn, op);
    end
    if (accepted_lpn[id] != lpn || accepted_op[id] != op) begin
      report_error($sformatf("record %0d (lpn %08h ppn %08h op %0d) does not match the accepted update (lpn %08h op %0d)",
                             index, lpn, ppn, op, accepted_lpn[id], accepted_op[id]));
      return;
    end
    if (accepted_journaled[id]) begin
      report_error($sformatf("record %0d (lpn %08h ppn %08h) journaled twice", index, lpn, ppn));
    end
    if (last_journaled_id.exists(lpn) && last_journaled_id[lpn] > id) begin
      report_error($sformatf("record %0d (lpn %08h ppn %08h) follows a newer record of that page", index, lpn, ppn));
    end
    check_eviction_order(id, index);
    accepted_journaled[id] = 1'b1;
    last_journaled_id[lpn] = id;
    real_records++;
    count_records++;
    segment_records[lpn[31:22]]++;
  endtask

  task automatic check_page();
    logic [32767:0] page_bits;
    logic [31:0] crc;
    logic [31:0] stored_crc;
    logic [47:0] sequence_number;
    bit padding;
    int real_records;
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      page_bits[beat * 128 +: 128] = page_beats[beat];
    end
    crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 4092; byte_index++) begin
      crc = crc32c_byte(crc, page_bits[byte_index * 8 +: 8]);
    end
    crc = crc ^ 32'hFFFFFFFF;
    stored_crc = page_bits[32767 -: 32];
    if (crc != stored_crc) begin
      report_error($sformatf("page crc %08h, computed %08h", stored_crc, crc));
    end
    sequence_number = page_bits[47:0];
    if (sequence_known && sequence_number != sequence_expect) begin
      report_error($sformatf("page sequence number %012h, expected %012h", sequence_number, sequence_expect));
    end
    sequence_expect = sequence_number + 48'd1;
    if (sequence_deferred_valid) begin
      sequence_expect = sequence_deferred;
      sequence_deferred_valid = 1'b0;
    end
    if (page_bits[32735 -: 18] != 0) begin
      report_error("page bits 32718 to 32735 are not zero");
    end
    padding = 1'b0;
    real_records = 0;
    for (int index = 0; index < RECORDS_PER_PAGE; index++) begin
      check_record(page_bits[48 + 66 * index +: 66], index, padding, real_records);
    end
    if (padding) begin
      padded_pages++;
      if (real_records == 0) begin
        report_error("a page of padding only was closed");
      end
      if (padded_pages > flush_count) begin
        report_error($sformatf("%0d padded pages but only %0d flushes", padded_pages, flush_count));
      end
    end
    last_page_real_records = real_records;
    last_page = page_beats;
    count_pages++;
  endtask

  task automatic monitor_journal(input int now);
    int records_before;
    int records_after;
    if (jr_hold && rst_n) begin
      if (!jr_tvalid || jr_tdata !== jr_data_held || jr_tlast !== jr_last_held) begin
        report_error("jr_tvalid, jr_tdata or jr_tlast changed while jr_tready was low");
      end
    end
    jr_hold = jr_tvalid && !jr_ready_now && rst_n;
    jr_data_held = jr_tdata;
    jr_last_held = jr_tlast;
    if (!rst_n) begin
      if (jr_tvalid && rst_low_cycles > RESET_ENTRY_CYCLES) begin
        report_error("jr_tvalid high in reset");
      end
      beat_index = 0;
      return;
    end
    if (jr_tvalid && jr_ready_now) begin
      if (jr_tlast !== (beat_index == BEATS_PER_PAGE - 1)) begin
        report_error($sformatf("jr_tlast %0b on beat %0d", jr_tlast, beat_index));
      end
      page_beats[beat_index] = jr_tdata;
      records_before = (beat_index * 128 >= 48 + 66) ? (beat_index * 128 - 48) / 66 : 0;
      records_after = ((beat_index + 1) * 128 - 48) / 66;
      if (records_after > RECORDS_PER_PAGE) begin
        records_after = RECORDS_PER_PAGE;
      end
      if (records_before > RECORDS_PER_PAGE) begin
        records_before = RECORDS_PER_PAGE;
      end
      records_streamed += records_after - records_before;
      last_beat_cycle = now;
      beat_index++;
      if (beat_index == BEATS_PER_PAGE) begin
        check_page();
        beat_index = 0;
      end
    end
  endtask

  task automatic monitor_writeback(input int now);
    if (wb_hold && rst_n) begin
      if (!wb_valid || wb_segment !== wb_segment_held) begin
        report_error("wb_valid or wb_segment changed while wb_ready was low");
      end
    end
    wb_hold = wb_valid && !wb_ready_now && rst_n;
    wb_segment_held = wb_segment;
    if (!rst_n) begin
      if (wb_valid && rst_low_cycles > RESET_ENTRY_CYCLES) begin
        report_error("wb_valid high in reset");
      end
      return;
    end
    if (wb_valid && wb_ready_now) begin
      count_wb++;
      wb_requests[wb_segment]++;
      wb_log_segment.push_back(wb_segment);
      wb_log_cycle.push_back(now);
    end
  endtask

  // traffic generation
  function automatic logic [1:0] random_op();
    int pick;
    pick = $urandom_range(99);
    if (pick < 80) begin
      return 2'd0;
    end else if (pick < 92) begin
      return 2'd1;
    end else if (pick < 96) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [31:0] next_ppn();
    ppn_serial++;
    return ppn_of_serial(ppn_serial);
  endfunction

  function automatic logic [31:0] set_group_page();
    return page_at(2'($urandom_range(3)), 8'($urandom_range(15)), 22'($urandom));
  endfunction

  function automatic update_t generate_update(input int mode);
    update_t item;
    item.ppn = next_ppn();
    item.op = random_op();
    case (mode)
      1: begin
        item.lpn = $urandom;
        item.op = 2'd0;
      end
      2: item.lpn = page_pool[$urandom_range(page_pool.size() - 1)];
      3: item.lpn = set_group_page();
      default: item.lpn = page_pool[$urandom_range(page_pool.size() - 1)];
    endcase
    return item;
  endfunction

  function automatic logic [31:0] generate_lookup();
    int pick;
    pick = $urandom_range(99);
    if (lookup_auto == 3) begin
      return page_at(2'(lookup_bank), 8'($urandom_range(255)), 22'($urandom_range(15)));
    end
    if (lookup_auto == 2 || page_pool.size() == 0) begin
      return $urandom;
    end
    if (pick < 60 && recent_count > 0) begin
      return recent_lpn[$urandom_range((recent_count < 64 ? recent_count : 64) - 1)];
    end else if (pick < 90) begin
      return page_pool[$urandom_range(page_pool.size() - 1)];
    end
    return $urandom;
  endfunction

  task automatic drive_inputs(input int next);
    bit accepted[2];
    accepted[0] = port_valid[0] && hu_ready;
    accepted[1] = port_valid[1] && gu_ready;
    for (int port = 0; port < 2; port++) begin
      if (port_queue[port].size() == 0 && port_auto[port] != 0) begin
        port_queue[port].push_back(generate_update(port_auto[port]));
      end
      if (port_valid[port] && !accepted[port]) begin
        port_valid[port] = 1'b1;
      end else if (port_queue[port].size() > 0 && $urandom_range(99) < port_pct[port]) begin
        port_valid[port] = 1'b1;
        port_item[port] = port_queue[port][0];
      end else begin
        port_valid[port] = 1'b0;
      end
    end
    hu_valid <= port_valid[0];
    hu_lpn <= port_item[0].lpn;
    hu_ppn <= port_item[0].ppn;
    hu_op <= port_item[0].op;
    gu_valid <= port_valid[1];
    gu_lpn <= port_item[1].lpn;
    gu_ppn <= port_item[1].ppn;
    gu_op <= port_item[1].op;

    if (lookup_queue.size() > 0) begin
      lookup_valid = 1'b1;
      lookup_lpn = lookup_queue.pop_front();
    end else if (lookup_auto != 0 && $urandom_range(99) < lookup_pct) begin
      lookup_valid = 1'b1;
      lookup_lpn = generate_lookup();
    end else begin
      lookup_valid = 1'b0;
    end
    lk_req_valid <= lookup_valid;
    lk_req_lpn <= lookup_lpn;

    jr_ready_now = $urandom_range(99) < jr_ready_pct;
    jr_tready <= jr_ready_now;
    wb_ready_now = (next == wb_pulse_at) || ($urandom_range(99) < wb_ready_pct);
    wb_ready <= wb_ready_now;
  endtask

  // outputs are judged only once the first reset has acted
  always @(posedge clk) begin
    int now;
    now = cycle;
    sample_reset(now);
    if (!rst_n && rst_low_cycles > RESET_ENTRY_CYCLES) begin
      judging = 1'b1;
    end
    if (judging) begin
      measure_reset_entry();
      monitor_updates(now);
      monitor_lookups(now);
      monitor_journal(now);
      monitor_writeback(now);
    end
    drive_inputs(now + 1);
    cycle = cycle + 1;
  end

  // apb checks while presetn is low
  int presetn_low_cycles = 0;
  int presetn_quiet_cycles = 4;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_cycles++;
      if (presetn_low_cycles > presetn_quiet_cycles && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
        report_error($sformatf("presetn low: pready %0b pslverr %0b prdata %08h", apb_pready, apb_pslverr, apb_prdata));
      end
    end else begin
      presetn_low_cycles = 0;
    end
  end

  // main-thread helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output int waits,
                            output bit aborted);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    if (write && address == REG_CTRL) begin
      if (write_data[0]) begin
        enable_issued = 1'b1;
        await_enable = 1'b0;
      end
      if (write_data[1]) begin
        flush_count++;
      end
    end
    read_data = '0;
    slave_error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      waits++;
      if (!presetn && !apb_hold_through) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        break;
      end
      if (waits > 400) begin
        report_error($sformatf("apb access to %03h got no pready in 400 cycles", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
    if (write && !slave_error && !aborted) begin
      case (address)
        REG_SEQ_START_LO: sequence_lo_written = write_data;
        REG_INJECT_MASK_LO: inject_mask_lo = write_data;
        REG_INJECT_MASK_HI: inject_mask_hi = write_data;
        REG_INJECT_CTRL: begin
          if (write_data[0]) begin
            inject_armed[write_data[5:4]] = ($countones({inject_mask_hi, inject_mask_lo}) >= 2) ? 2 :
                                            $countones({inject_mask_hi, inject_mask_lo});
          end
        end
        REG_SEQ_START_HI: begin
          if (sequence_defer) begin
            sequence_deferred = {write_data[15:0], sequence_lo_written};
            sequence_deferred_valid = 1'b1;
          end else begin
            sequence_expect = {write_data[15:0], sequence_lo_written};
            sequence_known = 1'b1;
          end
        end
        REG_THRESHOLD: begin
          if (write_data[15:0] < threshold_min) begin
            threshold_min = write_data[15:0];
          end
          if (threshold_max == 65535 || write_data[15:0] > threshold_max) begin
            threshold_max = write_data[15:0];
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] read_data;
    bit slave_error;
    int waits;
    bit aborted;
    apb_access(1'b1, address, write_data, read_data, slave_error, waits, aborted);
    if (slave_error || aborted) begin
      report_error($sformatf("apb write of %08h to %03h: pslverr %0b aborted %0b", write_data, address, slave_error, aborted));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    bit slave_error;
    int waits;
    bit aborted;
    apb_access(1'b0, address, '0, read_data, slave_error, waits, aborted);
    if (slave_error || aborted) begin
      report_error($sformatf("apb read of %03h: pslverr %0b aborted %0b", address, slave_error, aborted));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  // status polls until the sweeps are done, each refused at once before that
  task automatic wait_engine_ready(output logic [31:0] value);
    bit slave_error;
    int waits;
    bit aborted;
    int polls;
    polls = 0;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, value, slave_error, waits, aborted);
      polls++;
      if (!slave_error && !aborted) begin
        break;
      end
      if (slave_error && waits != 1) begin
        report_error($sformatf("apb error while initialising took %0d access cycles (poll %0d, %0d clk cycles after rst_n rose)",
                               waits, polls, cycle - rst_rise_cycle));
      end
      if (polls > 400) begin
        report_error("STATUS.ready never readable");
        break;
      end
    end
    note($sformatf("engine ready after %0d status polls, cycle %0d", polls, cycle));
  endtask

  // firmware start after rst_n: wait for ready, check defaults, program, enable
  task automatic firmware_start(input logic [47:0] sequence_start, input logic [15:0] threshold);
    logic [31:0] value;
    wait_engine_ready(value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0) begin
      report_error($sformatf("first readable STATUS is %08h", value));
    end
    lookup_auto = 0;
    wait_cycles(20);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'd0, "CTRL after reset");
    expect_register(REG_THRESHOLD, 32'h0000FFFF, "THRESHOLD after reset");
    expect_register(REG_SEQ_NEXT_LO, 32'd0, "SEQ_NEXT_LO after reset");
    expect_register(REG_SEQ_NEXT_HI, 32'd0, "SEQ_NEXT_HI after reset");
    expect_register(REG_STATUS, 32'h1, "STATUS after reset");
    expect_register(REG_POISON, 32'd0, "POISON after reset");
    expect_register(REG_SEQ_START_LO, 32'd0, "SEQ_START_LO after reset");
    expect_register(REG_SEQ_START_HI, 32'd0, "SEQ_START_HI after reset");
    expect_register(REG_INJECT_MASK_LO, 32'd0, "INJECT_MASK_LO after reset");
    expect_register(REG_INJECT_MASK_HI, 32'd0, "INJECT_MASK_HI after reset");
    check_counters();
    apb_write(REG_SEQ_START_LO, sequence_start[31:0]);
    apb_write(REG_SEQ_START_HI, {16'd0, sequence_start[47:32]});
    apb_write(REG_THRESHOLD, {16'd0, threshold});
    expect_register(REG_SEQ_NEXT_LO, sequence_start[31:0], "SEQ_NEXT_LO after SEQ_START");
    expect_register(REG_SEQ_NEXT_HI, {16'd0, sequence_start[47:32]}, "SEQ_NEXT_HI after SEQ_START");
    wait_cycles(4);
    if (hu_ready || gu_ready) begin
      report_error("update port ready before CTRL.enable");
    end
    apb_write(REG_CTRL, 32'h1);
    expect_register(REG_STATUS, 32'h3, "STATUS after enable");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    lookup_auto = 2;
    lookup_pct = 100;
    repeat (4) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    wait_cycles(10);
    #0.2;
    rst_n = 1'b1;
    firmware_start(48'h0000_0000_0100, 16'd64);
    lookup_auto = 0;
    if (!lookup_armed) begin
      report_error("no lookup was answered while the engine initialised and started");
    end
  endtask

  task automatic stop_traffic();
    int waited;
    port_auto[0] = 0;
    port_auto[1] = 0;
    lookup_auto = 0;
    waited = 0;
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0 || lookup_queue.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) begin
        report_error("update ports did not drain");
        break;
      end
    end
    wait_cycles(200);
  endtask

  task automatic drain_stream();
    int waited;
    waited = 0;
    while (cycle - last_beat_cycle < 700 || beat_index != 0) begin
      wait_cycles(10);
      waited += 10;
      if (waited > 20000) begin
        report_error("journal stream did not stop");
        break;
      end
    end
  endtask

  task automatic drain_journal();
    int waited;
    logic [31:0] evictions;
    logic [31:0] pages;
    waited = 0;
    forever begin
      wait_cycles(100);
      waited += 100;
      if (cycle - last_beat_cycle > 50 && beat_index == 0 && !jr_tvalid) begin
        apb_read(REG_EVICTIONS, evictions);
        apb_read(REG_PAGES, pages);
        if (evictions == 32'(count_records) && pages == 32'(count_pages)) begin
          break;
        end
      end
      if (waited > 30000) begin
        report_error($sformatf("journal did not drain: EVICTIONS %0d PAGES %0d, streamed %0d records in %0d pages",
                               evictions, pages, count_records, count_pages));
        break;
      end
    end
  endtask

  task automatic flush_journal();
    int saved_ready;
    saved_ready = jr_ready_pct;
    if (jr_ready_pct < 30) begin
      jr_ready_pct = 60;
    end
    apb_write(REG_CTRL, 32'h3);
    drain_journal();
    jr_ready_pct = saved_ready;
  endtask

  task automatic set_threshold(input int value);
    apb_write(REG_THRESHOLD, 32'(value));
    threshold_min = value;
    threshold_max = value;
  endtask

  task automatic read_counter(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== 32'(expected)) begin
      report_error($sformatf("counter %s reads %0d, the bench counted %0d", name, value, expected));
    end
  endtask

  task automatic check_counters();
    logic [31:0] low;
    logic [31:0] high;
    read_counter(REG_UPDATES, count_updates, "UPDATES");
    read_counter(REG_RESERVED, count_reserved, "RESERVED");
    read_counter(REG_LOOKUPS, count_lookups, "LOOKUPS");
    read_counter(REG_HITS, count_hits, "HITS");
    read_counter(REG_EVICTIONS, count_records, "EVICTIONS");
    read_counter(REG_PAGES, count_pages, "PAGES");
    read_counter(REG_ECC_CORRECTED, expect_corrected, "ECC_CORRECTED");
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE");
    read_counter(REG_WB_REQUESTS, count_wb, "WB_REQUESTS");
    if (sequence_known) begin
      apb_read(REG_SEQ_NEXT_LO, low);
      apb_read(REG_SEQ_NEXT_HI, high);
      if ({high[15:0], low} !== sequence_expect) begin
        report_error($sformatf("SEQ_NEXT %04h%08h, expected %012h", high[15:0], low, sequence_expect));
      end
    end
  endtask

  // end of every run: drain, flush, then compare counters, claims and writeback counts
  task automatic final_check();
    int unresolved;
    int waited;
    stop_traffic();
    flush_journal();
    wb_ready_pct = 100;
    waited = 0;
    while (waited < 3000) begin
      wait_cycles(50);
      waited += 50;
      if (!wb_valid) begin
        wait_cycles(100);
        if (!wb_valid) begin
          break;
        end
      end
    end
    check_counters();
    for (int index = 0; index < 1024; index++) begin
      if (expect_evict[index].size() != 0 && !cache_uncertain[index]) begin
        report_error($sformatf("bank %0d set %0d: %0d evictions of the model never reached the journal, first lpn %08h ppn %08h",
                               index % 4, index / 4, expect_evict[index].size(), accepted_lpn[expect_evict[index][0]],
                               accepted_ppn[expect_evict[index][0]]));
      end
    end
    unresolved = 0;
    foreach (miss_claims[i]) begin
      if (!accepted_journaled[miss_claims[i]]) begin
        unresolved++;
        if (unresolved <= 10) begin
          report_error($sformatf("lookup missed lpn %08h but its newest mapping (ppn %08h, accepted in cycle %0d) never reached the journal",
                                 accepted_lpn[miss_claims[i]], accepted_ppn[miss_claims[i]],
                                 accepted_cycle[miss_claims[i]]));
        end
      end
    end
    if (unresolved > 10) begin
      report_error($sformatf("%0d more unjournaled misses", unresolved - 10));
    end
    for (int segment = 0; segment < 1024; segment++) begin
      if (wb_requests[segment] * threshold_min > segment_records[segment]) begin
        report_error($sformatf("segment %0d: %0d writeback requests for %0d records at threshold %0d",
                               segment, wb_requests[segment], segment_records[segment], threshold_min));
      end
      if (threshold_min == threshold_max && segment_records[segment] >= threshold_min && wb_requests[segment] == 0) begin
        report_error($sformatf("segment %0d: %0d records at threshold %0d but no writeback request",
                               segment, segment_records[segment], threshold_min));
      end
    end
    note($sformatf("%0d of 1024 sets took both ports within %0d cycles and were checked without the order model",
                   uncertain_sets, REORDER_WINDOW));
    note($sformatf("updates %0d reserved %0d lookups %0d hits %0d records %0d pages %0d writebacks %0d misses checked %0d unverifiable %0d",
                   count_updates, count_reserved, count_lookups, count_hits, count_records, count_pages, count_wb,
                   miss_claims.size(), unverifiable_claims));
  endtask

  // pages of one bank and set with distinct tags
  function automatic logic [31:0] page_in_set(input int bank, input int set, input int tag);
    return page_at(2'(bank), 8'(set), 22'(tag));
  endfunction

  task automatic push_update(input int port, input logic [31:0] lpn, input logic [1:0] op);
    update_t item;
    item.lpn = lpn;
    item.ppn = next_ppn();
    item.op = op;
    port_queue[port].push_back(item);
  endtask

  task automatic wait_ports_empty();
    int waited;
    waited = 0;
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) begin
        report_error("update ports stuck");
        break;
      end
    end
  endtask

  // workload: the power run
  task automatic test_workload();
    for (int index = 0; index < 6000; index++) begin
      page_pool.push_back($urandom);
    end
    port_auto = '{2, 2};
    port_pct = '{85, 85};
    lookup_auto = 1;
    lookup_pct = 100;
    jr_ready_pct = 90;
    wb_ready_pct = 70;
    set_threshold(4);
    background_stop = 1'b0;
    background_done = 1'b0;
    fork
      begin
        logic [31:0] value;
        logic [11:0] address;
        while (!background_stop) begin
          address = 12'h040 + 12'(4 * $urandom_range(8));
          if ($urandom_range(3) == 0) begin
            address = REG_STATUS;
          end
          apb_read(address, value);
          if (address == REG_STATUS && value[1:0] !== 2'b11) begin
            report_error($sformatf("STATUS %08h during the workload", value));
          end
          repeat (3) @(negedge pclk);
        end
        background_done = 1'b1;
      end
    join_none
    wait_cycles(7000);
    apb_write(REG_CTRL, 32'h3);
    wait_cycles(7000);
    background_stop = 1'b1;
    wait (background_done);
    final_check();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // rate: both ports full, uniformly random pages, sinks ready
  task automatic test_rate();
    int block_updates[$];
    int block_records[$];
    int start_updates;
    int start_records;
    int window_start;
    int window_updates;
    int window_records;
    int recent_updates;
    int recent_records;
    bit started;
    port_auto = '{1, 1};
    port_pct = '{100, 100};
    jr_ready_pct = 100;
    wb_ready_pct = 100;
    started = 1'b0;
    start_updates = total_accepted;
    start_records = records_streamed;
    window_start = 0;
    for (int block = 0; block < 60; block++) begin
      wait_cycles(500);
      block_updates.push_back(total_accepted);
      block_records.push_back(records_streamed);
      if (block >= 2) begin
        recent_updates = block_updates[block] - block_updates[block - 2];
        recent_records = block_records[block] - block_records[block - 2];
        if (total_accepted - start_updates >= 8192 && recent_records * 100 >= recent_updates * 95) begin
          started = 1'b1;
          break;
        end
      end
    end
    if (!started) begin
      report_error("evictions never reached the update rate");
    end
    window_start = cycle;
    start_updates = total_accepted;
    start_records = records_streamed;
    wait_cycles(5000);
    window_updates = total_accepted - start_updates;
    window_records = records_streamed - start_records;
    $display("FIGURE updates_per_kcycle %0d", window_updates * 1000 / (cycle - window_start));
    $display("FIGURE evictions_per_kcycle %0d", window_records * 1000 / (cycle - window_start));
    note($sformatf("window of %0d cycles from cycle %0d: %0d updates, %0d records", cycle - window_start,
                   window_start, window_updates, window_records));
    if (window_updates * 1000 / (cycle - window_start) < 1600) begin
      report_error($sformatf("%0d updates per 1000 cycles, below 1600", window_updates * 1000 / (cycle - window_start)));
    end
    final_check();
  endtask

  // latency: isolated and back-to-back lookups in every bank, idle and under load
  task automatic test_latency();
    logic [31:0] page;
    latency_fifo.delete();
    latency_probe = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      page = page_in_set(bank, 17 * bank + 3, 5);
      push_update(0, page, 2'd0);
      wait_ports_empty();
      wait_cycles(30);
      lookup_queue.push_back(page);
      wait_cycles(20);
      lookup_queue.push_back(page_in_set(bank, 200, 77));
      wait_cycles(20);
      for (int index = 0; index < 40; index++) begin
        lookup_queue.push_back(index % 2 == 0 ? page : page_in_set(bank, index, index));
      end
      wait_cycles(60);
    end
    for (int index = 0; index < 200; index++) begin
      lookup_queue.push_back(page_in_set(index % 4, index % 256, index));
    end
    wait_cycles(220);
    for (int index = 0; index < 100; index++) begin
      page_pool.push_back(page_in_set(index % 4, 9, index));
    end
    port_auto = '{2, 2};
    port_pct = '{100, 100};
    lookup_auto = 1;
    lookup_pct = 100;
    wait_cycles(1500);
    lookup_auto = 0;
    port_auto = '{0, 0};
    wait_cycles(40);
    latency_probe = 1'b0;
    if (latency_fifo.size() != 0) begin
      report_error($sformatf("%0d lookups without reply", latency_fifo.size()));
    end
    $display("FIGURE lookup_cycles %0d", latency_max);
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      report_error($sformatf("lookup latency from %0d to %0d cycles, expected exactly %0d", latency_min, latency_max, LATENCY));
    end
    final_check();
  endtask

  // ordering: DR-1, DR-2 and lookup against update timing
  task automatic lookups_of(input logic [31:0] page, input int count);
    for (int index = 0; index < count; index++) begin
      lookup_queue.push_back(page);
    end
  endtask

  task automatic wait_marked(input int port);
    int waited;
    waited = 0;
    while (port_marked_id[port] < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 5000) begin
        report_error("marked update never accepted");
        break;
      end
    end
  endtask

  // lookups into bank 0 on three cycles of five take the slots of one port's updates to two sets,
  // so way selects run ahead of their writes and wait in the write buffer
  task automatic write_buffer_stream(input int port);
    logic [31:0] pool[12];
    logic [31:0] page;
    int waited;
    for (int index = 0; index < 12; index++) begin
      pool[index] = page_in_set(0, 236 + 2 * port + index % 2, 900 + 20 * port + index);
    end
    for (int index = 0; index < 240; index++) begin
      push_update(port, pool[$urandom_range(11)], random_op());
    end
    waited = 0;
    while (port_queue[port].size() > 0 && waited < 20000) begin
      if ($urandom_range(99) < 60) begin
        page = ($urandom_range(3) != 0) ? pool[$urandom_range(11)] : page_in_set(0, $urandom_range(255), 900 + $urandom_range(40));
        lookup_queue.push_back(page);
      end
      wait_cycles(1);
      waited++;
    end
    wait_ports_empty();
    wait_cycles(60);
    note($sformatf("write buffer stream on port %0d took %0d cycles", port, waited));
  endtask

  // lookups of one bank on every cycle hold updates of a few pages from both ports in the bank
  // queues and the top's buffers. a set takes at most four pages, so an updated page stays cached.
  task automatic queue_forwarding(input int bank);
    logic [31:0] hot[3];
    logic [31:0] others[8];
    logic [31:0] page;
    int stalled;
    int port;
    for (int index = 0; index < 3; index++) begin
      hot[index] = page_in_set(bank, 240 + index / 2, 11 + index);
    end
    for (int index = 0; index < 8; index++) begin
      others[index] = page_in_set(bank, (index < 4) ? 240 + index / 2 : 238 + index, 21 + index);
    end
    stalled = 0;
    for (int block = 0; block < 6; block++) begin
      for (int step = 0; step < 70; step++) begin
        if (step < 40 && $urandom_range(2) != 0) begin
          port = $urandom_range(1);
          page = ($urandom_range(3) != 0) ? hot[$urandom_range(2)] : others[$urandom_range(7)];
          push_update(port, page, 2'($urandom_range(1)));
        end
        page = (step % 2 == 0) ? hot[$urandom_range(2)] : (($urandom_range(1) == 0) ? hot[$urandom_range(2)] : others[$urandom_range(7)]);
        lookup_queue.push_back(page);
        wait_cycles(1);
        if ((hu_valid && !hu_ready) || (gu_valid && !gu_ready)) begin
          stalled++;
        end
      end
      for (int step = 0; step < 60; step++) begin
        if (step % 2 == 0) begin
          lookup_queue.push_back(hot[$urandom_range(2)]);
        end
        wait_cycles(1);
      end
    end
    wait_ports_empty();
    wait_cycles(40);
    lookups_of(hot[0], 1);
    lookups_of(hot[1], 1);
    lookups_of(hot[2], 1);
    wait_cycles(40);
    note($sformatf("queue forwarding in bank %0d: %0d stalled cycles at the update ports", bank, stalled));
    if (stalled == 0) begin
      report_error($sformatf("queue forwarding in bank %0d never held an update at the top", bank));
    end
  endtask

  task automatic test_order();
    logic [31:0] page;
    logic [31:0] other;
    int stalled;
    int start_cycle;

    // DR-1: lookups of a page whose update waits at the top behind a full bank queue
    for (int port = 0; port < 2; port++) begin
      page = page_in_set(2, 10 + port, 1);
      push_update(port, page, 2'd0);
      wait_ports_empty();
      wait_cycles(40);
      lookups_of(page, 160);
      for (int index = 0; index < 40; index++) begin
        push_update(port, page_in_set(2, (index * 7) % 256, 100 + index), 2'd0);
        if (index == 22 || index == 30) begin
          push_update(port, page, index == 22 ? 2'd0 : 2'd1);
        end
      end
      stalled = 0;
      start_cycle = cycle;
      while (port_queue[port].size() > 0) begin
        wait_cycles(1);
        if (port == 0 ? (hu_valid && !hu_ready) : (gu_valid && !gu_ready)) begin
          stalled++;
        end
      end
      note($sformatf("DR-1 port %0d: %0d stalled cycles over %0d", port, stalled, cycle - start_cycle));
      if (stalled == 0) begin
        report_error("DR-1 case never held an update at the top");
      end
      wait_cycles(200);
    end

    // DR-2: both ports write one page while one bank's host queue is full
    for (int variant = 0; variant < 4; variant++) begin
      page = page_in_set(1, 20 + variant, 7);
      push_update(0, page, 2'd0);
      wait_ports_empty();
      wait_cycles(40);
      lookups_of(page, 200);
      for (int index = 0; index < 30; index++) begin
        push_update(0, page_in_set(1, (index * 11) % 256, 300 + index), 2'd0);
        if (index == (variant < 2 ? 4 : 24)) begin
          port_marked_id[0] = -2;
          push_update(0, page, 2'd0);
        end
      end
      if (variant % 2 == 0) begin
        wait_marked(0);
        push_update(1, page, 2'd0);
      end else begin
        push_update(1, page, 2'd1);
        wait_cycles(3);
        push_update(0, page, 2'd0);
      end
      port_marked_id[0] = -1;
      wait_ports_empty();
      wait_cycles(200);
    end

    // DR-8: update against lookup of one page at every offset, with a bank backlog
    for (int backlog = 0; backlog < 9; backlog++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int port = 0; port < 2; port++) begin
          int bank;
          int set;
          bank = (backlog + kind + port) % 4;
          set = 40 + backlog * 6 + kind * 2 + port;
          page = page_in_set(bank, set, 1000);
          if (kind == 2) begin
            for (int tag = 0; tag < 4; tag++) begin
              push_update(port, page_in_set(bank, set, 2000 + tag), 2'd0);
            end
          end else begin
            push_update(port, page, 2'd0);
          end
          wait_ports_empty();
          wait_cycles(40);
          lookups_of(page, 50);
          wait_cycles(4);
          for (int index = 0; index < backlog; index++) begin
            other = page_in_set(bank, (backlog % 2 == 1) ? set : set + 128, 3000 + index);
            push_update(port, other, 2'd0);
          end
          push_update(port, page, kind == 1 ? 2'd1 : 2'd0);
          wait_cycles(60);
        end
      end
    end

    // same cycle and one cycle apart, idle engine
    for (int offset = -1; offset <= 1; offset++) begin
      page = page_in_set(3, 250, 9 + offset);
      push_update(0, page, 2'd0);
      wait_ports_empty();
      wait_cycles(40);
      port_marked_id[0] = -2;
      if (offset >= 0) begin
        push_update(0, page, 2'd0);
      end else begin
        lookup_queue.push_back(page);
      end
      if (offset == 0) begin
        lookup_queue.push_back(page);
      end
      wait_cycles(1);
      if (offset != 0) begin
        if (offset > 0) begin
          lookup_queue.push_back(page);
        end else begin
          push_update(0, page, 2'd0);
        end
      end
      wait_cycles(3);
      wait_marked(0);
      note($sformatf("offset %0d: update accepted in cycle %0d", offset, accepted_cycle[port_marked_id[0]]));
      port_marked_id[0] = -1;
      wait_cycles(40);
    end

    // write buffer in bank 0, queue forwarding in every bank
    write_buffer_stream(0);
    write_buffer_stream(1);
    for (int bank = 0; bank < 4; bank++) begin
      queue_forwarding(bank);
    end
    final_check();
  endtask

  // reference model case: one set's update sequence, read from tests/cases
  localparam int CASE_ENTRIES = 64;
  // the threshold the case files were written with
  localparam int CASE_THRESHOLD = 2;

  logic [67:0] case_updates[CASE_ENTRIES];
  logic [67:0] case_evictions[CASE_ENTRIES];
  logic [31:0] case_lookups[4 * CASE_ENTRIES];
  logic [59:0] case_ways[5];
  logic [15:0] case_dirty[3 * CASE_ENTRIES];
  logic [127:0] case_page[256];
  int case_update_count = 0;
  int case_eviction_count = 0;
  int case_lookup_count = 0;
  int case_dirty_count = 0;
  int case_bank = 0;
  int case_set = 0;

  task automatic load_case();
    for (int index = 0; index < CASE_ENTRIES; index++) begin
      case_updates[index] = '1;
      case_evictions[index] = '1;
    end
    foreach (case_lookups[i]) begin
      case_lookups[i] = '1;
    end
    foreach (case_dirty[i]) begin
      case_dirty[i] = '1;
    end
    foreach (case_ways[i]) begin
      case_ways[i] = '1;
    end
    foreach (case_page[i]) begin
      case_page[i] = '1;
    end
    $readmemh("tests/cases/set_sequence_updates.hex", case_updates);
    $readmemh("tests/cases/set_sequence_evictions.hex", case_evictions);
    $readmemh("tests/cases/set_sequence_lookups.hex", case_lookups);
    $readmemh("tests/cases/set_sequence_ways.hex", case_ways);
    $readmemh("tests/cases/set_sequence_dirty.hex", case_dirty);
    $readmemh("tests/cases/set_sequence_page.hex", case_page);

    // counts up to the first unfilled entry
    case_update_count = 0;
    while (case_update_count < CASE_ENTRIES && case_updates[case_update_count] != '1) begin
      case_update_count++;
    end
    case_eviction_count = 0;
    while (case_eviction_count < CASE_ENTRIES && case_evictions[case_eviction_count] != '1) begin
      case_eviction_count++;
    end
    case_lookup_count = 0;
    while (case_lookup_count < CASE_ENTRIES && case_lookups[4 * case_lookup_count] != '1) begin
      case_lookup_count++;
    end
    case_dirty_count = 0;
    while (case_dirty_count < CASE_ENTRIES && case_dirty[3 * case_dirty_count] != '1) begin
      case_dirty_count++;
    end
    if (case_update_count == 0 || case_eviction_count == 0 || case_lookup_count == 0 || case_dirty_count == 0
        || case_ways[4] == '1 || case_page[255] == '1) begin
      report_error($sformatf("case files incomplete: %0d updates, %0d evictions, %0d lookups, %0d dirty counts",
                             case_update_count, case_eviction_count, case_lookup_count, case_dirty_count));
    end
    case_bank = bank_of(case_updates[0][31:0]);
    case_set = set_of(case_updates[0][31:0]);
    for (int index = 0; index < case_update_count; index++) begin
      if (bank_of(case_updates[index][31:0]) != 2'(case_bank) || set_of(case_updates[index][31:0]) != 8'(case_set)) begin
        report_error($sformatf("case update %0d (lpn %08h) is not in bank %0d set %0d", index,
                               case_updates[index][31:0], case_bank, case_set));
      end
    end
    note($sformatf("case of bank %0d set %0d: %0d updates, %0d evictions, %0d lookups", case_bank, case_set,
                   case_update_count, case_eviction_count, case_lookup_count));
  endtask

  // the case's updates on the host port, one after another
  task automatic apply_case_updates();
    update_t item;
    for (int index = 0; index < case_update_count; index++) begin
      item.op = case_updates[index][65:64];
      item.ppn = case_updates[index][63:32];
      item.lpn = case_updates[index][31:0];
      port_queue[0].push_back(item);
    end
    wait_ports_empty();
    wait_cycles(60);
  endtask

  // journal records of the case's set against a list, in journal order
  task automatic check_case_records(input logic [65:0] expected[$], input string name);
    logic [65:0] seen[$];
    foreach (record_log[i]) begin
      if (bank_of(record_log[i][31:0]) == 2'(case_bank) && set_of(record_log[i][31:0]) == 8'(case_set)) begin
        seen.push_back(record_log[i]);
      end
    end
    if (seen.size() != expected.size()) begin
      report_error($sformatf("%s: %0d records of the case's set, expected %0d", name, seen.size(), expected.size()));
    end
    for (int index = 0; index < seen.size() && index < expected.size(); index++) begin
      if (seen[index] !== expected[index]) begin
        report_error($sformatf("%s: record %0d is op %0d ppn %08h lpn %08h, expected op %0d ppn %08h lpn %08h", name, index,
                               seen[index][65:64], seen[index][63:32], seen[index][31:0],
                               expected[index][65:64], expected[index][63:32], expected[index][31:0]));
      end
    end
  endtask

  task automatic check_case_evictions();
    logic [65:0] expected[$];
    for (int index = 0; index < case_eviction_count; index++) begin
      expected.push_back(case_evictions[index][65:0]);
    end
    check_case_records(expected, "case evictions");
  endtask

  // lookups of every page of the case against the model's replies
  task automatic check_case_lookups();
    logic [31:0] lpn;
    start_reply_log();
    for (int index = 0; index < case_lookup_count; index++) begin
      lookup_queue.push_back(case_lookups[4 * index]);
    end
    wait_cycles(case_lookup_count + 20);
    reply_log_enable = 1'b0;
    if (reply_log_lpn.size() != case_lookup_count) begin
      report_error($sformatf("case lookups: %0d replies to %0d lookups", reply_log_lpn.size(), case_lookup_count));
      return;
    end
    for (int index = 0; index < case_lookup_count; index++) begin
      lpn = case_lookups[4 * index];
      if (reply_log_lpn[index] !== lpn || reply_log_hit[index] !== case_lookups[4 * index + 1][0]
          || reply_log_trim[index] !== case_lookups[4 * index + 2][0] || reply_log_error[index] !== 1'b0
          || (reply_log_hit[index] && reply_log_ppn[index] !== case_lookups[4 * index + 3])) begin
        report_error($sformatf("case lookup of %08h: hit %0b trim %0b error %0b ppn %08h, the model gives hit %0b trim %0b ppn %08h",
                               lpn, reply_log_hit[index], reply_log_trim[index], reply_log_error[index],
                               reply_log_ppn[index], case_lookups[4 * index + 1][0], case_lookups[4 * index + 2][0],
                               case_lookups[4 * index + 3]));
      end
    end
  endtask

  // four new pages: the victims follow from the model's final ways and tree bits
  task automatic check_case_ways();
    logic [65:0] way_record[4];
    bit way_valid[4];
    logic [2:0] tree;
    logic [65:0] expected[$];
    update_t item;
    int way;
    for (int index = 0; index < 4; index++) begin
      way_valid[index] = case_ways[index][56];
      way_record[index] = {case_ways[index][55:54], case_ways[index][31:0],
                           page_at(2'(case_bank), 8'(case_set), case_ways[index][53:32])};
    end
    tree = case_ways[4][2:0];
    record_log.delete();
    for (int index = 0; index < 4; index++) begin
      item.lpn = page_at(2'(case_bank), 8'(case_set), 22'h3F_FF00 + 22'(index));
      item.ppn = next_ppn();
      item.op = 2'd0;
      port_queue[0].push_back(item);
      way = -1;
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (way < 0 && !way_valid[candidate]) begin
          way = candidate;
        end
      end
      if (way < 0) begin
        way = tree[0] ? 2 + tree[2] : tree[1];
        expected.push_back(way_record[way]);
      end
      way_valid[way] = 1'b1;
      way_record[way] = {item.op, item.ppn, item.lpn};
      if (way < 2) begin
        tree[0] = 1'b1;
        tree[1] = (way == 0);
      end else begin
        tree[0] = 1'b0;
        tree[2] = (way == 2);
      end
    end
    wait_ports_empty();
    wait_cycles(60);
    flush_journal();
    check_case_records(expected, "victims after the case");
  endtask

  // segments made pending by the case are requested once each, then the counts rebase
  task automatic check_case_dirty();
    int requested[$];
    int quiet;
    int segment;
    wait_cycles(100);
    quiet = 0;
    while (quiet < 100 && requested.size() <= case_dirty_count) begin
      if (wb_valid) begin
        requested.push_back(wb_segment);
        wb_pulse_at = cycle + 2;
        wait_cycles(12);
        quiet = 0;
      end else begin
        wait_cycles(1);
        quiet++;
      end
    end
    for (int index = 0; index < case_dirty_count; index++) begin
      int times;
      segment = case_dirty[3 * index];
      times = 0;
      foreach (requested[i]) begin
        if (requested[i] == segment) begin
          times++;
        end
      end
      if (times != 32'(case_dirty[3 * index + 2][0])) begin
        report_error($sformatf("case segment %03h (count %0d, pending %0d) was requested %0d times", segment,
                               case_dirty[3 * index + 1], case_dirty[3 * index + 2][0], times));
      end
    end
    foreach (requested[i]) begin
      bit listed;
      listed = 1'b0;
      for (int index = 0; index < case_dirty_count; index++) begin
        listed |= requested[i] == int'(case_dirty[3 * index]);
      end
      if (!listed) begin
        report_error($sformatf("case requested segment %03h, which has no count in the model", requested[i]));
      end
    end

    // the counts left behind are the model's, minus the segments just cleared
    set_threshold(64);
    for (int index = 0; index < 1024; index++) begin
      segment_records[index] = 0;
      wb_requests[index] = 0;
    end
    for (int index = 0; index < case_dirty_count; index++) begin
      if (!case_dirty[3 * index + 2][0]) begin
        segment_records[case_dirty[3 * index][9:0]] = int'(case_dirty[3 * index + 1]);
      end
    end
  endtask

  // sets run: records, lookups and the final ways of the case
  task automatic run_case_in_set();
    load_case();
    record_log.delete();
    record_log_enable = 1'b1;
    apply_case_updates();
    check_case_lookups();
    flush_journal();
    check_case_evictions();
    check_case_ways();
    record_log_enable = 1'b0;
  endtask

  // journal run: the whole page of the case, its lookups and dirty counts
  task automatic run_case_page();
    int mismatches;
    load_case();
    wb_ready_pct = 0;
    apb_write(REG_SEQ_START_LO, case_page[0][31:0]);
    apb_write(REG_SEQ_START_HI, {16'd0, case_page[0][47:32]});
    apb_write(REG_THRESHOLD, 32'(CASE_THRESHOLD));
    record_log.delete();
    record_log_enable = 1'b1;
    apply_case_updates();
    check_case_lookups();
    flush_journal();
    record_log_enable = 1'b0;
    check_case_evictions();
    if (count_pages != 1) begin
      report_error($sformatf("%0d pages after the case, expected 1", count_pages));
    end
    mismatches = 0;
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      if (last_page[beat] !== case_page[beat]) begin
        mismatches++;
        if (mismatches <= 4) begin
          report_error($sformatf("case page beat %0d is %032h, the model gives %032h", beat, last_page[beat], case_page[beat]));
        end
      end
    end
    note($sformatf("case page: %0d of 256 beats differ from the model", mismatches));
    check_case_dirty();
    wb_ready_pct = 100;
  endtask

  // every set of every bank from the host port alone, so the cache model checks each victim
  task automatic sweep_all_sets(input int rounds);
    logic [31:0] recent_page[1024];
    bit recent_valid[1024];
    int order[1024];
    int pick;
    int swap;
    int records_before;
    logic [31:0] page;
    records_before = count_records;
    for (int index = 0; index < 1024; index++) begin
      recent_valid[index] = 1'b0;
    end
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 1024; index++) begin
        order[index] = index;
      end
      for (int index = 1023; index > 0; index--) begin
        pick = $urandom_range(index);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
      foreach (order[i]) begin
        if (recent_valid[order[i]] && $urandom_range(4) == 0) begin
          page = recent_page[order[i]];
        end else begin
          page = page_in_set(order[i] % 4, order[i] / 4, $urandom_range(22'h3F_FFFF));
        end
        recent_page[order[i]] = page;
        recent_valid[order[i]] = 1'b1;
        push_update(0, page, random_op());
      end
      for (int index = 0; index < 48; index++) begin
        lookup_queue.push_back(recent_page[$urandom_range(1023)]);
      end
      while (port_queue[0].size() > 256) begin
        wait_cycles(16);
      end
    end
    wait_ports_empty();
    wait_cycles(100);
    flush_journal();
    note($sformatf("set sweep: %0d records, %0d sets checked without the order model", count_records - records_before,
                   uncertain_sets));
  endtask

  // sets: one set at full rate
  task automatic start_reply_log();
    reply_log_lpn.delete();
    reply_log_hit.delete();
    reply_log_error.delete();
    reply_log_trim.delete();
    reply_log_ppn.delete();
    reply_log_enable = 1'b1;
  endtask

  task automatic count_set_hits(input logic [31:0] pool[10], input string name);
    int hits;
    start_reply_log();
    for (int index = 0; index < 10; index++) begin
      lookup_queue.push_back(pool[index]);
    end
    wait_cycles(40);
    reply_log_enable = 1'b0;
    hits = 0;
    foreach (reply_log_hit[i]) begin
      hits += reply_log_hit[i];
    end
    if (reply_log_hit.size() != 10 || hits != 4) begin
      report_error($sformatf("%s: %0d of %0d lookups of the full set hit, expected 4 of 10", name, hits, reply_log_hit.size()));
    end
  endtask

  task automatic set_traffic(input logic [31:0] pool[10], input int count, input int ports);
    for (int index = 0; index < count; index++) begin
      push_update(ports == 2 ? index % 2 : ports, pool[$urandom_range(9)], random_op());
    end
    for (int index = 0; index < count; index++) begin
      lookup_queue.push_back(pool[$urandom_range(9)]);
    end
    wait_ports_empty();
    wait_cycles(100);
  endtask

  task automatic test_sets();
    logic [31:0] host_pool[10];
    logic [31:0] relocation_pool[10];
    logic [31:0] mixed_pool[10];
    for (int index = 0; index < 10; index++) begin
      host_pool[index] = page_in_set(3, 77, 500 + index);
      relocation_pool[index] = page_in_set(1, 33, 600 + index);
      mixed_pool[index] = page_in_set(2, 140, 700 + index);
    end

    // four pages fill the set: hits, trims and reserved ops, no eviction
    for (int index = 0; index < 4; index++) begin
      push_update(0, host_pool[index], 2'd0);
    end
    for (int index = 0; index < 40; index++) begin
      push_update(0, host_pool[$urandom_range(3)], random_op());
      lookup_queue.push_back(host_pool[$urandom_range(3)]);
    end
    push_update(0, host_pool[7], 2'd2);
    push_update(0, host_pool[8], 2'd3);
    push_update(1, host_pool[9], 2'd2);
    wait_ports_empty();
    wait_cycles(100);
    read_counter(REG_EVICTIONS, 0, "EVICTIONS after four pages");
    read_counter(REG_RESERVED, count_reserved, "RESERVED");
    for (int index = 0; index < 10; index++) begin
      lookup_queue.push_back(host_pool[index]);
    end
    wait_cycles(40);

    // a fifth page evicts exactly one
    push_update(0, host_pool[4], 2'd0);
    wait_ports_empty();
    wait_cycles(100);
    read_counter(REG_EVICTIONS, 1, "EVICTIONS after a fifth page");

    // back-to-back traffic on ten pages of a set from one port, checked against the cache model
    set_traffic(host_pool, 400, 0);
    count_set_hits(host_pool, "host set");
    set_traffic(relocation_pool, 400, 1);
    count_set_hits(relocation_pool, "relocation set");

    // both ports on one set, checked by the lookup and journal rules
    set_traffic(mixed_pool, 600, 2);
    count_set_hits(mixed_pool, "two-port set");

    // the reference model's sequence in one set, then every set evicting several times
    run_case_in_set();
    sweep_all_sets(10);
    final_check();
  endtask

  // ecc: injection, counters, poison report and clear
  task automatic arm_injection(input int bank, input logic [63:0] mask, input int set);
    error_allowed[set * 4 + bank] = 1'b1;
    apb_write(REG_INJECT_MASK_LO, mask[31:0]);
    apb_write(REG_INJECT_MASK_HI, mask[63:32]);
    apb_write(REG_INJECT_CTRL, 32'(bank << 4) | 32'h1);
  endtask

  task automatic apply_update(input logic [31:0] page, input logic [1:0] op);
    push_update(0, page, op);
    wait_ports_empty();
    wait_cycles(40);
  endtask

  task automatic expect_poison(input bit valid, input int bank, input int set, input logic [3:0] banks);
    logic [31:0] value;
    apb_read(REG_POISON, value);
    if (value[31] !== valid || (valid && (value[9:8] !== 2'(bank) || value[7:0] !== 8'(set)))) begin
      report_error($sformatf("POISON %08h, expected valid %0b bank %0d set %0d", value, valid, bank, set));
    end
    apb_read(REG_STATUS, value);
    if (value[7:4] !== banks) begin
      report_error($sformatf("STATUS poisoned banks %04b, expected %04b", value[7:4], banks));
    end
  endtask

  task automatic poison_set(input int bank, input int set, input int tag);
    logic [31:0] page;
    page = page_in_set(bank, set, tag);
    apply_update(page, 2'd0);
    arm_injection(bank, 64'h0000_0000_0000_0003 << (tag % 60), set);
    apply_update(page, 2'd0);
    apply_update(page, 2'd0);
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE");
    error_required[set * 4 + bank] = 1'b1;
  endtask

  task automatic clear_poison(input int bank, input int set);
    error_required[set * 4 + bank] = 1'b0;
    apb_write(REG_POISON_CLEAR, 32'(bank << 8) | 32'(set));
    wait_cycles(30);
    error_allowed[set * 4 + bank] = 1'b0;
  endtask

  // many poisoned sets in every bank, reported lowest bank and set first and cleared one by one
  task automatic poison_walk();
    int counts[4] = '{32, 32, 32, 128};
    int first[4] = '{0, 32, 64, 96};
    int poisoned[$];
    int chosen[$];
    int index;
    int bank;
    int set;
    logic [31:0] value;
    logic [3:0] banks;
    apb_write(REG_INJECT_MASK_LO, 32'h0000_0020);
    apb_write(REG_INJECT_MASK_HI, 32'h0000_0100);

    // one set of every pair in bank 3, one of every eight in the others
    for (bank = 0; bank < 4; bank++) begin
      int group;
      group = 256 / counts[bank];
      for (int slot = 0; slot < counts[bank]; slot++) begin
        chosen.push_back(bank * 256 + slot * group + $urandom_range(group - 1));
      end
    end

    // arm a bank, then one write to it while no other update of that bank is in flight
    for (int round = 0; round < 128; round++) begin
      for (bank = 0; bank < 4; bank++) begin
        if (round < counts[bank]) begin
          set = chosen[first[bank] + round] % 256;
          error_allowed[set * 4 + bank] = 1'b1;
          apb_write(REG_INJECT_CTRL, 32'(bank << 4) | 32'h1);
          push_update(0, page_in_set(bank, set, 4000 + round), 2'd0);
        end
      end
      wait_ports_empty();
      wait_cycles(20);
    end

    // a second write to each set reads the bad word and poisons the set
    foreach (chosen[i]) begin
      push_update(0, page_in_set(chosen[i] / 256, chosen[i] % 256, 5000 + i), 2'd0);
    end
    wait_ports_empty();
    wait_cycles(60);
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE after poisoning");
    foreach (chosen[i]) begin
      error_required[(chosen[i] % 256) * 4 + chosen[i] / 256] = 1'b1;
      lookup_queue.push_back(page_in_set(chosen[i] / 256, chosen[i] % 256, 5000 + i));
    end
    wait_cycles(chosen.size() + 20);

    // walk: each read shows the lowest, each clear reveals the next
    poisoned = chosen;
    poisoned.sort();
    index = 0;
    while (poisoned.size() > 0) begin
      bank = poisoned[0] / 256;
      set = poisoned[0] % 256;
      apb_read(REG_POISON, value);
      if (value !== (32'h8000_0000 | 32'(bank << 8) | 32'(set))) begin
        report_error($sformatf("POISON %08h with %0d sets poisoned, expected bank %0d set %0d", value, poisoned.size(), bank, set));
      end
      if (index % 16 == 0) begin
        banks = '0;
        foreach (poisoned[i]) begin
          banks[poisoned[i] / 256] = 1'b1;
        end
        apb_read(REG_STATUS, value);
        if (value[7:4] !== banks) begin
          report_error($sformatf("STATUS poisoned banks %04b, expected %04b", value[7:4], banks));
        end
      end
      error_required[set * 4 + bank] = 1'b0;
      apb_write(REG_POISON_CLEAR, 32'(bank << 8) | 32'(set));
      void'(poisoned.pop_front());
      index++;
    end
    expect_poison(1'b0, 0, 0, 4'b0000);

    // cleared sets reply without error
    wait_cycles(30);
    foreach (chosen[i]) begin
      error_allowed[(chosen[i] % 256) * 4 + chosen[i] / 256] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      lookup_queue.push_back(page_in_set(chosen[i * 14] / 256, chosen[i * 14] % 256, 5000 + i * 14));
    end
    wait_cycles(40);
  endtask

  // way of a page in the cache model, or -1
  function automatic int model_way(input logic [31:0] page);
    int index;
    index = hash_page(page) & 32'h3FF;
    for (int way = 0; way < 4; way++) begin
      if (cache_valid[index][way] && accepted_lpn[cache_id[index][way]] == page) begin
        return way;
      end
    end
    return -1;
  endfunction

  // single-bit errors on every codeword bit of every way, in bank 0 and one other bank at a time,
  // with new full sets for each bit
  task automatic ecc_bit_sweep();
    logic [31:0] page;
    logic [31:0] way_page[4][4];
    logic [63:0] mask;
    int banks[2];
    int corrected_before;
    int set;
    int way;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        set = 130 + (bit_index + 16 * bank) % 64;
        for (int slot = 0; slot < 4; slot++) begin
          push_update(0, page_in_set(bank, set, 6000 + 4 * bit_index + slot), 2'd0);
        end
      end
      wait_ports_empty();
      wait_cycles(30);
      for (int bank = 0; bank < 4; bank++) begin
        set = 130 + (bit_index + 16 * bank) % 64;
        for (int slot = 0; slot < 4; slot++) begin
          page = page_in_set(bank, set, 6000 + 4 * bit_index + slot);
          way = model_way(page);
          if (way < 0) begin
            report_error($sformatf("bit sweep: page %08h of bank %0d set %0d is not cached in the model", page, bank, set));
            way = slot;
          end
          way_page[bank][way] = page;
        end
      end

      mask = 64'h1 << bit_index;
      if (bit_index <= 32) begin
        apb_write(REG_INJECT_MASK_LO, mask[31:0]);
      end
      if (bit_index == 0 || bit_index >= 32) begin
        apb_write(REG_INJECT_MASK_HI, mask[63:32]);
      end
      corrected_before = expect_corrected;
      for (way = 0; way < 4; way++) begin
        banks = '{0, 1 + (4 * bit_index + way) % 3};
        foreach (banks[i]) begin
          apb_write(REG_INJECT_CTRL, 32'(banks[i] << 4) | 32'h1);
          push_update(0, way_page[banks[i]][way], 2'($urandom_range(1)));
        end
        wait_ports_empty();
        wait_cycles(20);
        foreach (banks[i]) begin
          for (int slot = 0; slot < 4; slot++) begin
            lookup_queue.push_back(way_page[banks[i]][slot]);
          end
        end
        wait_cycles(12);
        foreach (banks[i]) begin
          push_update(0, way_page[banks[i]][way], 2'd0);
        end
        wait_ports_empty();
        wait_cycles(20);
      end
      if (expect_corrected != corrected_before + 8) begin
        report_error($sformatf("bit sweep: bench model counts %0d corrected reads for bit %0d, expected 8",
                               expect_corrected - corrected_before, bit_index));
      end
      read_counter(REG_ECC_CORRECTED, expect_corrected, $sformatf("ECC_CORRECTED after bit %0d", bit_index));
    end
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE after the bit sweep");
    read_counter(REG_EVICTIONS, 0, "EVICTIONS after the bit sweep");
    note($sformatf("bit sweep: %0d corrected update reads", expect_corrected));
  endtask

  // double-bit errors at several bit pairs in full sets of bank 0, each poisoning its set
  task automatic ecc_double_pairs();
    int pairs[8][2] = '{'{0, 1}, '{1, 2}, '{31, 32}, '{56, 57}, '{57, 58}, '{62, 63}, '{0, 63}, '{20, 45}};
    logic [31:0] way_page[4];
    logic [31:0] page;
    logic [63:0] mask;
    int set;
    int way;
    for (int index = 0; index < 8; index++) begin
      set = 130 + index * 8;
      for (int slot = 0; slot < 4; slot++) begin
        way_page[slot] = '0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        page = page_in_set(0, set, 6000 + 4 * ((set - 130) % 64) + slot);
        way = model_way(page);
        if (way < 0) begin
          report_error($sformatf("double pairs: page %08h of bank 0 set %0d is not cached in the model", page, set));
          way = slot;
        end
        way_page[way] = page;
      end
      mask = (64'h1 << pairs[index][0]) | (64'h1 << pairs[index][1]);
      way = index % 4;
      arm_injection(0, mask, set);
      apply_update(way_page[way], 2'd1);
      for (int slot = 0; slot < 4; slot++) begin
        lookup_queue.push_back(way_page[slot]);
      end
      wait_cycles(20);
      apply_update(way_page[way], 2'd0);
      read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, $sformatf("ECC_UNCORRECTABLE after bits %0d and %0d",
                                                                          pairs[index][0], pairs[index][1]));
      error_required[set * 4] = 1'b1;
      expect_poison(1'b1, 0, set, 4'b0001);
      for (int slot = 0; slot < 4; slot++) begin
        lookup_queue.push_back(way_page[slot]);
      end
      wait_cycles(20);
      clear_poison(0, set);
      expect_poison(1'b0, 0, 0, 4'b0000);
    end
    read_counter(REG_ECC_CORRECTED, expect_corrected, "ECC_CORRECTED after the double pairs");
    note("double-bit pairs done");
  endtask

  // every set of bank 0 poisoned alone, so each node of the lowest-set search sees each half alone.
  // the arm and the injected write of a set overlap the clear of the set before.
  task automatic poison_each_set();
    logic [31:0] value;
    logic [31:0] page;
    apb_write(REG_INJECT_MASK_LO, 32'h0000_0300);
    apb_write(REG_INJECT_MASK_HI, 32'h0000_0000);
    for (int set = 0; set < 256; set++) begin
      page = page_in_set(0, set, 7000 + set);
      error_allowed[set * 4] = 1'b1;
      apb_write(REG_INJECT_CTRL, 32'h1);
      push_update(0, page, 2'd0);
      if (set > 0) begin
        apb_write(REG_POISON_CLEAR, 32'(set - 1));
      end else begin
        wait_cycles(40);
      end
      wait_ports_empty();
      wait_cycles(20);
      push_update(0, page, 2'd0);
      wait_ports_empty();
      wait_cycles(20);
      apb_read(REG_POISON, value);
      if (value !== (32'h8000_0000 | 32'(set))) begin
        report_error($sformatf("POISON %08h with only bank 0 set %0d poisoned", value, set));
      end
    end
    apb_write(REG_POISON_CLEAR, 32'd255);
    expect_poison(1'b0, 0, 0, 4'b0000);
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE after the set walk");
    note($sformatf("set walk: %0d uncorrectable update reads in all", expect_uncorrectable));
    wait_cycles(30);
    for (int set = 0; set < 256; set++) begin
      error_allowed[set * 4] = 1'b0;
    end
  endtask

  task automatic test_ecc();
    logic [31:0] pages[4];
    logic [63:0] single_masks[4];
    logic [63:0] double_masks[4];
    int bank;
    int set;
    int corrected_base;
    bank = 1;
    set = 8'h42;
    single_masks = '{64'h1 << 0, 64'h1 << 40, 64'h1 << 56, 64'h1 << 63};
    double_masks = '{(64'h1 << 3) | (64'h1 << 30), (64'h1 << 57) | (64'h1 << 62),
                     (64'h1 << 10) | (64'h1 << 60), (64'h1 << 55) | (64'h1 << 56)};
    for (int way = 0; way < 4; way++) begin
      pages[way] = page_in_set(bank, set, 100 + way);
    end
    ecc_bit_sweep();
    corrected_base = expect_corrected;

    // single-bit errors, one per way, each corrected once by the next update of that way
    for (int way = 0; way < 4; way++) begin
      arm_injection(bank, single_masks[way], set);
      error_allowed[set * 4 + bank] = 1'b0;
      apply_update(pages[way], 2'd0);
      lookups_of(pages[way], 2);
      for (int other = 0; other < way; other++) begin
        lookup_queue.push_back(pages[other]);
      end
      wait_cycles(30);
      apply_update(pages[way], 2'd0);
      if (expect_corrected != corrected_base + way + 1) begin
        report_error($sformatf("bench model counts %0d corrected reads, expected %0d", expect_corrected - corrected_base, way + 1));
      end
      read_counter(REG_ECC_CORRECTED, expect_corrected, "ECC_CORRECTED");
      read_counter(REG_ECC_UNCORRECTABLE, 0, "ECC_UNCORRECTABLE");
    end
    expect_poison(1'b0, 0, 0, 4'b0000);

    // double-bit errors on every way: error replies, count, poison
    for (int way = 0; way < 4; way++) begin
      arm_injection(bank, double_masks[way], set);
      apply_update(pages[way], 2'd0);
      lookups_of(pages[way], 2);
      for (int other = 0; other < 4; other++) begin
        lookup_queue.push_back(pages[other]);
      end
      wait_cycles(30);
      apply_update(pages[way], 2'd0);
      if (expect_uncorrectable != way + 1) begin
        report_error($sformatf("bench model counts %0d uncorrectable reads, expected %0d", expect_uncorrectable, way + 1));
      end
      read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE");
      error_required[set * 4 + bank] = 1'b1;
      read_counter(REG_ECC_CORRECTED, expect_corrected, "ECC_CORRECTED");
      expect_poison(1'b1, bank, set, 4'b0010);
      for (int other = 0; other < 4; other++) begin
        lookup_queue.push_back(pages[other]);
      end
      lookup_queue.push_back(page_in_set(bank, set + 1, 100));
      lookup_queue.push_back(page_in_set(bank ^ 1, set, 100 + way));
      wait_cycles(30);
    end
    read_counter(REG_EVICTIONS, 0, "EVICTIONS in the ecc run");

    // clear, then lookups reply without error
    clear_poison(bank, set);
    expect_poison(1'b0, 0, 0, 4'b0000);
    for (int other = 0; other < 4; other++) begin
      lookup_queue.push_back(pages[other]);
    end
    wait_cycles(30);

    // two sets in two banks, then two sets in one bank, found lowest first
    poison_set(3, 200, 7);
    poison_set(0, 17, 9);
    expect_poison(1'b1, 0, 17, 4'b1001);
    lookups_of(page_in_set(3, 200, 7), 2);
    lookups_of(page_in_set(0, 17, 9), 2);
    wait_cycles(30);
    clear_poison(0, 17);
    expect_poison(1'b1, 3, 200, 4'b1000);
    clear_poison(3, 200);
    expect_poison(1'b0, 0, 0, 4'b0000);
    poison_set(2, 90, 11);
    poison_set(2, 33, 13);
    expect_poison(1'b1, 2, 33, 4'b0100);
    clear_poison(2, 33);
    expect_poison(1'b1, 2, 90, 4'b0100);
    clear_poison(2, 90);
    expect_poison(1'b0, 0, 0, 4'b0000);
    read_counter(REG_ECC_UNCORRECTABLE, expect_uncorrectable, "ECC_UNCORRECTABLE");
    ecc_double_pairs();
    poison_walk();
    poison_each_set();
    final_check();
  endtask

  // journal: page layout, crc, sequence, flush, back-pressure
  task automatic test_journal();
    int pages_before;
    logic [31:0] value;
    run_case_page();
    stop_traffic();
    apb_write(REG_SEQ_START_LO, 32'hFFFF_FFFE);
    apb_write(REG_SEQ_START_HI, 32'h0000_1234);
    port_auto = '{3, 3};
    port_pct = '{100, 100};
    lookup_auto = 1;
    jr_ready_pct = 50;
    for (int index = 0; index < 200; index++) begin
      page_pool.push_back(set_group_page());
    end
    pages_before = count_pages;
    wait_cycles(400);
    jr_ready_pct = 0;
    wait_cycles(300);
    jr_ready_pct = 100;
    wait_cycles(300);
    jr_ready_pct = 30;
    wait_cycles(400);
    jr_ready_pct = 100;
    stop_traffic();
    drain_stream();
    if (count_pages - pages_before < 2) begin
      report_error($sformatf("only %0d pages in the journal run", count_pages - pages_before));
    end

    // partial page, then a flush of an empty page closes nothing
    flush_journal();
    push_update(0, set_group_page(), 2'd0);
    for (int index = 0; index < 30; index++) begin
      push_update(index % 2, set_group_page(), 2'd0);
    end
    wait_ports_empty();
    wait_cycles(100);
    pages_before = count_pages;
    flush_journal();
    if (count_pages != pages_before + 1 || padded_pages < 1) begin
      report_error($sformatf("flush gave %0d pages (%0d padded)", count_pages - pages_before, padded_pages));
    end
    note($sformatf("flushed page held %0d records", last_page_real_records));
    pages_before = count_pages;
    apb_write(REG_CTRL, 32'h3);
    wait_cycles(800);
    if (count_pages != pages_before || beat_index != 0) begin
      report_error("a flush of an empty page closed a page");
    end
    read_counter(REG_PAGES, count_pages, "PAGES");
    apb_read(REG_SEQ_NEXT_HI, value);
    if (value[15:0] != 16'h1235) begin
      report_error($sformatf("SEQ_NEXT_HI %04h after the carry", value[15:0]));
    end

    // a load while the open page holds records applies to the next page
    for (int index = 0; index < 20; index++) begin
      push_update(0, set_group_page(), 2'd0);
    end
    wait_ports_empty();
    wait_cycles(100);
    sequence_defer = 1'b1;
    apb_write(REG_SEQ_START_LO, 32'h0000_0010);
    apb_write(REG_SEQ_START_HI, 32'h0000_00AB);
    sequence_defer = 1'b0;
    pages_before = count_pages;
    flush_journal();
    if (count_pages != pages_before + 1 || sequence_deferred_valid) begin
      report_error("the flush after a sequence load gave no page");
    end

    // a second flush while the first one pads
    for (int index = 0; index < 20; index++) begin
      push_update(1, set_group_page(), 2'd0);
    end
    wait_ports_empty();
    wait_cycles(100);
    pages_before = count_pages;
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_CTRL, 32'h3);
    drain_journal();
    if (count_pages != pages_before + 1) begin
      report_error($sformatf("two flushes in a row gave %0d pages", count_pages - pages_before));
    end
    expect_register(REG_SEQ_NEXT_LO, 32'h0000_0011, "SEQ_NEXT_LO after the loaded page");
    final_check();
  endtask

  // writeback: held requests, acceptance against increments, threshold
  logic [31:0] segment_pool[$];

  function automatic int find_segment_pages(input int bank, input int set, input int segment, input int count);
    logic [31:0] page;
    segment_pool.delete();
    for (int tag = 0; tag < (1 << 22) && segment_pool.size() < count; tag++) begin
      page = page_at(2'(bank), 8'(set), 22'(tag));
      if (page[31:22] == 10'(segment)) begin
        segment_pool.push_back(page);
      end
    end
    return segment_pool.size();
  endfunction

  task automatic evict_one(inout int next_page);
    push_update(0, segment_pool[next_page], 2'd0);
    next_page++;
    wait_ports_empty();
    wait_cycles(60);
  endtask

  // a tag for every segment in any set: the hash is linear, so the segment of a set's pages
  // is a fixed linear function of the tag plus the segment of tag 0
  int segment_tag[1024];

  task automatic build_segment_tags();
    logic [31:0] base;
    logic [31:0] page;
    logic [9:0] value;
    int found;
    for (int index = 0; index < 1024; index++) begin
      segment_tag[index] = -1;
    end
    base = page_at(2'd0, 8'd0, 22'd0);
    found = 0;
    for (int tag = 0; tag < 65536 && found < 1024; tag++) begin
      page = page_at(2'd0, 8'd0, 22'(tag));
      value = page[31:22] ^ base[31:22];
      if (segment_tag[value] < 0) begin
        segment_tag[value] = tag;
        found++;
      end
    end
    if (found < 1024) begin
      report_error($sformatf("the tags of one set reach only %0d segments", found));
    end
  endtask

  function automatic logic [31:0] segment_page(input int index, input int segment);
    logic [31:0] base;
    base = page_at(2'(index % 4), 8'(index / 4), 22'd0);
    return page_at(2'(index % 4), 8'(index / 4), 22'(segment_tag[10'(segment) ^ base[31:22]]));
  endfunction

  task automatic wait_writeback_quiet();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 100) begin
      wait_cycles(1);
      waited++;
      quiet = wb_valid ? 0 : quiet + 1;
      if (waited > 20000) begin
        report_error("writeback requests did not stop");
        break;
      end
    end
  endtask

  // every segment gets exactly four records, so at threshold 4 every segment is requested once
  task automatic check_segment_round(input int records_before[1024], input int requests_before[1024], input string name);
    int wrong;
    wrong = 0;
    for (int segment = 0; segment < 1024; segment++) begin
      if (segment_records[segment] - records_before[segment] != 4 || wb_requests[segment] - requests_before[segment] != 1) begin
        wrong++;
        if (wrong <= 4) begin
          report_error($sformatf("%s: segment %0d got %0d records and %0d requests, expected 4 and 1", name, segment,
                                 segment_records[segment] - records_before[segment],
                                 wb_requests[segment] - requests_before[segment]));
        end
      end
    end
    note($sformatf("%s: %0d of 1024 segments wrong", name, wrong));
  endtask

  // Four pages of chosen segments fill every set, and four new pages per set evict them,
  // first with requests taken as they come, then with wb_ready held low until all 1024 wait.
  task automatic segment_rounds();
    int order[1024];
    int records_before[1024];
    int requests_before[1024];
    int pick;
    int swap;
    int requests;
    logic [31:0] page;
    build_segment_tags();
    apb_write(REG_THRESHOLD, 32'd4);
    wb_ready_pct = 100;
    for (int index = 0; index < 1024; index++) begin
      order[index] = index;
    end
    for (int index = 1023; index > 0; index--) begin
      pick = $urandom_range(index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end

    // fill, no eviction
    for (int round = 0; round < 4; round++) begin
      foreach (order[i]) begin
        page = segment_page(order[i], (order[i] + 256 * round) % 1024);
        if (page[31:22] != 10'((order[i] + 256 * round) % 1024)) begin
          report_error($sformatf("page %08h is not in segment %0d", page, (order[i] + 256 * round) % 1024));
        end
        push_update(order[i] % 2, page, 2'd0);
      end
    end
    wait_ports_empty();
    wait_cycles(100);
    read_counter(REG_EVICTIONS, 0, "EVICTIONS after four pages in every set");

    // evict at full rate with requests taken
    records_before = segment_records;
    requests_before = wb_requests;
    for (int round = 0; round < 4; round++) begin
      foreach (order[i]) begin
        push_update(order[i] % 2, segment_page(order[i], (1023 - order[i] + 256 * round) % 1024), 2'd0);
      end
    end
    wait_ports_empty();
    wait_cycles(100);
    flush_journal();
    wait_writeback_quiet();
    check_segment_round(records_before, requests_before, "segments with requests taken");

    // evict again with every request held
    wb_ready_pct = 0;
    records_before = segment_records;
    requests_before = wb_requests;
    requests = count_wb;
    for (int round = 0; round < 4; round++) begin
      foreach (order[i]) begin
        push_update(order[i] % 2, page_in_set(order[i] % 4, order[i] / 4, 22'h20_0000 + $urandom_range(22'h1F_FFFF)), 2'd0);
      end
    end
    wait_ports_empty();
    wait_cycles(100);
    flush_journal();
    wait_cycles(200);
    if (count_wb != requests || !wb_valid) begin
      report_error($sformatf("held requests: %0d taken, wb_valid %0b", count_wb - requests, wb_valid));
    end
    wb_ready_pct = 100;
    wait_writeback_quiet();
    check_segment_round(records_before, requests_before, "segments held pending");
    read_counter(REG_WB_REQUESTS, count_wb, "WB_REQUESTS after the segment rounds");

    // a fresh engine for the tests that follow
    rst_n = 1'b0;
    wait_cycles(20);
    @(negedge pclk);
    #0.3;
    rst_n = 1'b1;
    firmware_start(48'h0000_0000_0600, 16'd64);
  endtask

  task automatic test_writeback();
    int expected;
    int wrong;
    int next_page;
    int segment;
    int requests_before;
    int calibration;
    int step_outcome[$];
    int transitions;
    int probe;
    int accept_at;

    segment_rounds();

    // pending segments while wb_ready stays low
    apb_write(REG_THRESHOLD, 32'd2);
    wb_ready_pct = 0;
    port_auto = '{3, 3};
    port_pct = '{100, 100};
    wait_cycles(900);
    stop_traffic();
    flush_journal();
    wait_cycles(100);
    if (count_wb != 0) begin
      report_error("writeback request accepted with wb_ready low");
    end
    wb_ready_pct = 100;
    wait_cycles(2500);
    wb_ready_pct = 50;
    expected = 0;
    wrong = 0;
    for (int index = 0; index < 1024; index++) begin
      if (segment_records[index] >= 2) begin
        expected++;
      end
      if (wb_requests[index] != (segment_records[index] >= 2 ? 1 : 0)) begin
        wrong++;
        if (wrong < 5) begin
          report_error($sformatf("segment %0d: %0d records, %0d requests", index, segment_records[index], wb_requests[index]));
        end
      end
    end
    note($sformatf("%0d segments over the threshold while held, %0d requests", expected, count_wb));
    if (expected < 50) begin
      report_error("too few threshold crossings in the held phase");
    end

    // one segment in one set: calibrate, then sweep acceptance across the next increment
    segment = 700;
    while (segment_records[segment] != 0) begin
      segment++;
    end
    if (find_segment_pages(0, 85, segment, 180) < 180) begin
      report_error("not enough pages of the segment");
    end
    next_page = 0;
    for (int fill = 0; fill < 4; fill++) begin
      push_update(0, segment_pool[next_page], 2'd0);
      next_page++;
    end
    wait_ports_empty();
    wait_cycles(60);
    wb_ready_pct = 0;
    for (int index = 0; index < 2; index++) begin
      evict_one(next_page);
    end
    if (!wb_valid || wb_segment != segment) begin
      report_error("no request after two increments at threshold 2");
    end
    wb_ready_pct = 100;
    wait_cycles(10);
    wb_ready_pct = 0;

    // latency from acceptance of an evicting update to the request
    evict_one(next_page);
    port_marked_id[0] = -2;
    push_update(0, segment_pool[next_page], 2'd0);
    next_page++;
    wait_marked(0);
    while (!(wb_valid && wb_segment == segment)) begin
      wait_cycles(1);
    end
    calibration = cycle - accepted_cycle[port_marked_id[0]];
    port_marked_id[0] = -1;
    note($sformatf("request %0d cycles after the update that crossed the threshold", calibration));
    wb_pulse_at = cycle + 2;
    wait_cycles(10);

    transitions = 0;
    for (int offset = -14; offset <= 4; offset++) begin
      requests_before = count_wb;
      wb_ready_pct = 0;
      evict_one(next_page);
      evict_one(next_page);
      if (!wb_valid || wb_segment != segment) begin
        report_error("no request after two increments");
      end
      port_marked_id[0] = -2;
      push_update(0, segment_pool[next_page], 2'd0);
      next_page++;
      wait_marked(0);
      accept_at = accepted_cycle[port_marked_id[0]] + calibration + offset;
      port_marked_id[0] = -1;
      if (accept_at <= cycle + 1) begin
        report_error($sformatf("offset %0d lies in the past", offset));
      end
      wb_pulse_at = accept_at;
      wait_cycles(80);
      if (count_wb != requests_before + 1) begin
        report_error($sformatf("offset %0d: %0d requests accepted, expected 1", offset, count_wb - requests_before));
      end
      wb_ready_pct = 100;
      probe = 0;
      requests_before = count_wb;
      while (count_wb == requests_before && probe < 4) begin
        evict_one(next_page);
        probe++;
      end
      step_outcome.push_back(probe);
      if (probe != 1 && probe != 2) begin
        report_error($sformatf("offset %0d: next request after %0d increments", offset, probe));
      end
      if (step_outcome.size() > 1 && step_outcome[step_outcome.size() - 1] != step_outcome[step_outcome.size() - 2]) begin
        transitions++;
      end
    end
    note($sformatf("increments to the next request by offset: %p", step_outcome));
    if (transitions != 1 || step_outcome[0] != 1) begin
      report_error("acceptance sweep does not show one change from a counted to a cleared increment");
    end

    // threshold change over apb
    apb_write(REG_THRESHOLD, 32'd4);
    requests_before = count_wb;
    for (int index = 0; index < 3; index++) begin
      evict_one(next_page);
    end
    if (count_wb != requests_before) begin
      report_error("request before four increments at threshold 4");
    end
    evict_one(next_page);
    wait_cycles(20);
    if (count_wb != requests_before + 1) begin
      report_error("no request at four increments with threshold 4");
    end

    // lowering the threshold below a count waits for the next increment
    requests_before = count_wb;
    for (int index = 0; index < 3; index++) begin
      evict_one(next_page);
    end
    apb_write(REG_THRESHOLD, 32'd2);
    wait_cycles(100);
    if (count_wb != requests_before) begin
      report_error("request after the threshold fell below the count, before an increment");
    end
    evict_one(next_page);
    wait_cycles(20);
    if (count_wb != requests_before + 1) begin
      report_error("no request at the increment after the threshold fell");
    end
    read_counter(REG_WB_REQUESTS, count_wb, "WB_REQUESTS");
    final_check();
  endtask

  // a lookup in every cycle keeps the bank from applying updates, so both
  // ports stall on it with its credits used up
  task automatic hold_bank(input int bank);
    int blocked;
    int waited;
    lookup_bank = bank;
    lookup_auto = 3;
    lookup_pct = 100;
    blocked = 0;
    waited = 0;
    while (blocked < 20) begin
      wait_cycles(1);
      waited++;
      blocked = (hu_valid && !hu_ready && gu_valid && !gu_ready) ? blocked + 1 : 0;
      if (waited > 4000) begin
        report_error($sformatf("the update ports never stalled on bank %0d", bank));
        break;
      end
    end
  endtask

  // with its bank held, each port takes QUEUE_DEPTH updates for the bank queue
  // and two for its input buffer, and then the rest waits
  task automatic check_bank_credits(input int bank, input string name);
    int saved_auto[2];
    int accepts_before[2];
    saved_auto = port_auto;
    port_auto = '{0, 0};
    wait_ports_empty();
    wait_cycles(60);
    lookup_bank = bank;
    lookup_auto = 3;
    lookup_pct = 100;
    wait_cycles(20);
    for (int port = 0; port < 2; port++) begin
      accepts_before[port] = port_accepts[port];
      for (int index = 0; index < QUEUE_DEPTH + 3; index++) begin
        push_update(port, page_in_set(bank, $urandom_range(255), 5000 + index), 2'd0);
      end
    end
    wait_cycles(150);
    for (int port = 0; port < 2; port++) begin
      if (port_accepts[port] - accepts_before[port] != QUEUE_DEPTH + 2) begin
        report_error($sformatf("%s: port %0d took %0d updates for held bank %0d, expected %0d (queue depth and buffer)",
                               name, port, port_accepts[port] - accepts_before[port], bank, QUEUE_DEPTH + 2));
      end
    end

    // the port is not ready, so the last update can be withdrawn
    for (int port = 0; port < 2; port++) begin
      port_queue[port].delete();
      port_valid[port] = 1'b0;
    end
    hu_valid = 1'b0;
    gu_valid = 1'b0;
    lookup_auto = 1;
    port_auto = saved_auto;
  endtask

  // rst_n alone in mid-traffic and mid-access, with one bank's credits used up
  task automatic reset_clock_domain(input real delay_ns, input real release_ns, input logic [47:0] sequence_start,
                                    input int bank);
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    hold_bank(bank);
    background_done = 1'b0;
    fork
      begin
        logic [31:0] read_data;
        bit error_flag;
        int wait_count;
        bit abort_flag;
        apb_access(1'b1, REG_THRESHOLD, 32'h0000_1234, read_data, error_flag, wait_count, abort_flag);
        note($sformatf("access cut by rst_n: pslverr %0b after %0d cycles", error_flag, wait_count));
        if (abort_flag) begin
          report_error("access cut by rst_n did not complete");
        end
        background_done = 1'b1;
      end
    join_none
    #(delay_ns);
    rst_n = 1'b0;
    wait (background_done);
    wait_cycles(20);
    apb_access(1'b0, REG_ID, '0, value, slave_error, waits, aborted);
    if (!slave_error || waits != 1) begin
      report_error($sformatf("access with rst_n low: pslverr %0b after %0d cycles", slave_error, waits));
    end
    wait_cycles(20);
    @(negedge pclk);
    #(release_ns);
    rst_n = 1'b1;
    apb_access(1'b0, REG_ID, '0, value, slave_error, waits, aborted);
    if (!slave_error || waits != 1) begin
      report_error($sformatf("access in the first cycle after rst_n rose: pslverr %0b after %0d cycles", slave_error, waits));
    end
    firmware_start(sequence_start, 16'd64);
    lookup_auto = 1;
    check_bank_credits(bank, "after rst_n");
  endtask

  // reads of ID cut by rst_n across the handshake end with an error, or
  // normally with the register if they were acknowledged in time
  task automatic reads_cut_by_reset(input logic [47:0] sequence_start);
    logic [31:0] value;
    real cut_ns;
    int normal;
    normal = 0;
    stop_traffic();
    for (int step = 0; step < 24; step++) begin
      cut_ns = 16.0 + 1.25 * step;
      @(posedge pclk);
      background_done = 1'b0;
      fork
        begin
          logic [31:0] read_data;
          bit error_flag;
          int wait_count;
          bit abort_flag;
          apb_access(1'b0, REG_ID, '0, read_data, error_flag, wait_count, abort_flag);
          if (abort_flag) begin
            report_error($sformatf("read of ID cut by rst_n %0.2f ns after the call did not complete", cut_ns));
          end else if (error_flag ? (read_data !== 32'd0) : (read_data !== ID_VALUE)) begin
            report_error($sformatf("read of ID cut by rst_n %0.2f ns after the call: pslverr %0b prdata %08h",
                                   cut_ns, error_flag, read_data));
          end
          if (!error_flag) begin
            normal++;
          end
          background_done = 1'b1;
        end
      join_none
      #(cut_ns);
      rst_n = 1'b0;
      wait (background_done);
      wait_cycles(12);
      @(negedge pclk);
      #0.6;
      rst_n = 1'b1;
      wait_engine_ready(value);
    end
    note($sformatf("reads of ID cut by rst_n: %0d of 24 completed normally, the rest with an error", normal));
    firmware_start(sequence_start, 16'd64);
  endtask

  // test_mode takes every reset straight from its port, so a cut access ends at once
  task automatic reset_in_test_mode(input logic [47:0] sequence_start);
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    hold_bank(2);
    test_mode = 1'b1;
    wait_cycles(10);

    // presetn in mid-access: the bus is quiet from the first pclk edge
    presetn_quiet_cycles = 1;
    background_done = 1'b0;
    fork
      begin
        logic [31:0] read_data;
        bit error_flag;
        int wait_count;
        bit abort_flag;
        apb_access(1'b1, REG_THRESHOLD, 32'h0000_0066, read_data, error_flag, wait_count, abort_flag);
        background_done = 1'b1;
      end
    join_none
    wait (apb_psel === 1'b1);
    @(posedge pclk);
    #0.5;
    presetn = 1'b0;
    wait (background_done);
    repeat (5) @(posedge pclk);
    #0.4;
    presetn = 1'b1;
    presetn_quiet_cycles = 4;
    apb_access(1'b0, REG_THRESHOLD, '0, value, slave_error, waits, aborted);
    if (aborted || slave_error || (value != 32'd64 && value != 32'h66)) begin
      report_error($sformatf("test mode, access after presetn: pslverr %0b aborted %0b THRESHOLD %08h", slave_error, aborted, value));
    end

    // rst_n in mid-access: the access ends at once
    background_done = 1'b0;
    fork
      begin
        logic [31:0] read_data;
        bit error_flag;
        int wait_count;
        bit abort_flag;
        apb_access(1'b1, REG_THRESHOLD, 32'h0000_0077, read_data, error_flag, wait_count, abort_flag);
        note($sformatf("test mode, access cut by rst_n: pslverr %0b after %0d cycles", error_flag, wait_count));
        if (abort_flag) begin
          report_error("test mode, access cut by rst_n did not complete");
        end
        background_done = 1'b1;
      end
    join_none
    wait (apb_psel === 1'b1);
    @(posedge pclk);
    #0.5;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    #0.1;
    if (!background_done) begin
      report_error("test mode, an access in flight when rst_n fell was still open three pclk cycles later");
    end
    wait (background_done);
    apb_access(1'b0, REG_ID, '0, value, slave_error, waits, aborted);
    if (!slave_error || waits != 1) begin
      report_error($sformatf("test mode, access with rst_n low: pslverr %0b after %0d cycles", slave_error, waits));
    end

    // back to the functional mode while rst_n still holds the engine
    test_mode = 1'b0;
    wait_cycles(20);
    @(negedge pclk);
    #0.3;
    rst_n = 1'b1;
    firmware_start(sequence_start, 16'd64);
    lookup_auto = 1;
    check_bank_credits(2, "after rst_n in test mode");
  endtask

  task automatic test_reset_clk();
    logic [31:0] page;
    for (int index = 0; index < 400; index++) begin
      page_pool.push_back(set_group_page());
    end
    port_auto = '{2, 2};
    port_pct = '{90, 90};
    lookup_auto = 1;
    jr_ready_pct = 80;
    wb_ready_pct = 80;
    wait_cycles(1500);
    reset_clock_domain(12.0, 0.3, 48'h0000_0000_0200, 3);
    wait_cycles(1500);
    reset_clock_domain(37.0, 2.9, 48'h0000_0000_0300, 0);
    wait_cycles(1000);
    reset_clock_domain(24.0, 4.6, 48'h0000_0000_0400, 1);
    wait_cycles(800);
    reset_in_test_mode(48'h0000_0000_0500);
    reads_cut_by_reset(48'h0000_0000_0600);
    lookup_auto = 0;
    port_auto = '{0, 0};
    wait_ports_empty();
    wait_cycles(40);
    page = page_in_set(1, 5, 5);
    push_update(0, page, 2'd0);
    lookup_queue.push_back(page);
    lookups_of(page, 12);
    wait_cycles(40);
    read_counter(REG_UPDATES, count_updates, "UPDATES after reset");
    final_check();
  endtask

  // presetn alone in mid-traffic and mid-access
  task automatic test_reset_apb();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    int accepts_before;
    for (int index = 0; index < 400; index++) begin
      page_pool.push_back(set_group_page());
    end
    port_auto = '{2, 2};
    port_pct = '{90, 90};
    lookup_auto = 1;
    jr_ready_pct = 80;
    wb_ready_pct = 80;
    wait_cycles(1000);
    for (int round = 0; round < 4; round++) begin
      background_done = 1'b0;
      apb_hold_through = (round == 3);
      fork
        begin
          logic [31:0] read_data;
          bit error_flag;
          int wait_count;
          bit abort_flag;
          if (round != 2) begin
            apb_access(1'b1, REG_THRESHOLD, 32'h0000_0033 + round, read_data, error_flag, wait_count, abort_flag);
          end else begin
            apb_access(1'b0, REG_UPDATES, '0, read_data, error_flag, wait_count, abort_flag);
          end
          if (round == 3) begin
            note($sformatf("access held through presetn: pslverr %0b after %0d cycles", error_flag, wait_count));
            if (abort_flag || !error_flag) begin
              report_error($sformatf("access held through presetn: pslverr %0b, aborted %0b", error_flag, abort_flag));
            end
          end
          background_done = 1'b1;
        end
      join_none
      #(8.0 + 15.0 * (round % 3));
      presetn = 1'b0;
      accepts_before = total_accepted;
      if (round != 3) begin
        wait (background_done);
      end
      wait_cycles(60);
      if (total_accepted == accepts_before) begin
        report_error("no update accepted while presetn was low");
      end
      @(negedge pclk);
      #0.4;
      presetn = 1'b1;
      if (round == 3) begin
        wait (background_done);
        apb_hold_through = 1'b0;
      end else begin
        apb_access(1'b0, REG_THRESHOLD, '0, value, slave_error, waits, aborted);
        note($sformatf("access in the first cycle after presetn rose: pslverr %0b after %0d cycles, %08h", slave_error, waits, value));
        if (aborted || slave_error) begin
          report_error($sformatf("access in the first cycle after presetn rose: pslverr %0b aborted %0b", slave_error, aborted));
        end else if (value != 32'd64 && value != 32'h33 && value != 32'h34 && value != 32'h36) begin
          report_error($sformatf("THRESHOLD %08h after presetn", value));
        end
      end
      apb_read(REG_THRESHOLD, value);
      if (value != 32'd64 && value != 32'h33 && value != 32'h34 && value != 32'h36) begin
        report_error($sformatf("THRESHOLD %08h after presetn", value));
      end
      expect_register(REG_CTRL, 32'h1, "CTRL after presetn");
      expect_register(REG_STATUS, 32'h3, "STATUS after presetn");
      wait_cycles(600);
    end
    apb_write(REG_THRESHOLD, 32'd64);
    threshold_min = 32'h33;
    threshold_max = 64;
    final_check();
  endtask

  // apb: every register
  task automatic test_apb();
    logic [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    logic [11:0] unmapped[12] = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h400,
                                  12'h800, 12'hFFC, 12'h002, 12'h041};
    logic [11:0] read_only[15] = '{REG_ID, REG_SEQ_NEXT_LO, REG_SEQ_NEXT_HI, REG_STATUS, REG_POISON, REG_UPDATES,
                                   REG_RESERVED, REG_LOOKUPS, REG_HITS, REG_EVICTIONS, REG_PAGES,
                                   REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_WB_REQUESTS, REG_ID};

    // read and write
    expect_register(REG_CTRL, 32'h1, "CTRL");
    apb_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_STATUS, 32'h1, "STATUS disabled");
    wait_cycles(20);
    if (hu_ready || gu_ready) begin
      report_error("ports ready with CTRL.enable 0");
    end
    apb_write(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, "CTRL");
    apb_write(REG_CTRL, 32'h3);
    expect_register(REG_CTRL, 32'h1, "CTRL after flush");
    apb_write(REG_THRESHOLD, 32'hABCD_0005);
    expect_register(REG_THRESHOLD, 32'h0000_0005, "THRESHOLD");
    apb_write(REG_THRESHOLD, 32'h0000_FFFF);
    expect_register(REG_THRESHOLD, 32'h0000_FFFF, "THRESHOLD");
    apb_write(REG_THRESHOLD, 32'd64);
    threshold_min = 64;
    threshold_max = 64;
    apb_write(REG_SEQ_START_LO, 32'hA5A5_5A5A);
    expect_register(REG_SEQ_START_LO, 32'hA5A5_5A5A, "SEQ_START_LO");
    apb_write(REG_SEQ_START_HI, 32'h1234_BEEF);
    expect_register(REG_SEQ_START_HI, 32'h0000_BEEF, "SEQ_START_HI");
    expect_register(REG_SEQ_NEXT_LO, 32'hA5A5_5A5A, "SEQ_NEXT_LO");
    expect_register(REG_SEQ_NEXT_HI, 32'h0000_BEEF, "SEQ_NEXT_HI");
    apb_write(REG_INJECT_MASK_LO, 32'hDEAD_BEEF);
    apb_write(REG_INJECT_MASK_HI, 32'h0BAD_F00D);
    expect_register(REG_INJECT_MASK_LO, 32'hDEAD_BEEF, "INJECT_MASK_LO");
    expect_register(REG_INJECT_MASK_HI, 32'h0BAD_F00D, "INJECT_MASK_HI");
    apb_write(REG_INJECT_MASK_LO, 32'h0);
    apb_write(REG_INJECT_MASK_HI, 32'h0);
    apb_write(REG_POISON_CLEAR, 32'h0000_0312);
    apb_write(REG_INJECT_CTRL, 32'h0000_0020);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_POISON_CLEAR, 32'd0, "POISON_CLEAR read");
    expect_register(REG_INJECT_CTRL, 32'd0, "INJECT_CTRL read");

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, value, slave_error, waits, aborted);
      if (!slave_error || value !== 32'd0) begin
        report_error($sformatf("read of unmapped %03h: pslverr %0b prdata %08h", unmapped[i], slave_error, value));
      end
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, slave_error, waits, aborted);
      if (!slave_error) begin
        report_error($sformatf("write of unmapped %03h without pslverr", unmapped[i]));
      end
    end
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], 32'h5555_AAAA, value, slave_error, waits, aborted);
      if (!slave_error) begin
        report_error($sformatf("write of read-only %03h without pslverr", read_only[i]));
      end
    end
    expect_register(REG_ID, ID_VALUE, "ID after write");
    expect_register(REG_SEQ_NEXT_LO, 32'hA5A5_5A5A, "SEQ_NEXT_LO after write");
    expect_register(REG_STATUS, 32'h3, "STATUS after write");
    expect_register(REG_POISON, 32'h0, "POISON after write");
    check_counters();
    expect_register(REG_THRESHOLD, 32'd64, "THRESHOLD after the unmapped writes");

    // counters against the bench's counts
    for (int index = 0; index < 300; index++) begin
      page_pool.push_back(set_group_page());
    end
    port_auto = '{2, 2};
    port_pct = '{80, 80};
    lookup_auto = 1;
    lookup_pct = 70;
    jr_ready_pct = 90;
    wb_ready_pct = 90;
    wait_cycles(2500);
    final_check();
  endtask

  // watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // package self-checks
  task automatic check_bench_functions();
    logic [31:0] crc;
    logic [31:0] value;
    string text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32c_byte(crc, text[index]);
    end
    if ((crc ^ 32'hFFFFFFFF) != 32'hE3069283) begin
      report_error($sformatf("bench crc32c of 123456789 is %08h", crc ^ 32'hFFFFFFFF));
    end
    for (int index = 0; index < 1000; index++) begin
      value = $urandom;
      if (unhash_page(hash_page(value)) != value || hash_page(unhash_page(value)) != value) begin
        report_error($sformatf("bench hash inverse fails at %08h", value));
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    check_bench_functions();
    void'($value$plusargs("trace_set=%d", trace_set));
    power_on();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "latency": test_latency();
      "order": test_order();
      "sets": test_sets();
      "ecc": test_ecc();
      "journal": test_journal();
      "writeback": test_writeback();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    $display("errors %0d, cycles %0d", error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
