package mje_pkg;

  // bank queue depth (accepted range 4 to 16)
  parameter int MJE_QUEUE_DEPTH = 7;

  // eviction credits per bank, equal to the top's receive buffer depth
  parameter int MJE_EVICT_CREDITS = 4;

  parameter int NUM_BANKS = 4;
  parameter int NUM_WAYS = 4;
  parameter int NUM_SETS = 256;
  parameter int SET_BITS = 8;
  parameter int TAG_BITS = 22;
  parameter int LPN_BITS = 32;
  parameter int PPN_BITS = 32;
  parameter int SEGMENT_BITS = 10;

  // scan chains per bank and at the top's own logic
  parameter int BANK_SCAN_CHAINS = 2;
  parameter int TOP_SCAN_CHAINS = 2;
  parameter int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_BANKS * BANK_SCAN_CHAINS;

  // lq_valid in cycle t gives lr_valid in cycle t + 5
  parameter int BANK_LOOKUP_LATENCY = 5;

  // lk_req_valid in cycle c gives lk_rsp_valid in cycle c + 11
  parameter int LOOKUP_LATENCY = 11;

  typedef enum logic [1:0] {
    OP_WRITE = 2'd0,
    OP_TRIM = 2'd1,
    OP_RESERVED = 2'd2,
    OP_PAD = 2'd3
  } op_t;

  // journal record, bit 0 is lpn[0]
  typedef struct packed {
    logic [1:0] op;
    logic [PPN_BITS-1:0] ppn;
    logic [LPN_BITS-1:0] lpn;
  } record_t;

  // stored entry, 57 data bits below the 7 check bits
  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [TAG_BITS-1:0] tag;
    logic [PPN_BITS-1:0] ppn;
  } entry_t;

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    rotl = (value << amount) | (value >> (32 - amount));
  endfunction

  // h = x ^ rotl(x, 13) ^ rotl(x, 23); bank h[1:0], set h[9:2], tag h[31:10]
  function automatic logic [31:0] page_hash(input logic [31:0] lpn);
    page_hash = lpn ^ rotl(lpn, 13) ^ rotl(lpn, 23);
  endfunction

  // inverse of page_hash: xor of these rotations of h
  function automatic logic [31:0] page_unhash(input logic [31:0] hash);
    logic [31:0] value;
    value = hash;
    value = value ^ rotl(hash, 2);
    value = value ^ rotl(hash, 4);
    value = value ^ rotl(hash, 8);
    value = value ^ rotl(hash, 11);
    value = value ^ rotl(hash, 12);
    value = value ^ rotl(hash, 14);
    value = value ^ rotl(hash, 17);
    value = value ^ rotl(hash, 22);
    value = value ^ rotl(hash, 23);
    value = value ^ rotl(hash, 24);
    value = value ^ rotl(hash, 30);
    value = value ^ rotl(hash, 31);
    page_unhash = value;
  endfunction

endpackage
