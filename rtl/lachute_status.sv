// Status counters and snapshot

module lachute_status
  import lachute_pkg::*;
(
  input  logic               scan_en,

  // core side
  input  logic               clk,
  input  logic               rst_n,
  input  logic               key_ready,
  input  logic               ev_key,
  input  logic               ev_split,
  input  logic               ev_split_dropped,
  input  logic               ev_list_loss,
  input  logic               ev_report,
  input  logic               ev_saturated,
  input  logic               ev_request_dropped,
  input  logic               ev_report_dropped,
  input  logic               ev_epoch,

  // ring side
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               snapshot_write,
  input  logic [3:0]         counter_index,
  output logic [31:0]        counter_read_data,
  output logic               snapshot_valid,
  output logic               core_ready
);

  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][31:0] counters;
  logic                      ready_seen;

  logic                      request_core;
  logic                      acknowledge;
  logic                      capture;
  logic                      bank_clk;
  logic [COUNTERS-1:0][31:0] bank;

  logic                      pending;
  logic                      request;
  logic                      acknowledge_ring;
  logic                      start;

  // Register the event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[CNT_KEYS] <= ev_key;
      events[CNT_SPLITS] <= ev_split;
      events[CNT_SPLITS_DROPPED] <= ev_split_dropped;
      events[CNT_LIST_LOSSES] <= ev_list_loss;
      events[CNT_REPORTS] <= ev_report;
      events[CNT_SATURATED] <= ev_saturated;
      events[CNT_REQUESTS_DROPPED] <= ev_request_dropped;
      events[CNT_REPORTS_DROPPED] <= ev_report_dropped;
      events[CNT_EPOCHS] <= ev_epoch;
    end
  end

  // Count with saturation
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else if (events[i] && !(&counters[i])) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // Note the first rise of key_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (key_ready) begin
      ready_seen <= 1'b1;
    end
  end

  sync_cell u_ready_sync (
    .clk (ring_clk),
    .d   (ready_seen),
    .q   (core_ready)
  );

  // Copy the counters on the synchronised request
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = rst_n & request_core & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank <= counters;
  end

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // Request a snapshot after every SNAPSHOT write
  // A write during a transfer leaves the snapshot invalid and asks for one more.
  assign start = ring_rst_n & pending & !request & !acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      pending <= snapshot_write | (pending & !start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      if (snapshot_write) begin
        snapshot_valid <= 1'b0;
      end else if (request && acknowledge_ring && !pending) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  // Read the held bank
  // The bank changes only while snapshot_valid is low, so the ring side reads it without a synchroniser.
  always_comb begin
    counter_read_data = '0;
    if (snapshot_valid && counter_index < 4'(COUNTERS)) begin
      counter_read_data = bank[counter_index];
    end
  end

endmodule
