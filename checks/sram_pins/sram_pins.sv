// the project's testbench with a pin monitor bound into every single-port SRAM macro
module sram_pins_top;

  asi_tb tb ();

  bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_monitor #(.ADDRESS_BITS(8), .BITS(64)) u_pins (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_pin_monitor #(.ADDRESS_BITS(8), .BITS(32)) u_pins (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM)
  );

  bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_pin_monitor #(.ADDRESS_BITS(6), .BITS(64)) u_pins (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM)
  );

endmodule

module sram_pin_monitor #(
  parameter int ADDRESS_BITS = 8,
  parameter int BITS = 64
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [BITS-1:0]         A_DIN,
  input logic [BITS-1:0]         A_BM
);

  import asi_tb_pkg::*;

  // pins may change only this long after their clock edge
  localparam real WINDOW = 0.5;

  realtime edge_time;
  realtime late_time;
  bit      late;
  bit      clocked;

  initial begin
    edge_time = 0.0;
    late = 1'b0;
    clocked = 1'b0;
    $display("SRAM PINS WATCHED %m");
  end

  // A change in the same time step as a clock edge can be seen before the edge itself, so a late
  // change is judged at the next edge: only one strictly between two edges is a fault. Before the
  // first edge after power-up the SRAM holds nothing yet, and a reset may clear its registers at once.
  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM) begin
    if (clocked && !late && $realtime > edge_time + WINDOW) begin
      late = 1'b1;
      late_time = $realtime;
    end
  end

  always @(posedge A_CLK) begin
    if (late && late_time < $realtime) begin
      fail($sformatf("%m: SRAM pin changed at %0.3f ns, %0.3f ns after the clock edge", late_time, late_time - edge_time));
    end
    late = 1'b0;
    clocked = 1'b1;
    edge_time = $realtime;
  end

endmodule
