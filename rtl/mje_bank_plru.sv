module mje_bank_plru
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SET_BITS-1:0] read_set,
  output logic [2:0]          read_state,
  input  logic                write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [2:0]          write_state
);

  logic [NUM_SETS-1:0][2:0] state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (write_enable) begin
      state[write_set] <= write_state;
    end
  end

  assign read_state = state[read_set];

endmodule
