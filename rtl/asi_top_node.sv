module asi_top_node (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        ring_valid,
  input  logic [7:0]  ring_data,
  output logic        echo_valid,
  output logic [79:0] echo_packet,
  input  logic        echo_ready,
  output logic        hyp_request,
  output logic        pred_request,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [47:0] table_data,
  input  logic [63:0] hyp_pins,
  input  logic [31:0] pred_pins,
  input  logic [15:0] status,
  output logic        run,
  output logic [18:0] threshold
);

  typedef enum logic [2:0] {
    COLLECT,
    ACT,
    READ_WAIT,
    READ_TAKE,
    HANDOFF
  } state_t;

  localparam logic [7:0] SIZE_LANES = 8'(asi_pkg::LANES);
  localparam logic [7:0] SIZE_PASSES = 8'(asi_pkg::PASSES);

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [3:0]  count;
  logic [79:0] packet;
  logic [7:0]  header;
  logic [7:0]  index;
  logic [63:0] data;
  logic [1:0]  target;
  logic        read;
  logic        act;
  logic [63:0] register_data;

  assign header = packet[7:0];
  assign index = packet[15:8];
  assign data = packet[79:16];
  assign target = header[4:3];
  assign read = header[5];
  assign act = (header[2:0] == 3'd0) && !header[6];

  // ring input register from the last partition
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ring_valid) begin
      in_data <= ring_data;
    end
  end

  // register reads
  always_comb begin
    case (index)
      8'd0: register_data = {63'd0, run};
      8'd1: register_data = {45'd0, threshold};
      8'd2: register_data = {48'd0, status};
      8'd3: register_data = {48'd0, SIZE_PASSES, SIZE_LANES};
      default: register_data = '0;
    endcase
  end

  // table access, granted in the cycle it is asked for
  assign hyp_request = (state == ACT) && act && (target == 2'd1);
  assign pred_request = (state == ACT) && act && (target == 2'd2);
  assign table_write = !read;
  assign table_index = index;
  assign table_data = data[47:0];

  assign echo_valid = (state == HANDOFF) && echo_ready;
  assign echo_packet = packet;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      count <= '0;
      run <= 1'b0;
      threshold <= '0;
    end else begin
      assert (!port_rst_n || (!in_valid || (state == COLLECT)));
      case (state)
        COLLECT: begin
          if (in_valid) begin
            if (count == 4'd9) begin
              count <= '0;
              state <= ACT;
            end else begin
              count <= count + 1'b1;
            end
          end
        end
        ACT: begin
          if (act && (target == 2'd0) && !read) begin
            if (index == 8'd0) begin
              run <= data[0];
            end
            if (index == 8'd1) begin
              threshold <= data[18:0];
            end
          end
          if (act && read && ((target == 2'd1) || (target == 2'd2))) begin
            state <= READ_WAIT;
          end else begin
            state <= HANDOFF;
          end
        end
        READ_WAIT: begin
          state <= READ_TAKE;
        end
        READ_TAKE: begin
          state <= HANDOFF;
        end
        HANDOFF: begin
          if (echo_ready) begin
            state <= COLLECT;
          end
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  // packet bytes shift in from the top
  always_ff @(posedge core_clk) begin
    if ((state == COLLECT) && in_valid) begin
      packet <= {in_data, packet[79:8]};
    end else if (state == ACT) begin
      if (act) begin
        packet[6] <= 1'b1;
        if (read && (target == 2'd0)) begin
          packet[79:16] <= register_data;
        end
        if (read && (target == 2'd3)) begin
          packet[79:16] <= '0;
        end
      end
    end else if (state == READ_TAKE) begin
      packet[79:16] <= (target == 2'd1) ? hyp_pins : {32'd0, pred_pins};
    end
  end

endmodule
