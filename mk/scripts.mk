# project scripts

.PHONY: vt-share vt-share-damaged slice-utilisation slice-utilisation-damaged \
	flat-timing flat-timing-damaged scan-flush scan-flush-eco scan-flush-damaged scan-flush-description-damaged \
	reset-xcheck reset-xcheck-damaged \
	drc-map drc-map-damaged cts-netlists scripts-cts spare-tables spares spares-damaged

SCRIPTS_BUILD := build/scripts
OPENROAD_PYTHON := openroad -no_init -exit -python

# routed inputs
SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
SLICE_SCAN_REPORT ?= $(SLICE_REPORTS)/scan_chains.rpt
TOP_SCAN_REPORTS ?= $(TOP_REPORTS)/scan_chains.rpt $(TOP_REPORTS)/scan_ring_chain.rpt
FLAT_SDC ?= constraints/lachute.func.sdc
FLAT_SLICE_DERATE ?= constraints/lachute_slice.derate.sdc
MACRO_MODELS := $(wildcard models/*.sv)

# expect_failure LOG COMMAND
# A damaged run passes only when the command fails after its damage line, so
# that a missing input cannot stand in for the damage.
expect_failure = mkdir -p $(SCRIPTS_BUILD); \
	if $(2) > $(SCRIPTS_BUILD)/$(1) 2>&1; then \
		cat $(SCRIPTS_BUILD)/$(1); echo "$(1): the damaged run passed"; exit 1; fi; \
	cat $(SCRIPTS_BUILD)/$(1); \
	if ! grep -q ": damage:" $(SCRIPTS_BUILD)/$(1); then echo "$(1): the damage was never applied"; exit 1; fi; \
	echo "$(1): failed on the damaged input, as it must"

# threshold flavours
vt-share:
	$(OPENROAD_PYTHON) scripts/vt_share.py --level lachute_slice --odb $(SLICE_ODB)
	$(OPENROAD_PYTHON) scripts/vt_share.py --level lachute --odb $(TOP_ODB) --slice-odb $(SLICE_ODB)

vt-share-damaged:
	@$(call expect_failure,vt_share_damaged.log,$(OPENROAD_PYTHON) scripts/vt_share.py \
		--level lachute_slice --odb $(SLICE_ODB) --damage)

# slice utilisation
slice-utilisation:
	$(OPENROAD_PYTHON) scripts/slice_utilisation.py --odb $(SLICE_ODB)

slice-utilisation-damaged:
	@$(call expect_failure,slice_utilisation_damaged.log,$(OPENROAD_PYTHON) scripts/slice_utilisation.py \
		--odb $(SLICE_ODB) --damage)

# spare cells
# The tables are written from the routed layouts of a release build and
# committed. The check compares a routed layout with its table and measures
# the distance from every register to the nearest cluster centre.
SPARE_TABLE_lachute_slice := doc/spares/lachute_slice.csv
SPARE_TABLE_lachute := doc/spares/lachute.csv
SPARE_REACH_lachute_slice := 28
SPARE_REACH_lachute := 50
SPARE_DAMAGES := move float load remove clusters

spare_check = $(OPENROAD_PYTHON) scripts/spares.py --odb $(2) --table $(SPARE_TABLE_$(1)) \
	--reach $(SPARE_REACH_$(1))

spare-tables:
	mkdir -p doc/spares
	$(OPENROAD_PYTHON) scripts/spares.py --write --odb $(SLICE_ODB) --table $(SPARE_TABLE_lachute_slice)
	$(OPENROAD_PYTHON) scripts/spares.py --write --odb $(TOP_ODB) --table $(SPARE_TABLE_lachute)

spares:
	$(call spare_check,lachute_slice,$(SLICE_ODB))
	$(call spare_check,lachute,$(TOP_ODB))

spares-damaged:
	@for damage in $(SPARE_DAMAGES); do \
		$(call expect_failure,spares_damaged_$$damage.log,$(call spare_check,lachute_slice,$(SLICE_ODB)) \
			--damage $$damage) || exit 1; \
	done

# flat timing
# Each corner first times the slice alone, so that hold inside every copy can
# be compared with it.
FLAT_SKEW_LIMIT ?= 90
FLAT_SLICE_SDC ?= constraints/lachute_slice.func.sdc
FLAT_BUILD := $(SCRIPTS_BUILD)/flat_timing

slice_hold = FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_SLICE_SPEF=$(SLICE_SPEF) \
	FLAT_SLICE_SDC=$(FLAT_SLICE_SDC) FLAT_SLICE_HOLD=$(FLAT_BUILD)/slice_hold_$(1).txt \
	sta -no_init -exit scripts/slice_hold.tcl

flat_timing = FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_SLICE_SPEF=$(SLICE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	FLAT_SLICE_DERATE=$(FLAT_SLICE_DERATE) FLAT_SLICE_HOLD=$(FLAT_BUILD)/slice_hold_$(1).txt \
	FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) $(2) sta -no_init -exit scripts/flat_timing.tcl

# Every corner runs before the target fails.
flat-timing:
	status=0; \
	for corner in slow typical fast; do \
		$(call slice_hold,$$corner) || { status=1; continue; }; \
		$(call flat_timing,$$corner) || status=1; \
	done; \
	exit $$status

# Each damage must fail the run with its own miss, because the undamaged
# run may miss other checks.
flat-timing-damaged:
	$(call slice_hold,slow)
	@$(call expect_failure,flat_timing_damaged_clock.log,$(call flat_timing,slow,FLAT_DAMAGE=clock))
	@grep -q "MISS insertion delay" $(SCRIPTS_BUILD)/flat_timing_damaged_clock.log || \
		{ echo "flat_timing_damaged_clock.log: the late clock did not miss the insertion delay"; exit 1; }
	@$(call expect_failure,flat_timing_damaged_parasitics.log,$(call flat_timing,slow,FLAT_DAMAGE=parasitics))
	@grep -q "MISS .* drivers with a load but without parasitics" $(SCRIPTS_BUILD)/flat_timing_damaged_parasitics.log || \
		{ echo "flat_timing_damaged_parasitics.log: the missing slice parasitics were not seen"; exit 1; }
	@$(call expect_failure,flat_timing_damaged_slice_clock.log,$(call flat_timing,slow,FLAT_DAMAGE=slice_clock))
	@grep -q "MISS slice clock pins .* apart" $(SCRIPTS_BUILD)/flat_timing_damaged_slice_clock.log || \
		{ echo "flat_timing_damaged_slice_clock.log: the late slice clock pin was not seen"; exit 1; }
	@$(call expect_failure,flat_timing_damaged_ring_clock.log,$(call flat_timing,slow,FLAT_DAMAGE=ring_clock))
	@grep -q "MISS ring_clk skew" $(SCRIPTS_BUILD)/flat_timing_damaged_ring_clock.log || \
		{ echo "flat_timing_damaged_ring_clock.log: the late ring clock was not seen"; exit 1; }

# scan flush
$(SCRIPTS_BUILD)/cells.v: scripts/liberty_models.py
	mkdir -p $(SCRIPTS_BUILD)
	$(PYTHON) scripts/liberty_models.py --output $@ \
		$(foreach vt,L R SL,$(foreach family,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
			OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz, \
			$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)))

# Each run first writes the scan descriptions from the routed databases, as
# the hand-off views get them, and then checks every described flop after
# every shift.
SCAN_FLUSH := $(SCRIPTS_BUILD)/scan_flush
SCAN_ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
SCAN_ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v

# scan_flush_slice DESCRIPTIONS WORK [OPTION]
scan_flush_slice = $(PYTHON) scripts/scan_flush.py --level lachute_slice --netlist $(SLICE_NETLIST) \
	--report $(SLICE_SCAN_REPORT) --description $(1)/lachute_slice.scan --cells $(SCRIPTS_BUILD)/cells.v \
	--models $(MACRO_MODELS) --work $(2) $(3)

# scan_flush_top NETLIST DESCRIPTIONS WORK [OPTION]
scan_flush_top = $(PYTHON) scripts/scan_flush.py --level lachute --netlist $(1) --slice-netlist $(SLICE_NETLIST) \
	$(addprefix --report ,$(TOP_SCAN_REPORTS)) --slice-report $(SLICE_SCAN_REPORT) \
	--description $(2)/lachute.scan --cells $(SCRIPTS_BUILD)/cells.v --models $(MACRO_MODELS) --work $(3) $(4)

scan-flush: $(SCRIPTS_BUILD)/cells.v
	$(call scan_description,$(TOP_ODB),$(SLICE_ODB),$(SCAN_FLUSH)/base)
	$(call scan_flush_slice,$(SCAN_FLUSH)/base,$(SCAN_FLUSH)/lachute_slice)
	$(call scan_flush_top,$(TOP_NETLIST),$(SCAN_FLUSH)/base,$(SCAN_FLUSH)/lachute)

# The revised floorplan keeps the slices and every flop, so its chains are
# held to the base's flow reports.
scan-flush-eco: $(SCRIPTS_BUILD)/cells.v
	$(call scan_description,$(SCAN_ECO_ODB),$(SLICE_ODB),$(SCAN_FLUSH)/eco)
	$(call scan_flush_top,$(SCAN_ECO_NETLIST),$(SCAN_FLUSH)/eco,$(SCAN_FLUSH)/lachute_eco)

scan-flush-damaged: $(SCRIPTS_BUILD)/cells.v
	$(call scan_description,$(TOP_ODB),$(SLICE_ODB),$(SCAN_FLUSH)/base)
	@$(call expect_failure,scan_flush_damaged.log,$(call scan_flush_slice,$(SCAN_FLUSH)/base,\
		$(SCAN_FLUSH)/lachute_slice_damaged,--damage))

# Two neighbouring flops of the first chain swap places in the description,
# and the run must fail on them and not on the shift out.
scan-flush-description-damaged: $(SCRIPTS_BUILD)/cells.v
	$(call scan_description,$(TOP_ODB),$(SLICE_ODB),$(SCAN_FLUSH)/base)
	@$(call expect_failure,scan_flush_description_damaged.log,$(call scan_flush_top,$(TOP_NETLIST),\
		$(SCAN_FLUSH)/base,$(SCAN_FLUSH)/lachute_description_damaged,--damage-description))
	@grep -q "MISS, bit .* differs from the description" $(SCRIPTS_BUILD)/scan_flush_description_damaged.log || \
		{ echo "scan_flush_description_damaged.log: the swapped flops were not found"; exit 1; }

# four-state reset
reset-xcheck: $(SCRIPTS_BUILD)/cells.v
	$(PYTHON) scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
		--cells $< --models $(MACRO_MODELS) --work $(SCRIPTS_BUILD)/reset_xcheck/lachute

reset-xcheck-damaged: $(SCRIPTS_BUILD)/cells.v
	@$(call expect_failure,reset_xcheck_damaged.log,$(PYTHON) scripts/reset_xcheck.py --netlist $(TOP_NETLIST) \
		--slice-netlist $(SLICE_NETLIST) --cells $< --models $(MACRO_MODELS) \
		--work $(SCRIPTS_BUILD)/reset_xcheck/lachute_damaged --damage)

# detailed-route violations
# The router writes a report after every pass. The map places each report's
# markers on the clock-tree placement, which the router does not move.
DRC_ODB ?= $(TOP_RESULTS)/4_cts.odb
DRC_LAYOUT := $(SCRIPTS_BUILD)/drc_layout.txt
DRC_REPORTS ?= $(shell ls -v $(TOP_REPORTS)/5_route_drc.rpt-*.rpt 2>/dev/null)

$(DRC_LAYOUT): $(DRC_ODB) scripts/drc_layout.py
	mkdir -p $(SCRIPTS_BUILD)
	$(OPENROAD_PYTHON) scripts/drc_layout.py --odb $(DRC_ODB) --out $@

drc-map: $(DRC_LAYOUT)
	$(PYTHON) scripts/drc_map.py --layout $(DRC_LAYOUT) $(DRC_REPORTS)

drc-map-damaged: $(DRC_LAYOUT)
	@$(call expect_failure,drc_map_damaged.log,$(PYTHON) scripts/drc_map.py --layout $(DRC_LAYOUT) \
		--damage $(firstword $(DRC_REPORTS)))

# clock-tree stand-ins
# Until both levels are routed, the scripts run on the clock-tree databases
# and on netlists written from them, timed without parasitics, and the reset
# check reads the synthesised netlists.
cts-netlists:
	for level in lachute_slice lachute; do \
		NETLIST_ODB=build/$$level/results/asap7/$$level/base/4_cts.odb \
		NETLIST_OUT=$(SCRIPTS_BUILD)/$$level/4_cts.v openroad -no_init -exit scripts/write_netlist.tcl || exit 1; \
	done

CTS_INPUTS = SLICE_ODB=$(SLICE_RESULTS)/4_cts.odb TOP_ODB=$(TOP_RESULTS)/4_cts.odb \
	SLICE_NETLIST=$(SCRIPTS_BUILD)/lachute_slice/4_cts.v TOP_NETLIST=$(SCRIPTS_BUILD)/lachute/4_cts.v \
	SLICE_SPEF=none TOP_SPEF=none

scripts-cts: cts-netlists
	status=0; \
	for target in vt-share slice-utilisation flat-timing scan-flush \
		vt-share-damaged slice-utilisation-damaged flat-timing-damaged scan-flush-damaged \
		scan-flush-description-damaged; do \
		$(MAKE) --no-print-directory $$target $(CTS_INPUTS) || status=1; \
	done; \
	for target in reset-xcheck reset-xcheck-damaged; do \
		$(MAKE) --no-print-directory $$target TOP_NETLIST=$(TOP)/1_synth.v SLICE_NETLIST=$(SLICE)/1_synth.v || status=1; \
	done; \
	exit $$status
