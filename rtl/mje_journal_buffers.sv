module mje_journal_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // words from the packer
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [7:0]   word_index,
  input  logic         word_buffer,
  input  logic         word_last,

  // reads for the stream
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  input  logic         read_release,
  output logic [127:0] read_data,

  output logic [1:0]   buffer_full,
  output logic         page_closed
);

  logic         checksum_valid;
  logic [31:0]  checksum;
  logic         last_load;
  logic         last_clock;
  logic [95:0]  last_data;
  logic         last_buffer;
  logic         read_buffer_held;
  logic [127:0] sram_data [2];

  // checksum of every word as it is written
  mje_crc32c u_crc (
    .clk            (clk),
    .rst_n          (rst_n),
    .data_valid     (word_valid),
    .data           (word_data),
    .data_first     (word_index == 8'd0),
    .data_last      (word_last),
    .checksum_valid (checksum_valid),
    .checksum       (checksum)
  );

  // last word waits for its checksum
  assign last_load = word_valid & word_last;

  mje_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (last_load | ~rst_n),
    .test_en (test_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_data <= word_data[95:0];
    last_buffer <= word_buffer;
  end

  // two page buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         fill_write;
    logic         close_write;
    logic         enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign fill_write = word_valid && !word_last && word_buffer == 1'(b);
    assign close_write = checksum_valid && last_buffer == 1'(b);
    assign enable = fill_write | close_write | (read_enable && read_buffer == 1'(b));

    always_comb begin
      if (fill_write) begin
        address = word_index;
        write_data = word_data;
      end else if (close_write) begin
        address = 8'd255;
        write_data = {checksum, last_data};
      end else begin
        address = read_address;
        write_data = word_data;
      end
    end

    mje_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (fill_write | close_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_buffer_held <= read_buffer;
    end
  end

  assign read_data = read_buffer_held ? sram_data[1] : sram_data[0];

  // a buffer is full from its last write to its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      page_closed <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (checksum_valid && last_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (read_release && read_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
      page_closed <= checksum_valid;
    end
  end

endmodule
