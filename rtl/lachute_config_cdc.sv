// Configuration transfer to the core

module lachute_config_cdc
  import lachute_pkg::*;
(
  input  logic                  scan_en,

  // ring side
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  core_rst_n_ring,
  input  logic                  config_write,
  input  logic [31:0]           epoch_length,
  input  logic [COUNT_BITS-1:0] split_threshold,
  input  logic [COUNT_BITS-1:0] report_threshold,
  output logic                  config_busy,

  // core side
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  cfg_image_valid,
  output logic [31:0]           cfg_epoch_length,
  output logic [COUNT_BITS-1:0] cfg_split_threshold,
  output logic [COUNT_BITS-1:0] cfg_report_threshold
);

  localparam int IMAGE_BITS = 32 + 2 * COUNT_BITS;

  logic                  pending;
  logic                  request;
  logic                  acknowledge_ring;
  logic                  start;
  logic                  image_clk;
  logic [IMAGE_BITS-1:0] image;

  logic                  request_core;
  logic                  acknowledge;
  logic                  capture;
  logic                  copy_clk;

  // Start a transfer when the last one has fully closed
  // The core reset keeps a transfer pending, so the image is sent again once the core runs.
  assign start = ring_rst_n & pending & !request & !acknowledge_ring & core_rst_n_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= config_write | !core_rst_n_ring | (pending & !start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
    end
  end

  assign config_busy = pending | request | acknowledge_ring;

  // Hold the image while the request is up
  clock_gate u_image_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= {epoch_length, split_threshold, report_threshold};
  end

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // Copy the image on the synchronised request
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = rst_n & request_core & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_image_valid <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
        cfg_image_valid <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    {cfg_epoch_length, cfg_split_threshold, cfg_report_threshold} <= image;
  end

endmodule
