module mje_bank_lookup_forward
  import mje_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int STAMP_BITS = 6,
  parameter int KEY_BITS = SET_BITS + TAG_BITS,
  parameter int VALUE_BITS = 2 + PPN_BITS
) (
  input  logic                                   clk,
  input  logic [KEY_BITS-1:0]                    lookup_key,

  // update input registers, newest first
  input  logic [1:0]                             port_valid,
  input  logic [1:0][KEY_BITS-1:0]               port_key,
  input  logic [1:0][VALUE_BITS-1:0]             port_value,

  // update queues, oldest in slot 0
  input  logic [DEPTH-1:0]                       host_valid,
  input  logic [DEPTH-1:0][KEY_BITS-1:0]         host_key,
  input  logic [DEPTH-1:0][VALUE_BITS-1:0]       host_value,
  input  logic [DEPTH-1:0][STAMP_BITS-1:0]       host_stamp,
  input  logic [DEPTH-1:0]                       gc_valid,
  input  logic [DEPTH-1:0][KEY_BITS-1:0]         gc_key,
  input  logic [DEPTH-1:0][VALUE_BITS-1:0]       gc_value,
  input  logic [DEPTH-1:0][STAMP_BITS-1:0]       gc_stamp,

  output logic                                   forward_hit,
  output logic [VALUE_BITS-1:0]                  forward_value
);

  logic [1:0] port_match;
  logic [DEPTH-1:0] host_match;
  logic [DEPTH-1:0] gc_match;
  logic [VALUE_BITS-1:0] port_select;

  logic port_hit_q;
  logic [VALUE_BITS-1:0] port_value_q;
  logic [DEPTH-1:0] host_match_q;
  logic [DEPTH-1:0] gc_match_q;

  logic [DEPTH-1:0] host_newest;
  logic [DEPTH-1:0] gc_newest;
  logic [VALUE_BITS-1:0] host_select;
  logic [VALUE_BITS-1:0] gc_select;
  logic [STAMP_BITS-1:0] host_select_stamp;
  logic [STAMP_BITS-1:0] gc_select_stamp;
  logic [STAMP_BITS-1:0] stamp_difference;
  logic gc_newer;
  logic queue_hit;
  logic [VALUE_BITS-1:0] queue_select;

  // compare in the sram read cycle
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      port_match[i] = port_valid[i] & (port_key[i] == lookup_key);
    end
    for (int i = 0; i < DEPTH; i++) begin
      host_match[i] = host_valid[i] & (host_key[i] == lookup_key);
      gc_match[i] = gc_valid[i] & (gc_key[i] == lookup_key);
    end
  end

  assign port_select = port_match[0] ? port_value[0] : port_value[1];

  // input register values move on, so they are kept here; queue slots hold
  // still for one more cycle because no update is read in a lookup's read cycle
  always_ff @(posedge clk) begin
    port_hit_q <= |port_match;
    port_value_q <= port_select;
    host_match_q <= host_match;
    gc_match_q <= gc_match;
  end

  // newest match of each queue is its highest slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      host_newest[i] = host_match_q[i] & ((host_match_q >> (i + 1)) == '0);
      gc_newest[i] = gc_match_q[i] & ((gc_match_q >> (i + 1)) == '0);
    end
  end

  always_comb begin
    host_select = '0;
    gc_select = '0;
    host_select_stamp = '0;
    gc_select_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      host_select = host_select | (host_value[i] & {VALUE_BITS{host_newest[i]}});
      gc_select = gc_select | (gc_value[i] & {VALUE_BITS{gc_newest[i]}});
      host_select_stamp = host_select_stamp | (host_stamp[i] & {STAMP_BITS{host_newest[i]}});
      gc_select_stamp = gc_select_stamp | (gc_stamp[i] & {STAMP_BITS{gc_newest[i]}});
    end
  end

  // host goes first on equal stamps, so the gc entry is the newer one
  assign stamp_difference = gc_select_stamp - host_select_stamp;
  assign gc_newer = ~stamp_difference[STAMP_BITS-1];
  assign queue_hit = (|host_match_q) | (|gc_match_q);
  assign queue_select = ((|gc_match_q) & (~(|host_match_q) | gc_newer)) ? gc_select : host_select;

  // input registers are newer than the queues
  always_ff @(posedge clk) begin
    forward_hit <= port_hit_q | queue_hit;
    forward_value <= port_hit_q ? port_value_q : queue_select;
  end

endmodule
