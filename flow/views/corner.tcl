# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set directory $::env(VIEWS_DIR)
file mkdir $directory

# read libraries
# Only this corner is loaded. With several corners in one session the fast
# model took the slow clock-to-output.
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach library [concat $::env($kit_libraries) $::env(MEMORY_LIBS) \
  $::env(VIEWS_SLICE_DIR)/lachute_slice_$corner.lib] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_INPUT)/6_final.odb

# extract wires
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance.
puts "views: extracting $design for the $corner corner"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $directory/${design}_$corner.spef
file delete $design.totCap

# read constraints
# block_view leaves the port drivers out of the SDC, because
# write_timing_model would add the clock port's driver to every arc. scan_en
# is left free, as in the flow, so that the one model also carries the shift
# arcs. The SPEF is read after the SDC, so that the output loads are timed
# with it.
set ::block_view 1
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $directory/${design}_$corner.spef

# write timing model
puts "views: writing the $corner timing model of $design"
write_timing_model -scene $corner -library_name ${design}_$corner $directory/${design}_$corner.lib

# write abstract and netlist once
if {$corner eq "slow"} {
  puts "views: writing the abstract and netlist of $design"
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $directory/$design.v
}
