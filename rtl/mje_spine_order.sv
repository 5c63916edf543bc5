module mje_spine_order
  import mje_pkg::*;
(
  input  logic                clk,

  input  logic [1:0]          host_valid,
  input  logic [LPN_BITS-1:0] host_lpn [2],
  input  logic                host_read_slot,
  input  logic [1:0]          host_write,
  input  logic [LPN_BITS-1:0] host_in_lpn,

  input  logic [1:0]          gc_valid,
  input  logic [LPN_BITS-1:0] gc_lpn [2],
  input  logic                gc_read_slot,
  input  logic [1:0]          gc_write,
  input  logic [LPN_BITS-1:0] gc_in_lpn,

  output logic                host_blocked,
  output logic                gc_blocked,
  output logic [1:0]          host_older [2]
);

  // same[i][j]: host slot i and GC slot j hold one page
  logic [1:0] same [2];
  logic       ports_match;
  logic [1:0] host_in_match;
  logic [1:0] gc_in_match;

  // page compares run in the acceptance cycle, which keeps them off the
  // dispatch path
  assign ports_match = host_in_lpn == gc_in_lpn;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      host_in_match[slot] = host_in_lpn == gc_lpn[slot];
      gc_in_match[slot] = gc_in_lpn == host_lpn[slot];
    end
  end

  // age and page relations
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (host_write[i] && gc_write[j]) begin
          same[i][j] <= ports_match;
          host_older[i][j] <= 1'b1;
        end else if (host_write[i]) begin
          same[i][j] <= host_in_match[j];
          host_older[i][j] <= 1'b0;
        end else if (gc_write[j]) begin
          same[i][j] <= gc_in_match[i];
          host_older[i][j] <= 1'b1;
        end
      end
    end
  end

  // a head waits for an older update of its page at the other port
  always_comb begin
    host_blocked = 1'b0;
    gc_blocked = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (gc_valid[j] && same[host_read_slot][j] && !host_older[host_read_slot][j]) begin
        host_blocked = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (host_valid[i] && same[i][gc_read_slot] && host_older[i][gc_read_slot]) begin
        gc_blocked = 1'b1;
      end
    end
  end

endmodule
