// Four-state reset check

`timescale 1ps/100fs

module reset_xcheck_tb;

  parameter integer SCAN_WIDTH = 96;
  parameter integer DAMAGE = 0;

  localparam integer CORE_PERIOD = 943;
  localparam integer RING_PERIOD = 10000;
  localparam integer CORE_RESET = 32 * CORE_PERIOD;
  localparam integer RING_RESET = 3 * RING_PERIOD;
  localparam integer RESET_START = 20 * CORE_PERIOD + 311;
  localparam integer KEY_READY_LIMIT = 280;
  localparam integer RUN_AFTER_RELEASE = 300;

  reg clk;
  reg ring_clk;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg key_valid = 1'b0;
  reg [63:0] key_data = '0;
  reg [13:0] key_len = '0;
  reg report_ready = 1'b1;
  reg [47:0] ring_in = '0;
  reg [3:0] ring_node_id = 4'd3;
  reg scan_en = 1'b0;
  reg [SCAN_WIDTH-1:0] scan_in = '0;
  wire key_ready;
  wire report_valid;
  wire [98:0] report_data;
  wire [47:0] ring_out;
  wire ring_ready;
  wire [SCAN_WIDTH-1:0] scan_out;

  lachute dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_len(key_len),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_ready(ring_ready),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Print times in ps
  initial $timeformat(-12, 1, "", 0);

  // Start the clocks
  // Each clock leaves X one step after time 0, so that every flop model sees it fall. The ring clock
  // starts 3.7 ns late, so its edges fall apart from the core's.
  initial begin
    clk = 1'bx;
    #1 clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'bx;
    #3700 ring_clk = 1'b0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Count edges from each reset assertion
  integer core_edges = -1;
  integer ring_edges = -1;
  integer core_edges_after_release = -1;
  integer key_ready_cycle = -1;
  integer ring_ready_edge = -1;

  always @(posedge clk) begin
    if (core_edges >= 0) core_edges = core_edges + 1;
    if (core_edges_after_release >= 0) core_edges_after_release = core_edges_after_release + 1;
    if (core_edges_after_release > 0 && core_edges_after_release % 50 == 0)
      $display("reset_xcheck: %0d clk edges after release", core_edges_after_release);
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= 0) ring_edges = ring_edges + 1;
  end

  // Apply both resets
  // A damaged run holds each reset for 0.4 ns only, far below its minimum length.
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    $display("reset_xcheck: both resets asserted at %0t ps", $time);
    if (DAMAGE) begin
      #400;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_edges_after_release = 0;
      $display("reset_xcheck: damage: both resets released after 0.4 ns at %0t ps", $time);
    end else begin
      #(RING_RESET);
      ring_rst_n = 1'b1;
      $display("reset_xcheck: ring_rst_n released at %0t ps, %0d ring_clk edges after assertion", $time, ring_edges);
      #(CORE_RESET - RING_RESET);
      rst_n = 1'b1;
      core_edges_after_release = 0;
      $display("reset_xcheck: rst_n released at %0t ps, %0d clk edges after assertion", $time, core_edges);
    end
  end

  // Judge the core outputs
  // key_ready and report_valid are judged at every falling clk edge from the fourth rising edge after
  // rst_n falls, the latest edge at which the synchronised reset can act. Icarus returns 1 from
  // $isunknown on a concatenation of known bits, so the reduction XOR tests for X and Z instead.
  integer core_checks = 0;
  integer core_unknown = 0;
  always @(negedge clk) begin
    if (core_edges >= 4) begin
      core_checks = core_checks + 1;
      if ((^{key_ready, report_valid}) === 1'bx) begin
        core_unknown = core_unknown + 1;
        if (core_unknown <= 5)
          $display("reset_xcheck: MISS at clk edge %0d: key_ready %b report_valid %b", core_edges, key_ready,
                   report_valid);
      end
      if (key_ready === 1'b1 && key_ready_cycle < 0 && core_edges_after_release >= 0) begin
        key_ready_cycle = core_edges_after_release;
        $display("reset_xcheck: key_ready rose %0d clk edges after the release of rst_n", key_ready_cycle);
      end
    end
  end

  // Judge the ring outputs
  // ring_ready and the op field of ring_out are judged at every falling ring_clk edge from the fourth
  // rising edge after ring_rst_n falls.
  integer ring_checks = 0;
  integer ring_unknown = 0;
  always @(negedge ring_clk) begin
    if (ring_edges >= 4) begin
      ring_checks = ring_checks + 1;
      if ((^{ring_ready, ring_out[47:46]}) === 1'bx) begin
        ring_unknown = ring_unknown + 1;
        if (ring_unknown <= 5)
          $display("reset_xcheck: MISS at ring_clk edge %0d: ring_ready %b ring_out op %b", ring_edges,
                   ring_ready, ring_out[47:46]);
      end
      if (ring_ready === 1'b1 && ring_ready_edge < 0) begin
        ring_ready_edge = ring_edges;
        $display("reset_xcheck: ring_ready rose at ring_clk edge %0d after assertion", ring_edges);
      end
    end
  end

  // Count unknown scan_out samples
  // A chain can end on a data flop without a reset, so scan_out is reported
  // here but not judged. It is no control output, and its value means
  // something only in shift mode.
  integer scan_checks = 0;
  integer scan_unknown = 0;
  always @(negedge clk) begin
    if (core_edges >= 4 && ring_edges >= 4) begin
      scan_checks = scan_checks + 1;
      if ((^scan_out) === 1'bx) begin
        scan_unknown = scan_unknown + 1;
        if (scan_unknown <= 5)
          $display("reset_xcheck: note at clk edge %0d: scan_out %b", core_edges, scan_out);
      end
    end
  end

  // Report progress and the verdict
  integer failures;
  integer unknown_bits;
  integer bit_index;
  initial begin
    wait (core_edges_after_release >= RUN_AFTER_RELEASE);
    @(negedge clk);
    $display("reset_xcheck: judged %0d core samples, %0d ring samples, %0d scan_out samples",
             core_checks, ring_checks, scan_checks);
    $display("reset_xcheck: unknown at %0d core samples, %0d ring samples, %0d scan_out samples",
             core_unknown, ring_unknown, scan_unknown);
    $display("reset_xcheck: ring_out data field at the end %h", ring_out[41:0]);
    unknown_bits = 0;
    for (bit_index = 0; bit_index < SCAN_WIDTH; bit_index = bit_index + 1)
      if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) unknown_bits = unknown_bits + 1;
    $display("reset_xcheck: %0d of %0d scan_out bits unknown at the end (not judged)", unknown_bits, SCAN_WIDTH);
    failures = 0;
    if (core_unknown + ring_unknown > 0) failures = failures + 1;
    if (core_checks == 0 || ring_checks == 0) begin
      $display("reset_xcheck: MISS no sample was judged in some group");
      failures = failures + 1;
    end
    if (key_ready_cycle < 0 || key_ready_cycle > KEY_READY_LIMIT) begin
      $display("reset_xcheck: MISS key_ready did not rise within %0d clk edges of the release", KEY_READY_LIMIT);
      failures = failures + 1;
    end
    if (ring_ready_edge < 0) begin
      $display("reset_xcheck: MISS ring_ready did not rise");
      failures = failures + 1;
    end
    if (failures == 0)
      $display("reset_xcheck: PASS");
    else
      $display("reset_xcheck: FAIL %0d checks missed", failures);
    $finish;
  end

endmodule
