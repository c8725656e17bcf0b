module asi_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic sample_clk,
  input  logic sample_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_port_reset_n,
  output logic sample_reset_n,
  output logic ring_reset_n,
  output logic sample_clear_core,
  output logic ring_clear_core,
  output logic core_clear_sample,
  output logic core_clear_ring
);

  logic sample_running_core;
  logic ring_running_core;
  logic core_running_sample;
  logic core_running_ring;
  logic core_held_n;

  // own domain resets
  // core_port_reset_n follows the pin's assertion at once. It gates the peak stream's valid and the
  // assertions, and it is the partitions' reset, whose assertion each partition synchronizes itself.
  asi_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_port_reset_n)
  );

  // The core domain enters its reset at a core_clk edge and leaves it with the partitions. The tables
  // and code SRAMs keep their contents through a core reset, and a clear between edges would move
  // their pins inside setup.
  asi_sync #(.STAGES(2)) u_core_hold (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_held_n)
  );

  assign core_reset_n = test_mode ? core_rst_n : (core_port_reset_n | core_held_n);

  asi_reset_sync u_sample_reset (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sample_reset_n)
  );

  asi_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(ring_reset_n)
  );

  // other domains' resets, both edges synchronized, used as synchronous clears
  asi_sync #(.STAGES(2)) u_sample_in_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(sample_rst_n),
    .q(sample_running_core)
  );

  asi_sync #(.STAGES(2)) u_ring_in_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(ring_rst_n),
    .q(ring_running_core)
  );

  asi_sync #(.STAGES(2)) u_core_in_sample (
    .clk(sample_clk),
    .rst_n(sample_reset_n),
    .d(core_rst_n),
    .q(core_running_sample)
  );

  asi_sync #(.STAGES(2)) u_core_in_ring (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(core_rst_n),
    .q(core_running_ring)
  );

  assign sample_clear_core = ~sample_running_core;
  assign ring_clear_core = ~ring_running_core;
  assign core_clear_sample = ~core_running_sample;
  assign core_clear_ring = ~core_running_ring;

endmodule
