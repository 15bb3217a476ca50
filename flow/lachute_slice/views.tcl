# lachute_slice routed views

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# read constraints
# The SDC is read with block_view set, which leaves out the port drivers,
# because write_timing_model would add the clock driver to every arc. The
# clock is propagated, so the arcs carry the slice's own insertion delay.
set ::block_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# read extracted wires
# The kit has one set of extraction rules, so the flow's SPEF serves every
# corner.
read_spef $::env(RESULTS_DIR)/6_final.spef

# write the views
set corner $::env(CORNERS)
set directory $::env(VIEWS_DIR)
file mkdir $directory
puts "views: writing the $corner view of $::env(DESIGN_NAME)"
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $directory/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/$::env(DESIGN_NAME).lef
}
