// Reset synchronisers

module lachute_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic ring_rst_n_sync,
  output logic core_rst_n_ring
);

  // Synchronise each reset in its own domain
  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_cell u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  // Pass the core reset to the ring side
  // Its release makes the ring side send the configuration image again.
  sync_cell u_core_to_ring (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_ring)
  );

endmodule
