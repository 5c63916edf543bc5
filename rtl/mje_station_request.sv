module mje_station_request
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // from the request crossbar and the spine
  input  logic [1:0]          in_uh_valid,
  input  logic [SET_BITS-1:0] in_uh_set,
  input  logic [TAG_BITS-1:0] in_uh_tag,
  input  logic [PPN_BITS-1:0] in_uh_ppn,
  input  logic [1:0]          in_uh_op,
  input  logic [1:0]          in_ug_valid,
  input  logic [SET_BITS-1:0] in_ug_set,
  input  logic [TAG_BITS-1:0] in_ug_tag,
  input  logic [PPN_BITS-1:0] in_ug_ppn,
  input  logic [1:0]          in_ug_op,
  input  logic [1:0]          in_lq_valid,
  input  logic [SET_BITS-1:0] in_lq_set,
  input  logic [TAG_BITS-1:0] in_lq_tag,
  input  logic [1:0]          in_ev_credit,
  input  logic [1:0]          in_pc_valid,
  input  logic [SET_BITS-1:0] in_pc_set,
  input  logic [1:0]          in_ij_valid,

  // to the pins of the two banks of one row
  output logic [1:0]          uh_valid,
  output logic [SET_BITS-1:0] uh_set,
  output logic [TAG_BITS-1:0] uh_tag,
  output logic [PPN_BITS-1:0] uh_ppn,
  output logic [1:0]          uh_op,
  output logic [1:0]          ug_valid,
  output logic [SET_BITS-1:0] ug_set,
  output logic [TAG_BITS-1:0] ug_tag,
  output logic [PPN_BITS-1:0] ug_ppn,
  output logic [1:0]          ug_op,
  output logic [1:0]          lq_valid,
  output logic [SET_BITS-1:0] lq_set,
  output logic [TAG_BITS-1:0] lq_tag,
  output logic [1:0]          ev_credit,
  output logic [1:0]          pc_valid,
  output logic [SET_BITS-1:0] pc_set,
  output logic [1:0]          ij_valid
);

  // valid and credit pulses, one per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uh_valid <= 2'b00;
      ug_valid <= 2'b00;
      lq_valid <= 2'b00;
      ev_credit <= 2'b00;
      pc_valid <= 2'b00;
      ij_valid <= 2'b00;
    end else begin
      uh_valid <= in_uh_valid;
      ug_valid <= in_ug_valid;
      lq_valid <= in_lq_valid;
      ev_credit <= in_ev_credit;
      pc_valid <= in_pc_valid;
      ij_valid <= in_ij_valid;
    end
  end

  // one copy of the fields serves both banks of a row, whose pins face each
  // other across the spine
  always_ff @(posedge clk) begin
    uh_set <= in_uh_set;
    uh_tag <= in_uh_tag;
    uh_ppn <= in_uh_ppn;
    uh_op <= in_uh_op;
    ug_set <= in_ug_set;
    ug_tag <= in_ug_tag;
    ug_ppn <= in_ug_ppn;
    ug_op <= in_ug_op;
    lq_set <= in_lq_set;
    lq_tag <= in_lq_tag;
    pc_set <= in_pc_set;
  end

endmodule
