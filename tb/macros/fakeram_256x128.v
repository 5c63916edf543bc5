// Simulation model of the kit's fakeram_256x128: a write replaces the word,
// and a read returns the word as it was before the same edge.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [8-1:0]      addr_in,
  input  [128-1:0]     wd_in,
  output reg [128-1:0] rd_out
);

  reg [128-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
