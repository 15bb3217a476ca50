# lachute clock tree

source $::env(FLOW_LIBRARY)/clock.tcl

# detach memory clocks
# The table and list memories rejoin the register tree once it is built, next
# to their flops. The slices keep their own clock pins on the tree.
clock_detach_macro_pins {fakeram7_256x32 fakeram_256x64 fakeram_256x128} clk
