module asi_ring_hub (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_port_rst_n,
  input  logic       ring_clear,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clear,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       send_valid,
  output logic [7:0] send_data,
  input  logic        echo_valid,
  input  logic [79:0] echo_packet,
  output logic        echo_ready
);

  logic [7:0] in_fifo_data;
  logic       out_valid_q;
  logic       in_fifo_empty;
  logic       in_fifo_read;
  logic       out_fifo_empty;
  logic [7:0] out_fifo_data;
  logic [4:0] out_fifo_count;
  logic [7:0] buffer [10];
  logic [3:0] count;
  logic       collected;
  logic       shift;
  logic [1:0] packets_out;
  logic [1:0] packets_out_next;
  logic [1:0] drop_count;
  logic       send_start;
  logic       packet_done;
  logic [79:0] echo_buffer;
  logic       echo_full;
  logic       echo_writing;
  logic [3:0] echo_count;
  logic       echo_room;
  logic       echo_drop;

  // ring to core
  asi_async_fifo #(.WIDTH(8), .DEPTH(16)) u_in_fifo (
    .write_clk(ring_clk),
    .write_rst_n(ring_rst_n),
    .write_port_rst_n(ring_rst_n),
    .write_clear(core_clear),
    .write_enable(ring_in_valid),
    .write_data(ring_in_data),
    .write_full(),
    .write_count(),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .read_clear(ring_clear),
    .read_enable(in_fifo_read),
    .read_data(in_fifo_data),
    .read_empty(in_fifo_empty)
  );

  // core to ring
  asi_async_fifo #(.WIDTH(8), .DEPTH(16)) u_out_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_rst_n),
    .write_port_rst_n(core_port_rst_n),
    .write_clear(ring_clear),
    .write_enable(echo_writing),
    .write_data(echo_buffer[7:0]),
    .write_full(),
    .write_count(out_fifo_count),
    .read_clk(ring_clk),
    .read_rst_n(ring_rst_n),
    .read_clear(core_clear),
    .read_enable(1'b1),
    .read_data(out_fifo_data),
    .read_empty(out_fifo_empty)
  );

  // ring output register; the valid follows the reset level too, as the peak stream's TVALID does
  assign ring_out_valid = out_valid_q && ring_rst_n;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      ring_out_data <= '0;
    end else if (core_clear) begin
      out_valid_q <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid_q <= !out_fifo_empty;
      if (!out_fifo_empty) begin
        ring_out_data <= out_fifo_data;
      end
    end
  end

  // whole packets only: collect ten bytes, then send them in ten cycles
  assign in_fifo_read = !collected && !send_valid && !ring_clear;
  assign shift = (in_fifo_read && !in_fifo_empty) || send_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
      collected <= 1'b0;
      send_valid <= 1'b0;
    end else if (send_valid) begin
      if (count == 4'd9) begin
        count <= '0;
        send_valid <= 1'b0;
      end else begin
        count <= count + 1'b1;
      end
    end else if (ring_clear) begin
      count <= '0;
      collected <= 1'b0;
    end else if (collected) begin
      if (send_start) begin
        collected <= 1'b0;
        send_valid <= 1'b1;
      end
    end else if (shift) begin
      if (count == 4'd9) begin
        count <= '0;
        collected <= 1'b1;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (shift) begin
      for (int i = 0; i < 9; i++) begin
        buffer[i] <= buffer[i+1];
      end
      buffer[9] <= in_fifo_data;
    end
  end

  assign send_data = buffer[0];

  // two packets at most on the ring: one in the top node and one here
  assign send_start = collected && !send_valid && !ring_clear && (packets_out != 2'd2);
  assign packets_out_next = packets_out + 2'(send_start) - 2'(packet_done);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packets_out <= '0;
      drop_count <= '0;
    end else begin
      packets_out <= packets_out_next;
      if (ring_clear) begin
        drop_count <= packets_out_next;
      end else if (packet_done && (drop_count != 2'd0)) begin
        drop_count <= drop_count - 1'b1;
      end
    end
  end

  // echoes leave as whole packets, or not at all after a ring reset
  assign echo_drop = ring_clear || (drop_count != 2'd0);
  assign echo_room = (out_fifo_count <= 5'd6);
  assign echo_ready = !echo_full;
  assign packet_done = echo_full && ((!echo_writing && echo_drop) || (echo_writing && (echo_count == 4'd9)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      echo_full <= 1'b0;
      echo_writing <= 1'b0;
      echo_count <= '0;
    end else begin
      if (echo_valid) begin
        echo_full <= 1'b1;
      end else if (packet_done) begin
        echo_full <= 1'b0;
      end
      if (echo_writing) begin
        if (echo_count == 4'd9) begin
          echo_writing <= 1'b0;
          echo_count <= '0;
        end else begin
          echo_count <= echo_count + 1'b1;
        end
      end else if (echo_full && !echo_drop && echo_room) begin
        echo_writing <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (echo_valid) begin
      echo_buffer <= echo_packet;
    end else if (echo_writing) begin
      echo_buffer <= {8'd0, echo_buffer[79:8]};
    end
  end

endmodule
