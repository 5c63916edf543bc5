module mje_reset_tree (
  input  logic       clk,
  input  logic       rst_n_in,
  output logic       spine_rst_n,
  output logic       journal_rst_n,
  output logic       dirty_rst_n,
  output logic       apb_rst_n,
  output logic [3:0] bank_rst_n
);

  // every leaf is two registers from the synchroniser, which releases all clk
  // logic on one edge. the stages carry the reset level and need no reset
  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n_in;
  end

  // leaves
  always_ff @(posedge clk) begin
    spine_rst_n <= root_rst_n;
    journal_rst_n <= root_rst_n;
    dirty_rst_n <= root_rst_n;
    apb_rst_n <= root_rst_n;
    bank_rst_n <= {4{root_rst_n}};
  end

endmodule
