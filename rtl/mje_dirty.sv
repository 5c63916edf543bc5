module mje_dirty (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [1:0]  rec_valid,
  input  logic [9:0]  rec_segment [2],
  output logic        rec_ready,
  input  logic [15:0] threshold,
  output logic        sweep_done,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [9:0]  wb_segment
);

  logic [6:0]  sweep_address;
  logic [15:0] threshold_below;
  logic        threshold_zero;
  logic [1:0]  take;
  logic        taken;
  logic [1:0]  room_next;
  logic [1:0]  set_valid;
  logic [8:0]  set_index [2];
  logic [9:0]  push_entry [3];

  // initialisation sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 7'd1;
      sweep_done <= sweep_address == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    threshold_below <= threshold - 16'd1;
    threshold_zero <= threshold == 16'd0;
  end

  // The clear is queued in the cycle after acceptance, ahead of the records
  // of that cycle, so it still follows exactly the records taken up to the
  // acceptance cycle.
  assign take = rec_valid & {2{rec_ready}};
  assign push_entry[0] = {1'b1, wb_segment[9:3], wb_segment[1:0]};
  assign push_entry[1] = {1'b0, rec_segment[0][9:3], rec_segment[0][1:0]};
  assign push_entry[2] = {1'b0, rec_segment[1][9:3], rec_segment[1][1:0]};

  for (genvar k = 0; k < 2; k++) begin : g_file
    logic [2:0] push_valid;

    assign push_valid[0] = taken && wb_segment[2] == 1'(k);
    assign push_valid[1] = take[0] && rec_segment[0][2] == 1'(k);
    assign push_valid[2] = take[1] && rec_segment[1][2] == 1'(k);

    mje_dirty_file u_file (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .sweep_write     (!sweep_done),
      .sweep_address   (sweep_address),
      .push_valid      (push_valid),
      .push_entry      (push_entry),
      .room_next       (room_next[k]),
      .threshold_below (threshold_below),
      .threshold_zero  (threshold_zero),
      .set_valid       (set_valid[k]),
      .set_index       (set_index[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= sweep_done && room_next == 2'b11;
    end
  end

  mje_dirty_search u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .set_valid  (set_valid),
    .set_index  (set_index),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_segment (wb_segment),
    .taken      (taken)
  );

endmodule
