module mje_journal_packer
  import mje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   rec_valid,
  input  record_t      rec [2],
  output logic         rec_ready,
  input  logic         flush,
  input  logic         seq_load,
  input  logic [47:0]  seq_start,
  output logic [47:0]  seq_next,

  // page buffer state and word output
  input  logic [1:0]   buffer_full,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [7:0]   word_index,
  output logic         word_buffer,
  output logic         word_last
);

  // sizes in 2-bit units, every field of a page has an even width
  localparam int RECORD_HALVES = 33;
  localparam int WORD_HALVES = 64;
  localparam int HEADER_HALVES = 24;
  localparam logic [8:0] PAGE_RECORDS = 9'd495;
  localparam record_t PADDING = {OP_PAD, {PPN_BITS{1'b0}}, {LPN_BITS{1'b0}}};

  typedef enum logic [1:0] {
    FILL,
    PAD,
    TAIL
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [131:0] accumulator;
  logic [6:0]   fill;
  logic [8:0]   record_count;
  logic [8:0]   count_next;
  logic [7:0]   emit_index;
  logic         page_buffer;
  logic         carry_valid;
  record_t      carry_record;
  logic [47:0]  sequence_open;
  logic [47:0]  sequence_following;
  logic [47:0]  header_following;
  logic         flush_pending;
  logic         flush_request;

  logic         one_left;
  logic         page_empty;
  logic         buffer_free;
  logic         pad_go;
  logic         lane0_in;
  logic         lane1_in;
  logic         carry_in;
  record_t      record0;
  record_t      record1;
  logic [131:0] pair;
  logic [131:0] base;
  logic [259:0] shifted;
  logic [259:0] combined;
  logic [7:0]   total;
  logic         emit;
  logic [6:0]   fill_next;

  assign one_left = record_count == PAGE_RECORDS - 9'd1;
  assign page_empty = (state == FILL) && (record_count == 9'd0);
  assign buffer_free = !buffer_full[page_buffer];
  assign flush_request = flush | flush_pending;
  // a page opened with the carried record already holds a record
  assign header_following = (seq_load && !carry_valid) ? seq_start : sequence_following;

  // records taken this cycle
  assign pad_go = (state == PAD) && (fill < 7'd64) && buffer_free;

  always_comb begin
    lane0_in = 1'b0;
    lane1_in = 1'b0;
    carry_in = 1'b0;
    if (state == FILL) begin
      lane0_in = rec_valid[0] & rec_ready;
      lane1_in = rec_valid[1] & rec_ready & !one_left;
      carry_in = rec_valid[1] & rec_ready & one_left;
    end else if (pad_go) begin
      lane0_in = 1'b1;
      lane1_in = !one_left;
    end
  end

  assign record0 = (state == PAD) ? PADDING : rec[0];
  assign record1 = (state == PAD) ? PADDING : rec[1];
  assign pair = {lane1_in ? record1 : '0, lane0_in ? record0 : '0};

  // a load into an empty page replaces its header
  always_comb begin
    base = accumulator;
    if (seq_load && page_empty) begin
      base[47:0] = seq_start;
    end
  end

  // pack behind the bits already held
  assign shifted = {128'd0, pair} << {fill[5:0], 1'b0};
  assign combined = {128'd0, base} | shifted;
  assign total = {1'b0, fill} + (lane0_in ? 8'(RECORD_HALVES) : 8'd0) + (lane1_in ? 8'(RECORD_HALVES) : 8'd0);
  assign emit = (state != TAIL) && (total >= 8'(WORD_HALVES));
  assign count_next = record_count + {8'd0, lane0_in} + {8'd0, lane1_in};

  always_comb begin
    if (emit) begin
      fill_next = 7'(total - 8'(WORD_HALVES));
    end else begin
      fill_next = total[6:0];
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      FILL: begin
        if (count_next == PAGE_RECORDS) begin
          state_next = TAIL;
        end else if (flush_request && count_next != 9'd0) begin
          state_next = PAD;
        end
      end
      PAD: begin
        if (count_next == PAGE_RECORDS) begin
          state_next = TAIL;
        end
      end
      default: begin
        if (flush_request && carry_valid) begin
          state_next = PAD;
        end else begin
          state_next = FILL;
        end
      end
    endcase
  end

  // page state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL;
      accumulator <= '0;
      fill <= 7'(HEADER_HALVES);
      record_count <= '0;
      emit_index <= '0;
      page_buffer <= 1'b0;
      carry_valid <= 1'b0;
      flush_pending <= 1'b0;
      sequence_open <= '0;
      sequence_following <= 48'd1;
      rec_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (state == TAIL) begin
        accumulator <= {18'd0, carry_valid ? carry_record : '0, header_following};
        fill <= carry_valid ? 7'(HEADER_HALVES + RECORD_HALVES) : 7'(HEADER_HALVES);
        record_count <= {8'd0, carry_valid};
        emit_index <= '0;
        page_buffer <= !page_buffer;
        carry_valid <= 1'b0;
        flush_pending <= 1'b0;
        sequence_open <= header_following;
        if (seq_load && carry_valid) begin
          sequence_following <= seq_start;
        end else begin
          sequence_following <= header_following + 48'd1;
        end
      end else begin
        if (emit) begin
          accumulator <= combined[259:128];
          emit_index <= emit_index + 8'd1;
        end else begin
          accumulator <= combined[131:0];
        end
        fill <= fill_next;
        record_count <= count_next;
        if (carry_in) begin
          carry_valid <= 1'b1;
        end
        if (state == FILL) begin
          flush_pending <= flush_request && state_next == TAIL;
        end else begin
          flush_pending <= 1'b0;
        end
        if (seq_load && page_empty) begin
          sequence_open <= seq_start;
          sequence_following <= seq_start + 48'd1;
        end else if (seq_load) begin
          sequence_following <= seq_start;
        end
      end
      rec_ready <= (state_next == FILL) && (state == TAIL || fill_next < 7'd64) && !buffer_full[page_buffer ^ (state == TAIL)];
    end
  end

  always_ff @(posedge clk) begin
    if (carry_in) begin
      carry_record <= rec[1];
    end
  end

  // word to the page buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit || state == TAIL;
    end
  end

  always_ff @(posedge clk) begin
    if (emit || state == TAIL) begin
      word_data <= (state == TAIL) ? accumulator[127:0] : combined[127:0];
      word_index <= emit_index;
      word_buffer <= page_buffer;
      word_last <= state == TAIL;
    end
  end

  assign seq_next = sequence_open;

endmodule
