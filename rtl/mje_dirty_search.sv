module mje_dirty_search (
  input  logic       clk,
  input  logic       rst_n,

  // file k sets segment {index[8:2], k, index[1:0]}
  input  logic [1:0] set_valid,
  input  logic [8:0] set_index [2],

  output logic       wb_valid,
  input  logic       wb_ready,
  output logic [9:0] wb_segment,

  // request taken in the previous cycle, wb_segment still shows it
  output logic       taken
);

  function automatic logic [4:0] lowest(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  logic [1023:0] pending;
  logic [1023:0] pending_next;
  logic [31:0]   summary;
  logic [9:0]    pointer;
  logic          offer_valid;
  logic          found;
  logic [7:0]    set_high [2];
  logic [7:0]    set_middle [2];
  logic [7:0]    set_low [2];
  logic [15:0]   clear_high;
  logic [7:0]    clear_middle;
  logic [7:0]    clear_low;

  logic [4:0]    pointer_group;
  logic          skip_pointer_group;
  logic [5:0]    start_group;
  logic [63:0]   summary_twice;
  logic [31:0]   rotated;
  logic [4:0]    next_group;

  logic          candidate_valid;
  logic [4:0]    candidate_group;
  logic          candidate_upper;
  logic [4:0]    candidate_bit;
  logic [31:0]   candidate_bits;

  // predecoded set and clear lines
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_high[k] = set_valid[k] ? 8'(1) << set_index[k][8:6] : 8'd0;
      set_middle[k] = 8'(1) << set_index[k][5:3];
      set_low[k] = 8'(1) << set_index[k][2:0];
    end
    clear_high = taken ? 16'(1) << wb_segment[9:6] : 16'd0;
    clear_middle = 8'(1) << wb_segment[5:3];
    clear_low = 8'(1) << wb_segment[2:0];
  end

  // pending bits, acceptance wins over a set
  always_comb begin
    for (int s = 0; s < 1024; s++) begin
      logic [9:0] segment;
      logic set_bit;
      logic clear_bit;
      segment = 10'(s);
      set_bit = set_high[segment[2]][segment[9:7]] & set_middle[segment[2]][segment[6:4]] & set_low[segment[2]][{segment[3], segment[1:0]}];
      clear_bit = clear_high[segment[9:6]] & clear_middle[segment[5:3]] & clear_low[segment[2:0]];
      pending_next[s] = (pending[s] | set_bit) & !clear_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      summary <= '0;
    end else begin
      pending <= pending_next;
      for (int g = 0; g < 32; g++) begin
        summary[g] <= |pending_next[32 * g +: 32];
      end
    end
  end

  // group search from the pointer's group, or from the next group once
  // the pointer's group has shown no segment above the pointer
  assign pointer_group = pointer[9:5];
  assign start_group = {1'b0, pointer_group} + {5'd0, skip_pointer_group};
  assign summary_twice = {summary, summary};
  assign rotated = 32'(summary_twice >> start_group);
  assign next_group = 5'(start_group) + lowest(rotated);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= summary != 32'd0 && !taken;
    end
  end

  always_ff @(posedge clk) begin
    candidate_group <= next_group;
    candidate_upper <= next_group == pointer_group && !skip_pointer_group;
    candidate_bit <= pointer[4:0];
  end

  // segment search in the chosen group
  always_comb begin
    candidate_bits = pending[32 * candidate_group +: 32];
    if (candidate_upper) begin
      candidate_bits = candidate_bits & (32'hFFFFFFFE << candidate_bit);
    end
  end

  assign found = candidate_valid && candidate_bits != 32'd0;

  // the offer holds the segment until the cycle after acceptance, so the
  // pending bits and the pointer follow a registered wb_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      pointer <= '1;
      skip_pointer_group <= 1'b1;
    end else begin
      if (offer_valid) begin
        offer_valid <= !taken;
      end else begin
        offer_valid <= found;
      end
      if (taken) begin
        pointer <= wb_segment;
        skip_pointer_group <= 1'b0;
      end else if (candidate_valid && candidate_upper && candidate_bits == 32'd0) begin
        skip_pointer_group <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!offer_valid) begin
      wb_segment <= {candidate_group, lowest(candidate_bits)};
    end
  end

  // port handshake, wb_ready reaches only these two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (wb_valid) begin
        wb_valid <= !wb_ready;
      end else begin
        wb_valid <= !offer_valid && found;
      end
      taken <= wb_valid && wb_ready;
    end
  end

endmodule
