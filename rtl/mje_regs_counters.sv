module mje_regs_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  count_updates,
  input  logic [1:0]  count_reserved,
  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic [1:0]  count_records,
  input  logic        count_page,
  input  logic [3:0]  count_ecc_corrected,
  input  logic [3:0]  count_ecc_uncorrectable,
  input  logic        count_wb_request,
  output logic [31:0] counter_updates,
  output logic [31:0] counter_reserved,
  output logic [31:0] counter_lookups,
  output logic [31:0] counter_hits,
  output logic [31:0] counter_evictions,
  output logic [31:0] counter_pages,
  output logic [31:0] counter_ecc_corrected,
  output logic [31:0] counter_ecc_uncorrectable,
  output logic [31:0] counter_wb_requests
);

  logic [1:0] step_updates;
  logic [1:0] step_reserved;
  logic       step_lookup;
  logic       step_hit;
  logic [1:0] step_records;
  logic       step_page;
  logic [2:0] step_ecc_corrected;
  logic [2:0] step_ecc_uncorrectable;
  logic       step_wb_request;

  // The event inputs come from across the spine, so they are registered once
  // and every count lags its event by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_updates <= 2'd0;
      step_reserved <= 2'd0;
      step_lookup <= 1'b0;
      step_hit <= 1'b0;
      step_records <= 2'd0;
      step_page <= 1'b0;
      step_ecc_corrected <= 3'd0;
      step_ecc_uncorrectable <= 3'd0;
      step_wb_request <= 1'b0;
    end else begin
      step_updates <= count_updates;
      step_reserved <= count_reserved;
      step_lookup <= count_lookup;
      step_hit <= count_hit;
      step_records <= count_records;
      step_page <= count_page;
      step_ecc_corrected <= 3'(count_ecc_corrected[0]) + 3'(count_ecc_corrected[1]) + 3'(count_ecc_corrected[2]) + 3'(count_ecc_corrected[3]);
      step_ecc_uncorrectable <= 3'(count_ecc_uncorrectable[0]) + 3'(count_ecc_uncorrectable[1]) + 3'(count_ecc_uncorrectable[2]) + 3'(count_ecc_uncorrectable[3]);
      step_wb_request <= count_wb_request;
    end
  end

  // wrapping counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_updates <= 32'd0;
      counter_reserved <= 32'd0;
      counter_lookups <= 32'd0;
      counter_hits <= 32'd0;
      counter_evictions <= 32'd0;
      counter_pages <= 32'd0;
      counter_ecc_corrected <= 32'd0;
      counter_ecc_uncorrectable <= 32'd0;
      counter_wb_requests <= 32'd0;
    end else begin
      counter_updates <= counter_updates + 32'(step_updates);
      counter_reserved <= counter_reserved + 32'(step_reserved);
      counter_lookups <= counter_lookups + 32'(step_lookup);
      counter_hits <= counter_hits + 32'(step_hit);
      counter_evictions <= counter_evictions + 32'(step_records);
      counter_pages <= counter_pages + 32'(step_page);
      counter_ecc_corrected <= counter_ecc_corrected + 32'(step_ecc_corrected);
      counter_ecc_uncorrectable <= counter_ecc_uncorrectable + 32'(step_ecc_uncorrectable);
      counter_wb_requests <= counter_wb_requests + 32'(step_wb_request);
    end
  end

endmodule
