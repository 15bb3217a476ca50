# lachute clock tree

source $::env(FLOW_LIBRARY)/clock.tcl

# detach memory and slice clocks
# The tree builder would put the memories and slices on a tree of their own,
# apart from the top's flops. They rejoin the register tree once it is built,
# each through a buffer of its own next to its nearest flops.
clock_detach_macro_pins {fakeram7_256x32 fakeram_256x64 fakeram_256x128 lachute_slice} clk
