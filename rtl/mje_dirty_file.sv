module mje_dirty_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        sweep_write,
  input  logic [6:0]  sweep_address,

  input  logic [2:0]  push_valid,
  input  logic [9:0]  push_entry [3],
  output logic        room_next,

  input  logic [15:0] threshold_below,
  input  logic        threshold_zero,

  // pending bit to set: {word[6:0], lane[1:0]}
  output logic        set_valid,
  output logic [8:0]  set_index
);

  logic        head_valid;
  logic [9:0]  head_entry;
  logic        clear_match;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic        read_valid;
  logic        read_clear;
  logic [6:0]  read_word;
  logic [1:0]  read_lane;

  logic        modify_valid;
  logic        modify_clear;
  logic [6:0]  modify_word;
  logic [1:0]  modify_lane;
  logic [63:0] modify_data;
  logic        modify_forward;
  logic [63:0] modify_input;
  logic [15:0] count_old;
  logic [15:0] count_new;
  logic [63:0] modify_result;

  logic        written_valid;
  logic [6:0]  written_word;
  logic [63:0] written_data;

  logic        pending_valid;
  logic [8:0]  pending_index;
  logic        younger_clear;

  mje_dirty_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .room_next   (room_next),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .match_index (pending_index),
    .clear_match (clear_match)
  );

  mje_rf_128x64 u_counts (
    .clk           (clk),
    .read_enable   (head_valid),
    .read_address  (head_entry[8:2]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // read stage, the word written last cycle is newer than the file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      read_clear <= head_entry[9];
      read_word <= head_entry[8:2];
      read_lane <= head_entry[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      modify_clear <= read_clear;
      modify_word <= read_word;
      modify_lane <= read_lane;
      modify_forward <= modify_valid && modify_word == read_word;
      if (written_valid && written_word == read_word) begin
        modify_data <= written_data;
      end else begin
        modify_data <= read_data;
      end
    end
  end

  // modify stage, forwarded from the write of the previous cycle
  assign modify_input = modify_forward ? written_data : modify_data;
  assign count_old = modify_input[16 * modify_lane +: 16];

  always_comb begin
    if (modify_clear) begin
      count_new = 16'd0;
    end else if (count_old == 16'hFFFF) begin
      count_new = count_old;
    end else begin
      count_new = count_old + 16'd1;
    end
  end

  // A constant base per lane: a part-select written at a variable base comes
  // out of Yosys as a shift with a negative offset, which Verilator reads wrongly.
  always_comb begin
    modify_result = modify_input;
    for (int lane = 0; lane < 4; lane++) begin
      if (modify_lane == 2'(lane)) begin
        modify_result[16 * lane +: 16] = count_new;
      end
    end
  end

  assign write_enable = modify_valid | sweep_write;
  assign write_address = sweep_write ? sweep_address : modify_word;
  assign write_data = sweep_write ? 64'd0 : modify_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      written_word <= modify_word;
      written_data <= modify_result;
    end
  end

  // threshold check, count_new >= threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= modify_valid && !modify_clear && (threshold_zero || count_old >= threshold_below);
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      pending_index <= {modify_word, modify_lane};
    end
  end

  // a clear queued behind the increment has already cleared its pending bit
  assign younger_clear = clear_match
                       || (read_valid && read_clear && {read_word, read_lane} == pending_index)
                       || (modify_valid && modify_clear && {modify_word, modify_lane} == pending_index);

  assign set_valid = pending_valid && !younger_clear;
  assign set_index = pending_index;

endmodule
