module mje_update_port
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                accept_enable,

  // port
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [LPN_BITS-1:0] in_lpn,
  input  logic [PPN_BITS-1:0] in_ppn,
  input  logic [1:0]          in_op,

  // buffer state for ordering and lookups
  output logic [1:0]          slot_valid,
  output logic [LPN_BITS-1:0] slot_lpn [2],
  output logic [PPN_BITS-1:0] slot_ppn [2],
  output logic [1:0]          slot_op [2],
  output logic                read_slot,
  output logic [1:0]          slot_write,
  input  logic                head_blocked,

  // credits from the banks
  input  logic [3:0]          credit_return,

  // dispatch to the request crossbar
  output logic                dispatch_valid,
  output logic [1:0]          dispatch_bank,
  output logic [SET_BITS-1:0] dispatch_set,
  output logic [TAG_BITS-1:0] dispatch_tag,
  output logic [PPN_BITS-1:0] dispatch_ppn,
  output logic [1:0]          dispatch_op,

  // counter events
  output logic                count_accept,
  output logic                count_reserved
);

  localparam int CREDIT_BITS = $clog2(MJE_QUEUE_DEPTH + 1);

  logic                   write_slot;
  logic                   take;
  logic                   store;
  logic                   reserved;
  logic                   head_valid;
  logic [LPN_BITS-1:0]    head_lpn;
  logic [31:0]            head_hash;
  logic [CREDIT_BITS-1:0] credit [4];
  logic [3:0]             credit_ok;
  logic [1:0]             valid_next;

  // acceptance
  assign take = in_valid & in_ready;
  assign reserved = take & in_op[1];
  assign store = take & ~in_op[1];
  assign slot_write[0] = store & ~write_slot;
  assign slot_write[1] = store & write_slot;

  // buffer head and hash
  assign head_valid = slot_valid[read_slot];
  assign head_lpn = slot_lpn[read_slot];
  assign head_hash = page_hash(head_lpn);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_ok[bank] = credit[bank] != '0;
    end
  end

  assign dispatch_bank = head_hash[1:0];
  assign dispatch_set = head_hash[9:2];
  assign dispatch_tag = head_hash[31:10];
  assign dispatch_ppn = slot_ppn[read_slot];
  assign dispatch_op = slot_op[read_slot];
  assign dispatch_valid = head_valid & ~head_blocked & credit_ok[dispatch_bank];

  // slot occupancy
  always_comb begin
    valid_next = slot_valid;
    if (dispatch_valid) begin
      valid_next[read_slot] = 1'b0;
    end
    if (store) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (dispatch_valid) begin
        read_slot <= ~read_slot;
      end
      if (store) begin
        write_slot <= ~write_slot;
      end
      in_ready <= accept_enable & ~&valid_next;
    end
  end

  // the free slot captures the port every cycle because in_valid arrives late
  // and must not drive the data enables
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid[slot] && write_slot == 1'(slot)) begin
        slot_lpn[slot] <= in_lpn;
        slot_ppn[slot] <= in_ppn;
        slot_op[slot] <= in_op;
      end
    end
  end

  // credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= CREDIT_BITS'(MJE_QUEUE_DEPTH);
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= credit[bank] + CREDIT_BITS'(credit_return[bank]) - CREDIT_BITS'(dispatch_valid && dispatch_bank == 2'(bank));
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accept <= 1'b0;
      count_reserved <= 1'b0;
    end else begin
      count_accept <= take;
      count_reserved <= reserved;
    end
  end

endmodule
