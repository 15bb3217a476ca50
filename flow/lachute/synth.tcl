# lachute synthesis

# slice black box
# The SystemVerilog reader gives the slice black box a parameter named after
# a generate variable of the slice RTL, which no netlist reader accepts.
setparam -unset row t:lachute_slice

# arrays to flops
# The SystemVerilog reader makes a memory of every unpacked array. Map each
# one here, word by word, before the memory passes can widen two words into
# one (fill_entry[1] became bits 3 to 5 of fill_entry[0]) or fold a read
# address register into the array as a data register without a name.
memory_collect
memory_map

# state encoding
# Keep each state register in the RTL's encoding. Yosys otherwise recodes
# it to one-hot, under the RTL's name but with other bits.
setattr -set fsm_encoding "\"none\"" w:*

# register twins
# Keep every flop, so that two registers with the same next state stay two
# (scan_gap and fill_valid[0] in the list merge, ev_split and write_valid in
# split control) and each is matched to the RTL by its own name.
setattr -set keep 1 t:$*dff*
