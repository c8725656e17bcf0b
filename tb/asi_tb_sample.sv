module asi_tb_sample (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        core_rst_n,
  output logic [31:0] sample_tdata,
  output logic        sample_tvalid,
  input  logic        sample_tready,
  output logic        sample_tlast
);

  import asi_tb_pkg::*;

  localparam int READY_AFTER_RESET = 8;

  logic [32:0] words[$];
  int          gap_percent;
  longint      accepted;
  longint      lasts_accepted;
  int          release_edges;
  bit          wait_ready_low;
  bit          watch_release;
  bit          idle_noise;
  bit          idle_last;

  initial begin
    sample_tvalid = 1'b0;
    sample_tdata = '0;
    sample_tlast = 1'b0;
    gap_percent = 0;
    void'($value$plusargs("sample_gap=%d", gap_percent));
    accepted = 0;
    lasts_accepted = 0;
    release_edges = 0;
    wait_ready_low = 1'b0;
    watch_release = 1'b0;
    idle_noise = 1'b0;
    idle_last = 1'b0;
  end

  // a reset of either side restarts the writer at word 0 of half 0, so the host drops what it had queued
  always @(negedge sample_rst_n or negedge core_rst_n) begin
    words.delete();
    sample_tvalid = 1'b0;
    sample_tlast = 1'b0;
    if (!core_rst_n) begin
      wait_ready_low = 1'b1;
    end
  end

  always @(posedge sample_rst_n) begin
    watch_release = core_rst_n;
    release_edges = 0;
  end

  // ready while in reset: low from the assertion of sample_rst_n, and from the third sample_clk edge after that of core_rst_n
  initial begin
    forever begin
      @(negedge sample_rst_n);
      #(RESET_SETTLE);
      while (!sample_rst_n) begin
        if (sample_tready) begin
          fail("sample_tready high during sample reset");
        end
        @(sample_tready or sample_rst_n);
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_rst_n);
      for (int i = 0; i < CROSS_RESET_EDGES && !core_rst_n; i++) begin
        @(posedge sample_clk or posedge core_rst_n);
      end
      #(RESET_SETTLE);
      while (!core_rst_n) begin
        if (sample_tready) begin
          fail($sformatf("sample_tready high %0d sample_clk edges into a core reset", CROSS_RESET_EDGES));
        end
        @(sample_tready or core_rst_n);
      end
    end
  end

  // ready within eight cycles of a sample reset's release
  always @(posedge sample_clk) begin
    if (watch_release) begin
      if (sample_tready || !core_rst_n) begin
        watch_release = 1'b0;
      end else if (release_edges >= READY_AFTER_RESET) begin
        fail($sformatf("sample_tready still low %0d sample_clk cycles after sample reset", release_edges));
        watch_release = 1'b0;
      end
      release_edges = release_edges + 1;
    end
  end

  // master
  always @(posedge sample_clk) begin
    if (wait_ready_low && !sample_tready) begin
      wait_ready_low = 1'b0;
    end
    if (sample_tvalid && sample_tready) begin
      accepted = accepted + 1;
      if (sample_tlast) begin
        lasts_accepted = lasts_accepted + 1;
      end
      void'(words.pop_front());
    end
    if (sample_tvalid && !sample_tready) begin
      // held until it moves
    end else if (words.size() > 0 && !wait_ready_low && $urandom_range(99) >= gap_percent) begin
      sample_tvalid <= 1'b1;
      sample_tdata <= words[0][31:0];
      sample_tlast <= words[0][32];
    end else begin
      // data and last mean nothing while valid is low, so they may carry noise then
      sample_tvalid <= 1'b0;
      sample_tdata <= idle_noise ? $urandom() : sample_tdata;
      sample_tlast <= idle_last;
    end
  end

  task automatic push(input logic [31:0] data, input logic last);
    words.push_back({last, data});
  endtask

  function automatic int pending();
    return words.size();
  endfunction

  task automatic drain();
    wait (words.size() == 0);
  endtask

endmodule
