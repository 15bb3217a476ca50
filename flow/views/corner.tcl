# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set directory $::env(VIEWS_DIR)
file mkdir $directory

# read libraries
# Only this corner is loaded. With several corners in one session the fast
# model took the slow clock-to-output. The top reads the slice as the model
# that its own flow was built with; its clock insertion is written afterwards
# from flat timing.
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {$design eq "lachute"} {
  set libraries [concat $::env($kit_libraries) $::env(MEMORY_LIBS) \
    $::env(VIEWS_SLICE_DIR)/lachute_slice_$corner.lib]
} else {
  set libraries [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)]
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_INPUT)/6_final.odb

# extract wires
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. The slice ships the parasitics of its own
# flow, so its model is timed with those.
if {$design eq "lachute"} {
  puts "views: extracting $design for the $corner corner"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $directory/${design}_$corner.spef
  write_spef $spef
  file delete $design.totCap
} else {
  set spef $::env(VIEWS_SLICE_DIR)/lachute_slice.spef
}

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
read_spef -corner $corner $spef

# write timing model
puts "views: writing the $corner timing model of $design"
set model $directory/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $model

# clock insertion
# write_timing_model divides the derates out of the clock tree paths and,
# without drivers, times the tree from an ideal edge. The latency report of
# a session like this one leaves out the memories' write clock pins, and at
# the top it takes the slices' insertion from the flow's slice models. With
# the spares the latest sink of both levels is a memory's wclk in a slice,
# and the models' late figures were 1 ps (slice) and 8 to 15 ps (top) short
# of flat timing. scripts/views_insertion.tcl therefore times each level
# flat after this session and writes the insertion of every clock edge into
# the model.

# write abstract and netlist once
if {$design eq "lachute" && $corner eq "slow"} {
  puts "views: writing the abstract and netlist of $design"
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $directory/$design.v
}
