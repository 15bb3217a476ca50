# Block views

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# read constraints
# The views come from the project SDC with block_view set, which leaves out
# the port drivers, because write_timing_model would add the clock driver to
# every arc.
set ::block_view 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Take the clock latency into the arcs once the block has its own tree.
if {$::env(ABSTRACT_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# write the views
set corner $::env(CORNERS)
set directory $::env(ABSTRACT_DIR)
file mkdir $directory
puts "abstract: writing the $corner view of $::env(DESIGN_NAME)"
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $directory/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/$::env(DESIGN_NAME).lef
}
