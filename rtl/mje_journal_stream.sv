module mje_journal_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [1:0]   buffer_full,
  output logic         read_enable,
  output logic         read_buffer,
  output logic [7:0]   read_address,
  output logic         read_release,
  input  logic [127:0] read_data,

  output logic         jr_tvalid,
  input  logic         jr_tready,
  output logic [127:0] jr_tdata,
  output logic         jr_tlast
);

  // the output register and two skid entries cover the read latency,
  // so a read is issued without looking at jr_tready
  logic         in_flight;
  logic         in_flight_last;
  logic [1:0]   held;
  logic [2:0]   skid_valid;
  logic         skid_first_last;
  logic [127:0] skid_first_data;
  logic         skid_second_last;
  logic [127:0] skid_second_data;
  logic         pop;
  logic         skid0_load;
  logic         skid1_load;
  logic         skid0_clock;
  logic         skid1_clock;
  logic [2:0]   occupancy;

  assign skid_valid = {held[1], held[0], jr_tvalid};
  assign occupancy = 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(skid_valid[2]) + 3'(in_flight);

  // read issue
  assign read_enable = buffer_full[read_buffer] && occupancy < 3'd3;
  assign read_release = read_enable && read_address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_address <= '0;
      in_flight <= 1'b0;
    end else begin
      if (read_enable) begin
        read_address <= read_address + 8'd1;
      end
      if (read_release) begin
        read_buffer <= !read_buffer;
      end
      in_flight <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_last <= 1'b0;
    end else if (read_enable) begin
      in_flight_last <= read_address == 8'd255;
    end
  end

  // output queue
  assign pop = jr_tvalid & jr_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jr_tvalid <= 1'b0;
      held <= 2'b00;
    end else begin
      if (pop) begin
        jr_tvalid <= held[0] | in_flight;
        held[0] <= held[1] | (in_flight & held[0]);
        held[1] <= in_flight & held[1];
      end else begin
        jr_tvalid <= jr_tvalid | in_flight;
        held[0] <= held[0] | (in_flight & jr_tvalid);
        held[1] <= held[1] | (in_flight & held[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jr_tlast <= 1'b0;
    end else if (pop) begin
      if (held[0]) begin
        jr_tlast <= skid_first_last;
      end else begin
        jr_tlast <= in_flight_last;
      end
    end else if (!jr_tvalid) begin
      jr_tlast <= in_flight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (held[0]) begin
        jr_tdata <= skid_first_data;
      end else begin
        jr_tdata <= read_data;
      end
    end else if (!jr_tvalid) begin
      jr_tdata <= read_data;
    end
  end

  assign skid0_load = pop ? (held[1] | (in_flight & held[0])) : (in_flight & jr_tvalid & !held[0]);
  assign skid1_load = pop ? (in_flight & held[1]) : (in_flight & held[0] & !held[1]);

  mje_clock_gate u_skid0_gate (
    .clk     (clk),
    .enable  (skid0_load | ~rst_n),
    .test_en (test_en),
    .gclk    (skid0_clock)
  );

  mje_clock_gate u_skid1_gate (
    .clk     (clk),
    .enable  (skid1_load | ~rst_n),
    .test_en (test_en),
    .gclk    (skid1_clock)
  );

  // both gates are open during reset, so the last flags take their reset
  always_ff @(posedge skid0_clock) begin
    if (!rst_n) begin
      skid_first_last <= 1'b0;
    end else if (pop && held[1]) begin
      skid_first_last <= skid_second_last;
    end else begin
      skid_first_last <= in_flight_last;
    end
  end

  always_ff @(posedge skid0_clock) begin
    if (pop && held[1]) begin
      skid_first_data <= skid_second_data;
    end else begin
      skid_first_data <= read_data;
    end
  end

  always_ff @(posedge skid1_clock) begin
    if (!rst_n) begin
      skid_second_last <= 1'b0;
    end else begin
      skid_second_last <= in_flight_last;
    end
  end

  always_ff @(posedge skid1_clock) begin
    skid_second_data <= read_data;
  end

endmodule
