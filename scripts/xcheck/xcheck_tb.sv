`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 10000;
  localparam int RESET_CYCLES = 24;
  localparam int SWEEP_TIMEOUT = 4000;
  localparam int TAIL_CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         hu_valid = 1'b0;
  logic         hu_ready;
  logic [31:0]  hu_lpn = '0;
  logic [31:0]  hu_ppn = '0;
  logic [1:0]   hu_op = '0;
  logic         gu_valid = 1'b0;
  logic         gu_ready;
  logic [31:0]  gu_lpn = '0;
  logic [31:0]  gu_ppn = '0;
  logic [1:0]   gu_op = '0;
  logic         lk_req_valid = 1'b0;
  logic [31:0]  lk_req_lpn = '0;
  logic         lk_rsp_valid;
  logic         lk_rsp_hit;
  logic         lk_rsp_trim;
  logic         lk_rsp_error;
  logic [31:0]  lk_rsp_ppn;
  logic         jr_tvalid;
  logic         jr_tready = 1'b1;
  logic [127:0] jr_tdata;
  logic         jr_tlast;
  logic         wb_valid;
  logic         wb_ready = 1'b1;
  logic [9:0]   wb_segment;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  sargasso_mje dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .hu_valid     (hu_valid),
    .hu_ready     (hu_ready),
    .hu_lpn       (hu_lpn),
    .hu_ppn       (hu_ppn),
    .hu_op        (hu_op),
    .gu_valid     (gu_valid),
    .gu_ready     (gu_ready),
    .gu_lpn       (gu_lpn),
    .gu_ppn       (gu_ppn),
    .gu_op        (gu_op),
    .lk_req_valid (lk_req_valid),
    .lk_req_lpn   (lk_req_lpn),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_hit   (lk_rsp_hit),
    .lk_rsp_trim  (lk_rsp_trim),
    .lk_rsp_error (lk_rsp_error),
    .lk_rsp_ppn   (lk_rsp_ppn),
    .jr_tvalid    (jr_tvalid),
    .jr_tready    (jr_tready),
    .jr_tdata     (jr_tdata),
    .jr_tlast     (jr_tlast),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_segment   (wb_segment),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // outputs are sampled at the falling edge, half a cycle after the registers change
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;
  int unknown_count = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int replies = 0;
  int beats = 0;
  int pages = 0;
  int writebacks = 0;

  // first sample and count of each unknown output
  localparam int SIGNALS = 15;
  string signal_name [SIGNALS] = '{"hu_ready", "gu_ready", "lk_rsp_valid", "jr_tvalid", "jr_tlast", "wb_valid",
                                   "apb_pready", "apb_pslverr", "lk_rsp_hit", "lk_rsp_trim", "lk_rsp_error",
                                   "lk_rsp_ppn", "jr_tdata", "wb_segment", "apb_prdata"};
  int unknown_samples [SIGNALS];
  longint first_unknown [SIGNALS];
  longint last_unknown [SIGNALS];

  function automatic void report_unknown(string name, string value);
    int signal;
    signal = 0;
    while (signal_name[signal] != name) begin
      signal++;
    end
    if (unknown_samples[signal] == 0) begin
      first_unknown[signal] = $time;
      $display("XCHECK unknown %s at %0t ps: %s", signal_name[signal], $time, value);
    end
    unknown_samples[signal]++;
    last_unknown[signal] = $time;
    unknown_count++;
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown(hu_ready)) report_unknown("hu_ready", $sformatf("%b", hu_ready));
      if ($isunknown(gu_ready)) report_unknown("gu_ready", $sformatf("%b", gu_ready));
      if ($isunknown(lk_rsp_valid)) report_unknown("lk_rsp_valid", $sformatf("%b", lk_rsp_valid));
      if ($isunknown(jr_tvalid)) report_unknown("jr_tvalid", $sformatf("%b", jr_tvalid));
      if ($isunknown(jr_tlast)) report_unknown("jr_tlast", $sformatf("%b", jr_tlast));
      if ($isunknown(wb_valid)) report_unknown("wb_valid", $sformatf("%b", wb_valid));

      if (lk_rsp_valid === 1'b1) begin
        replies++;
        if ($isunknown(lk_rsp_hit)) report_unknown("lk_rsp_hit", $sformatf("%b", lk_rsp_hit));
        if ($isunknown(lk_rsp_trim)) report_unknown("lk_rsp_trim", $sformatf("%b", lk_rsp_trim));
        if ($isunknown(lk_rsp_error)) report_unknown("lk_rsp_error", $sformatf("%b", lk_rsp_error));
        if ($isunknown(lk_rsp_ppn)) report_unknown("lk_rsp_ppn", $sformatf("%b", lk_rsp_ppn));
      end

      if (jr_tvalid === 1'b1) begin
        if ($isunknown(jr_tdata)) report_unknown("jr_tdata", $sformatf("%h", jr_tdata));
        if (jr_tready && jr_tlast === 1'b1) pages++;
        if (jr_tready) beats++;
      end

      if (wb_valid === 1'b1) begin
        if ($isunknown(wb_segment)) report_unknown("wb_segment", $sformatf("%b", wb_segment));
        if (wb_ready) writebacks++;
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%b", apb_prdata));
      end
    end
  end

  // page hash, used to aim updates at one set
  function automatic logic [31:0] rotate_left(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] page_hash(logic [31:0] lpn);
    return lpn ^ rotate_left(lpn, 13) ^ rotate_left(lpn, 23);
  endfunction

  function automatic logic [31:0] next_page_in_set(logic [31:0] start, logic [9:0] bank_and_set);
    logic [31:0] lpn;
    logic [31:0] hash;
    lpn = start;
    hash = page_hash(lpn);
    while (hash[9:0] != bank_and_set) begin
      lpn = lpn + 32'd1;
      hash = page_hash(lpn);
    end
    return lpn;
  endfunction

  // apb access, stops the run if it never completes
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("XCHECK no apb_pready within 200 pclk cycles (address 0x%03h)", address);
        $display("XCHECK FAIL");
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    apb_access(1'b1, address, data, unused_data, error);
    if (error !== 1'b0) begin
      $display("XCHECK note: write of 0x%03h answered pslverr=%b", address, error);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  // a run that hangs fails
  initial begin
    #(64'd20_000_000);
    $display("XCHECK time limit reached");
    $display("XCHECK FAIL");
    $finish;
  end

  logic [31:0] status;
  logic status_error;
  logic [31:0] host_page;
  logic [31:0] relocation_page;
  int waited;

  initial begin
    // reset with every input known
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    clk_checking = 1'b1;
    pclk_checking = 1'b1;

    // sweeps end: STATUS.ready without an error
    waited = 0;
    do begin
      apb_access(1'b0, 12'h01C, 32'd0, status, status_error);
      waited++;
      if (waited * 12 > SWEEP_TIMEOUT) begin
        $display("XCHECK sweeps did not end: STATUS=0x%08h pslverr=%b", status, status_error);
        $display("XCHECK FAIL");
        $finish;
      end
    end while (status_error !== 1'b0 || status[0] !== 1'b1);
    $display("XCHECK sweeps ended at %0t ps", $time);

    apb_write(12'h00C, 32'h0000_1000);
    apb_write(12'h010, 32'h0000_0000);
    apb_write(12'h008, 32'h0000_0001);
    apb_write(12'h004, 32'h0000_0001);

    waited = 0;
    while (hu_ready !== 1'b1 && waited < 200) begin
      clk_cycles(1);
      waited++;
    end

    // updates aimed at one set on each port, enough to evict, with lookups of the same pages
    host_page = 32'h0001_0000;
    relocation_page = 32'h0800_0000;
    for (int i = 0; i < 24; i++) begin
      host_page = next_page_in_set(host_page + 32'd1, 10'h155);
      relocation_page = next_page_in_set(relocation_page + 32'd1, 10'h0A2);
      hu_valid = 1'b1;
      hu_lpn = host_page;
      hu_ppn = 32'h1000 + i;
      hu_op = 2'(i % 3 == 2);
      gu_valid = 1'b1;
      gu_lpn = relocation_page;
      gu_ppn = 32'h2000 + i;
      gu_op = 2'd0;
      lk_req_valid = 1'b1;
      lk_req_lpn = (i % 2 == 0) ? host_page : relocation_page;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while ((hu_ready !== 1'b1 || gu_ready !== 1'b1) && waited < 200);
      #(CLK_PERIOD / 4);
    end
    hu_valid = 1'b0;
    gu_valid = 1'b0;
    lk_req_valid = 1'b0;
    clk_cycles(50);

    // close the open page, then let it stream
    apb_write(12'h004, 32'h0000_0003);
    clk_cycles(TAIL_CYCLES);

    // a few registers back
    for (int address = 'h000; address <= 'h060; address += 4) begin
      apb_access(1'b0, 12'(address), 32'd0, status, status_error);
    end
    clk_cycles(TAIL_CYCLES);

    $display("XCHECK samples %0d clk, %0d pclk; replies %0d, journal beats %0d, pages %0d, writeback requests %0d",
             clk_samples, pclk_samples, replies, beats, pages, writebacks);
    if (unknown_count > 0) begin
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (unknown_samples[signal] > 0) begin
          $display("XCHECK %s unknown in %0d samples, %0t to %0t ps", signal_name[signal], unknown_samples[signal],
                   first_unknown[signal], last_unknown[signal]);
        end
      end
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
