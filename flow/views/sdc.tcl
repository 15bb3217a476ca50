# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set directory $::env(VIEWS_DIR)

# read every corner
# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so all three are loaded to choose it.
set corners {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
define_corners {*}[dict keys $corners]
dict for {corner kit_libraries} $corners {
  foreach library [concat $::env($kit_libraries) $::env(MEMORY_LIBS) \
    $::env(VIEWS_SLICE_DIR)/lachute_slice_$corner.lib] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_INPUT)/6_final.odb
foreach corner [dict keys $corners] {
  read_spef -corner $corner $directory/${design}_$corner.spef
}

# read constraints as signed off
# The flow's setting that leaves scan_en free is dropped, so the functional
# mode holds it low.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write constraints
puts "views: writing the $mode constraints of $design"
write_sdc -no_timestamp $directory/$design.$mode.sdc
