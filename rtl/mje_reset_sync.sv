module mje_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic async_stage1;
  logic async_stage2;
  logic retime_stage1;
  logic retime_stage2;

  // synchroniser stages, the only asynchronous resets of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // The assertion above is asynchronous, and every later register resets
  // synchronously, so two plain stages retime the assertion as well.
  always_ff @(posedge clk) begin
    retime_stage1 <= async_stage2;
    retime_stage2 <= retime_stage1;
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : retime_stage2;

endmodule
