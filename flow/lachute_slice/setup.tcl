# lachute_slice parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# set clock wire resistance
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, where the resistance is 19 ohm/um.
set_wire_rc -clock -layer M5

# apply timing derates
# write_sdc leaves derates out of the stage SDC, so every stage applies them
# again after reading it.
source $::env(PROJECT_ROOT)/constraints/lachute_slice.derate.sdc
