// Row minimum and thresholds

module lachute_slice_min
  import lachute_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  count_valid,
  input  logic [SKETCH_ROWS-1:0][COUNT_BITS-1:0] row_count,
  input  logic [COUNT_BITS-1:0]                 split_threshold,
  input  logic [COUNT_BITS-1:0]                 report_threshold,
  output logic                                  min_valid,
  output logic [COUNT_BITS-1:0]                 min_value,
  output logic                                  min_split,
  output logic                                  min_report
);

  logic [SKETCH_ROWS-2:0][SKETCH_ROWS-1:0] not_above;
  logic [SKETCH_ROWS-1:0]                  smallest;
  logic [SKETCH_ROWS-1:0]                  reaches_split;
  logic [SKETCH_ROWS-1:0]                  reaches_report;
  logic [COUNT_BITS-1:0]                   selected;

  // Compare every pair of rows at once
  // not_above[row][other] is used only for row < other, and the minimum is the first row that is
  // below every earlier row and not above any later one, so exactly one row is selected.
  for (genvar row = 0; row < SKETCH_ROWS - 1; row++) begin : pairs
    for (genvar other = 0; other < SKETCH_ROWS; other++) begin : others
      if (row < other) begin : compare
        assign not_above[row][other] = row_count[row] <= row_count[other];
      end else begin : unused
        assign not_above[row][other] = 1'b0;
      end
    end
  end

  for (genvar row = 0; row < SKETCH_ROWS; row++) begin : minimum
    logic [SKETCH_ROWS-1:0] wins;

    for (genvar other = 0; other < SKETCH_ROWS; other++) begin : against
      if (other < row) begin : earlier
        assign wins[other] = !not_above[other][row];
      end else if (other > row) begin : later
        assign wins[other] = not_above[row][other];
      end else begin : itself
        assign wins[other] = 1'b1;
      end
    end

    assign smallest[row] = &wins;
  end

  // Select the minimum
  always_comb begin
    selected = '0;
    for (int row = 0; row < SKETCH_ROWS; row++) begin
      selected = selected | (row_count[row] & {COUNT_BITS{smallest[row]}});
    end
  end

  // Compare every row with the thresholds
  // The minimum reaches a threshold exactly when every row does, which keeps these compares in
  // parallel with the row compares.
  for (genvar row = 0; row < SKETCH_ROWS; row++) begin : thresholds
    assign reaches_split[row] = row_count[row] >= split_threshold;
    assign reaches_report[row] = row_count[row] >= report_threshold;
  end

  // Register the estimate
  always_ff @(posedge clk) begin
    min_value <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_valid <= 1'b0;
      min_split <= 1'b0;
      min_report <= 1'b0;
    end else begin
      min_valid <= count_valid;
      min_split <= count_valid & (&reaches_split);
      min_report <= count_valid & (&reaches_report);
    end
  end

endmodule
