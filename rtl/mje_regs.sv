module mje_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        request,
  input  logic        command_write,
  input  logic [11:0] command_address,
  input  logic [31:0] command_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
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

  localparam logic [31:0] ID_VALUE = 32'h4D4A_4501;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_SEQ_START_LO = 12'h00C;
  localparam logic [11:0] ADDR_SEQ_START_HI = 12'h010;
  localparam logic [11:0] ADDR_SEQ_NEXT_LO = 12'h014;
  localparam logic [11:0] ADDR_SEQ_NEXT_HI = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_POISON = 12'h020;
  localparam logic [11:0] ADDR_POISON_CLEAR = 12'h024;
  localparam logic [11:0] ADDR_INJECT_CTRL = 12'h028;
  localparam logic [11:0] ADDR_INJECT_MASK_LO = 12'h02C;
  localparam logic [11:0] ADDR_INJECT_MASK_HI = 12'h030;
  localparam logic [11:0] ADDR_UPDATES = 12'h040;
  localparam logic [11:0] ADDR_RESERVED = 12'h044;
  localparam logic [11:0] ADDR_LOOKUPS = 12'h048;
  localparam logic [11:0] ADDR_HITS = 12'h04C;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h050;
  localparam logic [11:0] ADDR_PAGES = 12'h054;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h058;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h05C;
  localparam logic [11:0] ADDR_WB_REQUESTS = 12'h060;

  typedef enum logic [1:0] {
    SLAVE_START,
    SLAVE_IDLE,
    SLAVE_EXECUTE,
    SLAVE_DONE
  } slave_state_t;

  logic         bus_side_rst_n;
  logic         handshake_rst_n;
  logic         request_sync;
  logic [1:0]   settle;
  slave_state_t state;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_data;
  logic         execute;
  logic         write_ctrl;
  logic         write_threshold;
  logic         write_seq_start_lo;
  logic         write_seq_start_hi;
  logic         write_poison_clear;
  logic         write_inject_ctrl;
  logic         write_inject_mask_lo;
  logic         write_inject_mask_hi;
  logic [31:0]  read_value;
  logic         read_valid;
  logic         write_valid;
  logic         poison_any;
  logic [1:0]   poison_bank;
  logic [15:0]  seq_start_hi;
  logic [31:0]  seq_start_lo;
  logic [31:0]  counter_updates;
  logic [31:0]  counter_reserved;
  logic [31:0]  counter_lookups;
  logic [31:0]  counter_hits;
  logic [31:0]  counter_evictions;
  logic [31:0]  counter_pages;
  logic [31:0]  counter_ecc_corrected;
  logic [31:0]  counter_ecc_uncorrectable;
  logic [31:0]  counter_wb_requests;

  // reset of the APB domain
  mje_reset_sync u_bus_side_reset_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (bus_side_rst_n)
  );

  assign handshake_rst_n = rst_n & bus_side_rst_n;

  // synchroniser from pclk
  mje_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The request synchroniser shows its reset value for two edges after a
  // reset. A request still high from before the reset must not be taken as a
  // new one, so the slave first waits for a settled low request.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // request and acknowledge handshake
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state <= SLAVE_START;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        SLAVE_START: begin
          if (settle[1] && !request_sync) begin
            state <= SLAVE_IDLE;
          end
        end
        SLAVE_IDLE: begin
          if (request_sync) begin
            state <= SLAVE_EXECUTE;
          end
        end
        SLAVE_EXECUTE: begin
          state <= SLAVE_DONE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= SLAVE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // command capture, qualified by the synchronised request
  always_ff @(posedge clk) begin
    if (state == SLAVE_IDLE && request_sync) begin
      access_write <= command_write;
      access_address <= command_address;
      access_data <= command_data;
    end
  end

  // The bus end learns of a clk reset only through its own synchronisers, so
  // a request can arrive after the reset has ended but before the sweeps are
  // done. It is refused here.
  assign execute = state == SLAVE_EXECUTE && engine_ready;

  // write decode
  assign write_ctrl = execute && access_write && access_address == ADDR_CTRL;
  assign write_threshold = execute && access_write && access_address == ADDR_THRESHOLD;
  assign write_seq_start_lo = execute && access_write && access_address == ADDR_SEQ_START_LO;
  assign write_seq_start_hi = execute && access_write && access_address == ADDR_SEQ_START_HI;
  assign write_poison_clear = execute && access_write && access_address == ADDR_POISON_CLEAR;
  assign write_inject_ctrl = execute && access_write && access_address == ADDR_INJECT_CTRL;
  assign write_inject_mask_lo = execute && access_write && access_address == ADDR_INJECT_MASK_LO;
  assign write_inject_mask_hi = execute && access_write && access_address == ADDR_INJECT_MASK_HI;

  always_comb begin
    case (access_address)
      ADDR_CTRL, ADDR_THRESHOLD, ADDR_SEQ_START_LO, ADDR_SEQ_START_HI, ADDR_POISON_CLEAR,
      ADDR_INJECT_CTRL, ADDR_INJECT_MASK_LO, ADDR_INJECT_MASK_HI: begin
        write_valid = 1'b1;
      end
      default: begin
        write_valid = 1'b0;
      end
    endcase
  end

  // lowest poisoned bank
  always_comb begin
    poison_any = 1'b0;
    poison_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (poison_valid[bank]) begin
        poison_any = 1'b1;
        poison_bank = 2'(bank);
      end
    end
  end

  // read mux
  always_comb begin
    read_valid = 1'b1;
    read_value = 32'd0;
    case (access_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_THRESHOLD: read_value = {16'd0, threshold};
      ADDR_SEQ_START_LO: read_value = seq_start_lo;
      ADDR_SEQ_START_HI: read_value = {16'd0, seq_start_hi};
      ADDR_SEQ_NEXT_LO: read_value = seq_next[31:0];
      ADDR_SEQ_NEXT_HI: read_value = {16'd0, seq_next[47:32]};
      ADDR_STATUS: read_value = {24'd0, poison_valid, 2'd0, ctrl_enable & engine_ready, engine_ready};
      ADDR_POISON: read_value = poison_any ? {1'b1, 21'd0, poison_bank, poison_set[poison_bank]} : 32'd0;
      ADDR_POISON_CLEAR: read_value = 32'd0;
      ADDR_INJECT_CTRL: read_value = 32'd0;
      ADDR_INJECT_MASK_LO: read_value = inject_mask[31:0];
      ADDR_INJECT_MASK_HI: read_value = inject_mask[63:32];
      ADDR_UPDATES: read_value = counter_updates;
      ADDR_RESERVED: read_value = counter_reserved;
      ADDR_LOOKUPS: read_value = counter_lookups;
      ADDR_HITS: read_value = counter_hits;
      ADDR_EVICTIONS: read_value = counter_evictions;
      ADDR_PAGES: read_value = counter_pages;
      ADDR_ECC_CORRECTED: read_value = counter_ecc_corrected;
      ADDR_ECC_UNCORRECTABLE: read_value = counter_ecc_uncorrectable;
      ADDR_WB_REQUESTS: read_value = counter_wb_requests;
      default: read_valid = 1'b0;
    endcase
  end

  // response held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == SLAVE_EXECUTE) begin
      if (!engine_ready) begin
        response_error <= 1'b1;
        response_data <= 32'd0;
      end else if (access_write) begin
        response_error <= ~write_valid;
        response_data <= 32'd0;
      end else begin
        response_error <= ~read_valid;
        response_data <= read_value;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      threshold <= 16'hFFFF;
      seq_start_lo <= 32'd0;
      seq_start_hi <= 16'd0;
      inject_mask <= 64'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= access_data[0];
      end
      if (write_threshold) begin
        threshold <= access_data[15:0];
      end
      if (write_seq_start_lo) begin
        seq_start_lo <= access_data;
      end
      if (write_seq_start_hi) begin
        seq_start_hi <= access_data[15:0];
      end
      if (write_inject_mask_lo) begin
        inject_mask[31:0] <= access_data;
      end
      if (write_inject_mask_hi) begin
        inject_mask[63:32] <= access_data;
      end
    end
  end

  assign seq_start = {seq_start_hi, seq_start_lo};

  // command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_flush <= 1'b0;
      seq_load <= 1'b0;
      inject_valid <= 4'd0;
      poison_clear_valid <= 4'd0;
    end else begin
      ctrl_flush <= write_ctrl & access_data[1];
      seq_load <= write_seq_start_hi;
      for (int bank = 0; bank < 4; bank++) begin
        inject_valid[bank] <= write_inject_ctrl && access_data[0] && access_data[5:4] == 2'(bank);
        poison_clear_valid[bank] <= write_poison_clear && access_data[9:8] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_poison_clear) begin
      poison_clear_set <= access_data[7:0];
    end
  end

  // event counters
  mje_regs_counters u_counters (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .count_updates             (count_updates),
    .count_reserved            (count_reserved),
    .count_lookup              (count_lookup),
    .count_hit                 (count_hit),
    .count_records             (count_records),
    .count_page                (count_page),
    .count_ecc_corrected       (count_ecc_corrected),
    .count_ecc_uncorrectable   (count_ecc_uncorrectable),
    .count_wb_request          (count_wb_request),
    .counter_updates           (counter_updates),
    .counter_reserved          (counter_reserved),
    .counter_lookups           (counter_lookups),
    .counter_hits              (counter_hits),
    .counter_evictions         (counter_evictions),
    .counter_pages             (counter_pages),
    .counter_ecc_corrected     (counter_ecc_corrected),
    .counter_ecc_uncorrectable (counter_ecc_uncorrectable),
    .counter_wb_requests       (counter_wb_requests)
  );

endmodule
