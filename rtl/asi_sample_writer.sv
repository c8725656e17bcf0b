module asi_sample_writer (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic [31:0] sample_tdata,
  input  logic        sample_tvalid,
  output logic        sample_tready,
  input  logic        sample_tlast,
  input  logic [1:0]  free_toggle,
  output logic [1:0]  full_toggle,
  output logic [3:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  logic [1:0] free_seen;
  logic [1:0] busy;
  logic       half;
  logic [8:0] word;
  logic       discarding;
  logic       accept;
  logic       keep;
  logic       write_valid;
  logic       write_closes;
  logic [1:0] write_sram;

  // free flags from the core
  for (genvar h = 0; h < 2; h++) begin : g_free_sync
    asi_sync #(.STAGES(3)) u_free_sync (
      .clk(sample_clk),
      .rst_n(rst_n),
      .d(free_toggle[h]),
      .q(free_seen[h])
    );
  end

  assign busy = full_toggle ^ free_seen;

  // core_clear is also 1 while this domain is in reset, and the reset level holds TREADY low
  // from the assertion, as the peak stream's TVALID
  assign sample_tready = rst_n && !core_clear && (discarding || !busy[half]);
  assign accept = sample_tvalid && sample_tready;
  assign keep = accept && !discarding;

  // snapshot framing
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      word <= '0;
      discarding <= 1'b0;
    end else if (core_clear) begin
      half <= 1'b0;
      word <= '0;
      discarding <= 1'b0;
    end else if (accept) begin
      if (discarding) begin
        if (sample_tlast) begin
          discarding <= 1'b0;
        end
      end else if (sample_tlast) begin
        word <= '0;
        if (word == 9'd511) begin
          half <= ~half;
        end
      end else if (word == 9'd511) begin
        word <= '0;
        discarding <= 1'b1;
      end else begin
        word <= word + 1'b1;
      end
    end
  end

  // write stage
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_closes <= 1'b0;
      write_sram <= '0;
    end else begin
      write_valid <= keep;
      write_closes <= keep && sample_tlast && (word == 9'd511);
      if (keep) begin
        write_sram <= {half, word[8]};
      end
    end
  end

  always_ff @(posedge sample_clk) begin
    if (keep) begin
      write_address <= word[7:0];
      write_data <= sample_tdata;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_enable
    assign write_enable[s] = write_valid && (write_sram == 2'(s));
  end

  // a half turns full in the cycle its last word is written
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_toggle <= '0;
    end else if (core_clear) begin
      full_toggle <= '0;
    end else if (write_closes) begin
      full_toggle[write_sram[1]] <= ~full_toggle[write_sram[1]];
    end
  end

endmodule
