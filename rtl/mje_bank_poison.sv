module mje_bank_poison
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                set_valid,
  input  logic [SET_BITS-1:0] set_set,
  input  logic                clear_valid,
  input  logic [SET_BITS-1:0] clear_set,
  input  logic [SET_BITS-1:0] read_set,
  output logic                read_value,
  output logic                report_valid,
  output logic [SET_BITS-1:0] report_set
);

  logic [NUM_SETS-1:0] poison;
  logic [NUM_SETS-1:0] poison_next;
  logic lowest_valid;
  logic [SET_BITS-1:0] lowest_set;

  // a set and a clear of one set in the same cycle leave it poisoned
  always_comb begin
    poison_next = poison;
    if (clear_valid) begin
      poison_next[clear_set] = 1'b0;
    end
    if (set_valid) begin
      poison_next[set_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison <= '0;
    end else begin
      poison <= poison_next;
    end
  end

  // value the flop takes at the end of this cycle
  assign read_value = (poison[read_set] & ~(clear_valid & (clear_set == read_set))) | (set_valid & (set_set == read_set));

  // lowest poisoned set, a tree of pairs
  always_comb begin
    logic [NUM_SETS-1:0] any;
    logic [NUM_SETS-1:0][SET_BITS-1:0] index;
    logic [SET_BITS-1:0] pair_index;
    any = poison;
    index = '0;
    for (int level = 0; level < SET_BITS; level++) begin
      for (int node = 0; node < (NUM_SETS >> (level + 1)); node++) begin
        pair_index = any[2 * node] ? index[2 * node] : index[2 * node + 1];
        pair_index[level] = ~any[2 * node];
        index[node] = pair_index;
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    lowest_valid = any[0];
    lowest_set = index[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_set <= '0;
    end else begin
      report_valid <= lowest_valid;
      report_set <= lowest_set;
    end
  end

endmodule
