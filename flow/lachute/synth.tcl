# lachute synthesis

# slice black box
# The SystemVerilog reader gives the slice black box a parameter named after
# a generate variable of the slice RTL, which no netlist reader accepts.
setparam -unset row t:lachute_slice
