module mje_journal
  import mje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [1:0]   rec_valid,
  input  record_t      rec [2],
  output logic         rec_ready,
  input  logic         flush,
  input  logic         seq_load,
  input  logic [47:0]  seq_start,
  output logic [47:0]  seq_next,
  output logic         page_closed,

  output logic         jr_tvalid,
  input  logic         jr_tready,
  output logic [127:0] jr_tdata,
  output logic         jr_tlast
);

  logic [1:0]   buffer_full;
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_index;
  logic         word_buffer;
  logic         word_last;
  logic         read_enable;
  logic         read_buffer;
  logic [7:0]   read_address;
  logic         read_release;
  logic [127:0] read_data;

  mje_journal_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec         (rec),
    .rec_ready   (rec_ready),
    .flush       (flush),
    .seq_load    (seq_load),
    .seq_start   (seq_start),
    .seq_next    (seq_next),
    .buffer_full (buffer_full),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_index  (word_index),
    .word_buffer (word_buffer),
    .word_last   (word_last)
  );

  mje_journal_buffers u_buffers (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .word_buffer  (word_buffer),
    .word_last    (word_last),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_release (read_release),
    .read_data    (read_data),
    .buffer_full  (buffer_full),
    .page_closed  (page_closed)
  );

  mje_journal_stream u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .buffer_full  (buffer_full),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_release (read_release),
    .read_data    (read_data),
    .jr_tvalid    (jr_tvalid),
    .jr_tready    (jr_tready),
    .jr_tdata     (jr_tdata),
    .jr_tlast     (jr_tlast)
  );

endmodule
