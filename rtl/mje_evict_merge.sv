module mje_evict_merge
  import mje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // from the reply stations
  input  logic [3:0]          ev_valid,
  input  logic [SET_BITS-1:0] ev_set [4],
  input  logic [TAG_BITS-1:0] ev_tag [4],
  input  logic [PPN_BITS-1:0] ev_ppn [4],
  input  logic [1:0]          ev_op [4],
  output logic [3:0]          ev_credit,

  // to the journal packer and the dirty counts
  output logic [1:0]          journal_valid,
  output logic [1:0]          dirty_valid,
  output record_t             records [2],
  output logic [SEGMENT_BITS-1:0] segments [2],
  input  logic                journal_ready,
  input  logic                dirty_ready,

  // counter event, number of records journaled
  output logic [1:0]          count_records
);

  logic [3:0] valid_next;
  logic [63:0] head_word [4];
  logic [63:0] lane0_word;
  logic [63:0] lane1_word;
  record_t    lane0_record;
  record_t    lane1_record;
  logic [3:0] pop;
  logic [1:0] pointer;
  logic [1:0] pointer_next;
  logic [1:0] out_valid;
  logic       fire;
  logic       load;
  logic       lane0_found;
  logic       lane1_found;
  logic [1:0] lane0_bank;
  logic [1:0] lane1_bank;
  logic       lane0_found_next;
  logic       lane1_found_next;
  logic [1:0] lane0_bank_next;
  logic [1:0] lane1_bank_next;

  // receive buffers, one word {op, ppn, tag, set} per eviction
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mje_spine_evict_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .push       (ev_valid[bank]),
      .push_word  ({ev_op[bank], ev_ppn[bank], ev_tag[bank], ev_set[bank]}),
      .pop        (pop[bank]),
      .valid_next (valid_next[bank]),
      .head_word  (head_word[bank])
    );
  end

  // both sinks take the pair in the same cycle
  assign fire = out_valid[0] & journal_ready & dirty_ready;
  assign load = ~out_valid[0] | fire;
  assign journal_valid = out_valid & {2{dirty_ready}};
  assign dirty_valid = out_valid & {2{journal_ready}};

  always_comb begin
    pop = 4'b0000;
    if (load && lane0_found) begin
      pop[lane0_bank] = 1'b1;
    end
    if (load && lane1_found) begin
      pop[lane1_bank] = 1'b1;
    end
  end

  always_comb begin
    pointer_next = pointer;
    if (load && lane1_found) begin
      pointer_next = lane1_bank + 2'd1;
    end else if (load && lane0_found) begin
      pointer_next = lane0_bank + 2'd1;
    end
  end

  // round robin, one record per bank and at most two banks a cycle. the
  // choice is made a cycle early from the next buffer state to leave time for
  // the inverse hash
  always_comb begin
    lane0_found_next = 1'b0;
    lane1_found_next = 1'b0;
    lane0_bank_next = pointer_next;
    lane1_bank_next = pointer_next;
    for (int offset = 0; offset < 4; offset++) begin
      if (valid_next[pointer_next + 2'(offset)]) begin
        if (!lane0_found_next) begin
          lane0_found_next = 1'b1;
          lane0_bank_next = pointer_next + 2'(offset);
        end else if (!lane1_found_next) begin
          lane1_found_next = 1'b1;
          lane1_bank_next = pointer_next + 2'(offset);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      lane0_found <= 1'b0;
      lane1_found <= 1'b0;
      lane0_bank <= 2'd0;
      lane1_bank <= 2'd0;
    end else begin
      pointer <= pointer_next;
      lane0_found <= lane0_found_next;
      lane1_found <= lane1_found_next;
      lane0_bank <= lane0_bank_next;
      lane1_bank <= lane1_bank_next;
    end
  end

  // output pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
    end else if (load) begin
      out_valid <= {lane1_found, lane0_found};
    end
  end

  // inverse hash on the two chosen records
  assign lane0_word = head_word[lane0_bank];
  assign lane1_word = head_word[lane1_bank];

  always_ff @(posedge clk) begin
    if (load) begin
      lane0_record <= {lane0_word[63:30], page_unhash({lane0_word[29:0], lane0_bank})};
      lane1_record <= {lane1_word[63:30], page_unhash({lane1_word[29:0], lane1_bank})};
    end
  end

  assign records[0] = lane0_record;
  assign records[1] = lane1_record;
  assign segments[0] = lane0_record.lpn[31:22];
  assign segments[1] = lane1_record.lpn[31:22];

  // credits back when an entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_credit <= 4'b0000;
      count_records <= 2'd0;
    end else begin
      ev_credit <= pop;
      count_records <= fire ? 2'd1 + 2'(out_valid[1]) : 2'd0;
    end
  end

endmodule
