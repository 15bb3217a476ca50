// Insert queue four-state testbench

module lachute_queue_tb;
  import lachute_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LEVELS-1:0]       push = '0;
  logic [LEVELS-1:0][63:0] push_prefix = '0;
  logic [LEVELS-1:0][30:0] push_estimate = '0;
  logic [LEVELS-1:0]       space;
  logic                    head_valid;
  logic [1:0]              head_level;
  logic [63:0]             head_prefix;
  logic [30:0]             head_estimate;
  logic                    pop = 1'b0;
  logic                    empty;

  int errors = 0;

  lachute_insert_queue #(
    .DEPTH (1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_prefix   (push_prefix),
    .push_estimate (push_estimate),
    .space         (space),
    .head_valid    (head_valid),
    .head_level    (head_level),
    .head_prefix   (head_prefix),
    .head_estimate (head_estimate),
    .pop           (pop),
    .empty         (empty)
  );

  always #5 clk = !clk;

  function automatic logic [63:0] level_prefix(int level);
    logic [63:0] prefix;
    prefix = 64'h1234_5678_9abc_def0 ^ (64'(level + 1) << 56);
    return prefix & ~(64'hffff_ffff_ffff_ffff >> (16 * (level + 1)));
  endfunction

  // offer one request and take it from the head
  task automatic serve(int level);
    int cycles;
    @(negedge clk);
    push = '0;
    push[level] = 1'b1;
    push_prefix[level] = level_prefix(level);
    push_estimate[level] = 31'(100 + level);
    @(negedge clk);
    push = '0;
    cycles = 0;
    while (head_valid !== 1'b1 && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (head_valid !== 1'b1) begin
      $display("ERROR: request at level %0d never reached the head (head_valid %b, empty %b)", level, head_valid, empty);
      errors++;
    end else if (head_level !== 2'(level) || head_prefix !== level_prefix(level) || head_estimate !== 31'(100 + level)) begin
      $display("ERROR: level %0d: head shows level %0d prefix %h estimate %0d", level, head_level, head_prefix, head_estimate);
      errors++;
    end else begin
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
      $display("queue: level %0d served after %0d cycles", level, cycles);
    end
    @(negedge clk);
    if (empty !== 1'b1) begin
      $display("ERROR: queue not empty after level %0d was served (empty %b)", level, empty);
      errors++;
    end
  endtask

  initial begin
    int seen [LEVELS];
    int cycles;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // each level alone, in turn and in reverse
    for (int level = 0; level < LEVELS; level++) serve(level);
    for (int level = LEVELS - 1; level >= 0; level--) serve(level);

    // all four levels at once, each served exactly once
    for (int round = 0; round < 3; round++) begin
      @(negedge clk);
      for (int level = 0; level < LEVELS; level++) begin
        seen[level] = 0;
        push[level] = 1'b1;
        push_prefix[level] = level_prefix(level);
        push_estimate[level] = 31'(100 + level);
      end
      @(negedge clk);
      push = '0;
      cycles = 0;
      while (cycles < 40 && empty !== 1'b1) begin
        if (head_valid === 1'b1 && !$isunknown(head_level)) begin
          seen[head_level]++;
          pop = 1'b1;
        end else begin
          pop = 1'b0;
        end
        @(negedge clk);
        pop = 1'b0;
        cycles++;
      end
      for (int level = 0; level < LEVELS; level++) begin
        if (seen[level] != 1) begin
          $display("ERROR: round %0d: level %0d reached the head %0d times", round, level, seen[level]);
          errors++;
        end
      end
      $display("queue: round %0d of four requests done in %0d cycles", round, cycles);
    end

    if (errors == 0) $display("BENCH PASS: insert queue");
    else $display("BENCH FAIL: insert queue, %0d errors", errors);
    $finish;
  end

endmodule
