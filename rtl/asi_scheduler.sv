module asi_scheduler (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sample_clear,
  input  logic        run,
  input  logic [1:0]  half_full,
  input  logic        buffer_busy,
  output logic        table_running,
  output logic        flush,
  input  logic        replay_active,
  input  logic [10:0] replay_sample,
  output logic        pass_start,
  output logic        start_half,
  output logic        start_last,
  input  logic        sweep_read_first,
  input  logic        sweep_write_first,
  input  logic        sweep_write_last,
  input  logic        ring_row_write,
  input  logic [7:0]  ring_row,
  output logic        dispatch_request,
  output logic [7:0]  dispatch_row,
  input  logic        dispatch_grant,
  input  logic [63:0] hyp_pins,
  output logic [3:0]  hyp_valid,
  output logic [4:0]  hyp_lane,
  output logic [7:0]  hyp_index,
  output logic [63:0] hyp_data
);

  localparam int LANES = asi_pkg::LANES;
  localparam int PASSES = asi_pkg::PASSES;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [4:0] LAST_LANE = 5'(LANES - 1);

  logic [2:0]   next_pass;
  logic         next_half;
  logic         next_dispatched;
  logic [8:0]   settle_count;
  logic         dispatch_active;
  logic [1:0]   dispatch_partition;
  logic [4:0]   dispatch_lane;
  logic [5:0]   dispatch_offset;
  logic [5:0]   dispatch_base;
  logic [5:0]   pass_base;
  logic         partition_done;
  logic         slot_free;
  logic         timing_ok;
  logic         table_ok;
  logic         last_ok;
  logic         dispatch_begin;
  logic         first_cancel;
  logic         run_armed;
  logic         run_swept;
  logic         run_ready;
  logic [8:0]   flush_count;
  logic [255:0] restart;
  logic [4*LANES-1:0] restart_taken;
  logic         first_valid;
  logic [1:0]   first_partition;
  logic [4:0]   first_lane;
  logic [7:0]   first_index;
  logic         first_restart;
  logic         second_valid;
  logic [1:0]   second_partition;
  logic [4:0]   second_lane;
  logic [7:0]   second_index;
  logic         second_restart;

  // first dispatch after run is set waits for a whole sweep that began after the set
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_armed <= 1'b0;
      run_swept <= 1'b0;
      run_ready <= 1'b0;
    end else if (!run) begin
      run_armed <= 1'b0;
      run_swept <= 1'b0;
      run_ready <= 1'b0;
    end else begin
      if (sweep_read_first) begin
        run_armed <= 1'b1;
      end
      if (run_armed && sweep_write_first) begin
        run_swept <= 1'b1;
      end
      if (run_swept && sweep_write_last) begin
        run_ready <= 1'b1;
      end
    end
  end

  // flush window after an abandoned table
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (sample_clear) begin
      flush_count <= 9'd511;
    end else if (flush_count != 9'd0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign flush = sample_clear || (flush_count != 9'd0);

  // start rules for the next pass
  assign slot_free = !dispatch_active && !next_dispatched && !flush;
  // the first word is granted with sample 16, so it reaches the lanes 16 cycles after smp_first
  assign timing_ok = !replay_active || (replay_sample >= 11'd15);
  assign table_ok = run && run_ready && half_full[next_half] && !buffer_busy;
  assign last_ok = !buffer_busy;
  assign dispatch_begin = slot_free && timing_ok
                          && ((next_pass != 3'd0) || table_ok)
                          && ((next_pass != LAST_PASS) || last_ok);

  // A first pass starts only while run has stayed set since its dispatch began, else it is dropped.
  // run_ready falls with run and rises a whole sweep after the next set, so a short clear counts too.
  assign first_cancel = next_dispatched && (next_pass == 3'd0) && !run_ready;
  assign pass_start = next_dispatched && (settle_count == 9'd0) && !sample_clear
                      && ((next_pass != 3'd0) || run_ready)
                      && (!replay_active || (replay_sample == 11'd2047));
  assign start_half = next_half;
  assign start_last = (next_pass == LAST_PASS);

  assign table_running = replay_active || dispatch_active || next_dispatched || (next_pass != 3'd0);

  // dispatch order: partition, then lane
  assign pass_base = 6'(32'(next_pass) * LANES);
  assign partition_done = (dispatch_lane == LAST_LANE) || (dispatch_offset == 6'd63);
  assign dispatch_request = dispatch_active;
  assign dispatch_row = {dispatch_partition, dispatch_offset};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pass <= '0;
      next_half <= 1'b0;
      next_dispatched <= 1'b0;
      settle_count <= '0;
      dispatch_active <= 1'b0;
      dispatch_partition <= '0;
      dispatch_lane <= '0;
      dispatch_offset <= '0;
      dispatch_base <= '0;
    end else if (sample_clear) begin
      next_pass <= '0;
      next_half <= 1'b0;
      next_dispatched <= 1'b0;
      settle_count <= '0;
      dispatch_active <= 1'b0;
    end else begin
      if (settle_count != 9'd0) begin
        settle_count <= settle_count - 1'b1;
      end

      if (dispatch_begin) begin
        dispatch_active <= 1'b1;
        dispatch_partition <= '0;
        dispatch_lane <= '0;
        dispatch_offset <= pass_base;
        dispatch_base <= pass_base;
      end else if (dispatch_grant) begin
        if (partition_done) begin
          dispatch_lane <= '0;
          dispatch_offset <= dispatch_base;
          dispatch_partition <= dispatch_partition + 1'b1;
          if (dispatch_partition == 2'd3) begin
            dispatch_active <= 1'b0;
            next_dispatched <= 1'b1;
            settle_count <= 9'd511;
          end
        end else begin
          dispatch_lane <= dispatch_lane + 1'b1;
          dispatch_offset <= dispatch_offset + 1'b1;
        end
      end

      if (pass_start) begin
        next_dispatched <= 1'b0;
        if (next_pass == LAST_PASS) begin
          next_pass <= '0;
          next_half <= ~next_half;
        end else begin
          next_pass <= next_pass + 1'b1;
        end
      end else if (first_cancel) begin
        next_dispatched <= 1'b0;
      end
    end
  end

  // restart flags: set by ring writes, cleared by dispatch
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '1;
    end else if (sample_clear) begin
      restart <= '1;
    end else begin
      if (ring_row_write) begin
        restart[ring_row] <= 1'b1;
      end
      if (dispatch_grant) begin
        restart[dispatch_row] <= 1'b0;
      end
      // a dropped first pass never updated its rows, so the flags it took are put back
      if (first_cancel) begin
        for (int p = 0; p < 4; p++) begin
          for (int l = 0; l < LANES; l++) begin
            if (restart_taken[p * LANES + l]) begin
              restart[64 * p + l] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Flags taken by the latest dispatch. Only a first pass is ever dropped, and it dispatches every
  // lane of every partition, so these need no reset.
  always_ff @(posedge core_clk) begin
    if (dispatch_grant) begin
      restart_taken[32'(dispatch_partition) * LANES + 32'(dispatch_lane)] <= restart[dispatch_row];
    end
  end

  // dispatch stations, aligned with the table read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      hyp_valid <= '0;
    end else begin
      first_valid <= dispatch_grant && !sample_clear;
      second_valid <= first_valid && !sample_clear;
      for (int p = 0; p < 4; p++) begin
        hyp_valid[p] <= second_valid && !sample_clear && (second_partition == 2'(p));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (dispatch_grant) begin
      first_partition <= dispatch_partition;
      first_lane <= dispatch_lane;
      first_index <= dispatch_row;
      first_restart <= restart[dispatch_row];
    end
    if (first_valid) begin
      second_partition <= first_partition;
      second_lane <= first_lane;
      second_index <= first_index;
      second_restart <= first_restart;
    end
    if (second_valid) begin
      hyp_lane <= second_lane;
      hyp_index <= second_index;
      hyp_data <= {second_restart, 5'd0, hyp_pins[57:0]};
    end
  end

endmodule
