module asi_corr_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        res_in_valid,
  input  logic [47:0] res_in_data,
  output logic        res_out_valid,
  output logic [47:0] res_out_data,

  input  logic        push,
  input  logic [47:0] result,
  output logic        full
);

  // own result waits here for a cycle without upstream traffic
  logic        own_clk;
  logic        own_valid;
  logic [47:0] own_data;

  asi_clock_gate u_own_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_data <= result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      res_out_valid <= 1'b0;
    end else begin
      if (push) begin
        own_valid <= 1'b1;
      end else if (!res_in_valid) begin
        own_valid <= 1'b0;
      end
      res_out_valid <= res_in_valid | own_valid;
      assert (!port_rst_n || !(push && own_valid));
    end
  end

  always_ff @(posedge clk) begin
    res_out_data <= res_in_valid ? res_in_data : own_data;
  end

  assign full = own_valid;

endmodule
