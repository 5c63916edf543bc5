module mje_reply_xbar
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // bank chosen by the lookup pipeline
  input  logic                select_valid,
  input  logic [1:0]          select_bank,

  // from the reply stations
  input  logic [3:0]          lr_valid,
  input  logic [3:0]          lr_hit,
  input  logic [3:0]          lr_trim,
  input  logic [3:0]          lr_error,
  input  logic [PPN_BITS-1:0] lr_ppn [4],

  // to the lookup port
  output logic                reply_valid,
  output logic                reply_hit,
  output logic                reply_trim,
  output logic                reply_error,
  output logic [PPN_BITS-1:0] reply_ppn
);

  logic bank_valid;

  // the lookup pipeline, not lr_valid, marks the reply and keeps the latency
  // fixed for every lookup
  assign bank_valid = lr_valid[select_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_hit <= 1'b0;
      reply_trim <= 1'b0;
      reply_error <= 1'b0;
    end else begin
      reply_valid <= select_valid;
      reply_hit <= select_valid & bank_valid & lr_hit[select_bank];
      reply_trim <= select_valid & bank_valid & lr_trim[select_bank];
      reply_error <= select_valid & bank_valid & lr_error[select_bank];
    end
  end

  always_ff @(posedge clk) begin
    reply_ppn <= lr_ppn[select_bank];
  end

endmodule
