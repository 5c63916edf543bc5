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

  // The output register and a two-entry skid ring cover the read latency,
  // so a read is issued without looking at jr_tready. Every beat read is
  // written into the ring, and jr_tready reaches only the output clock
  // gate, jr_tvalid and the ring's read side.
  logic         in_flight;
  logic         in_flight_last;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   stored;
  logic [1:0]   skid_last;
  logic [127:0] skid_data [2];
  logic [2:0]   occupancy;
  logic         available;
  logic         advance;
  logic         output_clock;
  logic [1:0]   skid_clock;

  assign occupancy = 3'(jr_tvalid) + 3'(stored) + 3'(in_flight);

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

  // skid ring write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else if (in_flight) begin
      write_slot <= !write_slot;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_last;
    logic [127:0] entry_data;

    mje_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  ((in_flight && write_slot == 1'(e)) | ~rst_n),
      .test_en (test_en),
      .gclk    (skid_clock[e])
    );

    // the gate is open during reset, so the last flag takes its reset
    always_ff @(posedge skid_clock[e]) begin
      if (!rst_n) begin
        entry_last <= 1'b0;
      end else begin
        entry_last <= in_flight_last;
      end
    end

    always_ff @(posedge skid_clock[e]) begin
      entry_data <= read_data;
    end

    assign skid_last[e] = entry_last;
    assign skid_data[e] = entry_data;
  end

  // output register, a beat read this cycle bypasses the empty ring
  assign available = stored != 2'd0 || in_flight;
  assign advance = (!jr_tvalid || jr_tready) && available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jr_tvalid <= 1'b0;
      read_slot <= 1'b0;
      stored <= 2'd0;
    end else begin
      if (!jr_tvalid || jr_tready) begin
        jr_tvalid <= available;
      end
      if (advance) begin
        read_slot <= !read_slot;
      end
      stored <= stored + 2'(in_flight) - 2'(advance);
    end
  end

  mje_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (advance | ~rst_n),
    .test_en (test_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      jr_tlast <= 1'b0;
    end else if (stored != 2'd0) begin
      jr_tlast <= skid_last[read_slot];
    end else begin
      jr_tlast <= in_flight_last;
    end
  end

  always_ff @(posedge output_clock) begin
    if (stored != 2'd0) begin
      jr_tdata <= skid_data[read_slot];
    end else begin
      jr_tdata <= read_data;
    end
  end

endmodule
