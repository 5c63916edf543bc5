module mje_crc32c (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         data_valid,
  input  logic [127:0] data,
  input  logic         data_first,
  input  logic         data_last,
  output logic         checksum_valid,
  output logic [31:0]  checksum
);

  // reflected CRC-32C
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam int WIDE_BITS = 128;
  localparam int PAD_BITS = 32;

  function automatic logic [31:0] serial_update(input logic [31:0] state, input logic [127:0] bits, input int count);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < count; i++) begin
      if (value[0] ^ bits[i]) begin
        value = (value >> 1) ^ POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // inverse of count updates with zero data
  function automatic logic [31:0] serial_undo(input logic [31:0] state, input int count);
    logic [31:0] value;
    logic low;
    value = state;
    for (int i = 0; i < count; i++) begin
      low = value[31];
      if (low) begin
        value = ((value ^ POLYNOMIAL) << 1) | 32'd1;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  // each matrix is a flat vector with row j at bits j*width and up, since Icarus takes no packed 2-D parameter
  function automatic logic [32*128-1:0] data_matrix();
    logic [32*128-1:0] matrix;
    logic [31:0] column;
    for (int i = 0; i < WIDE_BITS; i++) begin
      column = serial_update(32'd0, 128'd1 << i, WIDE_BITS);
      for (int j = 0; j < 32; j++) begin
        matrix[j * WIDE_BITS + i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] state_matrix(input logic undo);
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      if (undo) begin
        column = serial_undo(32'd1 << i, PAD_BITS);
      end else begin
        column = serial_update(32'd1 << i, 128'd0, WIDE_BITS);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[j * 32 + i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*128-1:0] DATA_WIDE = data_matrix();
  localparam logic [32*32-1:0] STATE_WIDE = state_matrix(1'b0);

  // a short word is updated as 128 bits with its top 32 bits zero,
  // and those 32 zero bits are taken off again at the output
  localparam logic [32*32-1:0] STATE_UNDO = state_matrix(1'b1);

  // first word folded into the initial value
  localparam logic [31:0] FIRST_WIDE = serial_update(32'hFFFFFFFF, 128'd0, WIDE_BITS);

  logic [31:0] data_term;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] term;
  logic [31:0] carried;
  logic [31:0] undone;
  logic [31:0] state;

  // data term
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(data & DATA_WIDE[j * WIDE_BITS +: WIDE_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      term <= data_term;
      term_first <= data_first;
      term_last <= data_last;
    end
  end

  // state update
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      carried[j] = ^(state & STATE_WIDE[j * 32 +: 32]);
      undone[j] = ^(state & STATE_UNDO[j * 32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        state <= FIRST_WIDE ^ term;
      end else begin
        state <= carried ^ term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checksum_valid <= 1'b0;
    end else begin
      checksum_valid <= term_valid & term_last;
    end
  end

  assign checksum = ~undone;

endmodule
