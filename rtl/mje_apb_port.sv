module mje_apb_port (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n_port,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        engine_ready,
  output logic        request,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  logic             bus_rst_n;
  logic             clk_side_rst_n;
  logic             handshake_rst_n;
  logic             acknowledge_sync;
  logic             engine_ready_sync;
  logic             clk_side_ready;
  handshake_state_t state;
  logic             bus_rst_n_last;
  logic             setup_seen;
  logic             access_pending;
  logic             transfer_fresh;
  logic             issue;
  logic             complete_ok;
  logic             complete_error;

  // resets of both domains
  mje_reset_sync u_bus_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  mje_reset_sync u_clk_side_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n_port),
    .test_mode (test_mode),
    .rst_n_out (clk_side_rst_n)
  );

  assign handshake_rst_n = bus_rst_n & clk_side_rst_n;

  // synchronisers from clk
  mje_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (handshake_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // engine_ready is low whenever the clk side is in reset, so this synchroniser
  // resets with the clk side only and stays valid through a reset of presetn alone
  mje_sync u_engine_ready_sync (
    .clk      (pclk),
    .rst_n    (clk_side_rst_n),
    .data_in  (engine_ready),
    .data_out (engine_ready_sync)
  );

  assign clk_side_ready = clk_side_rst_n & engine_ready_sync;

  // A transfer whose setup phase was not seen since the bus end last entered
  // reset is stale: it is answered with an error and never applied. This flag
  // follows the bus during reset too, so a transfer that starts while the reset
  // synchroniser still holds the bus end is served normally.
  always_ff @(posedge pclk) begin
    bus_rst_n_last <= bus_rst_n;
    if (!bus_rst_n && bus_rst_n_last) begin
      setup_seen <= apb_psel & ~apb_penable;
    end else begin
      setup_seen <= apb_psel & (~apb_penable | (setup_seen & ~apb_pready));
    end
  end

  // access decisions
  assign access_pending = apb_psel & ~(apb_penable & apb_pready);
  assign transfer_fresh = ~apb_penable | setup_seen;

  // A fresh transfer gets its error at once even while the bus end's own reset
  // is still being released, because a master in reset starts no transfer. A
  // stale one waits for the end of that reset, so the bus stays quiet while
  // presetn is low.
  always_comb begin
    issue = 1'b0;
    complete_ok = 1'b0;
    complete_error = 1'b0;
    if (access_pending) begin
      if (!transfer_fresh) begin
        complete_error = bus_rst_n;
      end else if (state == HANDSHAKE_REQUEST && handshake_rst_n) begin
        complete_ok = acknowledge_sync;
      end else if (!clk_side_ready) begin
        complete_error = 1'b1;
      end else if (state == HANDSHAKE_IDLE && !acknowledge_sync) begin
        issue = 1'b1;
      end
    end
  end

  // request and acknowledge handshake
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      state <= HANDSHAKE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_IDLE: begin
          if (issue) begin
            state <= HANDSHAKE_REQUEST;
            request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_sync) begin
            state <= HANDSHAKE_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // command held while the request is high
  always_ff @(posedge pclk) begin
    if (issue) begin
      command_write <= apb_pwrite;
      command_address <= apb_paddr;
      command_data <= apb_pwdata;
    end
  end

  // Bus response, without a reset of its own: the outputs are low in every
  // cycle that completes no transfer.
  always_ff @(posedge pclk) begin
    apb_pready <= complete_ok | complete_error;
    apb_pslverr <= complete_error | (complete_ok & response_error);
    apb_prdata <= complete_ok ? response_data : 32'd0;
  end

endmodule
