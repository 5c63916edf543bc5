module mje_dirty_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,

  // up to three operations a cycle, oldest in slot 0: {clear, word[6:0], lane[1:0]}
  input  logic [2:0] push_valid,
  input  logic [9:0] push_entry [3],
  output logic       room_next,

  // the head leaves every cycle it is valid
  output logic       head_valid,
  output logic [9:0] head_entry,

  // a clear of this word and lane waits here
  input  logic [8:0] match_index,
  output logic       clear_match
);

  localparam int DEPTH = 8;

  // two increments and a clear must still fit next cycle
  localparam logic [3:0] ROOM_LIMIT = 4'(DEPTH - 3);

  logic [9:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [2:0] position [3];
  logic [DEPTH-1:0] match;
  logic entry_clock;

  assign head_valid = count != 4'd0;
  assign head_entry = entry[head];

  assign position[0] = tail;
  assign position[1] = tail + 3'(push_valid[0]);
  assign position[2] = tail + 3'(push_valid[0]) + 3'(push_valid[1]);

  assign count_next = count - 4'(head_valid) + 4'(push_valid[0]) + 4'(push_valid[1]) + 4'(push_valid[2]);
  assign room_next = count_next <= ROOM_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (head_valid) begin
        head <= head + 3'd1;
      end
      tail <= position[2] + 3'(push_valid[2]);
      count <= count_next;
      for (int e = 0; e < DEPTH; e++) begin
        if (head_valid && head == 3'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        for (int k = 0; k < 3; k++) begin
          if (push_valid[k] && position[k] == 3'(e)) begin
            entry_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  mje_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  ((|push_valid) | ~rst_n),
    .test_en (test_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (push_valid[k] && position[k] == 3'(e)) begin
          entry[e] <= push_entry[k];
        end
      end
    end
  end

  // clear lookup
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = entry_valid[e] && entry[e][9] && entry[e][8:0] == match_index;
    end
  end

  assign clear_match = |match;

endmodule
