module mje_bank_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic gated_clk;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0][WIDTH-1:0] entries_shifted;

  mje_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (push | pop | ~rst_n),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // occupancy is a thermometer code with the head in slot 0
  assign valid_shifted = pop ? (valid >> 1) : valid;
  assign write_slot = push ? (~valid_shifted & {valid_shifted[DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_shifted | write_slot;
    end
  end

  // entries move one slot towards the head on a pop
  assign entries_shifted = pop ? (entries >> WIDTH) : entries;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] <= write_slot[i] ? push_data : entries_shifted[i];
    end
  end

endmodule
