module mje_spine_evict_fifo
  import mje_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        pop,
  output logic        valid_next,
  output logic [63:0] head_word
);

  localparam int POINTER_BITS = $clog2(MJE_EVICT_CREDITS);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic [MJE_EVICT_CREDITS-1:0] entry_write;
  logic [MJE_EVICT_CREDITS-1:0] entry_clk;
  logic [63:0]             entry_value [MJE_EVICT_CREDITS];

  // pointers
  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  assign valid_next = count_next != '0;
  assign head_word = entry_value[read_pointer];

  // entries in gated flops
  for (genvar index = 0; index < MJE_EVICT_CREDITS; index++) begin : g_entry
    logic [63:0] entry;

    assign entry_write[index] = push && write_pointer == POINTER_BITS'(index);

    mje_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[index] | ~rst_n),
      .test_en (test_en),
      .gclk    (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entry <= push_word;
    end

    assign entry_value[index] = entry;
  end

endmodule
