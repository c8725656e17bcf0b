module asi_sweep (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  output logic        hyp_request,
  output logic        hyp_write,
  output logic [7:0]  hyp_row,
  output logic [9:0]  mismatch,
  input  logic        hyp_grant,
  input  logic [63:0] hyp_pins,
  output logic        pred_request,
  output logic [7:0]  satellite,
  input  logic        pred_grant,
  input  logic [31:0] pred_pins,
  output logic        read_first,
  output logic        write_first,
  output logic        write_last
);

  logic [7:0]  read_row;
  logic [1:0]  hyp_flight;
  logic        held_valid;
  logic [15:0] held_doppler;
  logic [7:0]  held_drift;
  logic [7:0]  held_satellite;
  logic [1:0]  pred_flight;
  logic [7:0]  pred_row;
  logic [15:0] pred_doppler;
  logic [7:0]  pred_drift;
  logic [1:0]  back_count;
  logic        diff_valid;
  logic [7:0]  diff_row;
  logic [16:0] doppler_diff;
  logic [8:0]  drift_diff;
  logic        abs_valid;
  logic [7:0]  abs_row;
  logic [11:0] doppler_steps;
  logic [7:0]  drift_abs;
  logic [12:0] sum;
  logic [9:0]  sum_limited;
  logic [1:0]  queue_count;
  logic [7:0]  queue_row [2];
  logic [9:0]  queue_mismatch [2];
  logic        front_free;
  logic        write_grant;
  logic        read_grant;
  logic        push;
  logic [1:0]  push_slot;

  // requests: a queued write goes ahead of the next read
  assign front_free = !held_valid && (hyp_flight == 2'd0);
  assign hyp_write = (queue_count != 2'd0);
  assign hyp_request = hyp_write || front_free;
  assign hyp_row = hyp_write ? queue_row[0] : read_row;
  assign mismatch = queue_mismatch[0];
  assign write_grant = hyp_grant && hyp_write;
  assign read_grant = hyp_grant && !hyp_write;

  assign pred_request = held_valid && (pred_flight == 2'd0) && (back_count != 2'd2);
  assign satellite = held_satellite;

  assign read_first = read_grant && (read_row == 8'd0);
  assign write_first = write_grant && (queue_row[0] == 8'd0);
  assign write_last = write_grant && (queue_row[0] == 8'd255);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
      hyp_flight <= '0;
      held_valid <= 1'b0;
      pred_flight <= '0;
      back_count <= '0;
    end else begin
      hyp_flight <= {hyp_flight[0], read_grant};
      pred_flight <= {pred_flight[0], pred_grant};
      if (hyp_flight[1]) begin
        held_valid <= 1'b1;
      end else if (pred_grant) begin
        held_valid <= 1'b0;
      end
      if (pred_grant) begin
        read_row <= read_row + 1'b1;
      end
      back_count <= back_count + 2'(pred_grant) - 2'(write_grant);
    end
  end

  always_ff @(posedge core_clk) begin
    if (hyp_flight[1]) begin
      held_doppler <= hyp_pins[31:16];
      held_drift <= hyp_pins[39:32];
      held_satellite <= hyp_pins[47:40];
    end
    if (pred_grant) begin
      pred_row <= read_row;
      pred_doppler <= held_doppler;
      pred_drift <= held_drift;
    end
  end

  // mismatch in three stages
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      abs_valid <= 1'b0;
    end else begin
      diff_valid <= pred_flight[1];
      abs_valid <= diff_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pred_flight[1]) begin
      diff_row <= pred_row;
      doppler_diff <= {pred_doppler[15], pred_doppler} - {pred_pins[15], pred_pins[15:0]};
      drift_diff <= {pred_drift[7], pred_drift} - {pred_pins[23], pred_pins[23:16]};
    end
    if (diff_valid) begin
      abs_row <= diff_row;
      doppler_steps <= doppler_diff[16] ? 12'((-doppler_diff) >> 4) : doppler_diff[15:4];
      drift_abs <= drift_diff[8] ? 8'(-drift_diff) : drift_diff[7:0];
    end
  end

  assign sum = {3'd0, drift_abs, 2'd0} + {1'd0, doppler_steps};
  assign sum_limited = (sum > 13'd1023) ? 10'd1023 : sum[9:0];

  // write queue, kept from overflowing by back_count
  assign push = abs_valid;
  assign push_slot = queue_count - 2'(write_grant);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      assert (!port_rst_n || !(push && (push_slot == 2'd2)));
      queue_count <= queue_count + 2'(push) - 2'(write_grant);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_grant) begin
      queue_row[0] <= queue_row[1];
      queue_mismatch[0] <= queue_mismatch[1];
    end
    if (push) begin
      queue_row[push_slot[0]] <= abs_row;
      queue_mismatch[push_slot[0]] <= sum_limited;
    end
  end

endmodule
