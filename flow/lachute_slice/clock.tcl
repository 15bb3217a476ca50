# lachute_slice clock tree

source $::env(FLOW_LIBRARY)/clock.tcl

# detach bank clocks
# The banks rejoin the register tree once it is built, next to their flops.
clock_detach_macro_pins fakeregfile_128x64 {rclk wclk}
