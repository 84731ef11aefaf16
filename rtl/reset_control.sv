// Reset control

module reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic ring_reset,
  output logic core_end_reset,
  output logic ring_end_reset,
  output logic core_end_reset_q,
  output logic ring_end_reset_q,
  output logic core_end_running_in_ring
);

  logic ring_reset_in_core;
  logic core_reset_in_ring;
  logic [1:0] ring_side_in_core;
  logic [1:0] core_side_in_ring;
  logic core_end_running;

  // Bring each reset into each domain
  reset_sync u_core_reset_core (
    .clock      (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  reset_sync u_ring_reset_core (
    .clock      (clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset_in_core)
  );

  reset_sync u_core_reset_ring (
    .clock      (ring_clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_in_ring)
  );

  reset_sync u_ring_reset_ring (
    .clock      (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset)
  );

  // Stretch each FIFO end reset to the other side's release.
  // Plain synchronizers are enough because every reset already reaches both
  // ends at once through the direct synchronizers above.
  sync_2ff #(
    .WIDTH (2)
  ) u_ring_side_sync (
    .clock    (clk),
    .data_in  ({core_reset_in_ring, ring_reset}),
    .data_out (ring_side_in_core)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_core_side_sync (
    .clock    (ring_clk),
    .data_in  ({core_reset, ring_reset_in_core}),
    .data_out (core_side_in_ring)
  );

  // Hold each FIFO end until both sides have seen every reset end
  assign core_end_reset = core_reset || ring_reset_in_core || (|ring_side_in_core);
  assign ring_end_reset = ring_reset || core_reset_in_ring || (|core_side_in_ring);

  // Register each end reset for the decisions at that end.
  // The raw terms assert without an edge, so only flops that they clear may see them directly.
  always_ff @(posedge clk) begin
    core_end_reset_q <= core_end_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_end_reset_q <= ring_end_reset;
  end

  // Flag the core end as running
  always_ff @(posedge clk) begin
    core_end_running <= !core_end_reset;
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_running_sync (
    .clock    (ring_clk),
    .data_in  (core_end_running),
    .data_out (core_end_running_in_ring)
  );

endmodule
