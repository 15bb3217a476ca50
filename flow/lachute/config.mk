# lachute flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/lachute
export FLOW_LIBRARY = $(PROJECT_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = lachute
export DESIGN_NICKNAME = lachute

# design sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lachute.func.sdc
export SCAN_ENABLE_FREE = 1

# slice views and memories
# The slice views come from the routed slice, each corner written in a
# session of its own. Synthesis only needs the slice as a black box.
export SLICE_VIEWS = $(PROJECT_ROOT)/build/lachute_slice/views
export SYNTH_BLACKBOXES = lachute_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(wildcard $(SLICE_VIEWS)/lachute_slice.lef)
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The slice RTL is read only as a black box, but its banks must still be
# known cells for the reader to accept it.
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
# The slice's layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/lachute_slice/6_final.gds

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(SLICE_VIEWS)/lachute_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(SLICE_VIEWS)/lachute_slice_fast.lib)

# synthesis
# The stock adder map and the generic ABC pass give slow adders on this kit.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_CANONICALIZE_TCL = $(BLOCK_FLOW)/synth.tcl

# floorplan
# Two slices of 117.288 um, a channel of about 10 um and 0.048 um on each
# side, within which place_macro moves a slice onto the M5 tracks, set the
# width (4,532 sites). Two slices of 56.70 um and a spine of 116.10 um (430
# rows), of which 2.16 um on each side are the slice halo, set the height. The
# spine holds the 84 um list macros, the two rows of 42 um tables, and 8,323
# um2 of cells (synthesis and scan), 9,655 um2 when grown by 16%, at about 55%
# of the 17,600 um2 that the macros leave free.
export DIE_AREA = 0 0 246.888 231.66
export CORE_AREA = 1.08 1.08 245.808 230.58
# The halo above and below a slice is 8 rows (2.16 um), so that the rows cut
# for it end on a row boundary.
export SLICE_HALO = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_LIBRARY)/halo_rows.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
# The M7 straps are 0.64 um wide (the widest that the rules allow) and come
# every 3.333 um, 3.5 times the conductance of 0.544 um at 10 um. With those,
# the bank current of a south slice ran along its straps from the chip's M8
# rows 40 um apart and dropped 4.6% at the slice (limit 2.0%). At 3.333 um
# the drop was 2.20% (runs/011): the sign-off command feeds each slice at its
# centre, and the few straps over it carried that current, 14.5 of the
# 15.4 mV on M7. Straps every 2.667 um, with the south pins three tracks
# apart to fit between them, left the global router no M7 capacity in many
# columns over the slices (1,345 edges of capacity 0, overflow not clearing,
# runs/012), so the pitch stays at 3.333 um. The south pins need about
# 190 um of the south edge between the straps.
export TOP_STRAP_PITCH = 3.333
export TOP_STRAP_OFFSET = 2.0
export TOP_STRAP_WIDTH = 0.64
export TOP_STRAP_SPACING = 0.32
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan.tcl
export POST_RESIZE_TCL = $(FLOW_LIBRARY)/connect_supply.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# Timing repair waits until the SDC has been read again with the tree built.
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/post_clock.tcl
# Levels are balanced across the clock gates' branches.
# Clusters of at most 20 um keep the leaves below the stash gates, whose
# flops are spread over the list engine, within the clock slew limit.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 20 \
                  -repair_clock_nets -balance_levels
export FLOW_SDC = $(PROJECT_ROOT)/constraints/lachute.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
# A clock gate's feed buffer hangs on a net high in the register tree, so it
# is small and stands next to that net's driver.
export GATE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# global route
# Extracted parasitics cost the long list-engine and list-macro nets up to
# 120 ps against the placement estimate, and the global-route estimate came
# within 18 ps of extraction. The flow's own repair on the global routes is
# left out: its incremental reroute after repair stopped with GRT-0232
# (congestion) where the full route had needed 23 extra iterations to clear
# overflow, and with resistance-aware routing with GRT-0183. A script of the
# project's own repairs slew, setup and hold on the global routes instead;
# its incremental reroute may end with overflow, which a full route then
# clears. SETUP_SLACK_MARGIN is its setup margin and is also read by the
# hold repair after the tree. M2 is partly held back from the global router.
export SKIP_INCREMENTAL_REPAIR = 1
export SETUP_SLACK_MARGIN = 50
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/grt_repair.tcl

# detailed route
# Every pass writes its violations, so that the first pass can be mapped.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
