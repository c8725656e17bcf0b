module asi_corr_store #(
  parameter int LANES = asi_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic              port_rst_n,
  input  logic                   scan_en,

  input  logic                   dump,
  input  logic                   first_segment,
  input  logic                   last_segment,
  input  logic                   complete,
  input  logic [LANES-1:0][63:0] sums,
  input  logic [LANES-1:0]       outcome_valid,
  input  logic [LANES-1:0][29:0] outcome,
  input  logic [2:0]             dwell,

  input  logic                   busy,
  output logic                   read,
  output logic                   write,
  output logic [5:0]             address,
  output logic [41:0]            write_data,
  input  logic [41:0]            read_data,
  output logic [63:0]            row_valid,

  input  logic                   full,
  output logic                   push,
  output logic [47:0]            result,
  output logic                   pending
);

  localparam int STEPS = 2 * LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int LANE_BITS = $clog2(LANES);

  // segment magnitudes, one tap of one lane a step
  logic [STEP_BITS-1:0] step;
  logic                 stepping;
  logic [2:0]           stage_valid;
  logic                 segment_first;
  logic                 segment_last;
  logic                 segment_complete;
  logic                 start_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      stepping <= 1'b0;
      stage_valid <= 3'b000;
      segment_first <= 1'b0;
      segment_last <= 1'b0;
      segment_complete <= 1'b0;
    end else begin
      if (dump) begin
        step <= '0;
        stepping <= 1'b1;
        segment_first <= first_segment;
        segment_last <= last_segment;
        segment_complete <= complete;
      end else if (stepping) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(STEPS - 1)) begin
          stepping <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[1:0], stepping};
    end
  end

  assign start_update = stage_valid[2] & ~stage_valid[1] & segment_last & segment_complete;

  logic [STEPS-1:0][31:0] taps;
  logic [31:0]            tap_pick;
  logic [15:0]            tap_i;
  logic [15:0]            tap_q;
  logic [14:0]            size_i;
  logic [14:0]            size_q;
  logic [14:0]            larger;
  logic [14:0]            smaller;
  logic [14:0]            magnitude;

  assign taps = sums;

  asi_corr_select #(.WIDTH(32), .COUNT(STEPS)) u_select_tap (
    .data   (taps),
    .select (step),
    .chosen (tap_pick)
  );

  // sums stay within 256 * 80, so 15 bits hold every size
  always_ff @(posedge clk) begin
    {tap_q, tap_i} <= tap_pick;
    size_i <= tap_i[15] ? 15'(-tap_i) : tap_i[14:0];
    size_q <= tap_q[15] ? 15'(-tap_q) : tap_q[14:0];
    magnitude <= larger + (smaller >> 1);
  end

  assign larger = (size_i > size_q) ? size_i : size_q;
  assign smaller = (size_i > size_q) ? size_q : size_i;

  // pass sums rotate once for every step and twice for every lane update
  logic              ring_clk;
  logic              rotate;
  logic              update_rotate;
  logic [17:0]       ring [STEPS];
  logic [17:0]       tail;
  logic [17:0]       addend;
  logic [17:0]       carried;

  assign rotate = stage_valid[2] | update_rotate;
  assign addend = stage_valid[2] ? {3'd0, magnitude} : 18'd0;
  assign carried = (stage_valid[2] & segment_first) ? 18'd0 : ring[0];
  assign tail = carried + addend;

  asi_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int j = 0; j < STEPS - 1; j++) begin
      ring[j] <= ring[j + 1];
    end
    ring[STEPS - 1] <= tail;
  end

  // row updates, one lane after the other
  typedef enum logic [2:0] {
    PICK  = 3'd0,
    READ  = 3'd1,
    WAIT  = 3'd2,
    CALC  = 3'd3,
    WRITE = 3'd4
  } update_state_t;

  update_state_t          state;
  logic                   updating;
  logic [LANE_BITS-1:0]   lane;
  logic [LANES-1:0][30:0] lane_outcomes;
  logic [30:0]            lane_pick;
  logic                   outcome_clk;
  logic                   lane_valid;
  logic [29:0]            lane_outcome;
  logic                   row_known;
  logic                   restart_bit;
  logic [7:0]             index;
  logic [9:0]             mismatch;
  logic [10:0]            phase;
  logic                   advance;

  for (genvar l = 0; l < LANES; l++) begin : g_outcome
    assign lane_outcomes[l] = {outcome_valid[l], outcome[l]};
  end

  asi_corr_select #(.WIDTH(31), .COUNT(LANES)) u_select_lane (
    .data   (lane_outcomes),
    .select (lane),
    .chosen (lane_pick)
  );

  // the picked outcome is registered before the read, so the store address starts at a flop
  asi_clock_gate u_outcome_gate (
    .clk       (clk),
    .enable    (updating & (state == PICK)),
    .scan_en   (scan_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    {lane_valid, lane_outcome} <= lane_pick;
  end

  assign {restart_bit, index, mismatch, phase} = lane_outcome;

  assign read = updating & (state == READ) & lane_valid & ~busy;
  assign write = updating & (state == WRITE) & lane_valid & ~busy & ~full;
  assign push = write;
  assign address = index[5:0];
  assign advance = updating & (state == WRITE) & (~lane_valid | (~busy & ~full));
  assign update_rotate = updating & ((state == CALC) | advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      state <= PICK;
      lane <= '0;
      row_valid <= '0;
    end else begin
      if (start_update) begin
        updating <= 1'b1;
        state <= PICK;
        lane <= '0;
      end else if (updating) begin
        case (state)
          PICK: begin
            state <= READ;
          end
          READ: begin
            if (read || !lane_valid) begin
              state <= WAIT;
            end
          end
          WAIT: begin
            state <= CALC;
          end
          CALC: begin
            state <= WRITE;
          end
          default: begin
            if (advance) begin
              state <= PICK;
              lane <= lane + 1'b1;
              if (lane == LANE_BITS'(LANES - 1)) begin
                updating <= 1'b0;
              end
            end
          end
        endcase
      end

      if (write) begin
        row_valid[index[5:0]] <= 1'b1;
      end

      // updates end before the next segment, and steps never meet rotations
      assert (!port_rst_n || !(dump && (updating || stepping || stage_valid != 3'b000)));
      assert (!port_rst_n || !(stage_valid[2] && update_rotate));
      assert (!port_rst_n || (!stage_valid[0] || (tap_i[15] ? (tap_i >= 16'hb000) : (tap_i <= 16'h5000))));
      assert (!port_rst_n || (!stage_valid[0] || (tap_q[15] ? (tap_q >= 16'hb000) : (tap_q <= 16'h5000))));
    end
  end

  // new row from the stored one and the pass magnitudes
  logic        row_clk;
  logic [18:0] old_sum_0;
  logic [18:0] old_sum_1;
  logic [3:0]  old_count;
  logic [18:0] pass_0;
  logic [18:0] pass_1;
  logic        restart;
  logic [18:0] new_sum_0;
  logic [18:0] new_sum_1;
  logic [3:0]  new_count;

  assign {old_count, old_sum_1, old_sum_0} = read_data;
  assign pass_0 = {4'd0, ring[0][17:3]};
  assign pass_1 = {4'd0, ring[1][17:3]};

  asi_corr_select #(.WIDTH(1), .COUNT(64)) u_select_row (
    .data   (row_valid),
    .select (index[5:0]),
    .chosen (row_known)
  );

  assign restart = ~row_known | restart_bit | (old_count > {1'b0, dwell});

  asi_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (updating & (state == CALC)),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    new_sum_0 <= restart ? pass_0 : old_sum_0 + pass_0;
    new_sum_1 <= restart ? pass_1 : old_sum_1 + pass_1;
    new_count <= restart ? 4'd1 : old_count + 4'd1;
  end

  assign write_data = {new_count, new_sum_1, new_sum_0};

  // result word
  logic        dwell_done;
  logic        tap_1_wins;
  logic [18:0] result_magnitude;
  logic [10:0] best_phase;

  assign dwell_done = new_count == {1'b0, dwell} + 4'd1;
  assign tap_1_wins = new_sum_1 > new_sum_0;
  assign result_magnitude = !dwell_done ? 19'd0 : tap_1_wins ? new_sum_1 : new_sum_0;
  assign best_phase = (dwell_done & tap_1_wins) ? phase + 11'd1 : phase;
  assign result = {index, best_phase, mismatch, result_magnitude};

  assign pending = updating
                   | ((stepping | (stage_valid != 3'b000)) & segment_last & segment_complete);

endmodule
