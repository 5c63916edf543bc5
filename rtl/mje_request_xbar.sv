module mje_request_xbar
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // sources
  input  logic                host_valid,
  input  logic [1:0]          host_bank,
  input  logic [SET_BITS-1:0] host_set,
  input  logic [TAG_BITS-1:0] host_tag,
  input  logic [PPN_BITS-1:0] host_ppn,
  input  logic [1:0]          host_op,
  input  logic                gc_valid,
  input  logic [1:0]          gc_bank,
  input  logic [SET_BITS-1:0] gc_set,
  input  logic [TAG_BITS-1:0] gc_tag,
  input  logic [PPN_BITS-1:0] gc_ppn,
  input  logic [1:0]          gc_op,
  input  logic                lookup_valid,
  input  logic [1:0]          lookup_bank,
  input  logic [SET_BITS-1:0] lookup_set,
  input  logic [TAG_BITS-1:0] lookup_tag,

  // towards the stations, one valid per bank and shared fields
  output logic [3:0]          uh_valid,
  output logic [SET_BITS-1:0] uh_set,
  output logic [TAG_BITS-1:0] uh_tag,
  output logic [PPN_BITS-1:0] uh_ppn,
  output logic [1:0]          uh_op,
  output logic [3:0]          ug_valid,
  output logic [SET_BITS-1:0] ug_set,
  output logic [TAG_BITS-1:0] ug_tag,
  output logic [PPN_BITS-1:0] ug_ppn,
  output logic [1:0]          ug_op,
  output logic [3:0]          lq_valid,
  output logic [SET_BITS-1:0] lq_set,
  output logic [TAG_BITS-1:0] lq_tag
);

  // bank decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uh_valid <= 4'b0000;
      ug_valid <= 4'b0000;
      lq_valid <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        uh_valid[bank] <= host_valid && host_bank == 2'(bank);
        ug_valid[bank] <= gc_valid && gc_bank == 2'(bank);
        lq_valid[bank] <= lookup_valid && lookup_bank == 2'(bank);
      end
    end
  end

  // shared fields
  always_ff @(posedge clk) begin
    uh_set <= host_set;
    uh_tag <= host_tag;
    uh_ppn <= host_ppn;
    uh_op <= host_op;
    ug_set <= gc_set;
    ug_tag <= gc_tag;
    ug_ppn <= gc_ppn;
    ug_op <= gc_op;
    lq_set <= lookup_set;
    lq_tag <= lookup_tag;
  end

endmodule
