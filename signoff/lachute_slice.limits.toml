# lachute_slice partition
kind = "block"
kit = "asap7"
# Planned size corrected at the first synthesis: about 7,000 cells, and
# cells is twice that.
cells = 14000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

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

# outline, fixed at RTL freeze: 117.288 x 56.70 um, 53% utilisation routed
[[goal]]
figure = "die_area_um2"
max = 6651.0
