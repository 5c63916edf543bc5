module sargasso_mje
  import mje_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // host updates
  input  logic                    hu_valid,
  output logic                    hu_ready,
  input  logic [LPN_BITS-1:0]     hu_lpn,
  input  logic [PPN_BITS-1:0]     hu_ppn,
  input  logic [1:0]              hu_op,

  // relocation updates
  input  logic                    gu_valid,
  output logic                    gu_ready,
  input  logic [LPN_BITS-1:0]     gu_lpn,
  input  logic [PPN_BITS-1:0]     gu_ppn,
  input  logic [1:0]              gu_op,

  // lookups
  input  logic                    lk_req_valid,
  input  logic [LPN_BITS-1:0]     lk_req_lpn,
  output logic                    lk_rsp_valid,
  output logic                    lk_rsp_hit,
  output logic                    lk_rsp_trim,
  output logic                    lk_rsp_error,
  output logic [PPN_BITS-1:0]     lk_rsp_ppn,

  // journal stream
  output logic                    jr_tvalid,
  input  logic                    jr_tready,
  output logic [127:0]            jr_tdata,
  output logic                    jr_tlast,

  // writeback requests
  output logic                    wb_valid,
  input  logic                    wb_ready,
  output logic [SEGMENT_BITS-1:0] wb_segment,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // reset tree
  logic       sync_rst_n;
  logic       spine_rst_n;
  logic       journal_rst_n;
  logic       dirty_rst_n;
  logic       apb_rst_n;
  logic [3:0] bank_rst_n;

  // update ports
  logic [1:0]          host_valid;
  logic [LPN_BITS-1:0] host_lpn [2];
  logic [PPN_BITS-1:0] host_ppn [2];
  logic [1:0]          host_op [2];
  logic                host_read_slot;
  logic [1:0]          host_write;
  logic                host_blocked;
  logic                host_dispatch_valid;
  logic [1:0]          host_dispatch_bank;
  logic [SET_BITS-1:0] host_dispatch_set;
  logic [TAG_BITS-1:0] host_dispatch_tag;
  logic [PPN_BITS-1:0] host_dispatch_ppn;
  logic [1:0]          host_dispatch_op;
  logic                host_count_accept;
  logic                host_count_reserved;
  logic [1:0]          gc_valid;
  logic [LPN_BITS-1:0] gc_lpn [2];
  logic [PPN_BITS-1:0] gc_ppn [2];
  logic [1:0]          gc_op [2];
  logic                gc_read_slot;
  logic [1:0]          gc_write;
  logic                gc_blocked;
  logic                gc_dispatch_valid;
  logic [1:0]          gc_dispatch_bank;
  logic [SET_BITS-1:0] gc_dispatch_set;
  logic [TAG_BITS-1:0] gc_dispatch_tag;
  logic [PPN_BITS-1:0] gc_dispatch_ppn;
  logic [1:0]          gc_dispatch_op;
  logic                gc_count_accept;
  logic                gc_count_reserved;
  logic [1:0]          host_older [2];
  logic                init_done;
  logic                accept_enable;

  // lookup port
  logic                lookup_dispatch_valid;
  logic [1:0]          lookup_dispatch_bank;
  logic [SET_BITS-1:0] lookup_dispatch_set;
  logic [TAG_BITS-1:0] lookup_dispatch_tag;
  logic                select_valid;
  logic [1:0]          select_bank;
  logic                reply_valid;
  logic                reply_hit;
  logic                reply_trim;
  logic                reply_error;
  logic [PPN_BITS-1:0] reply_ppn;
  logic                count_lookup;
  logic                count_hit;

  // request crossbar
  logic [3:0]          xbar_uh_valid;
  logic [SET_BITS-1:0] xbar_uh_set;
  logic [TAG_BITS-1:0] xbar_uh_tag;
  logic [PPN_BITS-1:0] xbar_uh_ppn;
  logic [1:0]          xbar_uh_op;
  logic [3:0]          xbar_ug_valid;
  logic [SET_BITS-1:0] xbar_ug_set;
  logic [TAG_BITS-1:0] xbar_ug_tag;
  logic [PPN_BITS-1:0] xbar_ug_ppn;
  logic [1:0]          xbar_ug_op;
  logic [3:0]          xbar_lq_valid;
  logic [SET_BITS-1:0] xbar_lq_set;
  logic [TAG_BITS-1:0] xbar_lq_tag;

  // bank pins
  logic [3:0]          uh_valid;
  logic [SET_BITS-1:0] uh_set [2];
  logic [TAG_BITS-1:0] uh_tag [2];
  logic [PPN_BITS-1:0] uh_ppn [2];
  logic [1:0]          uh_op [2];
  logic [3:0]          uh_credit;
  logic [3:0]          ug_valid;
  logic [SET_BITS-1:0] ug_set [2];
  logic [TAG_BITS-1:0] ug_tag [2];
  logic [PPN_BITS-1:0] ug_ppn [2];
  logic [1:0]          ug_op [2];
  logic [3:0]          ug_credit;
  logic [3:0]          lq_valid;
  logic [SET_BITS-1:0] lq_set [2];
  logic [TAG_BITS-1:0] lq_tag [2];
  logic [3:0]          lr_valid;
  logic [3:0]          lr_hit;
  logic [3:0]          lr_trim;
  logic [3:0]          lr_error;
  logic [PPN_BITS-1:0] lr_ppn [4];
  logic [3:0]          ev_valid;
  logic [SET_BITS-1:0] ev_set [4];
  logic [TAG_BITS-1:0] ev_tag [4];
  logic [PPN_BITS-1:0] ev_ppn [4];
  logic [1:0]          ev_op [4];
  logic [3:0]          ev_credit;
  logic [3:0]          st_ready;
  logic [3:0]          st_ecc_corrected;
  logic [3:0]          st_ecc_uncorrectable;
  logic [3:0]          st_poison_valid;
  logic [SET_BITS-1:0] st_poison_set [4];
  logic [3:0]          pc_valid;
  logic [SET_BITS-1:0] pc_set [2];
  logic [3:0]          ij_valid;

  // spine side of the stations
  logic [3:0]          spine_lr_valid;
  logic [3:0]          spine_lr_hit;
  logic [3:0]          spine_lr_trim;
  logic [3:0]          spine_lr_error;
  logic [PPN_BITS-1:0] spine_lr_ppn [4];
  logic [3:0]          spine_uh_credit;
  logic [3:0]          spine_ug_credit;
  logic [3:0]          spine_ev_valid;
  logic [SET_BITS-1:0] spine_ev_set [4];
  logic [TAG_BITS-1:0] spine_ev_tag [4];
  logic [PPN_BITS-1:0] spine_ev_ppn [4];
  logic [1:0]          spine_ev_op [4];
  logic [3:0]          spine_ev_credit;
  logic [3:0]          spine_st_ready;
  logic [3:0]          spine_ecc_corrected;
  logic [3:0]          spine_ecc_uncorrectable;
  logic [3:0]          spine_poison_valid;
  logic [SET_BITS-1:0] spine_poison_set [4];

  // eviction merge
  logic [1:0]              journal_rec_valid;
  logic [1:0]              dirty_rec_valid;
  record_t                 merge_records [2];
  logic [SEGMENT_BITS-1:0] merge_segments [2];
  logic                    journal_rec_ready;
  logic                    dirty_rec_ready;
  logic [1:0]              count_records;

  // registers
  logic        ctrl_enable;
  logic        ctrl_flush;
  logic [15:0] threshold;
  logic        seq_load;
  logic [47:0] seq_start;
  logic [47:0] seq_next;
  logic        page_closed;
  logic        sweep_done;
  logic [3:0]  inject_valid;
  logic [63:0] inject_mask;
  logic [3:0]  poison_clear_valid;
  logic [7:0]  poison_clear_set;
  logic [1:0]  count_updates;
  logic [1:0]  count_reserved;
  logic        count_wb_request;

  // resets
  mje_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  mje_reset_tree u_reset_tree (
    .clk           (clk),
    .rst_n_in      (sync_rst_n),
    .spine_rst_n   (spine_rst_n),
    .journal_rst_n (journal_rst_n),
    .dirty_rst_n   (dirty_rst_n),
    .apb_rst_n     (apb_rst_n),
    .bank_rst_n    (bank_rst_n)
  );

  // ports open after every sweep and the enable bit
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &spine_st_ready & sweep_done;
    end
  end

  assign accept_enable = init_done & ctrl_enable;

  // update ports
  mje_update_port u_host_port (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .accept_enable  (accept_enable),
    .in_valid       (hu_valid),
    .in_ready       (hu_ready),
    .in_lpn         (hu_lpn),
    .in_ppn         (hu_ppn),
    .in_op          (hu_op),
    .slot_valid     (host_valid),
    .slot_lpn       (host_lpn),
    .slot_ppn       (host_ppn),
    .slot_op        (host_op),
    .read_slot      (host_read_slot),
    .slot_write     (host_write),
    .head_blocked   (host_blocked),
    .credit_return  (spine_uh_credit),
    .dispatch_valid (host_dispatch_valid),
    .dispatch_bank  (host_dispatch_bank),
    .dispatch_set   (host_dispatch_set),
    .dispatch_tag   (host_dispatch_tag),
    .dispatch_ppn   (host_dispatch_ppn),
    .dispatch_op    (host_dispatch_op),
    .count_accept   (host_count_accept),
    .count_reserved (host_count_reserved)
  );

  mje_update_port u_gc_port (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .accept_enable  (accept_enable),
    .in_valid       (gu_valid),
    .in_ready       (gu_ready),
    .in_lpn         (gu_lpn),
    .in_ppn         (gu_ppn),
    .in_op          (gu_op),
    .slot_valid     (gc_valid),
    .slot_lpn       (gc_lpn),
    .slot_ppn       (gc_ppn),
    .slot_op        (gc_op),
    .read_slot      (gc_read_slot),
    .slot_write     (gc_write),
    .head_blocked   (gc_blocked),
    .credit_return  (spine_ug_credit),
    .dispatch_valid (gc_dispatch_valid),
    .dispatch_bank  (gc_dispatch_bank),
    .dispatch_set   (gc_dispatch_set),
    .dispatch_tag   (gc_dispatch_tag),
    .dispatch_ppn   (gc_dispatch_ppn),
    .dispatch_op    (gc_dispatch_op),
    .count_accept   (gc_count_accept),
    .count_reserved (gc_count_reserved)
  );

  mje_spine_order u_order (
    .clk            (clk),
    .host_valid     (host_valid),
    .host_lpn       (host_lpn),
    .host_read_slot (host_read_slot),
    .host_write     (host_write),
    .host_in_lpn    (hu_lpn),
    .gc_valid       (gc_valid),
    .gc_lpn         (gc_lpn),
    .gc_read_slot   (gc_read_slot),
    .gc_write       (gc_write),
    .gc_in_lpn      (gu_lpn),
    .host_blocked   (host_blocked),
    .gc_blocked     (gc_blocked),
    .host_older     (host_older)
  );

  // lookup port
  mje_lookup_port u_lookup_port (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .req_valid      (lk_req_valid),
    .req_lpn        (lk_req_lpn),
    .rsp_valid      (lk_rsp_valid),
    .rsp_hit        (lk_rsp_hit),
    .rsp_trim       (lk_rsp_trim),
    .rsp_error      (lk_rsp_error),
    .rsp_ppn        (lk_rsp_ppn),
    .host_valid     (host_valid),
    .host_lpn       (host_lpn),
    .host_ppn       (host_ppn),
    .host_op        (host_op),
    .host_read_slot (host_read_slot),
    .gc_valid       (gc_valid),
    .gc_lpn         (gc_lpn),
    .gc_ppn         (gc_ppn),
    .gc_op          (gc_op),
    .gc_read_slot   (gc_read_slot),
    .host_older     (host_older),
    .dispatch_valid (lookup_dispatch_valid),
    .dispatch_bank  (lookup_dispatch_bank),
    .dispatch_set   (lookup_dispatch_set),
    .dispatch_tag   (lookup_dispatch_tag),
    .select_valid   (select_valid),
    .select_bank    (select_bank),
    .bank_valid     (reply_valid),
    .bank_hit       (reply_hit),
    .bank_trim      (reply_trim),
    .bank_error     (reply_error),
    .bank_ppn       (reply_ppn),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit)
  );

  // crossbars
  mje_request_xbar u_request_xbar (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .host_valid   (host_dispatch_valid),
    .host_bank    (host_dispatch_bank),
    .host_set     (host_dispatch_set),
    .host_tag     (host_dispatch_tag),
    .host_ppn     (host_dispatch_ppn),
    .host_op      (host_dispatch_op),
    .gc_valid     (gc_dispatch_valid),
    .gc_bank      (gc_dispatch_bank),
    .gc_set       (gc_dispatch_set),
    .gc_tag       (gc_dispatch_tag),
    .gc_ppn       (gc_dispatch_ppn),
    .gc_op        (gc_dispatch_op),
    .lookup_valid (lookup_dispatch_valid),
    .lookup_bank  (lookup_dispatch_bank),
    .lookup_set   (lookup_dispatch_set),
    .lookup_tag   (lookup_dispatch_tag),
    .uh_valid     (xbar_uh_valid),
    .uh_set       (xbar_uh_set),
    .uh_tag       (xbar_uh_tag),
    .uh_ppn       (xbar_uh_ppn),
    .uh_op        (xbar_uh_op),
    .ug_valid     (xbar_ug_valid),
    .ug_set       (xbar_ug_set),
    .ug_tag       (xbar_ug_tag),
    .ug_ppn       (xbar_ug_ppn),
    .ug_op        (xbar_ug_op),
    .lq_valid     (xbar_lq_valid),
    .lq_set       (xbar_lq_set),
    .lq_tag       (xbar_lq_tag)
  );

  mje_reply_xbar u_reply_xbar (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .select_valid (select_valid),
    .select_bank  (select_bank),
    .lr_valid     (spine_lr_valid),
    .lr_hit       (spine_lr_hit),
    .lr_trim      (spine_lr_trim),
    .lr_error     (spine_lr_error),
    .lr_ppn       (spine_lr_ppn),
    .reply_valid  (reply_valid),
    .reply_hit    (reply_hit),
    .reply_trim   (reply_trim),
    .reply_error  (reply_error),
    .reply_ppn    (reply_ppn)
  );

  // request stations, one per row of banks
  for (genvar row = 0; row < 2; row++) begin : g_row
    mje_station_request u_request (
      .clk          (clk),
      .rst_n        (spine_rst_n),
      .in_uh_valid  (xbar_uh_valid[2*row+1:2*row]),
      .in_uh_set    (xbar_uh_set),
      .in_uh_tag    (xbar_uh_tag),
      .in_uh_ppn    (xbar_uh_ppn),
      .in_uh_op     (xbar_uh_op),
      .in_ug_valid  (xbar_ug_valid[2*row+1:2*row]),
      .in_ug_set    (xbar_ug_set),
      .in_ug_tag    (xbar_ug_tag),
      .in_ug_ppn    (xbar_ug_ppn),
      .in_ug_op     (xbar_ug_op),
      .in_lq_valid  (xbar_lq_valid[2*row+1:2*row]),
      .in_lq_set    (xbar_lq_set),
      .in_lq_tag    (xbar_lq_tag),
      .in_ev_credit (spine_ev_credit[2*row+1:2*row]),
      .in_pc_valid  (poison_clear_valid[2*row+1:2*row]),
      .in_pc_set    (poison_clear_set),
      .in_ij_valid  (inject_valid[2*row+1:2*row]),
      .uh_valid     (uh_valid[2*row+1:2*row]),
      .uh_set       (uh_set[row]),
      .uh_tag       (uh_tag[row]),
      .uh_ppn       (uh_ppn[row]),
      .uh_op        (uh_op[row]),
      .ug_valid     (ug_valid[2*row+1:2*row]),
      .ug_set       (ug_set[row]),
      .ug_tag       (ug_tag[row]),
      .ug_ppn       (ug_ppn[row]),
      .ug_op        (ug_op[row]),
      .lq_valid     (lq_valid[2*row+1:2*row]),
      .lq_set       (lq_set[row]),
      .lq_tag       (lq_tag[row]),
      .ev_credit    (ev_credit[2*row+1:2*row]),
      .pc_valid     (pc_valid[2*row+1:2*row]),
      .pc_set       (pc_set[row]),
      .ij_valid     (ij_valid[2*row+1:2*row])
    );
  end

  // reply stations, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_station
    mje_station_reply u_reply (
      .clk                     (clk),
      .rst_n                   (spine_rst_n),
      .in_lr_valid             (lr_valid[bank]),
      .in_lr_hit               (lr_hit[bank]),
      .in_lr_trim              (lr_trim[bank]),
      .in_lr_error             (lr_error[bank]),
      .in_lr_ppn               (lr_ppn[bank]),
      .in_uh_credit            (uh_credit[bank]),
      .in_ug_credit            (ug_credit[bank]),
      .in_ev_valid             (ev_valid[bank]),
      .in_ev_set               (ev_set[bank]),
      .in_ev_tag               (ev_tag[bank]),
      .in_ev_ppn               (ev_ppn[bank]),
      .in_ev_op                (ev_op[bank]),
      .in_st_ready             (st_ready[bank]),
      .in_st_ecc_corrected     (st_ecc_corrected[bank]),
      .in_st_ecc_uncorrectable (st_ecc_uncorrectable[bank]),
      .in_st_poison_valid      (st_poison_valid[bank]),
      .in_st_poison_set        (st_poison_set[bank]),
      .lr_valid                (spine_lr_valid[bank]),
      .lr_hit                  (spine_lr_hit[bank]),
      .lr_trim                 (spine_lr_trim[bank]),
      .lr_error                (spine_lr_error[bank]),
      .lr_ppn                  (spine_lr_ppn[bank]),
      .uh_credit               (spine_uh_credit[bank]),
      .ug_credit               (spine_ug_credit[bank]),
      .ev_valid                (spine_ev_valid[bank]),
      .ev_set                  (spine_ev_set[bank]),
      .ev_tag                  (spine_ev_tag[bank]),
      .ev_ppn                  (spine_ev_ppn[bank]),
      .ev_op                   (spine_ev_op[bank]),
      .st_ready                (spine_st_ready[bank]),
      .st_ecc_corrected        (spine_ecc_corrected[bank]),
      .st_ecc_uncorrectable    (spine_ecc_uncorrectable[bank]),
      .st_poison_valid         (spine_poison_valid[bank]),
      .st_poison_set           (spine_poison_set[bank])
    );
  end

  // bank partitions
  mje_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[0]),
    .uh_valid             (uh_valid[0]),
    .uh_set               (uh_set[0]),
    .uh_tag               (uh_tag[0]),
    .uh_ppn               (uh_ppn[0]),
    .uh_op                (uh_op[0]),
    .uh_credit            (uh_credit[0]),
    .ug_valid             (ug_valid[0]),
    .ug_set               (ug_set[0]),
    .ug_tag               (ug_tag[0]),
    .ug_ppn               (ug_ppn[0]),
    .ug_op                (ug_op[0]),
    .ug_credit            (ug_credit[0]),
    .lq_valid             (lq_valid[0]),
    .lq_set               (lq_set[0]),
    .lq_tag               (lq_tag[0]),
    .lr_valid             (lr_valid[0]),
    .lr_hit               (lr_hit[0]),
    .lr_trim              (lr_trim[0]),
    .lr_error             (lr_error[0]),
    .lr_ppn               (lr_ppn[0]),
    .ev_valid             (ev_valid[0]),
    .ev_set               (ev_set[0]),
    .ev_tag               (ev_tag[0]),
    .ev_ppn               (ev_ppn[0]),
    .ev_op                (ev_op[0]),
    .ev_credit            (ev_credit[0]),
    .st_ready             (st_ready[0]),
    .st_ecc_corrected     (st_ecc_corrected[0]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[0]),
    .st_poison_valid      (st_poison_valid[0]),
    .st_poison_set        (st_poison_set[0]),
    .pc_valid             (pc_valid[0]),
    .pc_set               (pc_set[0]),
    .ij_valid             (ij_valid[0]),
    .ij_mask              (inject_mask),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2])
  );

  mje_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[1]),
    .uh_valid             (uh_valid[1]),
    .uh_set               (uh_set[0]),
    .uh_tag               (uh_tag[0]),
    .uh_ppn               (uh_ppn[0]),
    .uh_op                (uh_op[0]),
    .uh_credit            (uh_credit[1]),
    .ug_valid             (ug_valid[1]),
    .ug_set               (ug_set[0]),
    .ug_tag               (ug_tag[0]),
    .ug_ppn               (ug_ppn[0]),
    .ug_op                (ug_op[0]),
    .ug_credit            (ug_credit[1]),
    .lq_valid             (lq_valid[1]),
    .lq_set               (lq_set[0]),
    .lq_tag               (lq_tag[0]),
    .lr_valid             (lr_valid[1]),
    .lr_hit               (lr_hit[1]),
    .lr_trim              (lr_trim[1]),
    .lr_error             (lr_error[1]),
    .lr_ppn               (lr_ppn[1]),
    .ev_valid             (ev_valid[1]),
    .ev_set               (ev_set[1]),
    .ev_tag               (ev_tag[1]),
    .ev_ppn               (ev_ppn[1]),
    .ev_op                (ev_op[1]),
    .ev_credit            (ev_credit[1]),
    .st_ready             (st_ready[1]),
    .st_ecc_corrected     (st_ecc_corrected[1]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[1]),
    .st_poison_valid      (st_poison_valid[1]),
    .st_poison_set        (st_poison_set[1]),
    .pc_valid             (pc_valid[1]),
    .pc_set               (pc_set[0]),
    .ij_valid             (ij_valid[1]),
    .ij_mask              (inject_mask),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4])
  );

  mje_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[2]),
    .uh_valid             (uh_valid[2]),
    .uh_set               (uh_set[1]),
    .uh_tag               (uh_tag[1]),
    .uh_ppn               (uh_ppn[1]),
    .uh_op                (uh_op[1]),
    .uh_credit            (uh_credit[2]),
    .ug_valid             (ug_valid[2]),
    .ug_set               (ug_set[1]),
    .ug_tag               (ug_tag[1]),
    .ug_ppn               (ug_ppn[1]),
    .ug_op                (ug_op[1]),
    .ug_credit            (ug_credit[2]),
    .lq_valid             (lq_valid[2]),
    .lq_set               (lq_set[1]),
    .lq_tag               (lq_tag[1]),
    .lr_valid             (lr_valid[2]),
    .lr_hit               (lr_hit[2]),
    .lr_trim              (lr_trim[2]),
    .lr_error             (lr_error[2]),
    .lr_ppn               (lr_ppn[2]),
    .ev_valid             (ev_valid[2]),
    .ev_set               (ev_set[2]),
    .ev_tag               (ev_tag[2]),
    .ev_ppn               (ev_ppn[2]),
    .ev_op                (ev_op[2]),
    .ev_credit            (ev_credit[2]),
    .st_ready             (st_ready[2]),
    .st_ecc_corrected     (st_ecc_corrected[2]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[2]),
    .st_poison_valid      (st_poison_valid[2]),
    .st_poison_set        (st_poison_set[2]),
    .pc_valid             (pc_valid[2]),
    .pc_set               (pc_set[1]),
    .ij_valid             (ij_valid[2]),
    .ij_mask              (inject_mask),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6])
  );

  mje_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[3]),
    .uh_valid             (uh_valid[3]),
    .uh_set               (uh_set[1]),
    .uh_tag               (uh_tag[1]),
    .uh_ppn               (uh_ppn[1]),
    .uh_op                (uh_op[1]),
    .uh_credit            (uh_credit[3]),
    .ug_valid             (ug_valid[3]),
    .ug_set               (ug_set[1]),
    .ug_tag               (ug_tag[1]),
    .ug_ppn               (ug_ppn[1]),
    .ug_op                (ug_op[1]),
    .ug_credit            (ug_credit[3]),
    .lq_valid             (lq_valid[3]),
    .lq_set               (lq_set[1]),
    .lq_tag               (lq_tag[1]),
    .lr_valid             (lr_valid[3]),
    .lr_hit               (lr_hit[3]),
    .lr_trim              (lr_trim[3]),
    .lr_error             (lr_error[3]),
    .lr_ppn               (lr_ppn[3]),
    .ev_valid             (ev_valid[3]),
    .ev_set               (ev_set[3]),
    .ev_tag               (ev_tag[3]),
    .ev_ppn               (ev_ppn[3]),
    .ev_op                (ev_op[3]),
    .ev_credit            (ev_credit[3]),
    .st_ready             (st_ready[3]),
    .st_ecc_corrected     (st_ecc_corrected[3]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[3]),
    .st_poison_valid      (st_poison_valid[3]),
    .st_poison_set        (st_poison_set[3]),
    .pc_valid             (pc_valid[3]),
    .pc_set               (pc_set[1]),
    .ij_valid             (ij_valid[3]),
    .ij_mask              (inject_mask),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[9:8]),
    .scan_out             (scan_out[9:8])
  );

  // eviction merge
  mje_evict_merge u_evict_merge (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .test_en       (scan_en),
    .ev_valid      (spine_ev_valid),
    .ev_set        (spine_ev_set),
    .ev_tag        (spine_ev_tag),
    .ev_ppn        (spine_ev_ppn),
    .ev_op         (spine_ev_op),
    .ev_credit     (spine_ev_credit),
    .journal_valid (journal_rec_valid),
    .dirty_valid   (dirty_rec_valid),
    .records       (merge_records),
    .segments      (merge_segments),
    .journal_ready (journal_rec_ready),
    .dirty_ready   (dirty_rec_ready),
    .count_records (count_records)
  );

  // journal packer
  mje_journal u_journal (
    .clk         (clk),
    .rst_n       (journal_rst_n),
    .test_en     (scan_en),
    .rec_valid   (journal_rec_valid),
    .rec         (merge_records),
    .rec_ready   (journal_rec_ready),
    .flush       (ctrl_flush),
    .seq_load    (seq_load),
    .seq_start   (seq_start),
    .seq_next    (seq_next),
    .page_closed (page_closed),
    .jr_tvalid   (jr_tvalid),
    .jr_tready   (jr_tready),
    .jr_tdata    (jr_tdata),
    .jr_tlast    (jr_tlast)
  );

  // dirty counts
  mje_dirty u_dirty (
    .clk         (clk),
    .rst_n       (dirty_rst_n),
    .test_en     (scan_en),
    .rec_valid   (dirty_rec_valid),
    .rec_segment (merge_segments),
    .rec_ready   (dirty_rec_ready),
    .threshold   (threshold),
    .sweep_done  (sweep_done),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_segment  (wb_segment)
  );

  // counter events
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      count_updates <= 2'd0;
      count_reserved <= 2'd0;
      count_wb_request <= 1'b0;
    end else begin
      count_updates <= 2'(host_count_accept) + 2'(gc_count_accept);
      count_reserved <= 2'(host_count_reserved) + 2'(gc_count_reserved);
      count_wb_request <= wb_valid & wb_ready;
    end
  end

  // registers and APB
  mje_apb u_apb (
    .pclk                    (pclk),
    .presetn                 (presetn),
    .clk                     (clk),
    .rst_n_port              (rst_n),
    .rst_n                   (apb_rst_n),
    .test_mode               (test_mode),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .ctrl_enable             (ctrl_enable),
    .ctrl_flush              (ctrl_flush),
    .threshold               (threshold),
    .seq_load                (seq_load),
    .seq_start               (seq_start),
    .inject_valid            (inject_valid),
    .inject_mask             (inject_mask),
    .poison_clear_valid      (poison_clear_valid),
    .poison_clear_set        (poison_clear_set),
    .engine_ready            (init_done),
    .seq_next                (seq_next),
    .poison_valid            (spine_poison_valid),
    .poison_set              (spine_poison_set),
    .count_updates           (count_updates),
    .count_reserved          (count_reserved),
    .count_lookup            (count_lookup),
    .count_hit               (count_hit),
    .count_records           (count_records),
    .count_page              (page_closed),
    .count_ecc_corrected     (spine_ecc_corrected),
    .count_ecc_uncorrectable (spine_ecc_uncorrectable),
    .count_wb_request        (count_wb_request)
  );

  // the top's own chains are stitched in the flow
  assign scan_out[1:0] = 2'b00;

endmodule
