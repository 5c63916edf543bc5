module mje_secded_decode
  import mje_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] codeword,
  output entry_t      entry,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [6:0] CHECK_INVERT = 7'b0000011;

  function automatic logic [57*6-1:0] data_positions();
    logic [57*6-1:0] result;
    int index;
    result = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[index * 6 +: 6] = 6'(position);
        index++;
      end
    end
    return result;
  endfunction

  localparam logic [57*6-1:0] POSITION = data_positions();

  logic [5:0] syndrome;
  logic parity_error;
  logic [56:0] data_q;
  logic [5:0] syndrome_q;
  logic parity_error_q;
  logic [56:0] flip;

  // syndrome of the word as read
  always_comb begin
    syndrome = codeword[62:57] ^ CHECK_INVERT[5:0];
    for (int j = 0; j < 57; j++) begin
      syndrome = syndrome ^ (POSITION[j * 6 +: 6] & {6{codeword[j]}});
    end
  end

  assign parity_error = ^codeword;

  // read data and syndrome registered
  always_ff @(posedge clk) begin
    data_q <= codeword[56:0];
    syndrome_q <= syndrome;
    parity_error_q <= parity_error;
  end

  // a parity error with a data position in the syndrome flips that bit
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      flip[j] = parity_error_q & (syndrome_q == POSITION[j * 6 +: 6]);
    end
  end

  assign entry = data_q ^ flip;
  assign corrected = parity_error_q;
  assign uncorrectable = ~parity_error_q & (syndrome_q != '0);

endmodule
