module asi_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_port_rst_n,
  input  logic                     write_clear,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_full,
  output logic [$clog2(DEPTH):0]   write_count,
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_clear,
  input  logic                     read_enable,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [AW:0] write_pointer;
  logic [AW:0] write_gray;
  logic [AW:0] write_pointer_next;
  logic [AW:0] read_gray_seen;
  logic [AW:0] read_pointer_seen;
  logic        write_accept;

  logic [AW:0] read_pointer;
  logic [AW:0] read_gray;
  logic [AW:0] read_pointer_next;
  logic [AW:0] write_gray_seen;
  logic        read_accept;

  // write side
  assign write_pointer_next = write_pointer + 1'b1;
  assign write_full = (write_gray == {~read_gray_seen[AW:AW-1], read_gray_seen[AW-2:0]});
  assign write_accept = write_enable && !write_full && !write_clear;

  always_comb begin
    read_pointer_seen[AW] = read_gray_seen[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      read_pointer_seen[i] = read_pointer_seen[i+1] ^ read_gray_seen[i];
    end
  end

  assign write_count = write_pointer - read_pointer_seen;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      assert (!write_port_rst_n || !(write_enable && write_full));
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_pointer[AW-1:0]] <= write_data;
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_pointer_sync
    asi_sync #(.STAGES(3)) u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );

    asi_sync #(.STAGES(3)) u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[i]),
      .q(write_gray_seen[i])
    );
  end

  // read side
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_empty = read_clear || (read_gray == write_gray_seen);
  assign read_accept = read_enable && !read_empty;
  assign read_data = memory[read_pointer[AW-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
