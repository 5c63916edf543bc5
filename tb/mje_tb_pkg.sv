package mje_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_SEQ_START_LO = 12'h00C;
  localparam logic [11:0] REG_SEQ_START_HI = 12'h010;
  localparam logic [11:0] REG_SEQ_NEXT_LO = 12'h014;
  localparam logic [11:0] REG_SEQ_NEXT_HI = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_POISON = 12'h020;
  localparam logic [11:0] REG_POISON_CLEAR = 12'h024;
  localparam logic [11:0] REG_INJECT_CTRL = 12'h028;
  localparam logic [11:0] REG_INJECT_MASK_LO = 12'h02C;
  localparam logic [11:0] REG_INJECT_MASK_HI = 12'h030;
  localparam logic [11:0] REG_UPDATES = 12'h040;
  localparam logic [11:0] REG_RESERVED = 12'h044;
  localparam logic [11:0] REG_LOOKUPS = 12'h048;
  localparam logic [11:0] REG_HITS = 12'h04C;
  localparam logic [11:0] REG_EVICTIONS = 12'h050;
  localparam logic [11:0] REG_PAGES = 12'h054;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h058;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h05C;
  localparam logic [11:0] REG_WB_REQUESTS = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4D4A4501;
  localparam int LATENCY = 11;
  // MJE_QUEUE_DEPTH of the specification, typed in because netlists carry no package
  localparam int QUEUE_DEPTH = 7;
  localparam int RECORDS_PER_PAGE = 495;
  localparam int BEATS_PER_PAGE = 256;

  // page hash and its inverse
  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] hash_page(input logic [31:0] lpn);
    return lpn ^ rotate_left(lpn, 13) ^ rotate_left(lpn, 23);
  endfunction

  function automatic logic [31:0] unhash_page(input logic [31:0] hash);
    int amounts[13] = '{0, 2, 4, 8, 11, 12, 14, 17, 22, 23, 24, 30, 31};
    logic [31:0] value;
    value = '0;
    foreach (amounts[i]) begin
      value = value ^ ((amounts[i] == 0) ? hash : rotate_left(hash, amounts[i]));
    end
    return value;
  endfunction

  function automatic logic [1:0] bank_of(input logic [31:0] lpn);
    logic [31:0] hash;
    hash = hash_page(lpn);
    return hash[1:0];
  endfunction

  function automatic logic [7:0] set_of(input logic [31:0] lpn);
    logic [31:0] hash;
    hash = hash_page(lpn);
    return hash[9:2];
  endfunction

  function automatic logic [31:0] page_at(input logic [1:0] bank, input logic [7:0] set, input logic [21:0] tag);
    return unhash_page({tag, set, bank});
  endfunction

  // crc-32c, reflected
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
    end
    return value;
  endfunction

  // distinct physical pages from a serial number (odd multiplier is a bijection)
  function automatic logic [31:0] ppn_of_serial(input int unsigned serial);
    return (serial + 32'd1) * 32'h9E3779B1;
  endfunction

endpackage
