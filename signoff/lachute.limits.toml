# lachute top level
kind = "block"
kit = "asap7"
# Planned size corrected at the first synthesis: about 55,000 cells (the
# candidate list and its merge engine are most of it), and cells is twice that.
cells = 110000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram_256x128 = 2.5

[timing]
max_delay_ns = 0.943

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# key and report interfaces, and every port's driver and load
# Later entries for named ports and modes tighten this one, so it has no mode list.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz
[[timing.port]]
name = ["scan_*", "key_*", "report_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained throughput
[[goal]]
figure = "bench_keys_per_free_cycle"
min = 1.0

[[goal]]
figure = "key_rate_mpps"
value = "bench_keys_per_cycle * 1000.0 / period_ns"
min = 595.0

# outline, fixed at RTL freeze: 246.888 x 231.66 um (four slices around the spine)
[[goal]]
figure = "die_area_um2"
max = 57195.0
