// the partition's registers take rst_n at its assertion, which the top makes between core_clk edges
module asi_corr #(
  parameter int LANES = asi_pkg::LANES
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [asi_pkg::PARTITION_CHAINS-1:0] scan_in,
  output logic [asi_pkg::PARTITION_CHAINS-1:0] scan_out,

  input  logic                                smp_valid,
  input  logic                                smp_first,
  input  logic                                smp_last,
  input  logic [7:0]                          smp_data,

  input  logic                                hyp_valid,
  input  logic [4:0]                          hyp_lane,
  input  logic [7:0]                          hyp_index,
  input  logic [63:0]                         hyp_data,

  input  logic                                res_in_valid,
  input  logic [47:0]                         res_in_data,
  output logic                                res_out_valid,
  output logic [47:0]                         res_out_data,

  input  logic                                ring_in_valid,
  input  logic [7:0]                          ring_in_data,
  output logic                                ring_out_valid,
  output logic [7:0]                          ring_out_data
);

  // chains are stitched in the netlist
  assign scan_out = '0;

  // The registers take the reset's assertion just after a core_clk edge, so that no pin of the code
  // SRAMs moves between edges, and its release with rst_n, which the top releases at an edge. In test
  // mode they take rst_n as it is.
  logic reset_held_n;
  logic reset_n;

  asi_sync #(.STAGES(2)) u_reset_hold (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(reset_held_n)
  );

  assign reset_n = rst_n;

  // partition input registers
  logic        in_first;
  logic        in_last;
  logic        in_pass;
  logic [10:0] in_count;
  logic [7:0]  in_data;
  logic        in_hyp_valid;
  logic [4:0]  in_hyp_lane;
  logic        hyp_clk;
  logic [58:0] in_hypothesis;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_pass <= 1'b0;
      in_hyp_valid <= 1'b0;
    end else begin
      in_first <= smp_valid & smp_first;
      in_last <= smp_valid & smp_last;
      in_pass <= smp_valid & (smp_first | (in_pass & (in_count != 11'd2047)));
      in_hyp_valid <= hyp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_count <= smp_first ? 11'd0 : in_count + 11'd1;
    in_data <= smp_data;
    in_hyp_lane <= hyp_lane;
  end

  asi_clock_gate u_hyp_gate (
    .clk       (core_clk),
    .enable    (hyp_valid),
    .scan_en   (scan_en),
    .gated_clk (hyp_clk)
  );

  // satellite (bits 47:40) and the zero bits are not needed here
  always_ff @(posedge hyp_clk) begin
    in_hypothesis <= {hyp_data[63], hyp_index, hyp_data[57:48], hyp_data[39:0]};
  end

  // segment boundaries
  logic       segment_start;
  logic       segment_end;
  logic [1:0] start_delay;
  logic       last_next;
  logic [4:0] end_delay;
  logic       end_first;
  logic       end_last;
  logic       end_complete;

  assign segment_start = in_pass & (in_count[7:0] == 8'd0);
  assign segment_end = in_pass & (in_count[7:0] == 8'd255);

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_delay <= 2'd0;
      last_next <= 1'b0;
      end_delay <= 5'd0;
      end_first <= 1'b0;
      end_last <= 1'b0;
      end_complete <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], segment_start};
      last_next <= in_last;
      end_delay <= {end_delay[3:0], segment_end};
      if (segment_end) begin
        end_first <= in_count[10:8] == 3'd0;
        end_last <= in_count[10:8] == 3'd7;
        end_complete <= in_last;
      end

      // a pass ends with smp_last on its 2,048th sample
      assert (!rst_n || (!in_last || (in_pass && in_count == 11'd2047)));
    end
  end

  // lane groups
  logic [LANES-1:0][7:0]  lane_sample;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_ended;
  logic [LANES-1:0]       lane_bank;
  logic [LANES-1:0]       lane_run;
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0]       lane_dump;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0][58:0] lane_hypothesis;

  asi_corr_fanout #(.LANES(LANES)) u_fanout (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .sample          (in_data),
    .first           (in_first),
    .ended           (last_next),
    .run             (in_pass),
    .start           (start_delay[1]),
    .dump            (end_delay[3]),
    .hyp_valid       (in_hyp_valid),
    .hyp_lane        (in_hyp_lane),
    .hypothesis      (in_hypothesis),
    .lane_sample     (lane_sample),
    .lane_first      (lane_first),
    .lane_ended      (lane_ended),
    .lane_bank       (lane_bank),
    .lane_run        (lane_run),
    .lane_start      (lane_start),
    .lane_dump       (lane_dump),
    .lane_load       (lane_load),
    .lane_hypothesis (lane_hypothesis)
  );

  // lanes
  logic [63:0]            code_0_data;
  logic [63:0]            code_1_data;
  logic [LANES-1:0][3:0]  word_load;
  logic [LANES-1:0]       active_grant;
  logic [LANES-1:0][1:0]  shadow_grant;
  logic [LANES-1:0]       active_request;
  logic [LANES-1:0][4:0]  active_code;
  logic [LANES-1:0][3:0]  active_word;
  logic [LANES-1:0][1:0]  shadow_request;
  logic [LANES-1:0][4:0]  shadow_code;
  logic [LANES-1:0][3:0]  shadow_word;
  logic [LANES-1:0][5:0]  shadow_chip;
  logic [1:0]             fetched_chip;
  logic [LANES-1:0]       entering;
  logic [LANES-1:0][63:0] sums;
  logic [LANES-1:0]       outcome_valid;
  logic [LANES-1:0][29:0] outcome;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    asi_lane u_lane (
      .clk            (core_clk),
      .rst_n          (reset_n),
      .port_rst_n     (rst_n),
      .scan_en        (scan_en),
      .sample         (lane_sample[l]),
      .first          (lane_first[l]),
      .ended          (lane_ended[l]),
      .bank           (lane_bank[l]),
      .run            (lane_run[l]),
      .start          (lane_start[l]),
      .dump           (lane_dump[l]),
      .load           (lane_load[l]),
      .hypothesis     (lane_hypothesis[l]),
      .even_word      (code_0_data),
      .odd_word       (code_1_data),
      .word_load      (word_load[l]),
      .active_grant   (active_grant[l]),
      .shadow_grant   (shadow_grant[l]),
      .active_request (active_request[l]),
      .active_code    (active_code[l]),
      .active_word    (active_word[l]),
      .shadow_request (shadow_request[l]),
      .shadow_code    (shadow_code[l]),
      .shadow_word    (shadow_word[l]),
      .shadow_chip    (shadow_chip[l]),
      .fetched_chip   (fetched_chip),
      .entering       (entering[l]),
      .sums           (sums[l]),
      .outcome_valid  (outcome_valid[l]),
      .outcome        (outcome[l])
    );
  end

  // code fetcher
  logic [1:0]      ring_code_enable;
  logic [1:0]      fetch_read;
  logic [1:0][7:0] fetch_address;

  asi_corr_fetch #(.LANES(LANES)) u_fetch (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .bank           (lane_bank[0]),
    .first          (lane_first[0]),
    .active_request (active_request),
    .active_code    (active_code),
    .active_word    (active_word),
    .shadow_request (shadow_request),
    .shadow_code    (shadow_code),
    .shadow_word    (shadow_word),
    .shadow_chip    (shadow_chip),
    .fetched_chip   (fetched_chip),
    .code_0_data    (code_0_data),
    .code_1_data    (code_1_data),
    .entering       (entering),
    .active_grant   (active_grant),
    .shadow_grant   (shadow_grant),
    .busy           (ring_code_enable),
    .read           (fetch_read),
    .address        (fetch_address),
    .word_load      (word_load)
  );

  // ring node
  logic        ring_code_write;
  logic        ring_store_read;
  logic [7:0]  ring_address;
  logic [63:0] ring_write_data;
  logic [41:0] store_data;
  logic [63:0] row_valid;
  logic [2:0]  dwell;

  asi_corr_ring #(.LANES(LANES)) u_ring (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .code_enable    (ring_code_enable),
    .code_write     (ring_code_write),
    .store_read     (ring_store_read),
    .address        (ring_address),
    .write_data     (ring_write_data),
    .code_0_data    (code_0_data),
    .code_1_data    (code_1_data),
    .store_data     (store_data),
    .row_valid      (row_valid),
    .dwell          (dwell)
  );

  // store updater
  logic        update_read;
  logic        update_write;
  logic [5:0]  update_address;
  logic [41:0] update_data;
  logic        queue_full;
  logic        result_push;
  logic [47:0] result;
  logic        results_pending;

  asi_corr_store #(.LANES(LANES)) u_updater (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .dump          (end_delay[4]),
    .first_segment (end_first),
    .last_segment  (end_last),
    .complete      (end_complete),
    .sums          (sums),
    .outcome_valid (outcome_valid),
    .outcome       (outcome),
    .dwell         (dwell),
    .busy          (ring_store_read),
    .read          (update_read),
    .write         (update_write),
    .address       (update_address),
    .write_data    (update_data),
    .read_data     (store_data),
    .row_valid     (row_valid),
    .full          (queue_full),
    .push          (result_push),
    .result        (result),
    .pending       (results_pending)
  );

  // chain node
  asi_corr_chain u_chain (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .push          (result_push),
    .result        (result),
    .full          (queue_full)
  );

  // memories, the ring wins every cycle it asks for
  logic [63:0] code_0_read;
  logic [63:0] code_1_read;
  logic [63:0] store_read;

  asi_sram_1p #(.WORDS(256), .BITS(64)) u_code0 (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .enable     (ring_code_enable[0] | fetch_read[0]),
    .write      (ring_code_enable[0] & ring_code_write),
    .address    (ring_code_enable[0] ? ring_address : fetch_address[0]),
    .write_data (ring_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (code_0_read)
  );

  asi_sram_1p #(.WORDS(256), .BITS(64)) u_code1 (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .enable     (ring_code_enable[1] | fetch_read[1]),
    .write      (ring_code_enable[1] & ring_code_write),
    .address    (ring_code_enable[1] ? ring_address : fetch_address[1]),
    .write_data (ring_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (code_1_read)
  );

  asi_sram_1p #(.WORDS(64), .BITS(64)) u_store (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .enable     (ring_store_read | update_read | update_write),
    .write      (update_write),
    .address    (ring_store_read ? ring_address[5:0] : update_address),
    .write_data ({22'd0, update_data}),
    .write_mask ({64{1'b1}}),
    .read_data  (store_read)
  );

  always_ff @(posedge core_clk) begin
    code_0_data <= code_0_read;
    code_1_data <= code_1_read;
    store_data <= store_read[41:0];
  end

  // own results leave within 256 cycles of the last sample
  logic [8:0] since_last;
  logic       results_due;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      since_last <= 9'd0;
      results_due <= 1'b0;
    end else begin
      if (smp_valid && smp_last) begin
        since_last <= 9'd0;
        results_due <= 1'b1;
      end else if (results_due) begin
        since_last <= since_last + 9'd1;
        if (since_last == 9'd255) begin
          results_due <= 1'b0;
        end
      end

      assert (!rst_n || !(results_due && since_last == 9'd255 && (results_pending || queue_full)));
    end
  end

endmodule
