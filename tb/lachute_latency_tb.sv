// Key to sketch write latency bench

`timescale 1ns/1ps

module lachute_latency_tb;

  lachute_tb bench ();

  // Every accepted key writes each row of the /16 slice exactly once, in key
  // order, so the update writes of row 0 pair off with the accepted keys.
  // Sweeps and clears also strobe the banks, so only a write whose read
  // stage held an update is counted.
  logic clk;
  logic rst_n;
  logic key_taken;
  logic write_strobe;
  logic update_read;

  assign clk = bench.clk;
  assign rst_n = bench.rst_n;
  assign key_taken = bench.key_valid && bench.key_ready;
  assign write_strobe = |bench.dut.u_slice16.rows[0].u_row.write_enable;
  assign update_read = bench.dut.u_slice16.rows[0].u_row.read_update;

  int limit = 11;
  longint cycle = 0;
  longint taken [$];
  longint quiet_until = 0;
  logic update_write = 1'b0;
  longint keys = 0;
  longint smallest = -1;
  longint largest = -1;
  int errors = 0;

  // Lower the limit below the planned 7 cycles, so that the check is seen to fail
  initial begin
    if ($test$plusargs("latency_damage")) begin
      limit = 6;
      $display("latency: damage: limit lowered to %0d cycles", limit);
    end
  end

  always @(posedge clk) begin
    longint latency;
    cycle++;

    // drop the keys in flight at a core reset, and the writes it cuts short
    if (!rst_n) begin
      taken.delete();
      quiet_until = cycle + 32;
    end else begin

      // pair each update write with the oldest key in flight
      if (write_strobe && update_write) begin
        if (taken.size() == 0) begin
          if (cycle > quiet_until) begin
            errors++;
            $error("latency: update write at cycle %0d with no key in flight", cycle);
          end
        end else begin
          latency = cycle - taken.pop_front();
          keys++;
          if (smallest < 0 || latency < smallest) smallest = latency;
          if (latency > largest) largest = latency;
          if (latency > limit) begin
            errors++;
            $error("latency: key written %0d cycles after it was taken, limit %0d", latency, limit);
          end
        end
      end

      // take the key of this edge
      if (key_taken) taken.push_back(cycle);
    end
    update_write <= update_read;
  end

  final begin
    $display("latency: key to sketch write %0d to %0d cycles over %0d keys, %0d still in flight, limit %0d",
             smallest, largest, keys, taken.size(), limit);
    if (errors > 0) $display("LATENCY FAIL: %0d errors", errors);
    else if (keys == 0) $display("LATENCY FAIL: no key was written");
    else $display("LATENCY PASS");
  end

endmodule
