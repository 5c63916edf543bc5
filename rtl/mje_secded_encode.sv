module mje_secded_encode
  import mje_pkg::*;
(
  input  entry_t      entry,
  output logic [63:0] codeword
);

  // check bits 0 and 1 are stored inverted, so that an all-zero word reads as uncorrectable
  localparam logic [6:0] CHECK_INVERT = 7'b0000011;

  // hamming position of each data bit, skipping the powers of two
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

  logic [56:0] data;
  logic [5:0] hamming;
  logic parity;

  assign data = entry;

  always_comb begin
    hamming = '0;
    for (int j = 0; j < 57; j++) begin
      hamming = hamming ^ (POSITION[j * 6 +: 6] & {6{data[j]}});
    end
  end

  assign parity = ^{hamming, data};

  assign codeword = {{parity, hamming} ^ CHECK_INVERT, data};

endmodule
