module asi_peak_stream (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] list_valid,
  input  logic [47:0] list_data [16],
  input  logic [11:0] table_number,
  output logic [63:0] peak_tdata,
  output logic        peak_tvalid,
  input  logic        peak_tready,
  output logic        peak_tlast,
  output logic        busy
);

  localparam int LIST = asi_pkg::LIST;

  logic            buffer_clk;
  logic            advance;
  logic [4:0]      remaining;
  logic [11:0]     number;
  logic [LIST-1:0] entry_valid;
  logic [47:0]     entry_data [LIST];
  logic            tvalid_q;

  // TVALID follows the core reset from its assertion, which reaches the domain's registers only at
  // a later core_clk edge. A simulation that starts with the reset already low never fires the
  // register's asynchronous clear either.
  assign peak_tvalid = tvalid_q && port_rst_n;
  assign advance = (remaining != 5'd0) && (!peak_tvalid || peak_tready);
  assign busy = (remaining != 5'd0) || peak_tvalid;

  // the buffer holds one list for thousands of cycles, so its clock is gated
  asi_clock_gate u_buffer_gate (
    .clk(core_clk),
    .enable(load || advance),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (load) begin
      entry_valid <= list_valid;
    end else begin
      entry_valid <= {1'b0, entry_valid[LIST-1:1]};
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (load) begin
      for (int i = 0; i < LIST; i++) begin
        entry_data[i] <= list_data[i];
      end
      number <= table_number;
    end else begin
      for (int i = 0; i < LIST - 1; i++) begin
        entry_data[i] <= entry_data[i+1];
      end
    end
  end

  // stream, best entry first
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      tvalid_q <= 1'b0;
      peak_tlast <= 1'b0;
      peak_tdata <= '0;
    end else begin
      if (load) begin
        assert (!port_rst_n || !busy);
        remaining <= 5'd16;
      end else if (advance) begin
        remaining <= remaining - 1'b1;
      end
      if (advance) begin
        tvalid_q <= 1'b1;
        peak_tlast <= (remaining == 5'd1);
        peak_tdata <= entry_valid[0] ? {1'b1, 3'd0, number, entry_data[0]} : 64'd0;
      end else if (peak_tready) begin
        tvalid_q <= 1'b0;
        peak_tlast <= 1'b0;
      end
    end
  end

endmodule
