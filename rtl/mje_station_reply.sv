module mje_station_reply
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // from the bank pins
  input  logic                in_lr_valid,
  input  logic                in_lr_hit,
  input  logic                in_lr_trim,
  input  logic                in_lr_error,
  input  logic [PPN_BITS-1:0] in_lr_ppn,
  input  logic                in_uh_credit,
  input  logic                in_ug_credit,
  input  logic                in_ev_valid,
  input  logic [SET_BITS-1:0] in_ev_set,
  input  logic [TAG_BITS-1:0] in_ev_tag,
  input  logic [PPN_BITS-1:0] in_ev_ppn,
  input  logic [1:0]          in_ev_op,
  input  logic                in_st_ready,
  input  logic                in_st_ecc_corrected,
  input  logic                in_st_ecc_uncorrectable,
  input  logic                in_st_poison_valid,
  input  logic [SET_BITS-1:0] in_st_poison_set,

  // to the spine
  output logic                lr_valid,
  output logic                lr_hit,
  output logic                lr_trim,
  output logic                lr_error,
  output logic [PPN_BITS-1:0] lr_ppn,
  output logic                uh_credit,
  output logic                ug_credit,
  output logic                ev_valid,
  output logic [SET_BITS-1:0] ev_set,
  output logic [TAG_BITS-1:0] ev_tag,
  output logic [PPN_BITS-1:0] ev_ppn,
  output logic [1:0]          ev_op,
  output logic                st_ready,
  output logic                st_ecc_corrected,
  output logic                st_ecc_uncorrectable,
  output logic                st_poison_valid,
  output logic [SET_BITS-1:0] st_poison_set
);

  // valid, credit and status bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
      lr_hit <= 1'b0;
      lr_trim <= 1'b0;
      lr_error <= 1'b0;
      uh_credit <= 1'b0;
      ug_credit <= 1'b0;
      ev_valid <= 1'b0;
      st_ready <= 1'b0;
      st_ecc_corrected <= 1'b0;
      st_ecc_uncorrectable <= 1'b0;
      st_poison_valid <= 1'b0;
    end else begin
      lr_valid <= in_lr_valid;
      lr_hit <= in_lr_hit;
      lr_trim <= in_lr_trim;
      lr_error <= in_lr_error;
      uh_credit <= in_uh_credit;
      ug_credit <= in_ug_credit;
      ev_valid <= in_ev_valid;
      st_ready <= in_st_ready;
      st_ecc_corrected <= in_st_ecc_corrected;
      st_ecc_uncorrectable <= in_st_ecc_uncorrectable;
      st_poison_valid <= in_st_poison_valid;
    end
  end

  // fields
  always_ff @(posedge clk) begin
    lr_ppn <= in_lr_ppn;
    ev_set <= in_ev_set;
    ev_tag <= in_ev_tag;
    ev_ppn <= in_ev_ppn;
    ev_op <= in_ev_op;
    st_poison_set <= in_st_poison_set;
  end

endmodule
