module mje_bank
  import mje_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        uh_valid,
  input  logic [SET_BITS-1:0]         uh_set,
  input  logic [TAG_BITS-1:0]         uh_tag,
  input  logic [PPN_BITS-1:0]         uh_ppn,
  input  logic [1:0]                  uh_op,
  output logic                        uh_credit,

  input  logic                        ug_valid,
  input  logic [SET_BITS-1:0]         ug_set,
  input  logic [TAG_BITS-1:0]         ug_tag,
  input  logic [PPN_BITS-1:0]         ug_ppn,
  input  logic [1:0]                  ug_op,
  output logic                        ug_credit,

  input  logic                        lq_valid,
  input  logic [SET_BITS-1:0]         lq_set,
  input  logic [TAG_BITS-1:0]         lq_tag,

  output logic                        lr_valid,
  output logic                        lr_hit,
  output logic                        lr_trim,
  output logic                        lr_error,
  output logic [PPN_BITS-1:0]         lr_ppn,

  output logic                        ev_valid,
  output logic [SET_BITS-1:0]         ev_set,
  output logic [TAG_BITS-1:0]         ev_tag,
  output logic [PPN_BITS-1:0]         ev_ppn,
  output logic [1:0]                  ev_op,
  input  logic                        ev_credit,

  output logic                        st_ready,
  output logic                        st_ecc_corrected,
  output logic                        st_ecc_uncorrectable,
  output logic                        st_poison_valid,
  output logic [SET_BITS-1:0]         st_poison_set,

  input  logic                        pc_valid,
  input  logic [SET_BITS-1:0]         pc_set,

  input  logic                        ij_valid,
  input  logic [63:0]                 ij_mask,

  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int STAMP_BITS = 6;
  localparam int KEY_BITS = SET_BITS + TAG_BITS;
  localparam int VALUE_BITS = 2 + PPN_BITS;
  localparam int EVICT_DEPTH = MJE_EVICT_CREDITS;
  localparam int CREDIT_BITS = $clog2(MJE_EVICT_CREDITS + 1);

  typedef struct packed {
    logic [1:0] op;
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] tag;
    logic [PPN_BITS-1:0] ppn;
  } request_t;

  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    request_t request;
  } update_t;

  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic [NUM_WAYS-1:0] way;
    logic [63:0] word;
  } write_t;

  // tree state: bit 0 picks the pair, bit 1 the way of pair 0-1, bit 2 the way of pair 2-3
  function automatic logic [NUM_WAYS-1:0] plru_victim(input logic [2:0] state);
    logic [NUM_WAYS-1:0] victim;
    victim[0] = ~state[0] & ~state[1];
    victim[1] = ~state[0] & state[1];
    victim[2] = state[0] & ~state[2];
    victim[3] = state[0] & state[2];
    return victim;
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:1] pair_state, input logic [NUM_WAYS-1:0] way);
    logic [2:0] touched;
    touched[0] = way[0] | way[1];
    touched[1] = way[0] | (pair_state[1] & ~way[1]);
    touched[2] = way[2] | (pair_state[2] & ~way[3]);
    return touched;
  endfunction

  function automatic logic [NUM_WAYS-1:0] lowest_way(input logic [NUM_WAYS-1:0] ways);
    logic [NUM_WAYS-1:0] lowest;
    lowest[0] = ways[0];
    lowest[1] = ways[1] & ~ways[0];
    lowest[2] = ways[2] & ~ways[1] & ~ways[0];
    lowest[3] = ways[3] & ~ways[2] & ~ways[1] & ~ways[0];
    return lowest;
  endfunction

  // port input registers
  logic host_in_valid;
  request_t host_in;
  logic gc_in_valid;
  request_t gc_in;
  logic lookup_a_valid;
  logic [SET_BITS-1:0] lookup_a_set;
  logic [TAG_BITS-1:0] lookup_a_tag;
  logic clear_valid;
  logic [SET_BITS-1:0] clear_set;
  logic inject_valid;
  logic [63:0] inject_in_mask;
  logic evict_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_in_valid <= 1'b0;
      gc_in_valid <= 1'b0;
      lookup_a_valid <= 1'b0;
      clear_valid <= 1'b0;
      inject_valid <= 1'b0;
      evict_credit_in <= 1'b0;
    end else begin
      host_in_valid <= uh_valid;
      gc_in_valid <= ug_valid;
      lookup_a_valid <= lq_valid;
      clear_valid <= pc_valid;
      inject_valid <= ij_valid;
      evict_credit_in <= ev_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (uh_valid) begin
      host_in <= {uh_op, uh_set, uh_tag, uh_ppn};
    end
    if (ug_valid) begin
      gc_in <= {ug_op, ug_set, ug_tag, ug_ppn};
    end
    if (lq_valid) begin
      lookup_a_set <= lq_set;
      lookup_a_tag <= lq_tag;
    end
    if (pc_valid) begin
      clear_set <= pc_set;
    end
    if (ij_valid) begin
      inject_in_mask <= ij_mask;
    end
  end

  // arrival stamps, shared by the two ports within a cycle
  logic [STAMP_BITS-1:0] arrival_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_stamp <= '0;
    end else if (host_in_valid | gc_in_valid) begin
      arrival_stamp <= arrival_stamp + 1'b1;
    end
  end

  // update queues
  logic host_pop;
  logic gc_pop;
  logic [MJE_QUEUE_DEPTH-1:0] host_queue_valid;
  logic [MJE_QUEUE_DEPTH-1:0] gc_queue_valid;
  update_t [MJE_QUEUE_DEPTH-1:0] host_queue;
  update_t [MJE_QUEUE_DEPTH-1:0] gc_queue;

  mje_bank_queue #(
    .WIDTH ($bits(update_t)),
    .DEPTH (MJE_QUEUE_DEPTH)
  ) u_host_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .push      (host_in_valid),
    .push_data ({arrival_stamp, host_in}),
    .pop       (host_pop),
    .valid     (host_queue_valid),
    .entries   (host_queue)
  );

  mje_bank_queue #(
    .WIDTH ($bits(update_t)),
    .DEPTH (MJE_QUEUE_DEPTH)
  ) u_gc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .push      (gc_in_valid),
    .push_data ({arrival_stamp, gc_in}),
    .pop       (gc_pop),
    .valid     (gc_queue_valid),
    .entries   (gc_queue)
  );

  // older head first, host on equal stamps
  logic [STAMP_BITS-1:0] head_difference;
  logic host_first;
  logic pick_host;
  logic update_waiting;
  request_t head;

  assign head_difference = gc_queue[0].stamp - host_queue[0].stamp;
  assign host_first = ~head_difference[STAMP_BITS-1];
  assign pick_host = host_queue_valid[0] & (~gc_queue_valid[0] | host_first);
  assign update_waiting = host_queue_valid[0] | gc_queue_valid[0];
  assign head = pick_host ? host_queue[0].request : gc_queue[0].request;

  // init sweep
  logic init_busy;
  logic [SET_BITS-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_BITS'(NUM_SETS - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // write buffer between way select and the sram write
  logic c_update;
  logic write_push;
  write_t write_push_data;
  logic [1:0] write_valid;
  write_t [1:0] write_entry;
  logic write_slot;

  mje_bank_queue #(
    .WIDTH ($bits(write_t)),
    .DEPTH (2)
  ) u_write_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .push      (write_push),
    .push_data (write_push_data),
    .pop       (write_slot),
    .valid     (write_valid),
    .entries   (write_entry)
  );

  // eviction queue
  logic evict_push;
  request_t evict_push_data;
  logic evict_send;
  logic [EVICT_DEPTH-1:0] evict_queue_valid;
  // verilator lint_off UNUSEDSIGNAL
  request_t [EVICT_DEPTH-1:0] evict_queue;
  // verilator lint_on UNUSEDSIGNAL
  logic evict_room;

  mje_bank_queue #(
    .WIDTH ($bits(request_t)),
    .DEPTH (EVICT_DEPTH)
  ) u_evict_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .push      (evict_push),
    .push_data (evict_push_data),
    .pop       (evict_send),
    .valid     (evict_queue_valid),
    .entries   (evict_queue)
  );

  // room for the eviction of the update in way select and of the one to be read
  assign evict_room = c_update ? ~evict_queue_valid[EVICT_DEPTH-2] : ~evict_queue_valid[EVICT_DEPTH-1];

  // sram slot: lookup read, else pending write, else update read
  logic b_update;
  logic lookup_slot;
  logic read_slot;
  logic init_slot;

  assign init_slot = init_busy;
  assign lookup_slot = lookup_a_valid & ~init_busy;
  assign write_slot = ~init_busy & ~lookup_a_valid & write_valid[0];
  assign read_slot = ~init_busy & ~lookup_a_valid & ~write_valid[0] & ~b_update & update_waiting & evict_room;
  assign host_pop = read_slot & pick_host;
  assign gc_pop = read_slot & ~pick_host;

  // error injection arm
  logic inject_armed;
  logic [63:0] inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_valid) begin
      inject_armed <= 1'b1;
    end else if (write_slot) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_mask <= inject_in_mask;
    end
  end

  // srams, one per way, on one address
  logic [63:0] init_word;
  logic [SET_BITS-1:0] sram_address;
  logic [NUM_WAYS-1:0] sram_enable;
  logic sram_write;
  logic [63:0] sram_write_data;
  logic [NUM_WAYS-1:0][63:0] sram_read_data;

  // code word of an all-zero entry, whose check bits 0 and 1 are inverted
  assign init_word = 64'h0600_0000_0000_0000;

  always_comb begin
    if (lookup_slot) begin
      sram_address = lookup_a_set;
    end else if (write_slot) begin
      sram_address = write_entry[0].set;
    end else if (read_slot) begin
      sram_address = head.set;
    end else begin
      sram_address = init_set;
    end
  end

  assign sram_write = init_slot | write_slot;
  assign sram_write_data = init_slot ? init_word : (write_entry[0].word ^ (inject_mask & {64{inject_armed}}));

  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    assign sram_enable[way] = lookup_slot | read_slot | init_slot | (write_slot & write_entry[0].way[way]);

    mje_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[way]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[way])
    );
  end

  // read stage registers
  logic b_lookup;
  logic b_skip;
  logic [SET_BITS-1:0] b_set;
  logic [TAG_BITS-1:0] b_tag;
  logic [1:0] b_op;
  logic [PPN_BITS-1:0] b_ppn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup <= 1'b0;
      b_update <= 1'b0;
    end else begin
      b_lookup <= lookup_a_valid;
      b_update <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_a_valid) begin
      b_skip <= init_busy;
      b_set <= lookup_a_set;
      b_tag <= lookup_a_tag;
    end else if (read_slot) begin
      b_skip <= 1'b0;
      b_set <= head.set;
      b_tag <= head.tag;
    end
    if (read_slot) begin
      b_op <= head.op;
      b_ppn <= head.ppn;
    end
  end

  // lookup compare against input registers and queues
  logic c_lookup;
  logic c_skip;
  logic [SET_BITS-1:0] c_set;
  logic [TAG_BITS-1:0] c_tag;
  logic [1:0] c_op;
  logic [PPN_BITS-1:0] c_ppn;
  logic [2:0] c_plru;
  logic c_poison;
  logic c_forward_hit;
  logic [VALUE_BITS-1:0] c_forward_value;

  logic [1:0] port_valid;
  logic [1:0][KEY_BITS-1:0] port_key;
  logic [1:0][VALUE_BITS-1:0] port_value;
  logic [MJE_QUEUE_DEPTH-1:0][KEY_BITS-1:0] host_key;
  logic [MJE_QUEUE_DEPTH-1:0][VALUE_BITS-1:0] host_value;
  logic [MJE_QUEUE_DEPTH-1:0][STAMP_BITS-1:0] host_stamp;
  logic [MJE_QUEUE_DEPTH-1:0][KEY_BITS-1:0] gc_key;
  logic [MJE_QUEUE_DEPTH-1:0][VALUE_BITS-1:0] gc_value;
  logic [MJE_QUEUE_DEPTH-1:0][STAMP_BITS-1:0] gc_stamp;
  entry_t [1:0] write_data_entry;

  // a gc update is applied after a host update of the same cycle
  assign port_valid = {host_in_valid, gc_in_valid};
  assign port_key = {{host_in.set, host_in.tag}, {gc_in.set, gc_in.tag}};
  assign port_value = {{host_in.op, host_in.ppn}, {gc_in.op, gc_in.ppn}};

  always_comb begin
    for (int i = 0; i < MJE_QUEUE_DEPTH; i++) begin
      host_key[i] = {host_queue[i].request.set, host_queue[i].request.tag};
      host_value[i] = {host_queue[i].request.op, host_queue[i].request.ppn};
      host_stamp[i] = host_queue[i].stamp;
      gc_key[i] = {gc_queue[i].request.set, gc_queue[i].request.tag};
      gc_value[i] = {gc_queue[i].request.op, gc_queue[i].request.ppn};
      gc_stamp[i] = gc_queue[i].stamp;
    end
  end

  assign write_data_entry[0] = write_entry[0].word[56:0];
  assign write_data_entry[1] = write_entry[1].word[56:0];

  mje_bank_lookup_forward #(
    .DEPTH        (MJE_QUEUE_DEPTH),
    .STAMP_BITS   (STAMP_BITS)
  ) u_lookup_forward (
    .clk           (clk),
    .lookup_key    ({lookup_a_set, lookup_a_tag}),
    .port_valid    (port_valid),
    .port_key      (port_key),
    .port_value    (port_value),
    .host_valid    (host_queue_valid),
    .host_key      (host_key),
    .host_value    (host_value),
    .host_stamp    (host_stamp),
    .gc_valid      (gc_queue_valid),
    .gc_key        (gc_key),
    .gc_value      (gc_value),
    .gc_stamp      (gc_stamp),
    .forward_hit   (c_forward_hit),
    .forward_value (c_forward_value)
  );

  // a write in the cycle after the read replaces the word read
  logic patch_set_match;
  logic [NUM_WAYS-1:0][63:0] read_word;
  entry_t [NUM_WAYS-1:0] decoded;
  logic [NUM_WAYS-1:0] corrected;
  logic [NUM_WAYS-1:0] uncorrectable;

  assign patch_set_match = write_slot & (write_entry[0].set == b_set);

  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_decode
    assign read_word[way] = (patch_set_match & write_entry[0].way[way]) ? write_entry[0].word : sram_read_data[way];

    mje_secded_decode u_decode (
      .clk           (clk),
      .codeword      (read_word[way]),
      .entry         (decoded[way]),
      .corrected     (corrected[way]),
      .uncorrectable (uncorrectable[way])
    );
  end

  // pseudo-lru and poison flops
  logic [2:0] plru_read;
  logic plru_write;
  logic [2:0] plru_write_state;
  logic poison_read;
  logic poison_set_valid;

  mje_bank_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (b_set),
    .read_state   (plru_read),
    .write_enable (plru_write),
    .write_set    (c_set),
    .write_state  (plru_write_state)
  );

  mje_bank_poison u_poison (
    .clk          (clk),
    .rst_n        (rst_n),
    .set_valid    (poison_set_valid),
    .set_set      (c_set),
    .clear_valid  (clear_valid),
    .clear_set    (clear_set),
    .read_set     (b_set),
    .read_value   (poison_read),
    .report_valid (st_poison_valid),
    .report_set   (st_poison_set)
  );

  // way select stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_lookup <= 1'b0;
      c_update <= 1'b0;
    end else begin
      c_lookup <= b_lookup;
      c_update <= b_update;
    end
  end

  always_ff @(posedge clk) begin
    c_skip <= b_skip;
    c_set <= b_set;
    c_tag <= b_tag;
    c_op <= b_op;
    c_ppn <= b_ppn;
    c_plru <= plru_read;
    c_poison <= poison_read;
  end

  // pending writes replace the ways they will write; together with the patch
  // above, this is how a lookup sees every update that has left the queues
  logic [NUM_WAYS-1:0] forward_new;
  logic [NUM_WAYS-1:0] forward_old;
  entry_t [NUM_WAYS-1:0] view;
  logic [NUM_WAYS-1:0] way_error;
  logic [NUM_WAYS-1:0] way_fixed;
  logic [NUM_WAYS-1:0] way_valid;
  logic [NUM_WAYS-1:0] way_hit;
  logic forward_new_set;
  logic forward_old_set;
  logic [NUM_WAYS-1:0] write_way_new;
  logic [NUM_WAYS-1:0] write_way_old;

  assign forward_new_set = write_valid[1] & (write_entry[1].set == c_set);
  assign forward_old_set = write_valid[0] & (write_entry[0].set == c_set);
  assign write_way_new = write_entry[1].way;
  assign write_way_old = write_entry[0].way;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      forward_new[way] = forward_new_set & write_way_new[way];
      forward_old[way] = forward_old_set & write_way_old[way];
      if (forward_new[way]) begin
        view[way] = write_data_entry[1];
      end else if (forward_old[way]) begin
        view[way] = write_data_entry[0];
      end else begin
        view[way] = decoded[way];
      end
      way_error[way] = uncorrectable[way] & ~forward_new[way] & ~forward_old[way];
      way_fixed[way] = corrected[way] & ~forward_new[way] & ~forward_old[way];
      way_valid[way] = view[way].valid & ~way_error[way];
      way_hit[way] = way_valid[way] & (view[way].tag == c_tag);
    end
  end

  // lookup result
  logic lookup_hit;
  logic [1:0] lookup_op;
  logic [PPN_BITS-1:0] lookup_ppn;

  always_comb begin
    lookup_hit = |way_hit;
    lookup_op = '0;
    lookup_ppn = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      lookup_op = lookup_op | (view[way].op & {2{way_hit[way]}});
      lookup_ppn = lookup_ppn | (view[way].ppn & {PPN_BITS{way_hit[way]}});
    end
  end

  // update result: hit way, else lowest free way, else the victim
  logic any_hit;
  logic any_free;
  logic [NUM_WAYS-1:0] hit_way;
  logic [NUM_WAYS-1:0] free_way;
  logic [NUM_WAYS-1:0] victim_way;
  logic [NUM_WAYS-1:0] fill_way;
  entry_t victim_entry;
  entry_t new_entry;
  logic [63:0] new_word;

  assign any_hit = |way_hit;
  assign any_free = ~(&way_valid);
  assign hit_way = lowest_way(way_hit);
  assign free_way = lowest_way(~way_valid);
  assign victim_way = plru_victim(c_plru);
  assign fill_way = any_hit ? hit_way : (any_free ? free_way : victim_way);

  always_comb begin
    victim_entry = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      victim_entry = victim_entry | (view[way] & {$bits(entry_t){victim_way[way]}});
    end
  end

  assign new_entry = {1'b1, c_op, c_tag, c_ppn};

  mje_secded_encode u_encode (
    .entry    (new_entry),
    .codeword (new_word)
  );

  assign write_push = c_update;
  assign write_push_data = {c_set, fill_way, new_word};

  assign evict_push = c_update & ~any_hit & ~any_free;
  assign evict_push_data = {victim_entry.op, c_set, victim_entry.tag, victim_entry.ppn};

  assign plru_write = c_update;
  assign plru_write_state = plru_touch(c_plru[2:1], fill_way);

  assign poison_set_valid = c_update & (|way_error);

  // ecc event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ecc_corrected <= 1'b0;
      st_ecc_uncorrectable <= 1'b0;
    end else begin
      st_ecc_corrected <= c_update & (|way_fixed);
      st_ecc_uncorrectable <= c_update & (|way_error);
    end
  end

  // reply stage registers
  logic d_lookup;
  logic d_skip;
  logic d_hit;
  logic [1:0] d_op;
  logic [PPN_BITS-1:0] d_ppn;
  logic d_error;
  logic d_forward_hit;
  logic [VALUE_BITS-1:0] d_forward_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_lookup <= 1'b0;
    end else begin
      d_lookup <= c_lookup;
    end
  end

  always_ff @(posedge clk) begin
    d_skip <= c_skip;
    d_hit <= lookup_hit;
    d_op <= lookup_op;
    d_ppn <= lookup_ppn;
    d_error <= c_poison | (|way_error);
    d_forward_hit <= c_forward_hit;
    d_forward_value <= c_forward_value;
  end

  // reply output registers; the newest pending update comes before the sram
  logic reply_hit;
  logic [1:0] reply_op;
  logic [PPN_BITS-1:0] reply_ppn;

  assign reply_hit = d_lookup & ~d_skip & (d_forward_hit | d_hit);
  assign reply_op = d_forward_hit ? d_forward_value[VALUE_BITS-1 -: 2] : d_op;
  assign reply_ppn = d_forward_hit ? d_forward_value[PPN_BITS-1:0] : d_ppn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
      lr_hit <= 1'b0;
      lr_trim <= 1'b0;
      lr_error <= 1'b0;
    end else begin
      lr_valid <= d_lookup;
      lr_hit <= reply_hit;
      lr_trim <= reply_hit & (reply_op == OP_TRIM);
      lr_error <= d_lookup & ~d_skip & d_error;
    end
  end

  always_ff @(posedge clk) begin
    lr_ppn <= reply_ppn & {PPN_BITS{reply_hit}};
  end

  // eviction output and credits
  logic [CREDIT_BITS-1:0] evict_credits;

  assign evict_send = evict_queue_valid[0] & (evict_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_credits <= CREDIT_BITS'(MJE_EVICT_CREDITS);
    end else begin
      evict_credits <= evict_credits - CREDIT_BITS'(evict_send) + CREDIT_BITS'(evict_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= evict_send;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_send) begin
      ev_op <= evict_queue[0].op;
      ev_set <= evict_queue[0].set;
      ev_tag <= evict_queue[0].tag;
      ev_ppn <= evict_queue[0].ppn;
    end
  end

  // credits and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uh_credit <= 1'b0;
      ug_credit <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      uh_credit <= host_pop;
      ug_credit <= gc_pop;
      st_ready <= ~init_busy;
    end
  end

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
