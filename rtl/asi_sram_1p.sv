module asi_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  output logic [BITS-1:0]          read_data
);

  // a write does not drive the read port, so read data holds the last read
  logic read;
  assign read = enable & ~write;

  // A_MEN is the enable qualified by the reset of the registers that drive the pins, in one gate
  // next to the macro. A core reset asserts at a clock edge and A_MEN falls in that cycle, before the
  // registers' asynchronous clear has moved the other pins; the macro's timing view checks every
  // other pin only while A_MEN is 1. The request is kept as a net of its own, so that synthesis
  // leaves the qualifying gate last.
  (* keep *) logic request;
  logic macro_enable;
  assign request = enable;
  assign macro_enable = request & reset_n;

  generate
    if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(write), .A_REN(read),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(write), .A_REN(read),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(macro_enable), .A_WEN(write), .A_REN(read),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end
  endgenerate

endmodule
