# lachute_slice flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/lachute_slice
export FLOW_LIBRARY = $(PROJECT_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = lachute_slice
export DESIGN_NICKNAME = lachute_slice

# design sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/lachute_slice.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lachute_slice.func.sdc
export SCAN_ENABLE_FREE = 1

# sketch bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map and the generic ABC pass give slow adders on this kit.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 943

# Synthesis maps to LVT alone, which left 30.5% of the cells SLVT when ABC
# could choose. Repair in the later stages may still take RVT and SLVT.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_R *_ASAP7_75t_SL
endif

# floorplan
# First outline, from the first synthesis: 871 um2 of cells, plus 45 um2 for
# the swap of 616 flops to SDFH, grown by 16% to routing, and 2,247 um2 of
# banks, over 53% gives 6,245 um2 of core. Eight banks and four row channels
# of 12 um make the core about 115 um wide, so it is 54.54 um (202 rows) high.
# The die is 2,172 sites wide, a multiple of 8 sites plus 4, so that the M5
# pins of a mirrored slice still fall on the M5 tracks. The outline is set
# again from the first routed slice.
export DIE_AREA = 0 0 117.288 56.70
export CORE_AREA = 1.08 1.08 116.208 55.62
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_LIBRARY)/halo_rows.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan.tcl
export POST_RESIZE_TCL = $(FLOW_LIBRARY)/connect_supply.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# Timing repair waits until the SDC has been read again with the tree built.
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export POST_CTS_TCL = $(FLOW_LIBRARY)/post_clock.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/lachute_slice.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
# The routed slice kept 3.4 ps of hold into the bank write data at the fast
# corner with a margin of 10. Flat timing can read hold inside a block a few
# picoseconds worse than the block alone, so repair aims 20 ps clear.
export HOLD_SLACK_MARGIN = 20
