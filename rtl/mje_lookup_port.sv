module mje_lookup_port
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // port
  input  logic                req_valid,
  input  logic [LPN_BITS-1:0] req_lpn,
  output logic                rsp_valid,
  output logic                rsp_hit,
  output logic                rsp_trim,
  output logic                rsp_error,
  output logic [PPN_BITS-1:0] rsp_ppn,

  // input buffers of both update ports
  input  logic [1:0]          host_valid,
  input  logic [LPN_BITS-1:0] host_lpn [2],
  input  logic [PPN_BITS-1:0] host_ppn [2],
  input  logic [1:0]          host_op [2],
  input  logic                host_read_slot,
  input  logic [1:0]          gc_valid,
  input  logic [LPN_BITS-1:0] gc_lpn [2],
  input  logic [PPN_BITS-1:0] gc_ppn [2],
  input  logic [1:0]          gc_op [2],
  input  logic                gc_read_slot,
  input  logic [1:0]          host_older [2],

  // dispatch to the request crossbar
  output logic                dispatch_valid,
  output logic [1:0]          dispatch_bank,
  output logic [SET_BITS-1:0] dispatch_set,
  output logic [TAG_BITS-1:0] dispatch_tag,

  // reply crossbar, bank chosen in cycle c+9, reply in cycle c+10
  output logic                select_valid,
  output logic [1:0]          select_bank,
  input  logic                bank_valid,
  input  logic                bank_hit,
  input  logic                bank_trim,
  input  logic                bank_error,
  input  logic [PPN_BITS-1:0] bank_ppn,

  // counter events
  output logic                count_lookup,
  output logic                count_hit
);

  // carried from the dispatch cycle to the reply
  localparam int CARRY_STAGES = LOOKUP_LATENCY - 2;

  logic                request_valid;
  logic [LPN_BITS-1:0] request_lpn;
  logic [31:0]         request_hash;

  logic [1:0]          host_match;
  logic [1:0]          gc_match;
  logic                host_slot;
  logic                gc_slot;
  logic                take_host;
  logic                match_hit;
  logic                match_trim;
  logic [PPN_BITS-1:0] match_ppn;

  logic                carry_valid [CARRY_STAGES-1];
  logic [1:0]          carry_bank [CARRY_STAGES-1];
  logic                carry_hit [CARRY_STAGES];
  logic                carry_trim [CARRY_STAGES];
  logic [PPN_BITS-1:0] carry_ppn [CARRY_STAGES];

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_lpn <= req_lpn;
  end

  // hash and dispatch, every cycle
  assign request_hash = page_hash(request_lpn);
  assign dispatch_valid = request_valid;
  assign dispatch_bank = request_hash[1:0];
  assign dispatch_set = request_hash[9:2];
  assign dispatch_tag = request_hash[31:10];

  // compare with both input buffers
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      host_match[slot] = host_valid[slot] && host_lpn[slot] == request_lpn;
      gc_match[slot] = gc_valid[slot] && gc_lpn[slot] == request_lpn;
    end
  end

  // when both slots of a port match, the one behind the head is newer. across
  // the ports the age bits decide
  assign host_slot = host_match[~host_read_slot] ? ~host_read_slot : host_read_slot;
  assign gc_slot = gc_match[~gc_read_slot] ? ~gc_read_slot : gc_read_slot;
  assign take_host = |host_match && (!(|gc_match) || !host_older[host_slot][gc_slot]);

  assign match_hit = |host_match || |gc_match;
  assign match_trim = take_host ? host_op[host_slot] == OP_TRIM : gc_op[gc_slot] == OP_TRIM;
  assign match_ppn = take_host ? host_ppn[host_slot] : gc_ppn[gc_slot];

  // carry to the reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CARRY_STAGES - 1; stage++) begin
        carry_valid[stage] <= 1'b0;
      end
    end else begin
      carry_valid[0] <= request_valid;
      for (int stage = 1; stage < CARRY_STAGES - 1; stage++) begin
        carry_valid[stage] <= carry_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    carry_bank[0] <= dispatch_bank;
    carry_hit[0] <= match_hit;
    carry_trim[0] <= match_trim;
    carry_ppn[0] <= match_ppn;
    for (int stage = 1; stage < CARRY_STAGES - 1; stage++) begin
      carry_bank[stage] <= carry_bank[stage-1];
    end
    for (int stage = 1; stage < CARRY_STAGES; stage++) begin
      carry_hit[stage] <= carry_hit[stage-1];
      carry_trim[stage] <= carry_trim[stage-1];
      carry_ppn[stage] <= carry_ppn[stage-1];
    end
  end

  assign select_valid = carry_valid[CARRY_STAGES-2];
  assign select_bank = carry_bank[CARRY_STAGES-2];

  // a match at the top is newer than anything the bank holds for the page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_trim <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= bank_valid;
      rsp_hit <= bank_valid & (carry_hit[CARRY_STAGES-1] | bank_hit);
      rsp_trim <= bank_valid & (carry_hit[CARRY_STAGES-1] ? carry_trim[CARRY_STAGES-1] : bank_trim);
      rsp_error <= bank_valid & bank_error;
    end
  end

  always_ff @(posedge clk) begin
    rsp_ppn <= carry_hit[CARRY_STAGES-1] ? carry_ppn[CARRY_STAGES-1] : bank_ppn;
  end

  assign count_lookup = rsp_valid;
  assign count_hit = rsp_valid & rsp_hit;

endmodule
