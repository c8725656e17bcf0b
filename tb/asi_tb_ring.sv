module asi_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import asi_tb_pkg::*;

  localparam int QUIET_CYCLES = 16;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int ANSWER_SLOTS = 4096;

  typedef struct {
    logic [79:0] bytes;
    logic [79:0] mask;
    int          id;
  } packet_t;

  logic [7:0]  send_queue[$];
  packet_t     expect_queue[$];
  logic [63:0] answers[ANSWER_SLOTS];
  int          packets_sent;
  int          answered;
  int          dropped;
  int          quiet;
  int          idle;
  int          grace;
  int          gap_percent;
  logic [79:0] incoming;
  int          incoming_count;
  longint      bytes_received;
  int          in_flight;
  int          burst_length;
  int          burst_left;
  longint      bytes_sent;
  bit          armed;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    packets_sent = 0;
    answered = 0;
    dropped = 0;
    quiet = 0;
    idle = 0;
    grace = 0;
    armed = 1'b0;
    gap_percent = 0;
    void'($value$plusargs("ring_gap=%d", gap_percent));
    incoming_count = 0;
    bytes_received = 0;
    in_flight = 0;
    burst_length = 0;
    burst_left = 0;
    bytes_sent = 0;
  end

  // host side: nothing is sent during a reset or the quiet period after it. With burst_length set,
  // the host waits until every whole packet has come back and then sends that many bytes in a row.
  always @(posedge ring_clk) begin
    if (burst_length > 0 && burst_left == 0 && send_queue.size() > 0 && in_flight == int'(bytes_sent % 10)) begin
      burst_left = burst_length;
    end
    if (!ring_rst_n || !core_rst_n) begin
      quiet <= 0;
      ring_in_valid <= 1'b0;
    end else if (quiet < QUIET_CYCLES - 1) begin
      // a byte driven at the sixteenth edge after release is taken at the seventeenth
      quiet <= quiet + 1;
      ring_in_valid <= 1'b0;
    end else if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent && (burst_length == 0 || burst_left > 0)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_queue.pop_front();
      in_flight = in_flight + 1;
      bytes_sent = bytes_sent + 1;
      burst_left = burst_left > 0 ? burst_left - 1 : 0;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // a reset drops every packet in flight
  always @(negedge ring_rst_n or negedge core_rst_n) begin
    armed = 1'b1;
    dropped = packets_sent;
    send_queue.delete();
    expect_queue.delete();
    incoming_count = 0;
    in_flight = 0;
    bytes_sent = 0;
    burst_left = 0;
    if (!core_rst_n) begin
      grace = CROSS_RESET_EDGES;
    end
  end

  // ring_out_valid is low from the assertion of ring_rst_n, and from the third ring_clk edge after that of core_rst_n
  initial begin
    forever begin
      @(negedge ring_rst_n);
      #(RESET_SETTLE);
      while (!ring_rst_n) begin
        if (ring_out_valid) begin
          fail("ring_out_valid high during ring reset");
        end
        @(ring_out_valid or ring_rst_n);
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_rst_n);
      for (int i = 0; i < CROSS_RESET_EDGES && !core_rst_n; i++) begin
        @(posedge ring_clk or posedge core_rst_n);
      end
      #(RESET_SETTLE);
      while (!core_rst_n) begin
        if (ring_out_valid) begin
          fail($sformatf("ring_out_valid high %0d ring_clk edges into a core reset", CROSS_RESET_EDGES));
        end
        @(ring_out_valid or core_rst_n);
      end
    end
  end

  // responses, once a reset has reached the ring side
  always @(posedge ring_clk) begin
    if (!ring_rst_n || !armed) begin
      incoming_count = 0;
    end else if (grace > 0) begin
      // bytes that left before the ring side saw the core reset
      grace = grace - 1;
      incoming_count = 0;
    end else if (ring_out_valid) begin
      bytes_received++;
      in_flight = in_flight > 0 ? in_flight - 1 : 0;
      idle = 0;
      if (expect_queue.size() == 0) begin
        fail($sformatf("ring byte %02h with no packet outstanding", ring_out_data));
      end else begin
        incoming[incoming_count*8 +: 8] = ring_out_data;
        incoming_count = incoming_count + 1;
        if (incoming_count == 10) begin
          check_packet(expect_queue.pop_front());
          incoming_count = 0;
        end
      end
    end else if (expect_queue.size() > 0 && (send_queue.size() == 0 || (burst_length > 0 && burst_left == 0))) begin
      idle = idle + 1;
      if (idle > RESPONSE_TIMEOUT) begin
        fail($sformatf("ring packet %0d not answered within %0d ring cycles", expect_queue[0].id, RESPONSE_TIMEOUT));
        idle = 0;
      end
    end else begin
      idle = 0;
    end
  end

  function automatic void check_packet(input packet_t expected);
    if (((incoming ^ expected.bytes) & expected.mask) != '0) begin
      fail($sformatf("ring packet %0d: got %020h expected %020h mask %020h", expected.id, incoming, expected.bytes, expected.mask));
    end
    answers[expected.id % ANSWER_SLOTS] = incoming[79:16];
    answered = expected.id + 1;
  endfunction

  task automatic send(input logic [7:0] header, input logic [7:0] index, input logic [63:0] data,
                      input logic [63:0] expect_data, input logic [63:0] expect_mask, output int id);
    packet_t expected;
    id = packets_sent;
    packets_sent = packets_sent + 1;
    expected.bytes = {expect_data, index, echo_header(header)};
    expected.mask = {expect_mask, 16'hFFFF};
    expected.id = id;
    expect_queue.push_back(expected);
    send_queue.push_back(header);
    send_queue.push_back(index);
    for (int i = 0; i < 8; i++) begin
      send_queue.push_back(data[i*8 +: 8]);
    end
  endtask

  task automatic write(input logic [2:0] node, input logic [1:0] target, input logic [7:0] index, input logic [63:0] data);
    int id;
    send(ring_header(node, target, 1'b0), index, data, data, '1, id);
  endtask

  // read with the expected value; a packet that nobody acts on keeps its data
  task automatic read_check(input logic [2:0] node, input logic [1:0] target, input logic [7:0] index,
                            input logic [63:0] value, input logic [63:0] mask);
    int id;
    logic [63:0] filler;
    filler = random64();
    if (node_acts(node)) begin
      send(ring_header(node, target, 1'b1), index, filler, value, mask, id);
    end else begin
      send(ring_header(node, target, 1'b1), index, filler, filler, '1, id);
    end
  endtask

  task automatic wait_answer(input int id, output bit ok);
    wait (answered > id || dropped > id);
    ok = answered > id;
  endtask

  // reads that run back to back, collected later by id
  task automatic read_request(input logic [2:0] node, input logic [1:0] target, input logic [7:0] index, output int id);
    send(ring_header(node, target, 1'b1), index, random64(), '0, '0, id);
  endtask

  task automatic read_answer(input int id, output logic [63:0] value);
    bit ok;
    wait_answer(id, ok);
    if (!ok) begin
      fail($sformatf("ring packet %0d dropped by a reset", id));
    end
    value = answers[id % ANSWER_SLOTS];
  endtask

  task automatic read(input logic [2:0] node, input logic [1:0] target, input logic [7:0] index, output logic [63:0] value);
    int id;
    bit ok;
    send(ring_header(node, target, 1'b1), index, random64(), '0, '0, id);
    wait_answer(id, ok);
    if (!ok) begin
      fail($sformatf("ring read of node %0d target %0d index %0d dropped by a reset", node, target, index));
    end
    value = answers[id % ANSWER_SLOTS];
  endtask

  task automatic drain();
    wait (send_queue.size() == 0 && expect_queue.size() == 0);
  endtask

  function automatic bit busy();
    return send_queue.size() > 0 || expect_queue.size() > 0;
  endfunction

  function automatic int bytes_pending();
    return send_queue.size();
  endfunction

endmodule
