module mje_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n_port,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        ctrl_enable,
  output logic        ctrl_flush,
  output logic [15:0] threshold,
  output logic        seq_load,
  output logic [47:0] seq_start,
  output logic [3:0]  inject_valid,
  output logic [63:0] inject_mask,
  output logic [3:0]  poison_clear_valid,
  output logic [7:0]  poison_clear_set,
  input  logic        engine_ready,
  input  logic [47:0] seq_next,
  input  logic [3:0]  poison_valid,
  input  logic [7:0]  poison_set [4],
  input  logic [1:0]  count_updates,
  input  logic [1:0]  count_reserved,
  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic [1:0]  count_records,
  input  logic        count_page,
  input  logic [3:0]  count_ecc_corrected,
  input  logic [3:0]  count_ecc_uncorrectable,
  input  logic        count_wb_request
);

  logic        request;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // bus end in pclk
  mje_apb_port u_port (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n_port      (rst_n_port),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .engine_ready    (engine_ready),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // registers and counters in clk
  mje_regs u_regs (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .presetn                 (presetn),
    .test_mode               (test_mode),
    .request                 (request),
    .command_write           (command_write),
    .command_address         (command_address),
    .command_data            (command_data),
    .acknowledge             (acknowledge),
    .response_data           (response_data),
    .response_error          (response_error),
    .ctrl_enable             (ctrl_enable),
    .ctrl_flush              (ctrl_flush),
    .threshold               (threshold),
    .seq_load                (seq_load),
    .seq_start               (seq_start),
    .inject_valid            (inject_valid),
    .inject_mask             (inject_mask),
    .poison_clear_valid      (poison_clear_valid),
    .poison_clear_set        (poison_clear_set),
    .engine_ready            (engine_ready),
    .seq_next                (seq_next),
    .poison_valid            (poison_valid),
    .poison_set              (poison_set),
    .count_updates           (count_updates),
    .count_reserved          (count_reserved),
    .count_lookup            (count_lookup),
    .count_hit               (count_hit),
    .count_records           (count_records),
    .count_page              (count_page),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_wb_request        (count_wb_request)
  );

endmodule
