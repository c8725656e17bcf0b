module asi_top (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            sample_clk,
  input  logic                            sample_rst_n,
  input  logic [31:0]                     sample_tdata,
  input  logic                            sample_tvalid,
  output logic                            sample_tready,
  input  logic                            sample_tlast,
  output logic [63:0]                     peak_tdata,
  output logic                            peak_tvalid,
  input  logic                            peak_tready,
  output logic                            peak_tlast,
  input  logic [7:0]                      ring_in_data,
  input  logic                            ring_in_valid,
  output logic [7:0]                      ring_out_data,
  output logic                            ring_out_valid,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [asi_pkg::TOP_CHAINS-1:0]  scan_in,
  output logic [asi_pkg::TOP_CHAINS-1:0]  scan_out
);

  localparam int CHAINS = asi_pkg::PARTITION_CHAINS;

  logic        core_reset_n;
  logic        core_port_reset_n;
  logic        sample_reset_n;
  logic        ring_reset_n;
  logic        sample_clear_core;
  logic        ring_clear_core;
  logic        core_clear_sample;
  logic        core_clear_ring;

  logic [1:0]  full_toggle;
  logic [1:0]  free_toggle;
  logic [1:0]  half_full;
  logic [3:0]  snapshot_write_enable;
  logic [7:0]  snapshot_write_address;
  logic [31:0] snapshot_write_data;
  logic [3:0]  snapshot_read_enable;
  logic [7:0]  snapshot_read_address;
  logic [31:0] snapshot_read_data [4];

  logic        pass_start;
  logic        start_half;
  logic        start_last;
  logic        replay_active;
  logic [10:0] replay_sample;
  logic        table_done;
  logic        table_running;
  logic        flush;

  logic        smp_valid;
  logic        smp_first;
  logic        smp_last;
  logic [7:0]  smp_data;
  logic [3:0]  hyp_valid;
  logic [4:0]  hyp_lane;
  logic [7:0]  hyp_index;
  logic [63:0] hyp_data;

  logic        dispatch_request;
  logic [7:0]  dispatch_row;
  logic        dispatch_grant;
  logic        sweep_hyp_request;
  logic        sweep_hyp_write;
  logic [7:0]  sweep_row;
  logic [9:0]  sweep_mismatch;
  logic        sweep_hyp_grant;
  logic        sweep_pred_request;
  logic [7:0]  sweep_satellite;
  logic        sweep_pred_grant;
  logic        sweep_read_first;
  logic        sweep_write_first;
  logic        sweep_write_last;

  logic        hyp_enable;
  logic        hyp_write;
  logic [7:0]  hyp_address;
  logic [63:0] hyp_write_data;
  logic [63:0] hyp_write_mask;
  logic [63:0] hyp_read_data;
  logic [63:0] hyp_pins;
  logic        pred_enable;
  logic        pred_write;
  logic [7:0]  pred_address;
  logic [31:0] pred_write_data;
  logic [31:0] pred_write_mask;
  logic [31:0] pred_read_data;
  logic [31:0] pred_pins;

  logic        node_hyp_request;
  logic        node_pred_request;
  logic        node_write;
  logic [7:0]  node_index;
  logic [47:0] node_data;
  logic        run;
  logic [18:0] threshold;
  logic [15:0] status;

  logic        send_valid;
  logic [7:0]  send_data;
  logic        echo_valid;
  logic [79:0] echo_packet;
  logic        echo_ready;

  logic        list_done;
  logic [15:0] list_valid;
  logic [47:0] list_data [16];
  logic [11:0] table_count;
  logic        buffer_busy;

  logic        chain_valid [5];
  logic [47:0] chain_data [5];
  logic        hop_valid [5];
  logic [7:0]  hop_data [5];

  // resets
  asi_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .core_port_reset_n(core_port_reset_n),
    .sample_reset_n(sample_reset_n),
    .ring_reset_n(ring_reset_n),
    .sample_clear_core(sample_clear_core),
    .ring_clear_core(ring_clear_core),
    .core_clear_sample(core_clear_sample),
    .core_clear_ring(core_clear_ring)
  );

  // snapshot buffer
  asi_sample_writer u_sample_writer (
    .sample_clk(sample_clk),
    .rst_n(sample_reset_n),
    .core_clear(core_clear_sample),
    .sample_tdata(sample_tdata),
    .sample_tvalid(sample_tvalid),
    .sample_tready(sample_tready),
    .sample_tlast(sample_tlast),
    .free_toggle(free_toggle),
    .full_toggle(full_toggle),
    .write_enable(snapshot_write_enable),
    .write_address(snapshot_write_address),
    .write_data(snapshot_write_data)
  );

  asi_sram_2p u_snapshot0 (
    .write_clk(sample_clk),
    .write_enable(snapshot_write_enable[0]),
    .write_address(snapshot_write_address),
    .write_data(snapshot_write_data),
    .read_clk(core_clk),
    .read_enable(snapshot_read_enable[0]),
    .read_address(snapshot_read_address),
    .read_data(snapshot_read_data[0])
  );

  asi_sram_2p u_snapshot1 (
    .write_clk(sample_clk),
    .write_enable(snapshot_write_enable[1]),
    .write_address(snapshot_write_address),
    .write_data(snapshot_write_data),
    .read_clk(core_clk),
    .read_enable(snapshot_read_enable[1]),
    .read_address(snapshot_read_address),
    .read_data(snapshot_read_data[1])
  );

  asi_sram_2p u_snapshot2 (
    .write_clk(sample_clk),
    .write_enable(snapshot_write_enable[2]),
    .write_address(snapshot_write_address),
    .write_data(snapshot_write_data),
    .read_clk(core_clk),
    .read_enable(snapshot_read_enable[2]),
    .read_address(snapshot_read_address),
    .read_data(snapshot_read_data[2])
  );

  asi_sram_2p u_snapshot3 (
    .write_clk(sample_clk),
    .write_enable(snapshot_write_enable[3]),
    .write_address(snapshot_write_address),
    .write_data(snapshot_write_data),
    .read_clk(core_clk),
    .read_enable(snapshot_read_enable[3]),
    .read_address(snapshot_read_address),
    .read_data(snapshot_read_data[3])
  );

  asi_replay u_replay (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .sample_clear(sample_clear_core),
    .full_toggle(full_toggle),
    .free_toggle(free_toggle),
    .half_full(half_full),
    .pass_start(pass_start),
    .start_half(start_half),
    .start_last(start_last),
    .active(replay_active),
    .sample(replay_sample),
    .table_done(table_done),
    .read_enable(snapshot_read_enable),
    .read_address(snapshot_read_address),
    .read_data(snapshot_read_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data)
  );

  // hypothesis and prediction tables
  asi_scheduler u_scheduler (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .sample_clear(sample_clear_core),
    .run(run),
    .half_full(half_full),
    .buffer_busy(buffer_busy),
    .table_running(table_running),
    .flush(flush),
    .replay_active(replay_active),
    .replay_sample(replay_sample),
    .pass_start(pass_start),
    .start_half(start_half),
    .start_last(start_last),
    .sweep_read_first(sweep_read_first),
    .sweep_write_first(sweep_write_first),
    .sweep_write_last(sweep_write_last),
    .ring_row_write(node_hyp_request && node_write),
    .ring_row(node_index),
    .dispatch_request(dispatch_request),
    .dispatch_row(dispatch_row),
    .dispatch_grant(dispatch_grant),
    .hyp_pins(hyp_pins),
    .hyp_valid(hyp_valid),
    .hyp_lane(hyp_lane),
    .hyp_index(hyp_index),
    .hyp_data(hyp_data)
  );

  asi_sweep u_sweep (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .hyp_request(sweep_hyp_request),
    .hyp_write(sweep_hyp_write),
    .hyp_row(sweep_row),
    .mismatch(sweep_mismatch),
    .hyp_grant(sweep_hyp_grant),
    .hyp_pins(hyp_pins),
    .pred_request(sweep_pred_request),
    .satellite(sweep_satellite),
    .pred_grant(sweep_pred_grant),
    .pred_pins(pred_pins),
    .read_first(sweep_read_first),
    .write_first(sweep_write_first),
    .write_last(sweep_write_last)
  );

  asi_table_port u_table_port (
    .core_clk(core_clk),
    .ring_hyp_request(node_hyp_request),
    .ring_pred_request(node_pred_request),
    .ring_write(node_write),
    .ring_index(node_index),
    .ring_data(node_data),
    .dispatch_request(dispatch_request),
    .dispatch_row(dispatch_row),
    .dispatch_grant(dispatch_grant),
    .sweep_hyp_request(sweep_hyp_request),
    .sweep_hyp_write(sweep_hyp_write),
    .sweep_row(sweep_row),
    .sweep_mismatch(sweep_mismatch),
    .sweep_hyp_grant(sweep_hyp_grant),
    .sweep_pred_request(sweep_pred_request),
    .sweep_satellite(sweep_satellite),
    .sweep_pred_grant(sweep_pred_grant),
    .hyp_enable(hyp_enable),
    .hyp_write(hyp_write),
    .hyp_address(hyp_address),
    .hyp_write_data(hyp_write_data),
    .hyp_write_mask(hyp_write_mask),
    .hyp_read_data(hyp_read_data),
    .hyp_pins(hyp_pins),
    .pred_enable(pred_enable),
    .pred_write(pred_write),
    .pred_address(pred_address),
    .pred_write_data(pred_write_data),
    .pred_write_mask(pred_write_mask),
    .pred_read_data(pred_read_data),
    .pred_pins(pred_pins)
  );

  asi_sram_1p #(.WORDS(256), .BITS(64)) u_hyp_table (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .enable(hyp_enable),
    .write(hyp_write),
    .address(hyp_address),
    .write_data(hyp_write_data),
    .write_mask(hyp_write_mask),
    .read_data(hyp_read_data)
  );

  asi_sram_1p #(.WORDS(256), .BITS(32)) u_pred_table (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .enable(pred_enable),
    .write(pred_write),
    .address(pred_address),
    .write_data(pred_write_data),
    .write_mask(pred_write_mask),
    .read_data(pred_read_data)
  );

  // partitions in chain and ring order
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign hop_valid[0] = send_valid;
  assign hop_data[0] = send_data;

  asi_corr u_corr_sw (
    .core_clk(core_clk),
    .rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*CHAINS +: CHAINS]),
    .scan_out(scan_out[0*CHAINS +: CHAINS]),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .hyp_valid(hyp_valid[0]),
    .hyp_lane(hyp_lane),
    .hyp_index(hyp_index),
    .hyp_data(hyp_data),
    .res_in_valid(chain_valid[0]),
    .res_in_data(chain_data[0]),
    .res_out_valid(chain_valid[1]),
    .res_out_data(chain_data[1]),
    .ring_in_valid(hop_valid[0]),
    .ring_in_data(hop_data[0]),
    .ring_out_valid(hop_valid[1]),
    .ring_out_data(hop_data[1])
  );

  asi_corr u_corr_se (
    .core_clk(core_clk),
    .rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*CHAINS +: CHAINS]),
    .scan_out(scan_out[1*CHAINS +: CHAINS]),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .hyp_valid(hyp_valid[1]),
    .hyp_lane(hyp_lane),
    .hyp_index(hyp_index),
    .hyp_data(hyp_data),
    .res_in_valid(chain_valid[1]),
    .res_in_data(chain_data[1]),
    .res_out_valid(chain_valid[2]),
    .res_out_data(chain_data[2]),
    .ring_in_valid(hop_valid[1]),
    .ring_in_data(hop_data[1]),
    .ring_out_valid(hop_valid[2]),
    .ring_out_data(hop_data[2])
  );

  asi_corr u_corr_ne (
    .core_clk(core_clk),
    .rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*CHAINS +: CHAINS]),
    .scan_out(scan_out[2*CHAINS +: CHAINS]),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .hyp_valid(hyp_valid[2]),
    .hyp_lane(hyp_lane),
    .hyp_index(hyp_index),
    .hyp_data(hyp_data),
    .res_in_valid(chain_valid[2]),
    .res_in_data(chain_data[2]),
    .res_out_valid(chain_valid[3]),
    .res_out_data(chain_data[3]),
    .ring_in_valid(hop_valid[2]),
    .ring_in_data(hop_data[2]),
    .ring_out_valid(hop_valid[3]),
    .ring_out_data(hop_data[3])
  );

  asi_corr u_corr_nw (
    .core_clk(core_clk),
    .rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*CHAINS +: CHAINS]),
    .scan_out(scan_out[3*CHAINS +: CHAINS]),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .hyp_valid(hyp_valid[3]),
    .hyp_lane(hyp_lane),
    .hyp_index(hyp_index),
    .hyp_data(hyp_data),
    .res_in_valid(chain_valid[3]),
    .res_in_data(chain_data[3]),
    .res_out_valid(chain_valid[4]),
    .res_out_data(chain_data[4]),
    .ring_in_valid(hop_valid[3]),
    .ring_in_data(hop_data[3]),
    .ring_out_valid(hop_valid[4]),
    .ring_out_data(hop_data[4])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[asi_pkg::TOP_CHAINS-1:4*CHAINS] = '0;

  // register ring
  asi_ring_hub u_ring_hub (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_port_rst_n(core_port_reset_n),
    .ring_clear(ring_clear_core),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clear(core_clear_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .send_valid(send_valid),
    .send_data(send_data),
    .echo_valid(echo_valid),
    .echo_packet(echo_packet),
    .echo_ready(echo_ready)
  );

  assign status = {buffer_busy, half_full, table_running, table_count};

  asi_top_node u_top_node (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .ring_valid(hop_valid[4]),
    .ring_data(hop_data[4]),
    .echo_valid(echo_valid),
    .echo_packet(echo_packet),
    .echo_ready(echo_ready),
    .hyp_request(node_hyp_request),
    .pred_request(node_pred_request),
    .table_write(node_write),
    .table_index(node_index),
    .table_data(node_data),
    .hyp_pins(hyp_pins),
    .pred_pins(pred_pins),
    .status(status),
    .run(run),
    .threshold(threshold)
  );

  // ranking and peak stream
  asi_sorter u_sorter (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .flush(flush),
    .threshold(threshold),
    .table_done(table_done),
    .chain_valid(chain_valid[4]),
    .chain_data(chain_data[4]),
    .buffer_busy(buffer_busy),
    .list_done(list_done),
    .list_valid(list_valid),
    .list_data(list_data),
    .table_count(table_count)
  );

  asi_peak_stream u_peak_stream (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .scan_en(scan_en),
    .load(list_done),
    .list_valid(list_valid),
    .list_data(list_data),
    .table_number(table_count),
    .peak_tdata(peak_tdata),
    .peak_tvalid(peak_tvalid),
    .peak_tready(peak_tready),
    .peak_tlast(peak_tlast),
    .busy(buffer_busy)
  );

endmodule
