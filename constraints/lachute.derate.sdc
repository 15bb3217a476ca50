# lachute timing derates

# cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# table and list memories
# These macros have a typical view only, so their delays carry 10%.
set typical_macros [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
